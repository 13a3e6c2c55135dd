# -----------------------------------------------------------------------------
# synth_test.tcl : synthesis of release 1.4, the memory test
# -----------------------------------------------------------------------------

set out $::env(SYNTH_OUT)
file mkdir $out

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The first library sets the units, so the macros come last.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# Pad cells stand only where the top instantiates them. Scan flip-flops,
# clock gates and lockup latches enter after synthesis or by hand.
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_thread_count $::env(SYNTH_THREADS)

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

read_rtl -top $::env(SYNTH_TOP) -ignore_assertions {*}$::env(SYNTH_RTL)

# Registers keep their polarity, and those that are constant or equal to
# another from reset on are dropped or joined, which takes 30 flip-flops and
# about 3,200 um2 off the netlist of 1.2's settings, where every register
# stayed. A check that pairs registers by name must allow for them.
set_register_policy free
set_design_rules -same_polarity -keep_macros

read_sdc -read_dir constraints $::env(SYNTH_SDC)

# Pads, supply pads and the clock gates stand as instantiated, also where
# nothing reads them or their enable is constant.
set_dont_touch [get_cells -hierarchical {u_pad_* *u_cell}]

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synthesize -effort medium -stages $out/stages

report_results
report_cell_usage > $out/cell_usage.rpt
report_cell_usage -flat > $out/cell_usage_flat.rpt
report_checks -path_count 20 > $out/paths.rpt
report_estimate > $out/estimate.rpt

write_netlist -flat $out/$::env(SYNTH_TOP).synth.v
write_register_record -relations $out/registers.tsv
write_hints $out/hints
