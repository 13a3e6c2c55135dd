# -----------------------------------------------------------------------------
# badlands_flow.sdc : layout constraints, functional with scan enable free
# -----------------------------------------------------------------------------

source constraints/badlands_func.sdc

# The scan enable is left free so that the shift paths inside each domain get
# hold repair. test_mode stays at 0, so core_clk reaches the ADC and host
# registers only in the shift mode's own step.
unset_case_analysis [get_ports scan_en]

# scan_en is static while the clocks run. The bound keeps its buffer tree
# within one core cycle, and hold does not apply.
set_max_delay 9.7 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# The trees are built and repaired to 0.2 ns on clock paths, inside the
# modes' 0.25 ns, because the placement estimate of the clock wires ran about
# 15% under their extracted slew.
set_max_transition 0.2 -clock_path [all_clocks]
