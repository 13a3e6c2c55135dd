# -----------------------------------------------------------------------------
# fill_timing.tcl : slacks of the final layout with and without fill
# -----------------------------------------------------------------------------

# In the timer, with MODE, CORNER, EXTRACTION and RESULT set, the script
# times one mode and corner of the final DEF with one extraction's
# parasitics. In plain tclsh it reads the fill summaries, the
# sign-off table and every session's result, writes the report and judges.

set output_groups {
    host_tx_data  {host_tx_data[*]}
    host_tx_valid host_tx_valid
    host_rx_ready host_rx_ready
    irq           irq
    scan_out      {scan_out[*]}
}

if {[info commands read_db] ne ""} {

    # -------------------------------------------------------------------------
    # Measure one session
    # -------------------------------------------------------------------------

    foreach name {DEF LEFS LIBS SDC SPEF MODE CORNER EXTRACTION RESULT} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            puts "FAIL: $name is not set"
            exit 2
        }
    }
    foreach path [concat $::env(DEF) $::env(LEFS) $::env(LIBS) $::env(SDC) $::env(SPEF)] {
        if {![file readable $path]} {
            puts "FAIL: $path does not exist"
            exit 2
        }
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
    read_spef $::env(SPEF)
    foreach constraints $::env(SDC) {
        read_sdc $constraints
    }
    set_propagated_clock [all_clocks]

    # worst path end of a set: DELAY ARGS
    proc worst_end {delay args} {
        set worst ""
        foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] {
            set slack [sta::time_sta_ui [$path_end slack]]
            if {![string is double -strict $slack] || abs($slack) > 1e6} {
                continue
            }
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack $path_end]
            }
        }
        return $worst
    }

    proc slack_of {pin property} {
        set value [get_property $pin $property]
        if {![string is double -strict $value] || abs($value) > 1e6} {
            return ""
        }
        return $value
    }

    set handle [open $::env(RESULT) w]
    puts $handle [join [list session $::env(MODE) $::env(CORNER) $::env(EXTRACTION)] "\t"]
    puts $handle [join [list source $::env(DEF) $::env(SPEF)] "\t"]

    # Worst of every path group
    foreach {delay kind} {max setup min hold} {
        set worst [worst_end $delay]
        if {$worst eq ""} {
            puts "FAIL: no $kind path is timed"
            exit 2
        }
        lassign $worst slack path_end
        puts $handle [join [list worst $kind [format %.6f $slack] [get_full_name [$path_end pin]]] "\t"]
    }

    # Bank read registers, at their data pins
    foreach cell [all_registers -cells] {
        if {[regexp {^u_core\.u_xbar\.bank([0-7])_rdata_q} [get_full_name $cell] -> bank]} {
            set data [$cell find_pin D]
            if {$data ne "NULL" && $data ne ""} {
                lappend read_pins($bank) $data
            }
        }
    }
    foreach bank {0 1 2 3 4 5 6 7} {
        if {![info exists read_pins($bank)]} {
            puts "FAIL: bank $bank has no read register bank${bank}_rdata_q"
            exit 2
        }
        set setup ""
        set hold ""
        foreach pin $read_pins($bank) {
            set value [slack_of $pin slack_max]
            if {$value ne "" && ($setup eq "" || $value < $setup)} {
                set setup $value
            }
            set value [slack_of $pin slack_min]
            if {$value ne "" && ($hold eq "" || $value < $hold)} {
                set hold $value
            }
        }
        if {$setup eq "" || $hold eq ""} {
            puts "FAIL: the read registers of bank $bank are not timed"
            exit 2
        }
        puts $handle [join [list bank $bank [llength $read_pins($bank)] [format %.6f $setup] [format %.6f $hold]] "\t"]
    }

    # Output ports
    foreach {group pattern} $output_groups {
        set ports [get_ports $pattern]
        set row [list output $group [llength $ports]]
        foreach delay {max min} {
            set worst [worst_end $delay -to $ports]
            if {$worst eq ""} {
                puts "FAIL: no $delay path ends at $pattern"
                exit 2
            }
            lappend row [format %.6f [lindex $worst 0]]
        }
        puts $handle [join $row "\t"]
    }

    # Hold from the input ports
    set worst [worst_end min -from [all_inputs -no_clocks]]
    if {$worst eq ""} {
        puts "FAIL: no hold path starts at an input port"
        exit 2
    }
    lassign $worst slack path_end
    set start [get_full_name [lindex [[$path_end path] pins] end]]
    puts $handle [join [list input hold [format %.6f $slack] $start [get_full_name [$path_end pin]]] "\t"]
    close $handle

    # Worst paths in full, beside the result
    set paths [file rootname $::env(RESULT)].rpt
    report_checks -path_delay max -format full_clock_expanded -digits 3 > $paths
    report_checks -path_delay min -format full_clock_expanded -digits 3 >> $paths
    report_checks -path_delay min -from [all_inputs -no_clocks] -format full_clock_expanded -digits 3 >> $paths
    exit 0
}

