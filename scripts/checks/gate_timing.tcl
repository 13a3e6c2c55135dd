# -----------------------------------------------------------------------------
# gate_timing.tcl : enable timing of every clock gate
# -----------------------------------------------------------------------------

# In the timer, with MODE, CORNER and RESULT set, the script times the enable
# (GATE) and test enable (SCE) of every clock gate against its clock pin in
# one mode and corner of the final DEF. In plain tclsh it reads every
# session's result, writes the table and judges.

set gate_cell sg13g2_slgcp_1
set enables   {GATE SCE}

if {[info commands read_db] ne ""} {

    # -------------------------------------------------------------------------
    # Measure one session
    # -------------------------------------------------------------------------

    foreach name {DEF LEFS LIBS SDC SPEF MODE CORNER RESULT} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            puts "FAIL: $name is not set"
            exit 2
        }
    }
    foreach path [concat $::env(DEF) $::env(LEFS) $::env(LIBS) $::env(SDC)] {
        if {![file readable $path]} {
            puts "FAIL: $path does not exist"
            exit 2
        }
    }

    set handle [open $::env(RESULT) w]
    puts $handle [join [list session $::env(MODE) $::env(CORNER)] "\t"]
    puts $handle [join [list source $::env(DEF) $::env(SPEF)] "\t"]
    flush $handle

    proc stop {kind message} {
        puts $::handle [join [list error $kind [string map {"\n" " " "\t" " "} $message]] "\t"]
        close $::handle
        puts "FAIL: $kind: $message"
        exit 2
    }

    # The final DEF, with the parasitics read before the constraints as
    # sign-off reads them
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
    foreach library $::env(LIBS) {
        read_liberty $library
    }
    read_def $::env(DEF)
    if {[catch {read_spef $::env(SPEF)} message]} {
        stop spef "$::env(SPEF) was not read: $message"
    }
    foreach constraints $::env(SDC) {
        if {[catch {read_sdc $constraints} message]} {
            stop sdc "$constraints was not read: $message"
        }
    }
    set_propagated_clock [all_clocks]

    # Drivers without parasitics. Only a net without wiring may lack them
    # (the pads' bond nets, unused macro outputs), so a routed net among them
    # means that the SPEF is not that of this layout or was cut short.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set listed 0
    set names {}
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found ([0-9]+) (partially )?unannotated drivers\.$} $line -> count]} {
            incr listed $count
        } elseif {[regexp {^ +(\S+)$} $line -> name]} {
            lappend names $name
        } elseif {[string trim $line] ne ""} {
            stop parasitics "unread line in the annotation report: $line"
        }
    }
    if {$listed != [llength $names]} {
        stop parasitics "the annotation report counts $listed drivers and lists [llength $names]"
    }
    set block [ord::get_db_block]
    set routed {}
    foreach name $names {
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 1} {
            set net [get_nets -quiet -of_objects $pin]
            set db_net [expr {[llength $net] ? [sta::sta_to_db_net $net] : "NULL"}]
        } elseif {[set bterm [$block findBTerm $name]] ne "NULL"} {
            set db_net [$bterm getNet]
        } else {
            stop parasitics "the unannotated driver $name is neither a pin nor a port"
        }
        if {$db_net ne "NULL" && ([$db_net getWire] ne "NULL" || [llength [$db_net getSWires]] > 0)} {
            lappend routed $name
        }
    }
    puts $handle [join [list parasitics [llength $names] [llength $routed] [join [lrange $routed 0 4] " "]] "\t"]

    # Registers below a gate's output, through the buffers and inverters of
    # its subtree
    proc registers_below {pin} {
        set count 0
        set queue [list $pin]
        while {[llength $queue]} {
            set queue [lassign $queue driver]
            foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == input"] {
                if {[get_property $load is_register_clock]} {
                    incr count
                    continue
                }
                set cell [get_cells -of_objects $load]
                set library_cell [get_lib_cells -quiet -of_objects $cell]
                if {[llength $library_cell] == 0} {
                    continue
                }
                if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
                    lappend queue {*}[get_pins -of_objects $cell -filter "direction == output"]
                }
            }
        }
        return $count
    }

    # The launching register of a path, or its start port
    proc start_of {path_end} {
        set pins [[$path_end path] pins]
        foreach pin $pins {
            if {[get_property $pin is_register_clock]} {
                return [get_full_name [get_cells -of_objects $pin]]
            }
        }
        return [get_full_name [lindex $pins end]]
    }

    # Slack of one check at a pin: timed SLACK START, constant - VALUE, or
    # untimed - REASON
    proc check_at {pin clock_pin delay} {
        set value [sta::pin_sim_logic_value $pin]
        if {$value in {0 1}} {
            return [list constant - $value]
        }
        set worst ""
        foreach path_end [find_timing_paths -to $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
            set slack [sta::time_sta_ui [$path_end slack]]
            if {![string is double -strict $slack] || abs($slack) > 1e6} {
                continue
            }
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack $path_end]
            }
        }
        if {$worst ne ""} {
            lassign $worst slack path_end
            return [list timed [format %.6f $slack] [start_of $path_end]]
        }
        if {[llength [get_property $clock_pin clocks]] == 0} {
            return [list untimed - "no clock reaches CLK"]
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            return [list untimed - "no clocked signal arrives"]
        }
        return [list untimed - "an exception or a disabled arc removes every path"]
    }

    set gates [get_cells -quiet -hierarchical -filter "ref_name == $gate_cell" *]
    puts $handle [join [list gates [llength $gates]] "\t"]
    foreach cell $gates {
        set name [string map {\\ {}} [get_full_name $cell]]
        foreach pin [get_pins -of_objects $cell] {
            set role([get_property $pin lib_pin_name]) $pin
        }
        foreach needed [concat CLK GCLK $enables] {
            if {![info exists role($needed)]} {
                stop gate "$name has no pin $needed"
            }
        }
        set clocks [lsort -unique [lmap clock [get_property $role(CLK) clocks] {get_name $clock}]]
        puts $handle [join [list gate $name [expr {[llength $clocks] ? [join $clocks ,] : "-"}] \
                                [registers_below $role(GCLK)]] "\t"]
        foreach enable $enables {
            set row [list pin $name $enable]
            foreach delay {max min} {
                lappend row {*}[check_at $role($enable) $role(CLK) $delay]
            }
            puts $handle [join $row "\t"]
        }
        array unset role
    }

    # Worst paths in full, beside the result
    set paths [file rootname $::env(RESULT)].rpt
    set report [open $paths w]
    close $report
    foreach enable $enables {
        set pins [get_pins -quiet -of_objects $gates -filter "lib_pin_name == $enable"]
        if {[llength $pins]} {
            foreach delay {max min} {
                report_checks -to $pins -path_delay $delay -group_path_count [llength $pins] -endpoint_path_count 1 \
                    -format full_clock_expanded -digits 3 >> $paths
            }
        }
    }

    puts $handle "end"
    close $handle
    exit 0
}

