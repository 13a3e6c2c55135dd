# -----------------------------------------------------------------------------
# place_spares.tcl : spare groups of release 1.4 after global placement
# -----------------------------------------------------------------------------

# The flow sources hooks inside a procedure, so the tables that the procedures
# below read are global.
global keep_out leaf flops_on blocks rows_at db dbu

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# -----------------------------------------------------------------------------
# Group contents
# -----------------------------------------------------------------------------

# Every input of a spare has a low tie of its own, whose role names the spare
# and the pin (lonand2a ties pin A of nand2, loflop0d pin D of flop0). An
# input that an ECO moves then takes over the way in that its tie leaves, and
# the spare's other inputs keep their wiring. With one tie net for a group the
# router reached an input through its neighbour on Metal1 and gave the input's
# own track to another net, which the ECO holds (group 37 of the 1.3 base).
set spare_roles {}
set tie_roles   {}
set high_role   ""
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
    switch -glob -- $master {
        sg13g2_tielo { lappend tie_roles $role }
        sg13g2_tiehi { set high_role $role }
        default      { lappend spare_roles $role $master }
    }
}
close $table

# The inputs that a tie serves: every signal input of a logic spare, and D of
# a flip-flop, whose clock, reset and scan pins join their trees.
set tie_of {}
foreach {role master} $spare_roles {
    foreach mterm [[$db findMaster $master] getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$mterm getName]
        if {[string match sg13g2_sdf* $master] && $pin ne "D"} {
            continue
        }
        set tie lo$role[string tolower $pin]
        if {$tie ni $tie_roles} {
            utl::error FLW 86 "spare group table: input $pin of $role has no tie $tie"
        }
        dict set tie_of $tie [list $role $pin]
    }
}
foreach tie $tie_roles {
    if {![dict exists $tie_of $tie]} {
        utl::error FLW 87 "spare group table: the tie $tie serves no input"
    }
}
if {$high_role eq ""} {
    utl::error FLW 88 "spare group table: no high tie"
}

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
# net whose reset comes from logic, not from a tie cell. The two stages of a
# reset synchronizer take the reset before its release is synchronized, so
# they are passed over, or the spare would become a synchronizer stage.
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
        if {[string match {*.release_meta*} [$inst getName]] || [string match {*.release_sync*} [$inst getName]]} {
            continue
        }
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
# Blocks
# -----------------------------------------------------------------------------

# The logic spares of a group stand with their ties in a fixed block of rows
# no wider than SPARE_BLOCK_WIDTH, each spare right after its own ties, on
# the legal sites nearest the chosen place that lie in core rows and clear of
# the keep-outs and of the other blocks. Legalization then moves the ordinary
# cells off the block, not the block apart, and no buffer of the tree goes into
# it. The flip-flops follow the block as ordinary movable cells.
set units {}
foreach {role master} $spare_roles {
    if {[string match sg13g2_sdf* $master]} {
        continue
    }
    set unit {}
    dict for {tie served} $tie_of {
        if {[lindex $served 0] eq $role} {
            lappend unit $tie sg13g2_tielo
        }
    }
    lappend units [list {*}$unit $role $master]
}
set unit {}
foreach {role master} $spare_roles {
    if {[string match sg13g2_sdf* $master]} {
        lappend unit lo${role}d sg13g2_tielo
    }
}
lappend units [list {*}$unit $high_role sg13g2_tiehi]

proc width {master} {
    return [[$::db findMaster $master] getWidth]
}

set limit [expr {round($::env(SPARE_BLOCK_WIDTH) * $dbu)}]
set block_rows {{}}
set row_width 0
set block_width 0
foreach unit $units {
    set unit_width 0
    foreach {role master} $unit {
        incr unit_width [width $master]
    }
    if {$row_width > 0 && $row_width + $unit_width > $limit} {
        lappend block_rows {}
        set row_width 0
    }
    lset block_rows end [list {*}[lindex $block_rows end] {*}$unit]
    incr row_width $unit_width
    set block_width [expr {max($block_width, $row_width)}]
}

