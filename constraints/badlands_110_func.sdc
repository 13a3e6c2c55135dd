# -----------------------------------------------------------------------------
# badlands_110_func.sdc : functional mode constraints at 110 MHz
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Functional clocking: the clock multiplexers pass adc_clk and host_clk, and
# the scan flip-flops and clock gates take their functional inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name core_clk -period 9.09   [get_ports core_clk]
create_clock -name adc_clk  -period 15.625 [get_ports adc_clk]
create_clock -name host_clk -period 40.0   [get_ports host_clk]

set_clock_uncertainty -setup 0.291 [get_clocks core_clk]
set_clock_uncertainty -setup 0.469 [get_clocks adc_clk]
set_clock_uncertainty -setup 1.2   [get_clocks host_clk]
set_clock_uncertainty -hold  0.05  [all_clocks]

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

# irq is a level that the host reads without a clock relation, and scan_out
# carries no data in this mode. Both are held to one core cycle from the
# register to the pad, with the whole cycle on chip.
set_output_delay -clock core_clk -max 0.0 [get_ports {irq scan_out[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {irq scan_out[*]}]

set_input_delay  -clock core_clk -max 2.0 [get_ports {scan_in[*]}]
set_input_delay  -clock core_clk -min 1.0 [get_ports {scan_in[*]}]

# -----------------------------------------------------------------------------
# adc_clk interface
# -----------------------------------------------------------------------------

set_input_delay -clock adc_clk -max 6.2 [get_ports {adc_data[*] adc_ovr}]
set_input_delay -clock adc_clk -min 1.0 [get_ports {adc_data[*] adc_ovr}]

# -----------------------------------------------------------------------------
# host_clk interface
# -----------------------------------------------------------------------------

set_input_delay  -clock host_clk -max 26.0 [get_ports {host_rx_data[*] host_rx_valid host_tx_ready}]
set_input_delay  -clock host_clk -min 2.0  [get_ports {host_rx_data[*] host_rx_valid host_tx_ready}]
set_output_delay -clock host_clk -max 26.0 [get_ports {host_tx_data[*] host_tx_valid host_rx_ready}]
set_output_delay -clock host_clk -min 0.0  [get_ports {host_tx_data[*] host_tx_valid host_rx_ready}]

# -----------------------------------------------------------------------------
# Asynchronous inputs
# -----------------------------------------------------------------------------

# rst_n reaches only the reset synchronizers. The bound keeps its release
# within one core cycle of every synchronizer, and hold does not apply to an
# asynchronous edge.
set_max_delay 9.09 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# sweep_trig reaches only its two-stage synchronizer in the adc_clk domain.
# The bound is one adc_clk period, and hold does not apply.
set_max_delay 15.625 -ignore_clock_latency -from [get_ports sweep_trig]
set_false_path -hold -from [get_ports sweep_trig]

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------

# Every crossing goes through a synchronizer or a Gray-coded FIFO pointer, and
# FIFO words are read only after their pointer has been synchronized. Each
# path is bounded by the period of the faster clock of the pair, so that the
# bits of a pointer arrive within one capturing cycle of each other, and hold
# does not apply between unrelated clocks.
set_max_delay 9.09 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_clk]
set_max_delay 9.09 -ignore_clock_latency -from [get_clocks adc_clk]  -to [get_clocks core_clk]
set_max_delay 9.09 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
set_max_delay 9.09 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {adc_clk host_clk}]
set_false_path -hold -from [get_clocks {adc_clk host_clk}] -to [get_clocks core_clk]

# The ADC and host domains meet only where a scan chain passes from one to
# the other through a lockup latch, which the chain order does in one
# direction only. The scan path is timed in this mode though it carries no
# data, and gets the same bound.
set_max_delay 15.625 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks host_clk]
