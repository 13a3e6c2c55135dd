# -----------------------------------------------------------------------------
# badlands_110_flow.sdc : layout constraints of the 110 MHz grade
# -----------------------------------------------------------------------------

source constraints/badlands_110_func.sdc

# The scan enable is left free so that the shift paths inside each domain get
# hold repair. test_mode stays at 0, so core_clk reaches the ADC and host
# registers only in the shift mode's own step.
unset_case_analysis [get_ports scan_en]

# scan_en is static while the clocks run. The bound keeps its buffer tree
# within one core cycle, and hold does not apply.
set_max_delay 9.09 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# The trees are built to 0.15 ns on clock paths, inside the modes' 0.25 ns.
# The tree builder takes its trunk up to this limit and aims its leaves at
# about three quarters of it. Built to 0.2 ns, the extracted trunk reached
# 0.203 ns at slow and the host_clk branch got five delay buffers. The clock
# pads' own output edge (0.19 ns at slow) cannot meet this build limit, and
# the flow reports those three nets.
set_max_transition 0.15 -clock_path [all_clocks]
