# -----------------------------------------------------------------------------
# board_timing.tcl : timing at the package pins for the board
# -----------------------------------------------------------------------------

# In the layout tool, with MODE, CORNER and RESULT set, the script times one
# mode and corner of the routed database and writes the figures of every
# port and clock. In plain tclsh it reads the results of every mode at the
# slow and fast corners and writes the board timing table.

proc require {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            puts "FAIL: $name is not set"
            exit 2
        }
    }
}

# -----------------------------------------------------------------------------
# Measure one mode and corner
# -----------------------------------------------------------------------------

if {[info commands read_db] ne ""} {
    require {ODB LIBS SPEF SDC MODE CORNER RESULT}
    foreach library $::env(LIBS) {
        read_liberty $library
    }
    read_db $::env(ODB)
    read_spef $::env(SPEF)
    foreach constraints $::env(SDC) {
        read_sdc $constraints
    }
    set_propagated_clock [all_clocks]

    # Port delays as the timer holds them
    set held [file join [file dirname $::env(RESULT)] $::env(MODE)_$::env(CORNER).sdc]
    write_sdc -digits 4 $held
    set handle [open $held]
    set delays {}
    foreach line [split [read $handle] "\n"] {
        if {![regexp {^set_(input|output)_delay\s+([-0-9.]+)\s+(.*)$} $line -> side value options]} {
            continue
        }
        if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock]
            || ![regexp {\[get_ports \{([^\}]+)\}\]} $options -> names]} {
            puts "FAIL: unread delay line: $line"
            exit 2
        }
        set bounds [expr {[string match {*-min*} $options] ? "min" : [string match {*-max*} $options] ? "max" : "min max"}]
        foreach port $names {
            foreach bound $bounds {
                dict set delays $port side $side
                dict set delays $port clock $clock
                dict set delays $port $bound $value
            }
        }
    }
    close $handle

    proc worst {paths} {
        set slack ""
        foreach path $paths {
            set value [get_property $path slack]
            if {$slack eq "" || $value < $slack} {
                set slack $value
            }
        }
        return $slack
    }

    set result [open $::env(RESULT) w]

    # Clocked ports
    dict for {port figures} $delays {
        set side [dict get $figures side]
        set clock [dict get $figures clock]
        set period [get_property [get_clocks $clock] period]
        set direction [expr {$side eq "input" ? "-from" : "-to"}]
        set setup [worst [find_timing_paths $direction [get_ports $port] -path_delay max]]
        set hold [worst [find_timing_paths $direction [get_ports $port] -path_delay min]]
        if {$setup eq "" || $hold eq "" || ![dict exists $figures max] || ![dict exists $figures min]} {
            puts "FAIL: $port has no timed path or delay ($setup, $hold, $figures)"
            exit 2
        }
        puts $result [join [list port $::env(MODE) $::env(CORNER) $port $side $clock $period \
                                [dict get $figures max] $setup [dict get $figures min] $hold] "\t"]
    }

    # Bounded asynchronous inputs
    foreach port [get_ports -quiet {rst_n sweep_trig}] {
        if {[dict exists $delays [get_full_name $port]]} {
            continue
        }
        set paths [find_timing_paths -from $port -path_delay max]
        if {[llength $paths] == 0} {
            puts "FAIL: [get_full_name $port] has no bounded path"
            exit 2
        }
        set path [lindex $paths 0]
        foreach other $paths {
            if {[get_property $other slack] < [get_property $path slack]} {
                set path $other
            }
        }
        puts $result [join [list bound $::env(MODE) $::env(CORNER) [get_full_name $port] \
                                [get_property $path arrival] [get_property $path required] [get_property $path slack]] "\t"]
    }

    # Clock insertion
    # From the rising edge at each clock port, through the pad and the tree,
    # to every register, latch and SRAM clock pin of that clock, with the
    # derates of the constraints. The port's arrival leaves out the board
    # driver of the constraints, so the insertion holds that driver's delay
    # into the pad, which is written beside it.
    set pins {}
    foreach pin [get_pins -hierarchical *] {
        if {![get_property $pin is_register_clock]} {
            continue
        }
        foreach clock [get_property $pin clocks] {
            dict lappend pins [get_name $clock] $pin
        }
    }
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set source [get_full_name [lindex [get_property $clock sources] 0]]
        set late_source [get_property [get_ports $source] arrival_max_rise]
        set early_source [get_property [get_ports $source] arrival_min_rise]
        if {![dict exists $pins $name]} {
            puts "FAIL: no register clock pin of $name"
            exit 2
        }
        set driver 0.0
        foreach pin [get_pins -quiet -of_objects [get_nets $source]] {
            set driver [expr {max($driver, [get_property $pin arrival_max_rise] - $late_source)}]
        }
        set latest -1e9
        set earliest 1e9
        foreach pin [dict get $pins $name] {
            set late [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            if {![string is double -strict $late] || ![string is double -strict $early]} {
                puts "FAIL: no arrival at [get_full_name $pin]"
                exit 2
            }
            set latest [expr {max($latest, $late - $late_source)}]
            set earliest [expr {min($earliest, $early - $early_source)}]
        }
        puts $result [join [list clock $::env(MODE) $::env(CORNER) $name $source \
                                [llength [dict get $pins $name]] $earliest $latest $driver] "\t"]
    }

    close $result
    exit 0
}

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

