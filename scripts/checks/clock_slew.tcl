# -----------------------------------------------------------------------------
# clock_slew.tcl : slew at every clock tree pin against the SDC's limit
# -----------------------------------------------------------------------------

# A clock-path limit is a set_max_transition with -clock_path, or one given
# to clocks without -data_path. The constraints are read in a child
# interpreter in which every other command does nothing, so the limits are
# found as the SDC states them, variables and sourced files included. Every
# mode must set one, since the trees are built to it.
#
# tclsh clock_slew.tcl limits MODE=SDC...   prints each mode's limits
# tclsh clock_slew.tcl judge RESULT...      judges the measured corners
# In the layout tool, with MODE, CORNER and RESULT set, the script measures
# one mode and corner of the routed database.

proc clock_limits {sdc} {
    set child [interp create]
    interp eval $child {
        set ::limits {}
        proc unknown {args} {
            return {}
        }
        proc all_clocks {args} {
            return [list clocks *]
        }
        proc get_clocks {args} {
            set patterns {}
            foreach word $args {
                if {![string match -* $word]} {
                    lappend patterns {*}$word
                }
            }
            return [list clocks {*}$patterns]
        }
        proc set_max_transition {args} {
            set clock_path 0
            set data_path 0
            set words {}
            foreach word $args {
                switch -- $word {
                    -clock_path { set clock_path 1 }
                    -data_path  { set data_path 1 }
                    -rise - -fall {}
                    default { lappend words $word }
                }
            }
            set value [lindex $words 0]
            set objects [lindex $words 1]
            if {[lindex $objects 0] eq "clocks" && !$data_path} {
                lappend ::limits [list $value [lrange $objects 1 end]]
            } elseif {$clock_path} {
                lappend ::limits [list $value *]
            }
        }
    }
    if {[catch {interp eval $child [list source $sdc]} message]} {
        interp delete $child
        error "$sdc could not be read: $message"
    }
    set limits [interp eval $child {set ::limits}]
    interp delete $child
    return $limits
}

# -----------------------------------------------------------------------------
# Limits in the constraints
# -----------------------------------------------------------------------------

if {[info commands read_db] eq "" && [lindex $argv 0] eq "limits"} {
    if {[llength $argv] < 2} {
        puts "clock-slew: FAIL, no mode was given"
        exit 1
    }
    foreach item [lrange $argv 1 end] {
        lassign [split $item =] mode sdc
        if {![file readable $sdc]} {
            puts "clock-slew: FAIL, $sdc does not exist, so the check cannot run"
            exit 1
        }
        if {[catch {clock_limits $sdc} limits]} {
            puts "clock-slew: FAIL, $limits"
            exit 1
        }
        if {[llength $limits] == 0} {
            puts "clock-slew: FAIL, no set_max_transition on a clock path in $sdc, so mode $mode has no limit to judge"
            exit 1
        }
        foreach limit $limits {
            puts "$mode: [lindex $limit 0] ns on clocks [lindex $limit 1]"
        }
    }
    exit 0
}

# -----------------------------------------------------------------------------
# Judge
# -----------------------------------------------------------------------------

if {[info commands read_db] eq ""} {
    set results [lrange $argv 1 end]
    if {[llength $results] == 0} {
        puts "clock-slew: FAIL, no mode or corner was measured"
        exit 1
    }
    set over 0
    set judged 0
    set worst_margin 1e9
    set worst ""
    foreach result $results {
        if {![file readable $result]} {
            puts "clock-slew: FAIL, $result is missing, so its mode and corner were not measured"
            exit 1
        }
        set handle [open $result]
        set fields [split [string trim [read $handle]] "\t"]
        close $handle
        lassign $fields mode corner pins count worst_ns limit_ns pin unclocked
        if {$pins eq "none"} {
            puts "clock-slew: FAIL, no clock-path limit was found in $mode at $corner"
            exit 1
        }
        if {[llength $fields] != 8 || ![string is double -strict $worst_ns] || ![string is integer -strict $count]
            || ![string is integer -strict $unclocked]} {
            puts "clock-slew: FAIL, $result holds no figures: $fields"
            exit 1
        }
        puts [format "  %-6s %-18s %5d clock pins  worst %.3f ns against %.3f ns at %s  %d over  %d without a clock" \
                  $mode $corner $pins $worst_ns $limit_ns $pin $count $unclocked]
        if {$pins == 0} {
            puts "clock-slew: FAIL, no clock tree pin was found in $mode at $corner"
            exit 1
        }
        incr judged
        incr over $count
        set margin [expr {$limit_ns - $worst_ns}]
        if {$margin < $worst_margin} {
            set worst_margin $margin
            set worst "[format %.3f $worst_ns] ns against [format %.3f $limit_ns] ns at $pin ($mode, $corner)"
        }
    }
    if {$judged == 0} {
        puts "clock-slew: FAIL, a limit was found in the constraints but no mode measured it"
        exit 1
    }
    if {$over > 0} {
        puts "clock-slew: FAIL, $over clock tree pins over their limit, worst $worst"
        exit 1
    }
    puts "clock-slew: PASS, worst $worst"
    exit 0
}

# -----------------------------------------------------------------------------
# Measure one mode and corner
# -----------------------------------------------------------------------------

set limits {}
foreach sdc $::env(SDC) {
    lappend limits {*}[clock_limits $sdc]
}
set handle [open $::env(RESULT) w]
if {[llength $limits] == 0} {
    puts $handle [join [list $::env(MODE) $::env(CORNER) none] "\t"]
    close $handle
    exit 0
}

source [file join [file dirname [info script]] routed_session.tcl]

# Every pin on the nets of the clock networks: the pads' core side, the
# buffers, gates and multiplexers of the trees, and the clock pins of
# registers and macros. The nets from the ports to the pads carry the
# board's edge, not the tree's, and are left out. Where several limits apply
# to a pin the tightest holds. A pin on a clock net that carries no clock in
# this mode is counted, not judged, and a clocked pin that no limit names
# fails the measurement.
set tree_pins {}
foreach net [sta::find_all_clk_nets] {
    if {[llength [get_ports -quiet -of_objects $net]] == 0} {
        lappend tree_pins {*}[get_pins -quiet -of_objects $net]
    }
}
set pins 0
set count 0
set unclocked 0
set worst_margin 1e9
set worst_ns 0.0
set worst_limit 0.0
set worst_pin ""
foreach pin $tree_pins {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks] == 0} {
        incr unclocked
        continue
    }
    set limit ""
    foreach item $limits {
        lassign $item value patterns
        foreach clock $clocks {
            foreach pattern $patterns {
                if {[string match $pattern $clock] && ($limit eq "" || $value < $limit)} {
                    set limit $value
                }
            }
        }
    }
    if {$limit eq ""} {
        puts "FAIL: no clock-path limit names the clocks $clocks of [get_full_name $pin]"
        exit 2
    }
    incr pins
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        puts "FAIL: no slew at [get_full_name $pin]"
        exit 2
    }
    if {$slew > $limit} {
        incr count
    }
    if {$limit - $slew < $worst_margin} {
        set worst_margin [expr {$limit - $slew}]
        set worst_ns $slew
        set worst_limit $limit
        set worst_pin [get_full_name $pin]
    }
}

puts $handle [join [list $::env(MODE) $::env(CORNER) $pins $count [format %.4f $worst_ns] \
                        [format %.4f $worst_limit] $worst_pin $unclocked] "\t"]
close $handle
