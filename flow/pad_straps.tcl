# -----------------------------------------------------------------------------
# pad_straps.tcl : one strap from the core ring to each supply pad
# -----------------------------------------------------------------------------

# Every pad carries the core supply rails of the pad ring, VDD outside and VSS
# inside, and each core supply pad gets one strap from its own rail across
# the channel to its net's side of the core ring:
#
#   pad   side     strap      rail joined by     ring side joined by
#   VDD   N, S     TopMetal2  overlap            overlap (TopMetal2)
#   VDD   W, E     TopMetal2  overlap            vias (TopMetal1)
#   VSS   N, S     TopMetal1  overlap            vias (TopMetal2)
#   VSS   W, E     TopMetal2  vias (TopMetal1)   vias (TopMetal1)
#
# A VDD strap can't run on TopMetal1 across a north or south pad, where the
# VSS rail on that layer lies between the VDD rail and the core. The ring
# command's own pad straps were drawn only on the west and east sides, on
# every pad but the VDD pads, and are not used.

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set top_layer   [$tech findLayer TopMetal2]
set lower_layer [$tech findLayer TopMetal1]
# The kit wants slits in TopMetal lines wider than 30 um (Slt.c), and 40 um
# straps broke it at seven pads (run r16).
set strap_width [expr {round(30.0 * $dbu)}]
set clearance   [expr {round(5.0 * $dbu)}]

# -----------------------------------------------------------------------------
# Ring sides and ring via
# -----------------------------------------------------------------------------

# Ring sides of a net, horizontal on TopMetal2 and vertical on TopMetal1, as
# spans across their run, south or west first.
proc ring_sides {net vertical top_layer lower_layer} {
    set sides {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "RING"} {
                continue
            }
            if {$vertical && [$box getTechLayer] eq $top_layer && [$box getDX] > [$box getDY]} {
                lappend sides [list [$box yMin] [$box yMax]]
            } elseif {!$vertical && [$box getTechLayer] eq $lower_layer && [$box getDY] > [$box getDX]} {
                lappend sides [list [$box xMin] [$box xMax]]
            }
        }
    }
    return [lsort -integer -index 0 $sides]
}

# The ring command's corner via joins the two ring layers, square at the ring
# width, and the straps reuse it.
lassign [lindex [ring_sides [$block findNet VDD] 1 $top_layer $lower_layer] 0] ring0 ring1
set ring_width [expr {$ring1 - $ring0}]
set ring_via ""
foreach via [$block getVias] {
    set box [$via getBBox]
    if {[$via getBottomLayer] eq $lower_layer && [$via getTopLayer] eq $top_layer
        && [$box getDX] == $ring_width && [$box getDY] == $ring_width} {
        set ring_via $via
        break
    }
}
if {$ring_via eq ""} {
    utl::error FLW 20 "no TopMetal1 to TopMetal2 via of the core ring was found"
}
set via_size $ring_width

# -----------------------------------------------------------------------------
# Clear space for a strap
# -----------------------------------------------------------------------------