set first_row   [lindex [$block getRows] 0]
set site_width  [[$first_row getSite] getWidth]
set row_height  [[$first_row getSite] getHeight]
set block_height [expr {[llength $block_rows] * $row_height}]
set rows_at {}
foreach row [$block getRows] {
    lassign [$row getOrigin] rx ry
    dict lappend rows_at $ry [list $rx [expr {$rx + [$row getSiteCount] * $site_width}] [$row getOrient]]
}
utl::report [format "spares: blocks of %d rows, %.2f um wide" [llength $block_rows] [expr {$block_width / double($dbu)}]]

# The orientation of the row that holds the span from x0 to x1 at y, or
# nothing
proc row_orient {x0 x1 y} {
    if {![dict exists $::rows_at $y]} {
        return ""
    }
    foreach segment [dict get $::rows_at $y] {
        lassign $segment rx0 rx1 orient
        if {$x0 >= $rx0 && $x1 <= $rx1} {
            return $orient
        }
    }
    return ""
}

proc overlaps {box x0 y0 x1 y1} {
    lassign $box bx0 by0 bx1 by1
    return [expr {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1}]
}

proc block_fits {x0 y0 width height row_height} {
    set x1 [expr {$x0 + $width}]
    set y1 [expr {$y0 + $height}]
    for {set y $y0} {$y < $y1} {incr y $row_height} {
        if {[row_orient $x0 $x1 $y] eq ""} {
            return 0
        }
    }
    foreach box [concat $::keep_out $::blocks] {
        if {[overlaps $box $x0 $y0 $x1 $y1]} {
            return 0
        }
    }
    return 1
}

# The fitting block origin nearest a place, row by row outward, within
# SPARE_SEARCH of it
proc block_place {x y width height site_width row_height} {
    set reach [expr {round($::env(SPARE_SEARCH) * $::dbu)}]
    set ys [lsort -integer [dict keys $::rows_at]]
    set base_y [lindex $ys 0]
    foreach row_y $ys {
        if {abs($row_y - $y) < abs($base_y - $y)} {
            set base_y $row_y
        }
    }
    set row_x [lindex [lindex [dict get $::rows_at $base_y] 0] 0]
    set base_x [expr {$row_x + (($x - $width / 2 - $row_x) / $site_width) * $site_width}]
    set best ""
    foreach row_y $ys {
        set dy [expr {abs($row_y - $base_y)}]
        if {$dy > $reach || ($best ne "" && $dy >= $best_distance)} {
            continue
        }
        for {set step 0} {$step * $site_width + $dy <= $reach} {incr step} {
            if {$best ne "" && $step * $site_width + $dy >= $best_distance} {
                break
            }
            foreach sign {1 -1} {
                set bx [expr {$base_x + $sign * $step * $site_width}]
                if {[block_fits $bx $row_y $width $height $row_height]} {
                    set best [list $bx $row_y]
                    set best_distance [expr {$step * $site_width + $dy}]
                    break
                }
            }
        }
    }
    return $best
}

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

