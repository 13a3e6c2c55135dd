# -----------------------------------------------------------------------------
# tools_test.mk : synthesis lines of the memory test release
# -----------------------------------------------------------------------------

# Read after tools_lp.mk, which stays as releases 1.2 and 1.3 read it.

# -----------------------------------------------------------------------------
# Synthesis (gatesyn)
# -----------------------------------------------------------------------------

TEST_SYNTH_FILES = tools/synth_lp.tcl tools/tools_lp.mk tools/tools_test.mk

# synthesize TOP SDC OUT THREADS RTL, with the settings of release 1.2. The
# free register policy took 3,231 um2 off the floorplan figure of 1.4 but
# drops registers that are constant from reset on, and sign-off's RTL check
# then found 204 registers and 6 macro inputs that it could not pair.
TEST_SYNTH_CMD   = $(call LP_SYNTH_CMD,$(1),$(2),$(3),$(4),$(5),)

# The code of the log line that gives the netlist's cells, area and slack by
# the layout estimate.
SYNTH_SUMMARY_NOTE := FLOW-040
