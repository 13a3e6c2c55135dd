# -----------------------------------------------------------------------------
# capture_hold.tcl : hold repair of the scan capture mode
# -----------------------------------------------------------------------------

# In a capture cycle every domain runs on the core_clk pad, so each crossing
# of the function is a path on one clock, with the ADC and host registers
# clocked through the multiplexers later than the core's. Neither the layout
# constraints nor those of shift time these paths for hold.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}

read_db $::env(RESULTS_DIR)/4_2_shift_hold.odb
read_sdc $::env(CAPTURE_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/sram_hold.tcl

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
source $::env(FLOW_DIR)/test/hold_census.tcl

# -----------------------------------------------------------------------------
# Input ports
# -----------------------------------------------------------------------------

# The tester drives the same pins as in shift, so they keep the margin of the
# shift step for metal fill.
set input_ports [get_ports {scan_in[*] adc_data[*] adc_ovr host_rx_data[*] host_rx_valid host_tx_ready sweep_trig}]
set_input_delay -clock core_clk -min [expr {$::env(SHIFT_INPUT_DELAY_MIN) - $::env(SHIFT_INPUT_HOLD_MARGIN)}] $input_ports

# -----------------------------------------------------------------------------
# Hold
# -----------------------------------------------------------------------------

set margin $::env(HOLD_SLACK_MARGIN)
lassign [hold_misses 0.0] misses_before ports_before crossings_before
lassign [hold_misses $margin] short_before - crossings_short_before
set worst_before [sta::worst_slack -min]
lassign [cell_area] cells_before area_before

repair_timing -hold -hold_margin $margin -verbose

detailed_placement
check_placement -verbose
estimate_parasitics -placement

lassign [hold_misses 0.0] misses_after ports_after crossings_after
lassign [hold_misses $margin] short_after - crossings_short_after
set worst_after [sta::worst_slack -min]
lassign [cell_area] cells_after area_after

utl::report [format "capture hold: before, %d endpoints below 0 ns (%d from ports, %d crossings), %d below the %.2f ns margin (%d crossings), worst %.3f ns" \
    $misses_before $ports_before $crossings_before $short_before $margin $crossings_short_before $worst_before]
utl::report [format "capture hold: repair added %d cells of %.1f um2" \
    [expr {$cells_after - $cells_before}] [expr {$area_after - $area_before}]]
utl::report [format "capture hold: after, %d endpoints below 0 ns (%d from ports, %d crossings), %d below the margin (%d crossings), worst %.3f ns" \
    $misses_after $ports_after $crossings_after $short_after $crossings_short_after $worst_after]
report_worst_slack -max

write_db $::env(RESULTS_DIR)/4_3_capture_hold.odb