# Logic spares have every input on a tie of its own and their outputs open;
# they and the tie nets are dont-touch. A tie net is named after its spare
# and pin apart from its cell (spare_00_lo_nand2a beside spare_00_lonand2a),
# since a netlist cannot give a net and a cell one name. The flip-flops are ordinary sinks of
# the leaf, so that the tree is built through them, with D on its tie and
# their scan pins left to the stitch that follows.
set output_layer [[$db getTech] findLayer Metal2]
set record [open $::env(SPARE_RECORD) w]
puts $record "group\tx_um\ty_um\tsource\tclock\tblock_x_um\tblock_y_um"
set blocks {}
set index 0
foreach place $places {
    lassign $place x y source clock
    set group [format %02d $index]
    set origin [block_place $x $y $block_width $block_height $site_width $row_height]
    if {$origin eq ""} {
        utl::error FLW 89 "no room for the block of spare group $group within $::env(SPARE_SEARCH) um of\
            ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
    }
    lassign $origin bx by
    lappend blocks [list $bx $by [expr {$bx + $block_width}] [expr {$by + $block_height}]]

    set instances {}
    set row_y $by
    foreach cells $block_rows {
        set orient [row_orient $bx [expr {$bx + $block_width}] $row_y]
        set cursor $bx
        foreach {role master} $cells {
            set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_$role]
            $inst setOrient $orient
            $inst setLocation $cursor $row_y
            $inst setPlacementStatus FIRM
            incr cursor [width $master]
            dict set instances $role $inst
        }
        incr row_y $row_height
    }
    set cursor [expr {$bx + $block_width}]
    foreach {role master} $spare_roles {
        if {[string match sg13g2_sdf* $master]} {
            set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_$role]
            $inst setLocation $cursor $by
            $inst setPlacementStatus PLACED
            incr cursor [width $master]
            dict set instances $role $inst
        }
    }

    set high [odb::dbNet_create $block spare_${group}_hi]
    [[dict get $instances $high_role] findITerm L_HI] connect $high
    $high setDoNotTouch 1
    dict for {tie served} $tie_of {
        lassign $served role pin
        set net [odb::dbNet_create $block spare_${group}_lo_[string range $tie 2 end]]
        [[dict get $instances $tie] findITerm L_LO] connect $net
        [[dict get $instances $role] findITerm $pin] connect $net
        $net setDoNotTouch 1
    }
    foreach {role master} $spare_roles {
        set inst [dict get $instances $role]
        if {[string match sg13g2_sdf* $master]} {
            [$inst findITerm CLK] connect $leaf($clock)
            [$inst findITerm RESET_B] connect [nearest_reset $clock $x $y]
            [$inst findITerm SCE] connect $scan_en
        }
    }
    dict for {role inst} $instances {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }

    # An open output has no wiring of its own to keep its tracks, so Metal2
    # over it is kept free while the base is routed, and
    # flow/test/spare_release.tcl opens it again after detailed routing.
    foreach {role master} $spare_roles {
        set inst [dict get $instances $role]
        if {[string match sg13g2_sdf* $master]} {
            continue
        }
        set box [$inst getBBox]
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getIoType] ne "OUTPUT"} {
                continue
            }
            set xs {}
            foreach mpin [$mterm getMPins] {
                foreach shape [$mpin getGeometry] {
                    lappend xs [$shape xMin] [$shape xMax]
                }
            }
            odb::dbObstruction_create $block $output_layer [expr {[$box xMin] + [tcl::mathfunc::min {*}$xs]}] \
                [$box yMin] [expr {[$box xMin] + [tcl::mathfunc::max {*}$xs]}] [$box yMax]
        }
    }
    puts $record [format "%s\t%.1f\t%.1f\t%s\t%s\t%.2f\t%.2f" $group [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
                      $source $clock [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}]]
    incr index
}
close $record

global_connect
utl::report "spares: $index groups, $grid_groups on the grid and [expr {$index - $grid_groups}] by the control registers"

# The flip-flops join the chains with every other scan flip-flop. The stitch
# runs in the same scope, so the tables above are dropped first.
unset -nocomplain area axis banks between block_rows block_height block_width blocks bx by box cell cells cells channel \
    clock clocks count crossbar cursor densest densest_count first first_row flops_on grid_groups group halo high \
    index inst iterm last leaf limit lower master members most net orient origin ordered other pin place places \
    point record registers role roles row row_height row_width row_x row_y rows_at rx ry served sinks site_width \
    slices spare_roles sum_x sum_y table tie tie_of tie_roles high_role tile total unit unit_width units unit upper \
    xs ys domains keep_out instances limit mterm mpin output_layer shape source x y count_record
source $::env(FLOW_DIR)/scan_stitch.tcl
