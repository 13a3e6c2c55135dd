# -----------------------------------------------------------------------------
# tools_test.mk : synthesis lines of the memory test release
# -----------------------------------------------------------------------------

# Read after tools_lp.mk, which stays as releases 1.2 and 1.3 read it.

# -----------------------------------------------------------------------------
# Synthesis (gatesyn)
# -----------------------------------------------------------------------------

TEST_SYNTH_FILES = tools/synth_test.tcl tools/tools_lp.mk tools/tools_test.mk

# synthesize TOP SDC OUT THREADS RTL, with the libraries and cells of
# release 1.2 and the register policy of synth_test.tcl
TEST_SYNTH_CMD   = SYNTH_TOP=$(1) SYNTH_SDC=$(2) SYNTH_OUT=$(3) SYNTH_THREADS=$(4) SYNTH_RTL="$(5)" \
                   SYNTH_LIBS="$(KIT_SLOW_LIBS)" SYNTH_LEFS="$(KIT_LEFS)" SYNTH_DONT_USE="$(LP_SYNTH_DONT_USE)" \
                   $(GATESYN) tools/synth_test.tcl

# The code of the log line that gives the netlist's cells, area and slack by
# the layout estimate.
SYNTH_SUMMARY_NOTE := FLOW-040
