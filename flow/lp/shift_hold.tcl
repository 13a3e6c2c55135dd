# -----------------------------------------------------------------------------
# shift_hold.tcl : shift-mode hold repair with margin at the input ports
# -----------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}

read_db $::env(RESULTS_DIR)/4_1_cts.odb
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/sram_hold.tcl

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Input ports
# -----------------------------------------------------------------------------

# Metal fill loads the long clock path from the core_clk pad more than the
# short data path from an input pad, and took up to 0.17 ns of shift-mode
# input hold on the grade. The input ports are therefore repaired against a
# tester hold that much earlier, so that they keep the fill bar with fill.
set input_ports [get_ports {scan_in[*] adc_data[*] adc_ovr host_rx_data[*] host_rx_valid host_tx_ready}]
set_input_delay -clock core_clk -min [expr {$::env(SHIFT_INPUT_DELAY_MIN) - $::env(SHIFT_INPUT_HOLD_MARGIN)}] $input_ports

# -----------------------------------------------------------------------------
# Hold
# -----------------------------------------------------------------------------

report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max

write_db $::env(RESULTS_DIR)/4_2_shift_hold.odb
