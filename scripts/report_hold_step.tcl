# -----------------------------------------------------------------------------
# report_hold_step.tcl : timing, hold misses and power of one stage
# -----------------------------------------------------------------------------

# One line to RESULT for the database ODB under the constraints SDC, on
# placement parasitics: worst setup at slow, worst hold at fast, the hold
# endpoints below 0 ns and below HOLD_MARGIN with the crossings among them,
# the total power at slow with the timer's default activity, and the count
# and area of the core cells.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
source $::env(FLOW_DIR)/test/hold_census.tcl

lassign [hold_misses 0.0] misses ports crossings
lassign [hold_misses $::env(HOLD_MARGIN)] short - crossings_short
lassign [cell_area] cells area
set power [lindex [sta::design_power [sta::find_corner slow]] 3]

set result [open $::env(RESULT) w]
puts $result [format "setup %.3f ns, hold %.3f ns, hold misses %d (%d from ports, %d crossings),\
    %d below %.2f ns (%d crossings), power %.3f mW, %d cells of %.0f um2" \
    [sta::worst_slack -max] [sta::worst_slack -min] $misses $ports $crossings \
    $short $::env(HOLD_MARGIN) $crossings_short [expr {$power * 1e3}] $cells $area]
close $result
