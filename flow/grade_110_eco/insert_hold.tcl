# -----------------------------------------------------------------------------
# insert_hold.tcl : hold delay on short shift-mode input paths
# -----------------------------------------------------------------------------

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(START_ODB)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set report [open $::env(ECO_REPORT) w]
proc note {text} {
    puts $::report $text
    utl::report $text
}

proc fail {text} {
    utl::error FLW 61 "ECO: $text"
}

proc um {value} {
    return [format %.2f [expr {double($value) / $::dbu}]]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# -----------------------------------------------------------------------------
# Selected ports
# -----------------------------------------------------------------------------

set handle [open $::env(SELECTION)]
set header [split [gets $handle] "\t"]
if {[lindex $header 0] ne "port" || [lindex $header end] ne "endpoint"} {
    fail "$::env(SELECTION) does not start with the selection's header"
}
set columns [lsearch -all -glob $header slack_*]
if {[llength $columns] == 0} {
    fail "$::env(SELECTION) has no slack column"
}

# Each port's least slack over the sessions of the selection
set selected {}
while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} {
        continue
    }
    set row [split $line "\t"]
    set port [lindex $row 0]
    set slack($port) ""
    foreach column $columns {
        set value [lindex $row $column]
        if {![string is double -strict $value]} {
            fail "unparsed slack '$value' of $port in $::env(SELECTION)"
        }
        if {$slack($port) eq "" || $value < $slack($port)} {
            set slack($port) $value
        }
    }
    set endpoint($port) [lindex $row end]
    lappend selected $port
}
close $handle
if {[llength $selected] == 0} {
    fail "$::env(SELECTION) selects no port"
}
note "selection: [llength $selected] ports from $::env(SELECTION)"

# The net from the input pad's core-side output, and the register of the
# worst hold path, for each port
foreach port $selected {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        fail "port $port is not in the start database"
    }
    set pad ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match sg13g2_IOPadIn [[[$iterm getInst] getMaster] getName]]} {
            set pad [$iterm getInst]
        }
    }
    if {$pad eq ""} {
        fail "port $port reaches no input pad"
    }
    set net($port) [[$pad findITerm p2c] getNet]
    if {$net($port) eq "NULL" || [$net($port) getWire] eq "NULL"} {
        fail "the core-side output of [$pad getName] has no routed net"
    }
    regexp {^(.*)/[^/]+$} $endpoint($port) -> register_name
    set register($port) [$block findInst [string map {\\ {}} $register_name]]
    if {$register($port) eq "NULL"} {
        fail "the register $register_name of $port is not in the start database"
    }
    set pad_of($port) $pad
}

# -----------------------------------------------------------------------------
# Hold before the change
# -----------------------------------------------------------------------------

# Slacks here come from placement estimates, so the stage judges only their
# change and adds it to the selection's slack before the change.
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc port_hold {port} {
    set worst ""
    foreach path_end [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 1000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[[$path_end pin] is_top_level_port]} {
            continue
        }
        set value [sta::time_sta_ui [$path_end slack]]
        if {$worst eq "" || $value < $worst} {
            set worst $value
        }
    }
    if {$worst eq ""} {
        fail "$port has no hold path to a register"
    }
    return $worst
}

foreach port $selected {
    set estimate_before($port) [port_hold $port]
}

# -----------------------------------------------------------------------------
# Sites
# -----------------------------------------------------------------------------

set reach [expr {round($::env(ECO_REACH_UM) * $dbu)}]
set fillers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        lappend fillers $inst
    }
}
note "fillers: [llength $fillers] in the start database"

proc row_at {y} {
    foreach row [$::block getRows] {
        if {[[$row getBBox] yMin] == $y} {
            return $row
        }
    }
    fail "no row starts at y [um $y] um"
}

# The filler runs of each row near a point: POINT gives {row x0 x1 fillers}
proc filler_runs {point} {
    lassign $point px py
    set near {}
    foreach inst $::fillers {
        lassign [center $inst] x y
        if {abs($x - $px) <= $::reach + 10000 && abs($y - $py) <= $::reach + 10000} {
            lappend near [list [[$inst getBBox] yMin] [[$inst getBBox] xMin] [[$inst getBBox] xMax] $inst]
        }
    }
    set runs {}
    set last ""
    foreach item [lsort -integer -index 1 [lsort -integer -index 0 $near]] {
        lassign $item y x0 x1 inst
        if {$last ne "" && [lindex $last 0] == $y && [lindex $last 2] == $x0} {
            lset last 2 $x1
            lset last 3 [concat [lindex $last 3] $inst]
            continue
        }
        if {$last ne ""} {
            lappend runs $last
        }
        set last [list $y $x0 $x1 [list $inst]]
    }
    if {$last ne ""} {
        lappend runs $last
    }
    return $runs
}

# The free site nearest a point for a cell of a given width, within reach:
# gives {y x fillers distance}
proc free_site {point width} {
    lassign $point px py
    set best ""
    foreach run [filler_runs $point] {
        lassign $run y x0 x1 insts
        set row [row_at $y]
        set site [[$row getSite] getWidth]
        set origin [[$row getBBox] xMin]
        set height [[$row getSite] getHeight]
        if {$x1 - $x0 < $width} {
            continue
        }
        set x [expr {$px - $width / 2}]
        set x [expr {max($x0, min($x1 - $width, $x))}]
        set x [expr {$origin + (($x - $origin) / $site) * $site}]
        if {$x < $x0} {
            incr x $site
        }
        if {$x + $width > $x1} {
            continue
        }
        set distance [expr {hypot($x + $width / 2 - $px, $y + $height / 2 - $py)}]
        if {$distance <= $::reach && ($best eq "" || $distance < [lindex $best 3])} {
            set best [list $y $x $insts $distance]
        }
    }
    if {$best eq ""} {
        fail "no free site for a cell of [um $width] um within [um $::reach] um of [um $px] [um $py]"
    }
    return $best
}