# Special wires on a layer that a strap must keep clear of: those of other
# nets, and those of its own net but its ring. A strap that only nearly met a
# grid stripe of its own net left a spacing fault, and its vias beside the
# stripe's own vias at the ring left cut faults.
proc blocking_shapes {block net layer} {
    set boxes {}
    foreach other [$block getNets] {
        if {![$other isSpecial]} {
            continue
        }
        foreach swire [$other getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer
                    || ($other eq $net && [$box getWireShapeType] eq "RING")} {
                    continue
                }
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

# Widest stretch of low to high that keeps the clearance to every span.
proc widest_gap {low high spans clearance} {
    set gaps [list [list [expr {$low + $clearance}] [expr {$high - $clearance}]]]
    foreach span $spans {
        lassign $span s0 s1
        set next {}
        foreach gap $gaps {
            lassign $gap g0 g1
            if {$s1 + $clearance <= $g0 || $s0 - $clearance >= $g1} {
                lappend next $gap
                continue
            }
            if {$s0 - $clearance > $g0} {
                lappend next [list $g0 [expr {$s0 - $clearance}]]
            }
            if {$s1 + $clearance < $g1} {
                lappend next [list [expr {$s1 + $clearance}] $g1]
            }
        }
        set gaps $next
    }
    set best {0 0}
    foreach gap $gaps {
        if {[lindex $gap 1] - [lindex $gap 0] > [lindex $best 1] - [lindex $best 0]} {
            set best $gap
        }
    }
    return $best
}

# -----------------------------------------------------------------------------
# Straps
# -----------------------------------------------------------------------------

set straps 0
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        sg13g2_IOPadVdd { set pin vdd; set rail_layer $top_layer }
        sg13g2_IOPadVss { set pin vss; set rail_layer $lower_layer }
        default         { continue }
    }
    set pad [$inst getBBox]
    if {[$pad yMin] > [$core yMax]} {
        set side north
    } elseif {[$pad yMax] < [$core yMin]} {
        set side south
    } elseif {[$pad xMax] < [$core xMin]} {
        set side west
    } else {
        set side east
    }
    set vertical [expr {$side in {north south}}]
    set layer [expr {$pin eq "vss" && $vertical ? $lower_layer : $top_layer}]
    set ring_layer [expr {$vertical ? $top_layer : $lower_layer}]
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]

    # Rail: the pin shape on the rail layer nearest to the core.
    set transform [$inst getTransform]
    set rail ""
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne $rail_layer} {
                continue
            }
            set shape [$box getBox]
            $transform apply $shape
            if {$rail eq ""
                || ($side eq "north" && [$shape yMin] < [$rail yMin])
                || ($side eq "south" && [$shape yMax] > [$rail yMax])
                || ($side eq "west" && [$shape xMax] > [$rail xMax])
                || ($side eq "east" && [$shape xMin] < [$rail xMin])} {
                set rail $shape
            }
        }
    }
    if {$rail eq ""} {
        utl::error FLW 21 "pad [$inst getName] has no $pin rail on [$rail_layer getName]"
    }

    # Extent across the channel, from the rail's far edge to the ring side's
    # far edge, and the rail's span along the side.
    set sides [ring_sides $net $vertical $top_layer $lower_layer]
    if {[llength $sides] != 2} {
        utl::error FLW 22 "net [$net getName] has [llength $sides] ring sides across the [expr {$vertical ? {north and south} : {west and east}}] sides, not 2"
    }
    lassign [lindex $sides [expr {$side in {north east} ? 1 : 0}]] ring0 ring1
    switch $side {
        north { lassign [list $ring0 [$rail yMax] [$rail yMin] [$rail yMax]] a0 a1 r0 r1 }
        south { lassign [list [$rail yMin] $ring1 [$rail yMin] [$rail yMax]] a0 a1 r0 r1 }
        east  { lassign [list $ring0 [$rail xMax] [$rail xMin] [$rail xMax]] a0 a1 r0 r1 }
        west  { lassign [list [$rail xMin] $ring1 [$rail xMin] [$rail xMax]] a0 a1 r0 r1 }
    }
    if {$vertical} {
        lassign [list [$rail xMin] [$rail xMax]] low high
    } else {
        lassign [list [$rail yMin] [$rail yMax]] low high
    }

    # Width along the side, clear of other wires on the strap layer.
    set spans {}
    foreach box [blocking_shapes $block $net $layer] {
        lassign $box bx0 by0 bx1 by1
        if {$vertical && $by1 + $clearance > $a0 && $by0 - $clearance < $a1} {
            lappend spans [list $bx0 $bx1]
        } elseif {!$vertical && $bx1 + $clearance > $a0 && $bx0 - $clearance < $a1} {
            lappend spans [list $by0 $by1]
        }
    }
    lassign [widest_gap $low $high $spans $clearance] g0 g1
    set width [expr {min($strap_width, $g1 - $g0)}]
    set width [expr {$width - $width % $via_size}]
    if {$width < $via_size} {
        utl::error FLW 23 "no room for a strap to pad [$inst getName]"
    }
    set b0 [expr {($g0 + $g1 - $width) / 2}]
    set b0 [expr {$b0 - $b0 % 10}]
    set b1 [expr {$b0 + $width}]

    # Strap, then a row of vias wherever it meets its rail or its ring side
    # on the other layer.
    set swire [odb::dbSWire_create $net ROUTED]
    if {$vertical} {
        odb::dbSBox_create $swire $layer $b0 $a0 $b1 $a1 STRIPE
    } else {
        odb::dbSBox_create $swire $layer $a0 $b0 $a1 $b1 STRIPE
    }
    set crossings {}
    if {$layer ne $ring_layer} {
        lappend crossings [expr {($ring0 + $ring1) / 2}]
    }
    if {$layer ne $rail_layer} {
        lappend crossings [expr {($r0 + $r1) / 2}]
    }
    foreach middle $crossings {
        for {set along [expr {$b0 + $via_size / 2}]} {$along < $b1} {incr along $via_size} {
            if {$vertical} {
                odb::dbSBox_create $swire $ring_via $along $middle STRIPE
            } else {
                odb::dbSBox_create $swire $ring_via $middle $along STRIPE
            }
        }
    }
    incr straps
    utl::report [format "pad strap: %-12s %-5s %-9s %5.2f um wide, %7.2f to %7.2f um across, %d via rows" \
        [$inst getName] $side [$layer getName] [expr {double($width) / $dbu}] \
        [expr {double($a0) / $dbu}] [expr {double($a1) / $dbu}] [llength $crossings]]
}
if {$straps != 12} {
    utl::error FLW 25 "$straps supply pads were strapped, not 12"
}
