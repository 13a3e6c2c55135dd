# -----------------------------------------------------------------------------
# badlands_capture.sdc : scan capture mode constraints
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Scan capture: the clock multiplexers put every domain on the core_clk pad
# and the reset synchronizers are bypassed, as in shift, while the scan
# flip-flops take their functional inputs and the clock gates follow their
# enables.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# One clock reaches the core, ADC and host registers. The function's
# crossings are therefore paths on core_clk in this mode and are timed for
# setup and hold like any other, without the bounds of the functional mode.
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

# The tester drives and strobes every data pin on the core_clk pad as in
# shift. sweep_trig is one of its inputs here, because the first stage of its
# synchronizer takes the pin in a capture cycle.
set_input_delay  -clock core_clk -max 20.0 [get_ports {scan_in[*] adc_data[*] adc_ovr host_rx_data[*] host_rx_valid host_tx_ready sweep_trig}]
set_input_delay  -clock core_clk -min 2.0  [get_ports {scan_in[*] adc_data[*] adc_ovr host_rx_data[*] host_rx_valid host_tx_ready sweep_trig}]
set_output_delay -clock core_clk -max 20.0 [all_outputs]
set_output_delay -clock core_clk -min 0.0  [all_outputs]

# -----------------------------------------------------------------------------
# Reset
# -----------------------------------------------------------------------------

# With the synchronizers bypassed, rst_n reaches the reset pin of every
# flip-flop, as in the shift mode of 1.4. The tester drives it on the edges
# of its other inputs and holds it high through the capture cycle, so it
# takes their input delays, and its recovery and removal are timed at each
# flip-flop.
set_input_delay  -clock core_clk -max 20.0 [get_ports rst_n]
set_input_delay  -clock core_clk -min 2.0  [get_ports rst_n]
