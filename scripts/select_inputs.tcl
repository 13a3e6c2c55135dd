# -----------------------------------------------------------------------------
# select_inputs.tcl : input ports short of shift-mode hold
# -----------------------------------------------------------------------------

# In the timer, with CORNER, EXTRACTION and RESULT set, the script times the
# shift mode of the final DEF at one corner with one extraction's parasitics
# and writes the worst hold of every input port to a register. In plain
# tclsh it joins the sessions, selects the ports below the bar and writes
# the report.

proc fail {text} {
    puts "select-inputs: FAIL, $text"
    exit 1
}

if {[info commands read_db] ne ""} {

    foreach name {DEF LEFS LIBS SDC SPEF CORNER EXTRACTION RESULT} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            fail "$name is not set"
        }
    }
    foreach path [concat $::env(DEF) $::env(LEFS) $::env(LIBS) $::env(SDC) $::env(SPEF)] {
        if {![file readable $path]} {
            fail "$path does not exist"
        }
    }

    foreach lef $::env(LEFS) {
        read_lef $lef
    }
    foreach library $::env(LIBS) {
        read_liberty $library
    }
    read_def $::env(DEF)
    read_spef $::env(SPEF)
    foreach constraints $::env(SDC) {
        read_sdc $constraints
    }
    set_propagated_clock [all_clocks]

    # The capture clock path as pad, tree buffers and other clock cells
    proc clock_path {path_end} {
        set steps {}
        set buffers 0
        set path [$path_end target_clk_path]
        foreach pin [lreverse [$path pins]] {
            if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
                continue
            }
            set inst [get_full_name [$pin instance]]
            if {[string match clkbuf_* $inst]} {
                incr buffers
                continue
            }
            if {$buffers > 0} {
                lappend steps "$buffers buffers"
                set buffers 0
            }
            lappend steps $inst
        }
        if {$buffers > 0} {
            lappend steps "$buffers buffers"
        }
        return [join $steps ", "]
    }

    set handle [open $::env(RESULT) w]
    puts $handle [join [list corner $::env(CORNER)/$::env(EXTRACTION) $::env(SPEF)] "\t"]
    foreach port [lsort [lmap input [all_inputs -no_clocks] {get_full_name $input}]] {
        set worst ""
        set ends 0
        foreach path_end [find_timing_paths -from [get_ports $port] -path_delay min \
                              -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set slack [sta::time_sta_ui [$path_end slack]]
            if {abs($slack) > 1e6 || [[$path_end pin] is_top_level_port]} {
                continue
            }
            incr ends
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack $path_end]
            }
        }
        if {$worst eq ""} {
            puts $handle [join [list untimed $port] "\t"]
            continue
        }
        lassign $worst slack path_end
        puts $handle [join [list port $port $ends [format %.4f $slack] [get_full_name [$path_end pin]] \
                               [format %.4f [sta::time_sta_ui [$path_end data_arrival_time]]] \
                               [format %.4f [sta::time_sta_ui [$path_end target_clk_delay]]] \
                               [format %.4f [sta::time_sta_ui [$path_end margin]]] \
                               [get_full_name [$path_end target_clk]] [clock_path $path_end]] "\t"]
    }
    close $handle

    # Worst path of the mode and corner in full, beside the result
    report_checks -path_delay min -from [all_inputs -no_clocks] -format full_clock_expanded -digits 3 \
        > [file rootname $::env(RESULT)].rpt
    exit 0
}

# -----------------------------------------------------------------------------
# Selection and report
# -----------------------------------------------------------------------------

