# -----------------------------------------------------------------------------
# place_spares.tcl : spare cell groups after global placement
# -----------------------------------------------------------------------------

# The flow sources hooks inside a procedure, so the tables that the procedures
# below read are global.
global keep_out leaf flops_on

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# -----------------------------------------------------------------------------
# Group contents
# -----------------------------------------------------------------------------

set roles {}
set table [open $::env(SPARE_GROUP_TABLE)]
gets $table header
while {[gets $table line] >= 0} {
    if {[string trim $line] eq ""} {
        continue
    }
    lassign $line role master count
    if {[$db findMaster $master] eq "NULL" || $count != 1} {
        utl::error FLW 90 "spare group table: cannot use '$line'"
    }
    lappend roles $role $master
}
close $table

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

# Every macro grown by its halo and a margin, because legalization can still
# move a group by a few sites.
set keep_out {}
set halo [expr {round(($::env(MACRO_HALO) + $::env(SPARE_HALO_MARGIN)) * $dbu)}]
set banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    if {[regexp {u_bank\d+\.u_macro$} [$inst getName]]} {
        lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# The channels between vertically facing banks carry the crossbar's bank
# buses. The densest of them is reported, and all of them are kept free.
set crossbar {}
foreach inst [$block getInsts] {
    if {[string match u_core.u_xbar.* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend crossbar [$inst getLocation]
    }
}
set densest_count -1
foreach lower $banks {
    foreach upper $banks {
        lassign $lower lx0 ly0 lx1 ly1
        lassign $upper ux0 uy0 ux1 uy1
        if {$lx0 != $ux0 || $uy0 <= $ly1} {
            continue
        }
        set between 1
        foreach other $banks {
            if {[lindex $other 0] == $lx0 && [lindex $other 1] >= $ly1 && [lindex $other 1] < $uy0} {
                set between 0
            }
        }
        if {!$between} {
            continue
        }
        set channel [list $lx0 $ly1 $lx1 $uy0]
        lappend keep_out $channel
        set count 0
        foreach point $crossbar {
            lassign $point x y
            if {$x >= $lx0 && $x < $lx1 && $y >= $ly1 && $y < $uy0} {
                incr count
            }
        }
        if {$count > $densest_count} {
            set densest_count $count
            set densest $channel
        }
    }
}
if {$densest_count < 0} {
    utl::error FLW 91 "no channel between facing banks was found"
}
utl::report [format "spares: densest crossbar channel (%.1f %.1f) to (%.1f %.1f) um with %d crossbar registers" \
    {*}[lmap value $densest {expr {$value / double($dbu)}}] $densest_count]

proc kept_out {x y} {
    foreach box $::keep_out {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# -----------------------------------------------------------------------------
# Standard cells by tile
# -----------------------------------------------------------------------------

set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set cx0   [$core xMin]
set cy0   [$core yMin]
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![$inst isPlaced]} {
        continue
    }
    if {[string match *tap* [$master getName]] || [string match *fill* [$master getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {$x < $cx0 || $y < $cy0} {
        continue
    }
    set tile [expr {($x - $cx0) / $pitch}],[expr {($y - $cy0) / $pitch}]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    dict lappend cells $tile [list $x $y $area]
}

# The site nearest a point that lies outside every keep-out: one of the given
# cells' places.
proc free_place {points x y} {
    set best ""
    set best_distance ""
    foreach point $points {
        lassign $point px py
        if {[kept_out $px $py]} {
            continue
        }
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $px $py]
            set best_distance $distance
        }
    }
    return $best
}

# -----------------------------------------------------------------------------
# Grid groups
# -----------------------------------------------------------------------------

# One group in every tile whose standard cells cover the given share of it,
# at the cells' centre of area.
set places {}
foreach tile [lsort -dictionary [dict keys $cells]] {
    set total 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach cell [dict get $cells $tile] {
        lassign $cell x y area
        set total [expr {$total + $area}]
        set sum_x [expr {$sum_x + $x * $area}]
        set sum_y [expr {$sum_y + $y * $area}]
    }
    if {$total < $::env(SPARE_TILE_DENSITY) * $pitch * $pitch} {
        continue
    }
    set place [free_place [dict get $cells $tile] [expr {$sum_x / $total}] [expr {$sum_y / $total}]]
    if {$place ne ""} {
        lappend places [list {*}$place grid core_clk]
    }
}
set grid_groups [llength $places]

# -----------------------------------------------------------------------------
# Groups by the control registers
# -----------------------------------------------------------------------------

# Each control unit's registers are cut into equal slices along the longer
# side of their extent, with a group at the centre of each slice.
foreach {unit clock} $::env(SPARE_CONTROL_UNITS) {
    set registers {}
    foreach inst [$block getInsts] {
        if {[string match $unit.* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend registers [$inst getLocation]
        }
    }
    if {[llength $registers] < $::env(SPARE_CONTROL_GROUPS)} {
        utl::error FLW 92 "control unit $unit has [llength $registers] registers"
    }
    set xs [lsort -integer [lmap point $registers {lindex $point 0}]]
    set ys [lsort -integer [lmap point $registers {lindex $point 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] > [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set ordered [lsort -integer -index $axis $registers]
    set slices $::env(SPARE_CONTROL_GROUPS)
    for {set slice 0} {$slice < $slices} {incr slice} {
        set first [expr {$slice * [llength $ordered] / $slices}]
        set last  [expr {($slice + 1) * [llength $ordered] / $slices - 1}]
        set members [lrange $ordered $first $last]
        set sum_x 0.0
        set sum_y 0.0
        foreach point $members {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        set place [free_place $members [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
        if {$place eq ""} {
            utl::error FLW 93 "no free place for a spare group by $unit"
        }
        lappend places [list {*}$place $unit $clock]
    }
}

# A count other than the plan's stops the flow. A new layout that names a
# file in SPARE_COUNT_RECORD takes the count of its own placement instead,
# and the file keeps it for its settings.
if {[info exists ::env(SPARE_COUNT_RECORD)] && $::env(SPARE_COUNT_RECORD) ne ""} {
    set count_record [open $::env(SPARE_COUNT_RECORD) w]
    puts $count_record "spare groups [llength $places], $grid_groups on the grid, settings $::env(SPARE_GROUPS)"
    close $count_record
    if {[llength $places] != $::env(SPARE_GROUPS)} {
        utl::warn FLW 96 "the settings give $::env(SPARE_GROUPS) spare groups, the placement gives [llength $places]\
            ($grid_groups on the grid), which are placed"
    }
} elseif {[llength $places] != $::env(SPARE_GROUPS)} {
    utl::error FLW 94 "the spare plan has $::env(SPARE_GROUPS) groups, the placement gives [llength $places]\
        ($grid_groups on the grid)"
}

# -----------------------------------------------------------------------------
# Clock and reset of the spare flip-flops
# -----------------------------------------------------------------------------

# A domain's leaf before the tree is built is the clock net that reaches the
# most of its flip-flops. The reset is that of the nearest flip-flop on that
# net whose reset comes from logic, not from a tie cell.
set scan_en [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
foreach {unit clock} [list grid core_clk {*}$::env(SPARE_CONTROL_UNITS)] {
    set domains($clock) 1
}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set pin [sta::db_to_sta_pin [$inst findITerm CLK]]
    set clocks [lmap item [get_property $pin clocks] {get_name $item}]
    if {[llength $clocks] != 1 || ![info exists domains([lindex $clocks 0])]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    dict incr sinks([lindex $clocks 0]) $net
    lappend flops_on($net) $inst
}
foreach clock [array names domains] {
    set leaf($clock) ""
    set most 0
    dict for {net count} $sinks($clock) {
        if {$count > $most} {
            set leaf($clock) $net
            set most $count
        }
    }
    utl::report "spares: $clock leaf [$leaf($clock) getName] with $most flip-flops"
}

proc reset_from_logic {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [expr {![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]}]
        }
    }
    return 0
}

proc nearest_reset {clock x y} {
    set best "NULL"
    set best_distance ""
    foreach inst $::flops_on($::leaf($clock)) {
        set net [[$inst findITerm RESET_B] getNet]
        if {![reset_from_logic $net]} {
            continue
        }
        lassign [$inst getLocation] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        utl::error FLW 95 "no reset net for a $clock spare flip-flop"
    }
    return $best
}

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

# The cells of a group stand in a row from the chosen place. Logic spares have
# every input on the group's low tie and their outputs open; they and the tie
# nets are dont-touch. The flip-flops are ordinary sinks of the leaf, so that
# the tree is built through them, with D on the low tie and their scan pins
# left to the stitch that follows.
set record [open $::env(SPARE_RECORD) w]
puts $record "group\tx_um\ty_um\tsource\tclock"
set index 0
foreach place $places {
    lassign $place x y source clock
    set group [format %02d $index]
    set low  [odb::dbNet_create $block spare_${group}_lo]
    set high [odb::dbNet_create $block spare_${group}_hi]
    set cursor $x
    foreach {role master} $roles {
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_$role]
        $inst setLocation $cursor $y
        $inst setPlacementStatus PLACED
        set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
        switch -glob -- $master {
            sg13g2_tielo {
                [$inst findITerm L_LO] connect $low
            }
            sg13g2_tiehi {
                [$inst findITerm L_HI] connect $high
            }
            sg13g2_sdf* {
                [$inst findITerm D] connect $low
                [$inst findITerm CLK] connect $leaf($clock)
                [$inst findITerm RESET_B] connect [nearest_reset $clock $x $y]
                [$inst findITerm SCE] connect $scan_en
            }
            default {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $low
                    }
                }
            }
        }
        if {![string match sg13g2_sdf* $master]} {
            $inst setDoNotTouch 1
        }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    puts $record [format "%s\t%.1f\t%.1f\t%s\t%s" $group [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $source $clock]
    incr index
}
close $record

global_connect
utl::report "spares: $index groups, $grid_groups on the grid and [expr {$index - $grid_groups}] by the control registers"

# The flip-flops join the chains with every other scan flip-flop. The stitch
# runs in the same scope, so the tables above are dropped first.
unset -nocomplain area axis banks between box cell cells channel clock clocks count crossbar cursor \
    densest densest_count first flops_on grid_groups group halo high index inst iterm last leaf low lower \
    master members most net ordered other pin place places point record registers role roles sinks slices \
    sum_x sum_y table tile total unit upper xs ys domains keep_out count_record
source $::env(FLOW_DIR)/scan_stitch.tcl
