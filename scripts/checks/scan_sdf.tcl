# -----------------------------------------------------------------------------
# scan_sdf.tcl : routed delays for the scan shift, and its verdict
# -----------------------------------------------------------------------------

# In the layout tool, with ODB, SDC, CORNER and RESULT set, the script writes
# the delays and timing checks of one corner of the routed database, with
# parasitics extracted, as an SDF.
#
# tclsh scan_sdf.tcl judge NETLIST RUN...   judges the simulation runs, each
#                                           given as NAME=SDF=LOG=SUMMARY,
#                                           with SDF and SUMMARY empty for
#                                           the run without cell delays

if {[info commands read_db] ne ""} {
    source [file join [file dirname [info script]] routed_session.tcl]
    write_sdf -digits 4 $::env(RESULT)
    exit 0
}

proc fail {message} {
    puts "scan-shift: FAIL, $message"
    exit 1
}

proc read_text {path what} {
    if {![file readable $path]} {
        fail "$path is missing, so $what cannot be judged"
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# Instance names of the flat netlist, without the escape.
proc netlist_instances {netlist} {
    set handle [open $netlist]
    set names [dict create]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*[A-Za-z_][A-Za-z0-9_]*\s+\\?(\S+)\s*\(} $line -> name]
            && $name ni {module}} {
            dict set names $name 1
        }
    }
    close $handle
    return $names
}

# Wire delays of an SDF whose driver or load is an instance that the netlist
# leaves out, such as bond pads and antenna diodes, which have no logic, and
# wire delays from an output pad into its output port, where the netlist
# ends. The simulator cannot place these, and they are the only ones it may
# leave.
proc foreign_wires {sdf instances} {
    set handle [open $sdf]
    set count 0
    set to_ports 0
    set outside [dict create]
    while {[gets $handle line] >= 0} {
        if {![regexp {^\s*\(INTERCONNECT\s+(\S+)\s+(\S+)} $line -> from to]} {
            continue
        }
        if {[string first / $from] >= 0 && ![regexp {[^\\]/} $to]} {
            incr to_ports
            continue
        }
        set foreign 0
        foreach end [list $from $to] {
            if {[regexp {^(.*[^\\])/[^/]+$} $end -> instance]} {
                set instance [string map {\\ {}} $instance]
                if {![dict exists $instances $instance]} {
                    set foreign 1
                    dict set outside $instance 1
                }
            }
        }
        incr count $foreign
    }
    close $handle
    return [list $count [dict size $outside] $to_ports]
}

if {[lindex $argv 0] ne "judge" || [llength $argv] < 3} {
    fail "usage: scan_sdf.tcl judge NETLIST NAME=SDF=LOG=SUMMARY..."
}
set netlist [lindex $argv 1]
if {![file readable $netlist]} {
    fail "$netlist does not exist, so the check cannot run"
}

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

set instances ""
set chains ""
set timed {}
set left 0
set left_instances 0
foreach run [lrange $argv 2 end] {
    lassign [split $run =] name sdf log summary

    # Pattern through the chains
    set text [read_text $log "the run $name"]
    if {![regexp -line {^scan-shift: (PASS|FAIL), (.*)$} $text -> verdict words]} {
        fail "the run $name ended without a verdict, see $log"
    }
    if {$verdict eq "FAIL"} {
        fail "$words, in the run $name"
    }
    if {$chains eq ""} {
        regexp {^(chains of .*? exactly their length)} $words -> chains
    }
    if {$sdf eq ""} {
        continue
    }
    if {![file readable $sdf]} {
        fail "$sdf is missing, so the run $name had no routed delays"
    }

    # Annotation and timing checks
    set report [read_text $summary "the annotation of the run $name"]
    set found [regexp -line {^cells (\d+) of (\d+), missing (\d+), wrong type (\d+)$} $report -> cells cell_total missing wrong]
    incr found [regexp -line {^cell delays (\d+) of (\d+)$} $report -> paths path_total]
    incr found [regexp -line {^wire delays (\d+) of (\d+), unresolved (\d+)$} $report -> wires wire_total unresolved]
    incr found [regexp -line {^checks (\d+) of (\d+)$} $report -> checks check_total]
    incr found [regexp -line {^skipped (\d+), unparsed (\d+)$} $report -> skipped unparsed]
    incr found [regexp -line {^violated checks (\d+) on (\d+) instances$} $report -> violations violators]
    if {$found != 6} {
        fail "the simulator's report of its annotation and timing checks was not found for the run $name, see $log"
    }
    if {$missing > 0 || $wrong > 0 || $cells != $cell_total} {
        fail "$missing instances of [file tail $sdf] were not found and $wrong had another cell in the run $name"
    }
    if {$paths != $path_total || $checks != $check_total || $skipped > 0 || $unparsed > 0} {
        fail "[file tail $sdf] was not applied whole in the run $name: cell delays $paths of $path_total,\
              checks $checks of $check_total, $skipped skipped and $unparsed unparsed"
    }
    if {$instances eq ""} {
        set instances [netlist_instances $netlist]
    }
    lassign [foreign_wires $sdf $instances] foreign foreign_instances to_ports
    if {$wires + $unresolved + $to_ports != $wire_total || $unresolved != $foreign} {
        fail "[file tail $sdf] has $foreign wire delays to $foreign_instances instances outside the netlist\
              and $to_ports into output ports, but $unresolved of $wire_total were left and $wires applied in the run $name"
    }
    if {$violations > 0} {
        fail "$violations timing checks on $violators registers were violated in the run $name, see $log"
    }
    lappend timed $name
    set left $foreign
    set left_instances $foreign_instances
    set left_ports $to_ports
}

if {[llength $timed] == 0} {
    fail "no run with routed delays was judged"
}
puts "scan-shift: PASS, $chains without cell delays and with the routed delays of [join $timed { and }],\
      no timing check violated ($left wire delays to $left_instances instances outside the netlist and $left_ports into\
      output ports left out)"