foreach name {RESULTS BAR_NS SELECTION REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set bar $::env(BAR_NS)
if {![string is double -strict $bar]} {
    fail "the bar '$bar' is not a number"
}

set corners {}
foreach path $::env(RESULTS) {
    if {![file readable $path]} {
        fail "$path is missing"
    }
    set handle [open $path]
    set corner ""
    foreach line [split [read $handle] "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        set row [split $line "\t"]
        switch [lindex $row 0] {
            corner {
                set corner [lindex $row 1]
                lappend corners $corner
            }
            port {
                lassign $row - port ends slack endpoint arrival clock margin clock_name clock_path
                foreach value [list $ends $slack $arrival $clock $margin] {
                    if {![string is double -strict $value]} {
                        fail "unparsed value '$value' in $path"
                    }
                }
                dict set ports $port $corner [list $slack $endpoint $arrival $clock $margin $clock_name $clock_path $ends]
            }
            untimed {
                dict set untimed [lindex $row 1] $corner 1
            }
            default {
                fail "unparsed line in $path: $line"
            }
        }
    }
    close $handle
    if {$corner eq ""} {
        fail "$path names no corner"
    }
}
if {![info exists ports] || [dict size $ports] == 0} {
    fail "no input port has a hold path to a register"
}

# A port is selected where any session is below the bar.
set selected {}
foreach port [dict keys $ports] {
    set worst ""
    foreach corner $corners {
        if {![dict exists $ports $port $corner]} {
            fail "$port is timed in some sessions and not in $corner"
        }
        set slack [lindex [dict get $ports $port $corner] 0]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    dict set least $port $worst
    if {$worst < $bar} {
        lappend selected $port
    }
}
set selected [lsort -command {apply {{a b} {
    expr {[dict get $::least $a] < [dict get $::least $b] ? -1 : ([dict get $::least $a] > [dict get $::least $b] ? 1 : 0)}
}}} $selected]

set handle [open $::env(SELECTION) w]
puts $handle [join [concat port [lmap corner $corners {string cat slack_ $corner}] endpoint] "\t"]
foreach port $selected {
    set row [list $port]
    foreach corner $corners {
        lappend row [lindex [dict get $ports $port $corner] 0]
    }
    lappend row [lindex [dict get $ports $port [lindex $corners 0]] 1]
    puts $handle [join $row "\t"]
}
close $handle

# Report
proc table {handle header rows} {
    set widths [lmap column $header {string length $column}]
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

# slow_1p08V_125C/fill as "slow, fill"
proc short {corner} {
    lassign [split $corner /] name extraction
    return "[lindex [split $name _] 0], $extraction"
}

set handle [open $::env(REPORT) w]
set title "Input ports short of shift-mode hold in release 2.0"
puts $handle ".."
puts $handle "   [string repeat - 77]"
puts $handle "   [file tail $::env(REPORT)] : ports selected for hold delay"
puts $handle "   [string repeat - 77]"
puts $handle ""
puts $handle "   Generated by make eco-110-selection (scripts/select_inputs.tcl)."
puts $handle ""
puts $handle $title
puts $handle [string repeat = [string length $title]]
puts $handle ""
puts $handle "Every input port of the final layout of release 2.0 was timed in the shift"
puts $handle "mode at the slow and fast corners, with sign-off's own parasitics (signoff)"
puts $handle "and with those of the same layout with its metal fill joined to VSS, as the"
puts $handle "fill timing check extracts it (fill). The worst hold slack of each port to a"
puts $handle "register is listed for each session: [join [lmap corner $corners {short $corner}] {; }]."
puts $handle "A port below +[format %.2f $bar] ns in any session is selected. [llength $selected] of"
puts $handle "[dict size $ports] timed ports are selected."
puts $handle ""

puts $handle "The selected ports are given below. Times are in ns, the clock arrival is"
puts $handle "that of the capture edge at the register, and the clock path runs from the"
puts $handle "clock pad to the register."
puts $handle ""
set rows {}
foreach port $selected {
    foreach corner $corners {
        lassign [dict get $ports $port $corner] slack endpoint arrival clock margin clock_name clock_path
        lappend rows [list $port [short $corner] [format %+.3f $slack] $endpoint [format %.3f $arrival] \
                          [format %.3f $clock] "$clock_name: $clock_path"]
    }
}
table $handle {Port Session Slack Endpoint "Data arrival" "Clock arrival" "Clock path"} $rows

puts $handle "The worst hold slack of the other timed ports is given below in ns."
puts $handle ""
set rows {}
foreach port [lsort -dictionary [dict keys $ports]] {
    if {$port in $selected} {
        continue
    }
    set row [list $port]
    foreach corner $corners {
        lappend row [format %+.3f [lindex [dict get $ports $port $corner] 0]]
    }
    lappend row [lindex [dict get $ports $port [lindex $corners 0]] 1]
    lappend rows $row
}
table $handle [concat Port [lmap corner $corners {short $corner}] Endpoint] $rows

if {[info exists untimed]} {
    puts $handle "These inputs have no hold path to a register in the shift mode, as clocks"
    puts $handle "or pins held by the mode's case analysis: [join [lsort [dict keys $untimed]] {, }]."
    puts $handle ""
}
close $handle

puts "select-inputs: [llength $selected] of [dict size $ports] input ports below +[format %.2f $bar] ns:\
      [join [lmap port $selected {string cat $port " " [format %+.3f [dict get $least $port]]}] {, }]"
exit 0