# -----------------------------------------------------------------------------
# Judge and write the report
# -----------------------------------------------------------------------------

proc fail {text} {
    puts "fill-timing: FAIL, $text"
    exit 1
}

proc read_rows {path} {
    if {![file readable $path]} {
        fail "$path is missing"
    }
    set handle [open $path]
    set rows {}
    foreach line [split [read $handle] "\n"] {
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lappend rows [split $line "\t"]
    }
    close $handle
    return $rows
}

proc number {value context} {
    if {![string is double -strict $value]} {
        fail "unparsed value '$value' in $context"
    }
    return $value
}

set arguments {REFERENCE GDS_SUMMARY EXTRACT_SUMMARY REPORT TOLERANCE_NS INPUT_HOLD_BAR_NS MODES CORNERS RELEASE}
foreach name $arguments {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set tolerance [number $::env(TOLERANCE_NS) TOLERANCE_NS]
set bar [number $::env(INPUT_HOLD_BAR_NS) INPUT_HOLD_BAR_NS]
set modes $::env(MODES)
set corners $::env(CORNERS)
set extractions {with without}
set failures {}

# Fill shapes
set layers {}
foreach row [read_rows $::env(GDS_SUMMARY)] {
    lassign $row - layer layer_datatype count area
    if {![info exists gds_listed($layer)]} {
        set gds_listed($layer) 0
    }
    incr gds_listed($layer) [number $count $::env(GDS_SUMMARY)]
}
foreach row [read_rows $::env(EXTRACT_SUMMARY)] {
    switch [lindex $row 0] {
        capacitance {
            lassign $row - extraction nets ground coupling
            set capacitance($extraction) [list [number $nets $::env(EXTRACT_SUMMARY)] \
                                              [number $ground $::env(EXTRACT_SUMMARY)] \
                                              [number $coupling $::env(EXTRACT_SUMMARY)]]
        }
        shapes {
            lassign $row - kind layer count area
            set shapes($kind,$layer) [list [number $count $::env(EXTRACT_SUMMARY)] [number $area $::env(EXTRACT_SUMMARY)]]
            lappend layers $layer
        }
        default {
            fail "unparsed line in $::env(EXTRACT_SUMMARY): [join $row { }]"
        }
    }
}
foreach extraction $extractions {
    if {![info exists capacitance($extraction)]} {
        fail "the extraction $extraction fill did not finish, see $::env(EXTRACT_SUMMARY)"
    }
}

# Every shape that the GDS step added must have reached the extraction.
foreach layer [array names gds_listed] {
    set made [expr {[info exists shapes(gds,$layer)] ? [lindex $shapes(gds,$layer) 0] : 0}]
    if {$made != $gds_listed($layer)} {
        fail "$gds_listed($layer) added $layer shapes were listed and $made reached the extraction"
    }
}

# Fill that changes the parasitics
lassign $capacitance(without) nets ground_without coupling_without
lassign $capacitance(with) - ground_with coupling_with
set total_without [expr {$ground_without + $coupling_without}]
set total_with    [expr {$ground_with + $coupling_with}]
set cap_change    [expr {100.0 * ($total_with - $total_without) / $total_without}]
set cap_summary   "wire capacitance of $nets signal nets [format %.1f [expr {$total_without / 1000.0}]] pF without fill,\
                   [format %.1f [expr {$total_with / 1000.0}]] pF with it ([format %+.2f $cap_change]%)"
if {$total_with <= $total_without} {
    fail "the fill does not raise the extracted capacitance, so it was not seen: $cap_summary"
}

# Sign-off's figures, which must be those of this layout where the table
# names its DEF
foreach row [read_rows $::env(REFERENCE)] {
    if {[lindex $row 0] eq "mode"} {
        continue
    }
    lassign $row mode corner kind slack path
    set reference($mode,$corner,$kind) [number $slack $::env(REFERENCE)]
    set reference_path($mode,$corner,$kind) $path
}
set reference_source {}
set reference_sum ""
set handle [open $::env(REFERENCE)]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^# (Generated by .*|Run .*)$} $line -> text]} {
        lappend reference_source $text
    }
    regexp {^# Layout \S+ sha256 ([0-9a-f]{64})$} $line -> reference_sum
}
close $handle
if {[info exists ::env(LAYOUT_SHA256)]} {
    if {$reference_sum eq ""} {
        fail "the sign-off table $::env(REFERENCE) names no DEF checksum, so it cannot be tied to the final DEF"
    }
    if {$reference_sum ne $::env(LAYOUT_SHA256)} {
        fail "the sign-off table $::env(REFERENCE) is of another DEF (sha256 $reference_sum, the final DEF has $::env(LAYOUT_SHA256))"
    }
}