# Every window is counted from the rising edge of its clock at the clock
# pin, with the uncertainty of the constraints, so each margin equals the
# worst slack of the pins that it covers.

if {![info exists ::env(OUT)] || [llength $argv] == 0} {
    puts "board-timing: FAIL, no results or no OUT to write"
    exit 1
}
set rows {}
foreach path $argv {
    if {![file readable $path]} {
        puts "board-timing: FAIL, $path is missing, so its mode and corner were not measured"
        exit 1
    }
    set handle [open $path]
    foreach line [split [string trim [read $handle]] "\n"] {
        lappend rows [split $line "\t"]
    }
    close $handle
}

proc excluded {port patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $port]} {
            return 1
        }
    }
    return 0
}

# figure of one corner: {value pin slack limit}, the worst over its pins
proc port_figure {mode corner side pattern exclude figure} {
    set best ""
    foreach row $::rows {
        lassign $row kind row_mode row_corner port row_side clock period max setup min hold
        if {$kind ne "port" || $row_mode ne $mode || $row_corner ne $corner || $row_side ne $side
            || ![string match $pattern $port] || [excluded $port $exclude]} {
            continue
        }
        switch $figure {
            setup - recovery {set value [expr {$period - $max - $setup}]; set slack $setup; set limit [expr {$period - $max}]}
            hold - removal   {set value [expr {$min - $hold}];             set slack $hold;  set limit $min}
            valid {set value [expr {$period - $max - $setup}]; set slack $setup; set limit [expr {$period - $max}]}
            held  {set value [expr {$hold - $min}];            set slack $hold;  set limit [expr {-$min}]}
        }
        if {$best eq "" || $slack < [lindex $best 2]} {
            set best [list $value $port $slack $limit]
        }
    }
    return $best
}

set lines {}
proc line {interface figure slow fast limit margin pin} {
    lappend ::lines [format "%-24s %-30s %11s %11s %10s %8s  %s" $interface $figure $slow $fast $limit $margin $pin]
}
proc ns {value} {
    set text [format %.2f $value]
    if {$text eq "-0.00"} {
        return 0.00
    }
    return $text
}

set ruler [format "%-24s %-30s %11s %11s %10s %8s  %s" [string repeat = 24] [string repeat = 30] \
               [string repeat = 11] [string repeat = 11] [string repeat = 10] [string repeat = 8] [string repeat = 18]]
lappend lines $ruler
line Interface Figure Slow Fast Limit Margin "Worst pin"
lappend lines $ruler

# The modes of the result files, named MODE_CORNER.tsv. The capture rows
# stand only where the capture mode was handed off, and a mode's row that
# its results lack counts as missing.
set modes [lsort -unique [lmap path $argv {lindex [split [file tail $path] _] 0}]]

# rst_n has recovery and removal rows where the shift constraints give it
# the tester's input delays (release 1.4), and a bounded row where they
# bound it from the pin.
proc clocked {mode port} {
    foreach row $::rows {
        lassign $row kind row_mode - row_port
        if {$kind eq "port" && $row_mode eq $mode && $row_port eq $port} {
            return 1
        }
    }
    return 0
}
set reset_clocked [clocked shift rst_n]