# Filler cells for a gap, widest first
set filler_sizes {8 4 2 1}
set filler_count 0
proc refill {row x0 x1} {
    set site [[$row getSite] getWidth]
    set x $x0
    while {$x < $x1} {
        foreach size $::filler_sizes {
            if {$x + $size * $site <= $x1} {
                break
            }
        }
        set inst [odb::dbInst_create $::block [$::db findMaster sg13g2_fill_$size] "FILLER_eco2_$::filler_count"]
        incr ::filler_count
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus PLACED
        incr x [expr {$size * $site}]
    }
}

# -----------------------------------------------------------------------------
# Delay cells
# -----------------------------------------------------------------------------

# The kit's delay cells, shortest first. Each port takes the first that
# leaves HOLD_TARGET_NS of hold above its least slack of the selection, which
# is that with metal fill at the slow corner, by the estimate's change.
set delay_masters {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set target $::env(HOLD_TARGET_NS)
set split_nets {}
set removed_fillers 0

proc place_cell {inst point} {
    set width [[$inst getMaster] getWidth]
    lassign [free_site $point $width] y x insts distance
    set row [row_at $y]
    set span0 ""
    set span1 ""
    foreach filler $insts {
        set box [$filler getBBox]
        if {[$box xMax] > $x && [$box xMin] < $x + $width} {
            if {$span0 eq "" || [$box xMin] < $span0} {
                set span0 [$box xMin]
            }
            if {$span1 eq "" || [$box xMax] > $span1} {
                set span1 [$box xMax]
            }
            set ::fillers [lsearch -all -inline -not -exact $::fillers $filler]
            odb::dbInst_destroy $filler
            incr ::removed_fillers
        }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    refill $row $span0 $x
    refill $row [expr {$x + $width}] $span1
    return $distance
}

# The global router follows the edits and routes the split nets again, for
# the final report's estimates.
source $::env(FLOW_DIR)/route_layers.tcl
global_route -start_incremental

set index 0
foreach port $selected {
    set name [string map {\[ _ \] {}} $port]
    set feed $net($port)
    set loads {}
    foreach iterm [$feed getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [$master getName] ne "sg13g2_antennanp"} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 0} {
        fail "the net [$feed getName] of $port has no load"
    }

    set inst [odb::dbInst_create $block [$db findMaster [lindex $delay_masters 0]] "eco2_hold_$name"]
    set delayed [odb::dbNet_create $block "eco2_delayed_$name"]
    [$inst findITerm A] connect $feed
    [$inst findITerm X] connect $delayed
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $delayed
    }
    set distance($port) [place_cell $inst [center $register($port)]]
    set cell($port) $inst
    set loads_of($port) $loads
    lappend split_nets $feed $delayed
    incr index
}
global_connect

# Larger cells where the shortest one leaves too little hold
estimate_parasitics -placement
foreach port $selected {
    set grade 0
    while {1} {
        set estimate_after($port) [port_hold $port]
        set predicted($port) [expr {$slack($port) + $estimate_after($port) - $estimate_before($port)}]
        if {$predicted($port) >= $target || $grade == [llength $delay_masters] - 1} {
            break
        }
        incr grade
        if {![$cell($port) swapMaster [$db findMaster [lindex $delay_masters $grade]]]} {
            fail "[$cell($port) getName] could not take [lindex $delay_masters $grade]"
        }
        estimate_parasitics -placement
    }
    if {$predicted($port) < $target} {
        fail "$port keeps [format %.3f $predicted($port)] ns of hold with [lindex $delay_masters end], below $target ns"
    }
}

# Placement of the cells after any change of width
foreach port $selected {
    lassign [center $cell($port)] x y
    set box [$cell($port) getBBox]
    foreach other [$block getInsts] {
        if {$other eq $cell($port)} {
            continue
        }
        set other_box [$other getBBox]
        if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
            && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            fail "[$cell($port) getName] overlaps [$other getName]"
        }
    }
}
check_placement

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

foreach port $selected {
    lassign [center $cell($port)] x y
    note [format "%-16s net %-8s -> %-28s %-22s at %8s %8s um, %5s um from %s" $port [$net($port) getName] \
              [$cell($port) getName] [[$cell($port) getMaster] getName] [um $x] [um $y] [um $distance($port)] \
              [$register($port) getName]]
    note [format "%-16s loads moved: %s" $port [join [lmap iterm $loads_of($port) {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] {, }]]
    note [format "%-16s shift hold at slow: selection %+.3f ns, estimate %+.3f -> %+.3f ns, expected %+.3f ns" $port \
              $slack($port) $estimate_before($port) $estimate_after($port) $predicted($port)]
}
note "cells added: [llength $selected], fillers removed $removed_fillers, added $filler_count"
note "split nets: [join [lmap item $split_nets {$item getName}] { }]"

# The split nets lose their wiring and are routed alone.
foreach item $split_nets {
    if {[$item getWire] ne "NULL"} {
        odb::dbWire_destroy [$item getWire]
    }
}
global_route -end_incremental

set handle [open $::env(SPLIT_NETS) w]
foreach item $split_nets {
    puts $handle [$item getName]
}
close $handle
close $report

write_db $::env(OUT_ODB)
write_def $::env(OUT_DEF)
