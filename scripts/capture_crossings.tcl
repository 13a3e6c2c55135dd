# -----------------------------------------------------------------------------
# capture_crossings.tcl : hold of the function's crossings in capture
# -----------------------------------------------------------------------------

# On sign-off's database ODB and its fast-corner parasitics SPEF, under the
# capture constraints SDC: the worst hold slack of every endpoint whose path
# starts in another functional domain than it ends, with the worst ones
# printed and the count below MARGIN. Exits 1 where a crossing misses hold.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/test/hold_census.tcl

set crossings {}
foreach path [find_timing_paths -path_delay min -slack_max 5.0 -group_path_count 200000 -endpoint_path_count 1] {
    set start [sta::sta_to_db_pin [get_property $path startpoint]]
    set end   [sta::sta_to_db_pin [get_property $path endpoint]]
    if {$start in {NULL ""} || $end in {NULL ""}} {
        continue
    }
    set from [clock_domain [$start getInst]]
    set to   [clock_domain [$end getInst]]
    if {$from ne $to} {
        lappend crossings [list [get_property $path slack] $from $to \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
if {[llength $crossings] == 0} {
    puts "capture-crossings: FAIL, no crossing path was found within 5 ns of hold slack"
    exit 1
}

set crossings [lsort -real -index 0 $crossings]
set short 0
foreach crossing $crossings {
    if {[lindex $crossing 0] < $::env(MARGIN)} {
        incr short
    }
}
foreach crossing [lrange $crossings 0 9] {
    puts [format "  %+.3f ns %s to %s: %s to %s" {*}$crossing]
}
set worst [lindex $crossings 0 0]
set verdict [expr {$worst < 0.0 ? "FAIL" : "PASS"}]
puts [format "capture-crossings: %s, %d crossing endpoints within 5 ns of hold, worst %+.3f ns, %d below %.2f ns" \
    $verdict [llength $crossings] $worst $short $::env(MARGIN)]
exit [expr {$verdict eq "FAIL"}]
