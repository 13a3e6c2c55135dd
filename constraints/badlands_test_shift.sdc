# -----------------------------------------------------------------------------
# badlands_test_shift.sdc : scan shift mode constraints of release 1.4
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Scan shift: the clock multiplexers put every domain on the core_clk pad, the
# reset synchronizers are bypassed, and the clock gates are held open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name core_clk -period 40.0 [get_ports core_clk]

set_clock_uncertainty -setup 1.2  [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# Clock edges are held to 0.25 ns at every tree pin and corner, inside the
# first characterised step of the register and clock gate tables, as the
# Badlands-CSP physical design description derives in section 5.7.
set_max_transition 0.25 -clock_path [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Board
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# -----------------------------------------------------------------------------
# core_clk interface
# -----------------------------------------------------------------------------

# The tester drives and strobes every data pin on the core_clk pad, with half
# of the shift period on each side.
set_input_delay  -clock core_clk -max 20.0 [get_ports {scan_in[*] adc_data[*] adc_ovr host_rx_data[*] host_rx_valid host_tx_ready}]
set_input_delay  -clock core_clk -min 2.0  [get_ports {scan_in[*] adc_data[*] adc_ovr host_rx_data[*] host_rx_valid host_tx_ready}]
set_output_delay -clock core_clk -max 20.0 [all_outputs]
set_output_delay -clock core_clk -min 0.0  [all_outputs]

# -----------------------------------------------------------------------------
# Reset and trigger
# -----------------------------------------------------------------------------

# With the synchronizers bypassed, rst_n reaches the reset pin of every
# flip-flop. The chain test holds it low for one cycle with scan_en at 1, and
# the tester releases it at a falling edge of core_clk, so the release has
# half a period, less recovery, before the next shift edge. It takes the
# input delays of every other tester pin, and its recovery and removal are
# timed at each flip-flop.
set_input_delay  -clock core_clk -max 20.0 [get_ports rst_n]
set_input_delay  -clock core_clk -min 2.0  [get_ports rst_n]

# sweep_trig reaches only the functional input of its synchronizer, which the
# scan enable deselects. The tester drives it on the same edges, so it takes
# the same input delays, which the capture mode times at that pin as well.
set_input_delay  -clock core_clk -max 20.0 [get_ports sweep_trig]
set_input_delay  -clock core_clk -min 2.0  [get_ports sweep_trig]
