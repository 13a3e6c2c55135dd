# -----------------------------------------------------------------------------
# report_stage.tcl : timing of a layout stage on global routes
# -----------------------------------------------------------------------------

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
file mkdir $::env(OUT)

# -----------------------------------------------------------------------------
# Global routes
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/route_layers.tcl
source $::env(FLOW_DIR)/global_route.tcl
global_route -allow_congestion -congestion_report_file $::env(OUT)/congestion.rpt
estimate_parasitics -global_routing

# -----------------------------------------------------------------------------
# Paths
# -----------------------------------------------------------------------------

report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $::env(OUT)/setup.rpt
report_checks -path_delay max -corner slow -group_path_count 200 -format end > $::env(OUT)/setup_ends.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $::env(OUT)/hold_ends.rpt
report_checks -path_delay max -corner slow -to [get_pins u_core.u_xbar.bank*_rdata_q*/D] \
    -fields {slew cap fanout} -digits 3 > $::env(OUT)/bank_read.rpt

# Worst setup slack of each bank's read registers and of the estimator.
proc worst_to {pattern corner} {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
        return "none"
    }
    set path [lindex [find_timing_paths -to $pins -path_delay max -corner $corner -group_path_count 1] 0]
    return [format %.3f [get_property $path slack]]
}

set summary [open $::env(OUT)/summary.txt w]
puts $summary [format "setup %.3f" [sta::worst_slack -max]]
puts $summary [format "hold %.3f" [sta::worst_slack -min]]
for {set bank 0} {$bank < 8} {incr bank} {
    puts $summary "bank$bank [worst_to u_core.u_xbar.bank${bank}_rdata_q*/D slow]"
}
puts $summary "estimator [worst_to u_core.u_estimator.*/D slow]"

# Distance of each bank's read registers from the pins that they sample.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![regexp {^u_core\.u_xbar\.u_bank(\d)\.u_macro$} [$inst getName] -> bank]} {
        continue
    }
    set distances {}
    foreach register [$block getInsts] {
        if {![regexp "^u_core\\.u_xbar\\.bank${bank}_rdata_q\\\\?\\\[(\\d+)\\\\?\\\]" [$register getName] -> bit]} {
            continue
        }
        set pin [[$inst findITerm "A_DOUT\[$bit\]"] getBBox]
        set box [$register getBBox]
        lappend distances [expr {(abs(([$pin xMin] + [$pin xMax]) / 2 - ([$box xMin] + [$box xMax]) / 2)
                                  + abs(([$pin yMin] + [$pin yMax]) / 2 - ([$box yMin] + [$box yMax]) / 2)) / double($dbu)}]
    }
    set distances [lsort -real $distances]
    puts $summary [format "bank%d_read_registers %d, pin distance median %.1f um, largest %.1f um" $bank \
        [llength $distances] [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances end]]
}
close $summary