# Session results
foreach mode $modes {
    foreach corner $corners {
        foreach extraction $extractions {
            set path [file join [file dirname $::env(REPORT)] sessions ${mode}_${corner}_$extraction.tsv]
            if {![file readable $path]} {
                fail "$path is missing, so $mode at $corner with the extraction $extraction fill was not timed"
            }
            set found {}
            foreach row [read_rows $path] {
                set key "$mode,$corner,$extraction"
                switch [lindex $row 0] {
                    session - source {}
                    worst {
                        lassign $row - kind slack endpoint
                        set result($key,worst,$kind) [number $slack $path]
                        set result($key,worst,$kind,where) $endpoint
                        lappend found worst_$kind
                    }
                    bank {
                        lassign $row - bank count setup hold
                        set result($key,bank$bank,setup) [number $setup $path]
                        set result($key,bank$bank,hold) [number $hold $path]
                        lappend found bank$bank
                    }
                    output {
                        lassign $row - group count setup hold
                        set result($key,$group,setup) [number $setup $path]
                        set result($key,$group,hold) [number $hold $path]
                        lappend found $group
                    }
                    input {
                        lassign $row - - slack start end
                        set result($key,input,hold) [number $slack $path]
                        set result($key,input,hold,where) "$start to $end"
                        lappend found input
                    }
                    default {
                        fail "unparsed line in $path: [join $row { }]"
                    }
                }
            }
            foreach need [concat worst_setup worst_hold bank0 bank1 bank2 bank3 bank4 bank5 bank6 bank7 \
                              [dict keys $output_groups] input] {
                if {$need ni $found} {
                    fail "$path has no result for $need"
                }
            }
        }
    }
}

# Figures per item: with fill, without, the judged value and the change
proc figure {mode corner item kind} {
    set with    $::result($mode,$corner,with,$item,$kind)
    set without $::result($mode,$corner,without,$item,$kind)
    set judged  [expr {$kind eq "hold" ? min($with, $without) : $with}]
    return [list $with $without $judged [expr {$with - $without}]]
}

proc worst_over {mode corner items kind} {
    set best ""
    foreach item $items {
        set values [figure $mode $corner $item $kind]
        if {$best eq "" || [lindex $values 2] < [lindex $best 1 2]} {
            set best [list $item $values]
        }
    }
    return $best
}

proc ns {value} {
    return [format %+.3f $value]
}

# Copy without fill against sign-off
set reproduction {}
set largest_error 0.0
foreach mode $modes {
    foreach corner $corners {
        foreach kind {setup hold} {
            if {![info exists reference($mode,$corner,$kind)]} {
                fail "the sign-off table $::env(REFERENCE) has no $kind slack for $mode at $corner"
            }
            set without $result($mode,$corner,without,worst,$kind)
            set error [expr {$without - $reference($mode,$corner,$kind)}]
            set largest_error [expr {max($largest_error, abs($error))}]
            if {abs($error) > $tolerance + 1e-9} {
                lappend failures "$kind $mode $corner without fill [ns $without] ns is [format %.1f [expr {1000 * $error}]] ps\
                                  from sign-off's [ns $reference($mode,$corner,$kind)] ns"
            }
        }
    }
}

# Slack with fill, hold the lower of both
set banks {bank0 bank1 bank2 bank3 bank4 bank5 bank6 bank7}
foreach mode $modes {
    foreach corner $corners {
        foreach kind {setup hold} {
            lassign [figure $mode $corner worst $kind] with without judged change
            set extraction [expr {$judged == $with ? "with" : "without"}]
            if {$judged < 0} {
                lappend failures "$kind $mode $corner [ns $judged] ns at $result($mode,$corner,$extraction,worst,$kind,where)"
            }
        }
    }
}