# Clocked pins
set missing 0
set missed 0
foreach {interface mode side pattern exclude figures} {
    "ADC"                 func    input  adc_*       ""                 {setup hold}
    "Host link in"        func    input  host_*      ""                 {setup hold}
    "Host link out"       func    output host_*      ""                 {valid held}
    "Interrupt"           func    output irq         ""                 {valid held}
    "Scan in (shift)"     shift   input  scan_in*    ""                 {setup hold}
    "Scan out (shift)"    shift   output scan_out*   ""                 {valid held}
    "Other in (shift)"    shift   input  *           {scan_in* rst_n}   {setup hold}
    "Other out (shift)"   shift   output *           scan_out*          {valid held}
    "Reset (shift)"       shift   input  rst_n       ""                 {recovery removal}
    "Inputs (capture)"    capture input  *           rst_n              {setup hold}
    "Outputs (capture)"   capture output *           ""                 {valid held}
    "Reset (capture)"     capture input  rst_n       ""                 {recovery removal}
} {
    if {$mode ni $modes || ($interface eq "Reset (shift)" && !$reset_clocked)} {
        continue
    }
    foreach figure $figures {
        set slow [port_figure $mode slow_1p08V_125C $side $pattern $exclude $figure]
        set fast [port_figure $mode fast_1p32V_m40C $side $pattern $exclude $figure]
        if {$slow eq "" || $fast eq ""} {
            puts "board-timing: no $figure figure of $interface at both corners"
            incr missing
            continue
        }
        set worst [expr {[lindex $slow 2] <= [lindex $fast 2] ? $slow : $fast}]
        set text [dict get {
            setup    "setup before the next edge"
            hold     "hold after the edge"
            recovery "recovery before the next edge"
            removal  "removal after the edge"
            valid    "output valid after the edge"
            held     "output held after the edge"
        } $figure]
        set relation [expr {$figure eq "held" ? ">=" : "<="}]
        line $interface $text [ns [lindex $slow 0]] [ns [lindex $fast 0]] "$relation [ns [lindex $worst 3]]" \
            [ns [lindex $worst 2]] [lindex $worst 1]
        if {[lindex $worst 2] < 0} {
            incr missed
        }
    }
}

# Bounded asynchronous inputs
foreach {interface mode port} {
    "Reset"              func   rst_n
    "Trigger"            func   sweep_trig
    "Reset (shift)"      shift  rst_n
} {
    if {$interface eq "Reset (shift)" && $reset_clocked} {
        continue
    }
    set figures {}
    foreach corner {slow_1p08V_125C fast_1p32V_m40C} {
        foreach row $rows {
            lassign $row kind row_mode row_corner row_port arrival required slack
            if {$kind eq "bound" && $row_mode eq $mode && $row_corner eq $corner && $row_port eq $port} {
                dict set figures $corner [list $arrival $required $slack]
            }
        }
    }
    if {[dict size $figures] != 2} {
        puts "board-timing: no bound of $port in $mode at both corners"
        incr missing
        continue
    }
    lassign [dict get $figures slow_1p08V_125C] slow_arrival slow_required slow_slack
    lassign [dict get $figures fast_1p32V_m40C] fast_arrival fast_required fast_slack
    set margin [expr {min($slow_slack, $fast_slack)}]
    line $interface "delay from the pin, bounded" [ns $slow_arrival] [ns $fast_arrival] \
        "<= [ns [expr {$slow_slack <= $fast_slack ? $slow_required : $fast_required}]]" [ns $margin] $port
    if {$margin < 0} {
        incr missed
    }
}

# Clock insertion
set limits [expr {[info exists ::env(INSERTION_LIMITS)] ? $::env(INSERTION_LIMITS) : {}}]
foreach {mode clock} {func core_clk func adc_clk func host_clk shift core_clk capture core_clk} {
    if {$mode ni $modes} {
        continue
    }
    set figures {}
    foreach row $rows {
        lassign $row kind row_mode row_corner row_clock source pins earliest latest driver
        if {$kind eq "clock" && $row_mode eq $mode && $row_clock eq $clock} {
            dict set figures $row_corner [list $earliest $latest $pins $driver]
        }
    }
    if {![dict exists $figures slow_1p08V_125C] || ![dict exists $figures fast_1p32V_m40C]} {
        puts "board-timing: no insertion of $clock in $mode at both corners"
        incr missing
        continue
    }
    set slow [dict get $figures slow_1p08V_125C]
    set fast [dict get $figures fast_1p32V_m40C]
    set limit ""
    set margin ""
    if {$mode eq "func" && [dict exists $limits $clock]} {
        set limit "<= [ns [dict get $limits $clock]]"
        set margin [ns [expr {[dict get $limits $clock] - max([lindex $slow 1], [lindex $fast 1])}]]
        if {$margin < 0} {
            incr missed
        }
    }
    set label [expr {$mode eq "func" ? $clock : "$clock ($mode)"}]
    line "Clock $label" "insertion from the pin" "[ns [lindex $slow 0]]-[ns [lindex $slow 1]]" \
        "[ns [lindex $fast 0]]-[ns [lindex $fast 1]]" $limit $margin \
        "[lindex $slow 2] clock pins, driver [ns [lindex $slow 3]] and [ns [lindex $fast 3]]"
}
lappend lines $ruler

set handle [open $::env(OUT) w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
if {$missing} {
    puts "board-timing: FAIL, $missing figures could not be measured"
    exit 1
}
puts "board-timing: done, [expr {$missed ? "$missed limits missed" : "every limit met"}], table in $::env(OUT)"
exit 0
