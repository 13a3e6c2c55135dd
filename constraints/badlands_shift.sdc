# -----------------------------------------------------------------------------
# badlands_shift.sdc : scan shift mode constraints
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
# Asynchronous inputs
# -----------------------------------------------------------------------------

# With the synchronizers bypassed, rst_n reaches the reset pin of every
# flip-flop. It is held inactive while shifting, so the bound is one shift
# period and hold does not apply.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# sweep_trig reaches only the functional input of its synchronizer, which the
# scan enable deselects. It keeps the same bound as rst_n.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports sweep_trig]
set_false_path -hold -from [get_ports sweep_trig]
