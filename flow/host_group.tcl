# -----------------------------------------------------------------------------
# host_group.tcl : host clock domain held beside its clock pad
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Host clock pad
# -----------------------------------------------------------------------------

set port [$block findBTerm host_clk]
if {$port eq "NULL"} {
    utl::error FLW 60 "the design has no host_clk port"
}
# The pad cell is the one on the port's net that drives the core.
set pad "NULL"
foreach iterm [[$port getNet] getITerms] {
    foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set pad [$iterm getInst]
        }
    }
}
if {$pad eq "NULL" || ![$pad isPlaced]} {
    utl::error FLW 61 "no placed pad cell is joined to the host_clk port"
}

# -----------------------------------------------------------------------------
# Members
# -----------------------------------------------------------------------------

# Every register that the host clock reaches under the layout constraints.
set members {}
set todo {}
foreach pin [get_pins -hierarchical *] {
    if {![get_property $pin is_register_clock]} {
        continue
    }
    if {"host_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![info exists member($inst)]} {
        set member($inst) register
        lappend members $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && $iterm ne [sta::sta_to_db_pin $pin]} {
                lappend todo $iterm
            }
        }
    }
}
set registers [llength $members]
if {$registers == 0} {
    utl::error FLW 62 "the host clock reaches no register"
}

# The cells between the pad and the registers' clock pins (the clock
# multiplexer), so that the tree starts beside the pad. They keep their
# synthesized size, because the clock tree stage made the multiplexer a
# mux2_1, which took up to 0.37 ns to drive the tree root.
set front [list [$pad getITerms]]
set clock_cells 0
while {[llength $front]} {
    set front [lassign $front iterms]
    foreach output $iterms {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach sink [[$output getNet] getITerms] {
            set inst [$sink getInst]
            if {![$sink isInputSignal] || [info exists member($inst)] || ![[$inst getMaster] isCore]} {
                continue
            }
            set member($inst) clock
            lappend members $inst
            $inst setDoNotTouch 1
            lappend front [$inst getITerms]
            incr clock_cells
        }
    }
}

# The logic that feeds the registers, back to other registers and to the
# pads. Shared logic joins too, and the core side of each crossing stays out.
set logic_cells 0
while {[llength $todo]} {
    set todo [lassign $todo iterm]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach driver [$net getITerms] {
        set inst [$driver getInst]
        if {![$driver isOutputSignal] || [info exists member($inst)]} {
            continue
        }
        set master [$inst getMaster]
        if {![$master isCore] || [$master isSequential]} {
            continue
        }
        set member($inst) logic
        lappend members $inst
        incr logic_cells
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend todo $input
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Box
# -----------------------------------------------------------------------------

set area 0.0
foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
set side [expr {round(sqrt($area / $::env(HOST_GROUP_DENSITY)) * $dbu)}]

set core    [$block getCoreArea]
set pad_box [$pad getBBox]
set pad_x   [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
set pad_y   [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]

# The box stands on the core edge that faces the pad, centred on the pad
# and held inside the core.
proc clamp {value low high} {
    return [expr {min(max($value, $low), $high)}]
}
set x0 [clamp [expr {$pad_x - $side / 2}] [$core xMin] [expr {[$core xMax] - $side}]]
set y0 [clamp [expr {$pad_y - $side / 2}] [$core yMin] [expr {[$core yMax] - $side}]]
if {$pad_y >= [$core yMax]} {
    set y0 [expr {[$core yMax] - $side}]
    set edge north
} elseif {$pad_y <= [$core yMin]} {
    set y0 [$core yMin]
    set edge south
} elseif {$pad_x >= [$core xMax]} {
    set x0 [expr {[$core xMax] - $side}]
    set edge east
} else {
    set x0 [$core xMin]
    set edge west
}
set x1 [expr {$x0 + $side}]
set y1 [expr {$y0 + $side}]

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set macro [$inst getBBox]
    if {[$macro xMin] < $x1 && [$macro xMax] > $x0 && [$macro yMin] < $y1 && [$macro yMax] > $y0} {
        utl::error FLW 63 "the host group's box overlaps [$inst getName]"
    }
}

# -----------------------------------------------------------------------------
# Region
# -----------------------------------------------------------------------------

set region [odb::dbRegion_create $block host_clk_group]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region host_clk_group]
foreach inst $members {
    $group addInst $inst
}

utl::report [format "host group: %d registers, %d clock path cells, %d logic cells, %.0f um2 in %.1f x %.1f um at (%.1f %.1f) on the %s edge by %s" \
    $registers $clock_cells $logic_cells $area [expr {$side / double($dbu)}] [expr {$side / double($dbu)}] \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] $edge [$pad getName]]