# -----------------------------------------------------------------------------
# Judge and write the table
# -----------------------------------------------------------------------------

proc fail {text} {
    puts "gate-timing: FAIL, $text"
    exit 1
}

proc read_rows {path} {
    set handle [open $path]
    set rows {}
    foreach line [split [read $handle] "\n"] {
        if {[string trim $line] ne ""} {
            lappend rows [split $line "\t"]
        }
    }
    close $handle
    return $rows
}

foreach name {EXPECTED MODES CORNERS SESSIONS REPORT RELEASE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set modes   $::env(MODES)
set corners $::env(CORNERS)

# Gates that synthesis left in the netlist
if {![file readable $::env(EXPECTED)]} {
    fail "$::env(EXPECTED) is missing, so the gates to time are not known"
}
set expected [lsort -unique [lmap row [read_rows $::env(EXPECTED)] {lindex $row 0}]]
if {[llength $expected] == 0} {
    fail "$::env(EXPECTED) lists no clock gate"
}
if {[info exists ::env(COUNT)] && $::env(COUNT) ne "" && [llength $expected] != $::env(COUNT)} {
    fail "the synthesized netlist holds [llength $expected] clock gates, and release $::env(RELEASE) has $::env(COUNT)"
}

proc short {corner} {
    return [lindex [split $corner _] 0]
}

# Session results
set failures {}
array set missing {}
array set held {}
array set held_corners {}
foreach mode $modes {
    foreach corner $corners {
        set session "$mode [short $corner]"
        set path [file join $::env(SESSIONS) ${mode}_$corner.tsv]
        if {![file readable $path]} {
            lappend failures "$mode at $corner was not timed, see [file rootname $path].log"
            continue
        }
        set finished 0
        set seen {}
        foreach row [read_rows $path] {
            switch [lindex $row 0] {
                session - source - gates {}
                end {
                    set finished 1
                }
                error {
                    lassign $row - kind message
                    if {$kind eq "spef"} {
                        lappend failures "$mode at $corner could not read its SPEF: $message"
                    } else {
                        lappend failures "$mode at $corner stopped ($kind): $message"
                    }
                }
                parasitics {
                    lassign $row - unannotated routed examples
                    if {![string is integer -strict $unannotated] || ![string is integer -strict $routed]} {
                        fail "unparsed line in $path: [join $row { }]"
                    }
                    set annotation($session) [list $unannotated $routed]
                    if {$routed > 0} {
                        lappend failures "$mode at $corner has $routed routed nets without parasitics in its SPEF ($examples)"
                    }
                }
                gate {
                    lassign $row - name clocks registers
                    if {[llength $row] != 4 || ![string is integer -strict $registers]} {
                        fail "unparsed line in $path: [join $row { }]"
                    }
                    lappend seen $name
                    set gate_clocks($name,$session) $clocks
                    set gate_registers($name) $registers
                    if {$name ni $expected} {
                        lappend failures "the layout has a clock gate $name that the synthesized netlist does not"
                    }
                }
                pin {
                    if {[llength $row] != 9} {
                        fail "unparsed line in $path: [join $row { }]"
                    }
                    lassign $row - name enable
                    foreach {kind state value from} [list setup {*}[lrange $row 3 5] hold {*}[lrange $row 6 8]] {
                        if {$state eq "timed" && ![string is double -strict $value]} {
                            fail "unparsed slack '$value' in $path"
                        }
                        if {$state ni {timed constant untimed}} {
                            fail "unparsed line in $path: [join $row { }]"
                        }
                        set check($name,$enable,$session,$kind) [list $state $value $from]
                    }
                }
                default {
                    fail "unparsed line in $path: [join $row { }]"
                }
            }
        }
        if {!$finished} {
            lappend failures "$mode at $corner did not finish, see [file rootname $path].log"
        }
        if {$finished && ![info exists annotation($session)]} {
            lappend failures "$mode at $corner gave no parasitic annotation"
        }
        foreach name $expected {
            if {$name ni $seen} {
                lappend missing($name) $session
            }
        }
    }
}
foreach name [lsort [array names missing]] {
    lappend failures "$name is missing from the timing of [join $missing($name) {, }]"
}

# Every check of every gate
proc signed {value} {
    return [format %+.3f $value]
}

array set worst {}
foreach name $expected {
    foreach mode $modes {
        foreach corner $corners {
            set session "$mode [short $corner]"
            if {[info exists missing($name)] && $session in $missing($name)} {
                continue
            }
            if {[info exists gate_clocks($name,$session)] && $gate_clocks($name,$session) eq "-"} {
                lappend failures "$name has no clock at CLK in $mode at $corner"
            }
            foreach enable $::enables {
                foreach kind {setup hold} {
                    if {![info exists check($name,$enable,$session,$kind)]} {
                        lappend failures "$name $enable $kind has no result in $mode at $corner"
                        continue
                    }
                    lassign $check($name,$enable,$session,$kind) state value from
                    switch $state {
                        timed {
                            if {$value < 0} {
                                lappend failures "$name $enable $kind [signed $value] ns in $mode at $corner from $from"
                            }
                            set key $enable,$kind,$session
                            if {![info exists worst($key)] || $value < [lindex $worst($key) 0]} {
                                set worst($key) [list $value $name]
                            }
                        }
                        constant {
                            if {$enable eq "GATE"} {
                                lappend failures "$name GATE is held at $from in $mode at $corner, so its enable is not timed"
                            } else {
                                lappend held($mode,$from) $name
                                lappend held_corners($mode,$from) [short $corner]
                            }
                        }
                        untimed {
                            lappend failures "$name $enable $kind in $mode at $corner has no path ($from)"
                        }
                    }
                }
            }
        }
    }
}

# Table
proc table {handle header rows} {
    set widths {}
    foreach column $header {
        lappend widths [string length $column]
    }
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    foreach row [concat [list $header] [list RULE] $rows] {
        if {$row eq "RULE"} {
            lappend lines $rule
            continue
        }
        set parts {}
        foreach cell $row width $widths {
            lappend parts [format "%-${width}s" $cell]
        }
        lappend lines [string trimright [join $parts "  "]]
    }
    lappend lines $rule
    puts $handle [join $lines "\n"]
    puts $handle ""
}

proc cell {name enable session kind} {
    if {![info exists ::check($name,$enable,$session,$kind)]} {
        return "missing"
    }
    lassign $::check($name,$enable,$session,$kind) state value from
    switch $state {
        timed    { return [signed $value] }
        constant { return "held $from" }
        default  { return "no path" }
    }
}

set rows {}
set data_rows {}
foreach name $expected {
    set registers [expr {[info exists gate_registers($name)] ? $gate_registers($name) : "-"}]
    foreach mode $modes {
        foreach corner $corners {
            set session "$mode [short $corner]"
            set row [list $name $registers $mode [short $corner]]
            set data_row [list $name $registers $mode $corner]
            foreach enable $::enables {
                foreach kind {setup hold} {
                    lappend row [cell $name $enable $session $kind]
                    if {[info exists check($name,$enable,$session,$kind)]} {
                        lappend data_row {*}$check($name,$enable,$session,$kind)
                    } else {
                        lappend data_row missing - -
                    }
                }
            }
            lappend rows $row
            lappend data_rows $data_row
        }
    }
}

set summary_rows {}
foreach mode $modes {
    foreach corner $corners {
        set session "$mode [short $corner]"
        foreach enable $::enables {
            foreach kind {setup hold} {
                if {[info exists worst($enable,$kind,$session)]} {
                    lassign $worst($enable,$kind,$session) value name
                    lappend summary_rows [list $mode [short $corner] $enable $kind [signed $value] $name]
                } else {
                    set cells [lsort -unique [lmap name $expected {cell $name $enable $session $kind}]]
                    if {[llength $cells] == 1 && [string match "held *" [lindex $cells 0]]} {
                        lappend summary_rows [list $mode [short $corner] $enable $kind [lindex $cells 0] "every gate"]
                    } else {
                        lappend summary_rows [list $mode [short $corner] $enable $kind "not timed" ""]
                    }
                }
            }
        }
    }
}

set handle [open $::env(REPORT) w]
puts $handle ".."
puts $handle "   [string repeat - 77]"
puts $handle "   [file tail $::env(REPORT)] : clock gate enable timing of release $::env(RELEASE)"
puts $handle "   [string repeat - 77]"
puts $handle ""
puts $handle "   Generated by make gate-timing (scripts/checks/gate_timing.tcl) from the"
puts $handle "   session results in the folder sessions beside it."
puts $handle ""
set title "Clock gate enable timing of release $::env(RELEASE)"
puts $handle $title
puts $handle [string repeat = [string length $title]]
puts $handle ""
if {[info exists ::env(LAYOUT)]} {
    puts $handle "Layout: $::env(LAYOUT)."
    puts $handle ""
}
puts $handle "Each clock gate's enable (GATE) and test enable (SCE) are timed against its"
puts $handle "clock pin (CLK) with the final DEF and the hand-off parasitics, one session"
puts $handle "for each mode and corner. The worst slack of each mode and corner is given"
puts $handle "below in ns, with the gate that sets it."
puts $handle ""
table $handle {Mode Corner Pin Check Worst Gate} $summary_rows
puts $handle "The slacks of every gate are given below in ns, with the registers below"
puts $handle "the gate. A pin that the mode holds at a constant is marked as held."
puts $handle ""
table $handle {Gate Registers Mode Corner "GATE setup" "GATE hold" "SCE setup" "SCE hold"} $rows
close $handle

set handle [open [file rootname $::env(REPORT)].tsv w]
puts $handle [join {gate registers mode corner gate_setup_state gate_setup_ns gate_setup_from gate_hold_state gate_hold_ns \
                    gate_hold_from sce_setup_state sce_setup_ns sce_setup_from sce_hold_state sce_hold_ns sce_hold_from} "\t"]
foreach row $data_rows {
    puts $handle [join $row "\t"]
}
close $handle

# Verdict
set figures {}
foreach enable $::enables {
    foreach kind {setup hold} {
        set best ""
        foreach mode $modes {
            foreach corner $corners {
                set key $enable,$kind,$mode\ [short $corner]
                if {[info exists worst($key)] && ($best eq "" || [lindex $worst($key) 0] < [lindex $best 0])} {
                    set best [list {*}$worst($key) "$mode [short $corner]"]
                }
            }
        }
        if {$best eq ""} {
            lappend figures "$enable $kind not timed"
        } else {
            lappend figures "$enable $kind [signed [lindex $best 0]] ns ([lindex $best 1], [lindex $best 2])"
        }
    }
}
set notes {}
foreach key [lsort [array names held]] {
    lassign [split $key ,] mode value
    set held_at [lmap corner $corners {
        expr {[short $corner] in $held_corners($key) ? [short $corner] : [continue]}
    }]
    lappend notes "SCE held at $value at [llength [lsort -unique $held($key)]] gates in $mode at [join $held_at { and }]"
}
set text "[llength $expected] clock gates in [join $modes { and }] at [join [lmap corner $corners {short $corner}] { and }],\
          worst [join $figures {, }]"
if {[llength $notes]} {
    append text ", [join $notes {, }], so not timed there"
}
append text " (table in [string map [list "[pwd]/" ""] $::env(REPORT)])"
set reported {}
foreach failure $failures {
    if {$failure ni $reported} {
        lappend reported $failure
    }
}
if {[llength $reported] > 0} {
    puts "gate-timing: FAIL, $text: [join $reported {, }]"
    exit 1
}
puts "gate-timing: PASS, $text"
exit 0