# Shift-mode hold from the input ports, the lower of both, against the
# release's bar. A negative slack has failed above already.
if {"shift" ni $modes} {
    fail "the mode shift is not timed, so the input hold bar of [format %+.3f $bar] ns cannot be judged"
}
set input_rows {}
set input_worst ""
foreach corner $corners {
    lassign [figure shift $corner input hold] with without judged change
    set extraction [expr {$judged == $with ? "with" : "without"}]
    set where $result(shift,$corner,$extraction,input,hold,where)
    lappend input_rows [list $corner $with $without $judged $extraction $where]
    if {$input_worst eq "" || $judged < [lindex $input_worst 3]} {
        set input_worst [lindex $input_rows end]
    }
    if {$judged >= 0 && $judged < $bar} {
        lappend failures "shift-mode input hold $corner [ns $judged] ns $extraction fill is below the bar of [ns $bar] ns,\
                          from $where"
    }
}

# Report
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

proc short {corner} {
    return [lindex [split $corner _] 0]
}

set handle [open $::env(REPORT) w]
puts $handle ".."
puts $handle "   [string repeat - 77]"
puts $handle "   [file tail $::env(REPORT)] : timing of release $::env(RELEASE) with metal fill"
puts $handle "   [string repeat - 77]"
puts $handle ""
puts $handle "   Generated by make fill-timing (scripts/checks/fill_timing.tcl)."
puts $handle ""
set title "Timing of release $::env(RELEASE) with metal fill"
puts $handle $title
puts $handle [string repeat = [string length $title]]
puts $handle ""
puts $handle "The fill below was joined to VSS as special wiring and extracted in the same"
puts $handle "session as the copy without it. Areas are in um2."
puts $handle ""
set rows {}
foreach layer [lsort -unique $layers] {
    set row [list $layer]
    foreach kind {def gds} {
        if {[info exists shapes($kind,$layer)]} {
            lassign $shapes($kind,$layer) count area
            lappend row $count [format %.0f $area]
        } else {
            lappend row 0 0
        }
    }
    lappend rows $row
}
table $handle {Layer "DEF fill" "DEF area" "GDS step added" "Added area"} $rows

puts $handle "The wire capacitance of the signal nets, summed over the nominal extraction"
puts $handle "(the corner files scale it by 1.12 and 0.88), is given below in pF."
puts $handle ""
set rows {}
foreach {label index} {Ground 1 Coupling 2} {
    set without [lindex $capacitance(without) $index]
    set with    [lindex $capacitance(with) $index]
    lappend rows [list $label [format %.1f [expr {$without / 1000.0}]] [format %.1f [expr {$with / 1000.0}]] \
                      [format %+.2f%% [expr {100.0 * ($with - $without) / $without}]]]
}
lappend rows [list Total [format %.1f [expr {$total_without / 1000.0}]] [format %.1f [expr {$total_with / 1000.0}]] \
                  [format %+.2f%% $cap_change]]
table $handle {Capacitance "Without fill" "With fill" Change} $rows

puts $handle "The worst slacks of each mode and corner are given below in ns. Sign-off's"
puts $handle "figures come from the table [file tail $::env(REFERENCE)]"
puts $handle "([join $reference_source {, }])."
puts $handle "The change is that of the fill, and hold is judged as the lower of the two"
puts $handle "extractions."
puts $handle ""
set rows {}
foreach mode $modes {
    foreach corner $corners {
        foreach kind {setup hold} {
            lassign [figure $mode $corner worst $kind] with without judged change
            lappend rows [list $mode [short $corner] $kind [ns $with] [ns $without] [ns $reference($mode,$corner,$kind)] \
                              [format %+.2f [expr {1000 * ($without - $reference($mode,$corner,$kind))}]] \
                              [ns $change] [ns $judged] $result($mode,$corner,with,worst,$kind,where)]
        }
    }
}
table $handle {Mode Corner Check "With fill" "No fill" Sign-off "No fill - sign-off (ps)" Change Judged "Endpoint with fill"} $rows

