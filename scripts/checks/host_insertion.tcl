# -----------------------------------------------------------------------------
# host_insertion.tcl : host clock insertion from its pad at each corner
# -----------------------------------------------------------------------------

# In the layout tool, with CORNER and RESULT set, the script measures one
# corner of the routed database and writes its figures. In plain tclsh it
# reads the figures of every corner given and judges them.

set limit_ns 3.5

# -----------------------------------------------------------------------------
# Judge
# -----------------------------------------------------------------------------

if {[info commands read_db] eq ""} {
    set lines {}
    set worst_ns -1.0
    set worst_corner ""
    if {[llength $argv] == 0} {
        puts "host-insertion: FAIL, no corner was measured"
        exit 1
    }
    set over {}
    foreach result $argv {
        if {![file readable $result]} {
            puts "host-insertion: FAIL, $result is missing, so its corner was not measured"
            exit 1
        }
        set handle [open $result]
        set fields [split [string trim [read $handle]] "\t"]
        close $handle
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 2]]} {
            puts "host-insertion: FAIL, $result holds no figures: $fields"
            exit 1
        }
        lassign $fields corner pins latest_ns latest_pin earliest_ns port_ns
        if {$pins == 0} {
            puts "host-insertion: FAIL, the host clock reaches no register clock pin at $corner"
            exit 1
        }
        set state [expr {$latest_ns > $limit_ns ? "over" : "within"}]
        lappend lines [format "  %-18s %4d clock pins  latest %6.3f ns  earliest %6.3f ns  %-6s at %s" \
                           $corner $pins $latest_ns $earliest_ns $state $latest_pin]
        if {$latest_ns > $worst_ns} {
            set worst_ns $latest_ns
            set worst_corner $corner
        }
        if {$latest_ns > $limit_ns} {
            lappend over $corner
        }
    }
    puts [join $lines "\n"]
    set margin [format %.3f [expr {$limit_ns - $worst_ns}]]
    if {[llength $over]} {
        puts "host-insertion: FAIL, [format %.3f $worst_ns] ns at $worst_corner against $limit_ns ns, [format %.3f [expr {-$margin}]] ns over, [llength $over] of [llength $argv] corners over"
        exit 1
    }
    puts "host-insertion: PASS, [format %.3f $worst_ns] ns at $worst_corner against $limit_ns ns, $margin ns to spare at every corner"
    exit 0
}

# -----------------------------------------------------------------------------
# Measure one corner
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] routed_session.tcl]

# Insertion runs from the rising edge at the host_clk port, through the input
# pad, the clock multiplexer and the tree, to each register's clock pin, with
# the late derate of the constraints.
set port_ns [get_property [get_ports host_clk] arrival_max_rise]
set pins 0
set latest_ns -1.0
set earliest_ns 1e9
set latest_pin ""
foreach pin [get_pins -hierarchical *] {
    if {![get_property $pin is_register_clock]} {
        continue
    }
    if {"host_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        continue
    }
    incr pins
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        puts "FAIL: no arrival at [get_full_name $pin]"
        exit 2
    }
    set insertion [expr {$arrival - $port_ns}]
    if {$insertion > $latest_ns} {
        set latest_ns $insertion
        set latest_pin [get_full_name $pin]
    }
    set early [expr {[get_property $pin arrival_min_rise] - [get_property [get_ports host_clk] arrival_min_rise]}]
    if {$early < $earliest_ns} {
        set earliest_ns $early
    }
}

set handle [open $::env(RESULT) w]
puts $handle [join [list $::env(CORNER) $pins [format %.4f $latest_ns] $latest_pin \
                        [format %.4f $earliest_ns] [format %.4f $port_ns]] "\t"]
close $handle
