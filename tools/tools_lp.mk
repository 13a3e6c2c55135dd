# -----------------------------------------------------------------------------
# tools_lp.mk : synthesis and simulation lines of the low-power release
# -----------------------------------------------------------------------------

# Read after tools.mk, which stays as releases 1.0 to 2.1 read it.

# -----------------------------------------------------------------------------
# Synthesis (gatesyn)
# -----------------------------------------------------------------------------

# The released list without the kit's clock gate with a test enable, which
# the trial may infer. Synthesis of the release itself infers none.
LP_SYNTH_DONT_USE = sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* sg13g2_sdf* sg13g2_lgcp_1 \
                    sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
LP_CLOCK_GATE     = sg13g2_slgcp_1
LP_SYNTH_FILES    = tools/synth_lp.tcl tools/tools_lp.mk

# synthesize TOP SDC OUT THREADS RTL CLOCK_GATE (empty: no inference)
LP_SYNTH_CMD      = SYNTH_TOP=$(1) SYNTH_SDC=$(2) SYNTH_OUT=$(3) SYNTH_THREADS=$(4) SYNTH_RTL="$(5)" \
                    SYNTH_LIBS="$(KIT_SLOW_LIBS)" SYNTH_LEFS="$(KIT_LEFS)" SYNTH_DONT_USE="$(LP_SYNTH_DONT_USE)" \
                    SYNTH_CLOCK_GATE="$(6)" $(GATESYN) tools/synth_lp.tcl

# -----------------------------------------------------------------------------
# Simulation (poppy)
# -----------------------------------------------------------------------------

# A run's report of $error, $fatal or a failed assertion, as an extended
# regular expression for grep
SIM_ERROR_LINE  = ^(ERROR|FATAL):

# A failed immediate assertion at a line of one source file, whose path must
# end in FILE: FILE
SIM_ASSERT_LINE = ^ERROR: \S*$(1):[0-9]+: \[ProcAssertFail\] immediate assertion failed

# The code of the log lines in which synthesis tells which register enables
# became clock gates, counted by the power breakdown in the trial's log.
SYNTH_GATING_NOTE := SEQ-011