puts $handle "The bank read registers (``bankN_rdata_q``) at their data pins, the output"
puts $handle "ports and the hold from the input ports are given below in ns, the worst of"
puts $handle "each set. Sign-off's figure is given where its report names one for the set:"
puts $handle "the worst output of each mode and corner, and the worst hold where its path"
puts $handle "starts at an input port."
puts $handle ""
proc signoff_figure {mode corner kind} {
    if {[info exists ::reference($mode,$corner,$kind)]} {
        return [ns $::reference($mode,$corner,$kind)]
    }
    return ""
}
set rows {}
foreach mode $modes {
    foreach corner $corners {
        foreach kind {setup hold} {
            lassign [worst_over $mode $corner $banks $kind] bank values
            lassign $values with without judged change
            lappend rows [list "bank reads" $mode [short $corner] $kind [ns $with] [ns $without] "" [ns $change] \
                              [ns $judged] u_$bank]
        }
    }
}
foreach {group pattern} $output_groups {
    foreach mode $modes {
        foreach corner $corners {
            foreach kind {setup hold} {
                lassign [figure $mode $corner $group $kind] with without judged change
                lappend rows [list $pattern $mode [short $corner] $kind [ns $with] [ns $without] "" [ns $change] \
                                  [ns $judged] ""]
            }
        }
    }
}
foreach mode $modes {
    foreach corner $corners {
        foreach kind {setup hold} {
            lassign [worst_over $mode $corner [dict keys $output_groups] $kind] group values
            lassign $values with without judged change
            lappend rows [list "every output" $mode [short $corner] $kind [ns $with] [ns $without] \
                              [signoff_figure $mode $corner output_$kind] [ns $change] [ns $judged] $group]
        }
    }
}
foreach mode $modes {
    foreach corner $corners {
        lassign [figure $mode $corner input hold] with without judged change
        set where $result($mode,$corner,without,input,hold,where)
        set signoff ""
        if {[info exists reference_path($mode,$corner,hold)] && $reference_path($mode,$corner,hold) eq $where} {
            set signoff [signoff_figure $mode $corner hold]
        }
        lappend rows [list "input ports" $mode [short $corner] hold [ns $with] [ns $without] $signoff [ns $change] \
                          [ns $judged] $where]
    }
}
table $handle {Paths Mode Corner Check "With fill" "No fill" Sign-off Change Judged Where} $rows

puts $handle "Hold from the input ports in the shift mode is also held to a bar of [ns $bar] ns"
puts $handle "for this release, judged as the lower of the two extractions. It is given"
puts $handle "below in ns for each corner."
puts $handle ""
set rows {}
foreach row $input_rows {
    lassign $row corner with without judged extraction where
    lappend rows [list [short $corner] [ns $with] [ns $without] [ns $judged] [ns $bar] [ns [expr {$judged - $bar}]] \
                      [expr {$judged < 0 ? "negative" : ($judged < $bar ? "below the bar" : "met")}] $where]
}
table $handle {Corner "With fill" "No fill" Judged Bar Margin Result Path} $rows

puts $handle "The read registers of each bank in the functional mode are given below in ns."
puts $handle ""
set rows {}
foreach bank $banks {
    set row [list u_$bank]
    foreach {corner kind} [list [lindex $corners 0] setup [lindex $corners end] hold] {
        lassign [figure func $corner $bank $kind] with without judged change
        lappend row [ns $with] [ns $without] [ns $change]
    }
    lappend rows $row
}
set first [short [lindex $corners 0]]
set last  [short [lindex $corners end]]
table $handle [list Bank "Setup $first, fill" "No fill" Change "Hold $last, fill" "No fill" Change] $rows
close $handle

# Verdict
foreach kind {setup hold} {
    set worst($kind) ""
    foreach mode $modes {
        foreach corner $corners {
            set judged [lindex [figure $mode $corner worst $kind] 2]
            if {$worst($kind) eq "" || $judged < [lindex $worst($kind) 0]} {
                set worst($kind) [list $judged "$mode [short $corner]"]
            }
        }
    }
}
set summary "$cap_summary, worst setup with fill [ns [lindex $worst(setup) 0]] ns ([lindex $worst(setup) 1]),\
             worst hold of both [ns [lindex $worst(hold) 0]] ns ([lindex $worst(hold) 1]), shift-mode input hold\
             [ns [lindex $input_worst 3]] ns ([short [lindex $input_worst 0]]) against a bar of [ns $bar] ns, the copy without fill within\
             [format %.2f [expr {1000 * $largest_error}]] ps of sign-off (report in [string map [list "[pwd]/" ""] $::env(REPORT)])"
if {[llength $failures] > 0} {
    puts "fill-timing: FAIL, $summary: [join $failures {, }]"
    exit 1
}
puts "fill-timing: PASS, $summary"
exit 0
