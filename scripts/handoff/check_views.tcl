# -----------------------------------------------------------------------------
# check_views.tcl : read back every hand-off view
# -----------------------------------------------------------------------------

# In the layout tool, with VIEW set, the script reads one kind of view back
# and writes what it found to RESULT. In plain tclsh it judges those results
# against the list of views, and writes the manifest.

proc require {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            puts "FAIL: $name is not set"
            exit 2
        }
    }
}

proc record {args} {
    puts $::result [join $args "\t"]
}

# -----------------------------------------------------------------------------
# Read back
# -----------------------------------------------------------------------------

if {[info commands read_db] ne ""} {
    require {VIEW TOP RESULT}
    set result [open $::env(RESULT) w]

    switch $::env(VIEW) {
        lef {
            require {TECH_LEF FILE}
            read_lef $::env(TECH_LEF)
            read_lef $::env(FILE)
            set master [[ord::get_db] findMaster $::env(TOP)]
            if {$master eq "NULL"} {
                puts "FAIL: $::env(FILE) holds no macro $::env(TOP)"
                exit 2
            }
            set micron [[ord::get_db_tech] getDbUnitsPerMicron]
            record size [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}]
            foreach mterm [$master getMTerms] {
                set layers {}
                set shapes 0
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        incr shapes
                        dict set layers [[$box getTechLayer] getName] 1
                    }
                }
                record pin [$mterm getName] [$mterm getSigType] $shapes [join [dict keys $layers] ,]
            }
            set obstructions {}
            foreach box [$master getObstructions] {
                dict incr obstructions [[$box getTechLayer] getName]
            }
            record obstructions [join [dict keys $obstructions] ,]
        }
        liberty {
            require {CORNER FILE}
            read_liberty $::env(FILE)
            set cell [get_lib_cells -quiet $::env(TOP)_$::env(CORNER)/$::env(TOP)]
            if {$cell eq ""} {
                puts "FAIL: $::env(FILE) holds no cell $::env(TOP) in library $::env(TOP)_$::env(CORNER)"
                exit 2
            }
            foreach pin [get_lib_pins -quiet $::env(TOP)_$::env(CORNER)/$::env(TOP)/*] {
                record pin [get_name $pin] [get_property $pin direction]
            }
        }
        netlist {
            require {LEFS LIBS FILE}
            foreach lef $::env(LEFS) {
                read_lef $lef
            }
            foreach library $::env(LIBS) {
                read_liberty $library
            }
            read_verilog $::env(FILE)
            link_design $::env(TOP)
            set block [ord::get_db_block]
            record instances [llength [$block getInsts]]
            foreach bterm [$block getBTerms] {
                if {[$bterm getSigType] ni {POWER GROUND}} {
                    record pin [$bterm getName] [$bterm getIoType]
                }
            }
            if {[info exists ::env(SPEFS)]} {
                foreach spef $::env(SPEFS) {
                    read_spef $spef
                    sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
                    if {![regexp {Found (\d+) unannotated drivers} $text -> missing]} {
                        puts "FAIL: no annotation count after reading $spef"
                        exit 2
                    }
                    # Spare cells' open outputs and their unloaded high ties
                    # are left unrouted by the spare plan, so they are
                    # counted apart.
                    set spares [llength [regexp -all -inline -line {^\s*spare_\d+_\w+/\S+$} $text]]
                    record spef [file tail $spef] [llength [$block getNets]] [expr {$missing - $spares}] $spares
                }
            }
            if {[info exists ::env(SDCS)]} {
                foreach sdc $::env(SDCS) {
                    read_sdc $sdc
                    record sdc [file tail $sdc] [llength [all_clocks]]
                }
            }
        }
        default {
            puts "FAIL: no view kind $::env(VIEW)"
            exit 2
        }
    }
    close $result
    exit 0
}

# -----------------------------------------------------------------------------
# Judge
# -----------------------------------------------------------------------------

foreach name {TOP CHECKS OUT COMMIT CORNERS MODES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "handoff-check: FAIL, $name is not set"
        exit 1
    }
}
set failures {}

proc fail {text} {
    lappend ::failures $text
}

proc load {name} {
    set path [file join $::env(CHECKS) $name.tsv]
    if {![file readable $path]} {
        fail "$name was not read back ($path is missing)"
        return {}
    }
    set handle [open $path]
    set rows [lmap line [split [string trim [read $handle]] "\n"] {split $line "\t"}]
    close $handle
    if {[llength $rows] == 0} {
        fail "$name read back nothing"
    }
    return $rows
}

proc rows {rows kind} {
    lmap row $rows {if {[lindex $row 0] ne $kind} continue; lrange $row 1 end}
}

# Every view present
# The views are given as pairs of a name and a file.
if {[llength $argv] == 0 || [llength $argv] % 2} {
    puts "handoff-check: FAIL, no list of views was given"
    exit 1
}
foreach {view path} $argv {
    if {![file exists $path]} {
        fail "$view is missing ($path)"
    } elseif {[file size $path] == 0} {
        fail "$view is empty ($path)"
    }
}

# Netlists
set ports {}
set logic [load netlist_logic]
set full [load netlist_full]
foreach row [rows $logic pin] {
    dict set ports [lindex $row 0] 1
}
if {[dict size $ports] == 0} {
    fail "the netlist without physical cells has no signal ports"
}
set logic_count [lindex [rows $logic instances] 0 0]
set full_count [lindex [rows $full instances] 0 0]
if {![string is integer -strict $logic_count] || ![string is integer -strict $full_count] || $logic_count >= $full_count} {
    fail "the netlist without physical cells has $logic_count instances, the whole one $full_count"
}
foreach row [rows $full pin] {
    if {![dict exists $ports [lindex $row 0]]} {
        fail "port [lindex $row 0] of the whole netlist is missing from the other"
    }
}

# Parasitics, read into the whole netlist
set spef_rows [rows $full spef]
if {[llength $spef_rows] != [llength $::env(CORNERS)]} {
    fail "[llength $spef_rows] of [llength $::env(CORNERS)] SPEF files were read back"
}
foreach row $spef_rows {
    lassign $row file nets missing spares
    if {$missing > 0.01 * $nets} {
        fail "$file leaves $missing drivers of $nets nets without parasitics"
    }
}
if {[llength [lsort -unique [lmap row $spef_rows {lindex $row 2}]]] > 1} {
    fail "the corners' SPEF files annotate different nets: [join $spef_rows {, }]"
}

# Constraints, each mode read alone on the netlist without physical cells
foreach mode $::env(MODES) {
    set sdc [rows [load sdc_$mode] sdc]
    if {[llength $sdc] == 0 || [lindex $sdc 0 1] < 1} {
        fail "the $mode constraints define no clock on the netlist"
    }
}

# Abstract
set lef [load lef]
set lef_pins {}
foreach row [rows $lef pin] {
    lassign $row pin type shapes layers
    dict set lef_pins $pin $type
    if {$shapes < 1 || $layers ne "TopMetal2"} {
        fail "LEF pin $pin has $shapes shapes on $layers, not bond pads on TopMetal2"
    }
}
if {[llength $lef]} {
    foreach port [dict keys $ports] {
        if {![dict exists $lef_pins $port]} {
            fail "port $port has no pin in the LEF"
        }
    }
    foreach supply {POWER GROUND} {
        if {$supply ni [dict values $lef_pins]} {
            fail "the LEF has no $supply pin"
        }
    }
    if {[lindex [rows $lef obstructions] 0 0] eq ""} {
        fail "the LEF has no obstructions"
    }
}
set lef_size [lindex [rows $lef size] 0]

# GDS
set gds [load gds]
set gds_top [lindex [rows $gds top] 0]
if {[lindex $gds_top 0] ne $::env(TOP)} {
    fail "the GDS has top cell '[lindex $gds_top 0]', not $::env(TOP)"
} elseif {[llength $lef_size] == 2 && ([lindex $gds_top 1] < [lindex $lef_size 0] || [lindex $gds_top 2] < [lindex $lef_size 1])} {
    fail "the GDS ([lindex $gds_top 1] x [lindex $gds_top 2] um) is smaller than the LEF's die ([join $lef_size { x }] um)"
}

# Liberty models
# Each corner's model has the netlist's ports, and the first delay table
# falls from the slow corner to the fast one.
set delays {}
foreach corner $::env(CORNERS) {
    set liberty [load liberty_$corner]
    set model_ports [lmap row [rows $liberty pin] {lindex $row 0}]
    foreach port [dict keys $ports] {
        if {$port ni $model_ports} {
            fail "port $port is missing from the $corner model"
        }
    }
    set path [file join $::env(OUT) liberty $::env(TOP)_$corner.lib]
    if {[file readable $path]} {
        set handle [open $path]
        set text [read $handle]
        close $handle
        if {[regexp {cell_rise[^\n]*\n\s*(?:index_[12][^\n]*\n\s*)*values\s*\(\s*"\s*([0-9.eE+-]+)} $text -> first]} {
            lappend delays $corner $first
        } else {
            fail "the $corner model has no delay table"
        }
    }
}
set previous ""
foreach {corner delay} $delays {
    if {$previous ne "" && $delay >= $previous} {
        fail "the $corner model's first delay ($delay ns) is not below the slower corner's ($previous ns)"
    }
    set previous $delay
}

# Manifest
set lines [list "Hand-off views of $::env(TOP)" "" "commit    $::env(COMMIT)"]
if {[info exists ::env(SOURCE)]} {
    lappend lines "source    $::env(SOURCE)"
}
lappend lines "" [format "%-24s %-40s %12s  %s" view file bytes sha256]
foreach {view path} $argv {
    if {![file exists $path]} {
        lappend lines [format "%-24s %-40s %12s" $view [file tail $path] missing]
        continue
    }
    set digest [lindex [exec sha256sum $path] 0]
    set relative [string range $path [string length $::env(OUT)/] end]
    lappend lines [format "%-24s %-40s %12s  %s" $view $relative [file size $path] $digest]
}
set handle [open [file join $::env(OUT) MANIFEST.txt] w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
puts ""

if {[llength $failures]} {
    foreach text $failures {
        puts "  $text"
    }
    puts "handoff-check: FAIL, [llength $failures] faults in the views"
    exit 1
}
puts "handoff-check: PASS, [expr {[llength $argv] / 2}] views read back, [dict size $ports] signal ports in every view"
exit 0
