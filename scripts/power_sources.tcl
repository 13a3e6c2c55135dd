# -----------------------------------------------------------------------------
# power_sources.tcl : one supply feed point at each core supply pad
# -----------------------------------------------------------------------------

# Prints the [power] sources of the sign-off configuration from the database
# in ODB. A pad's feed point is the middle of its strap where the strap lies
# over the pad, on the strap's layer. A strap is a special wire of the pad's
# net that overlaps the pad and leaves it towards the core. Exits 1 on a pad
# without a strap, on two pads with one feed point, or on a count other than
# six pads of each net.

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc stop {text} {
    puts stderr "power_sources: $text"
    exit 1
}

set seen [dict create]
foreach {net_name master} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        stop "no net $net_name"
    }
    set points {}
    set pads 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        incr pads
        set pad [$inst getBBox]
        set px0 [$pad xMin]
        set py0 [$pad yMin]
        set px1 [$pad xMax]
        set py1 [$pad yMax]

        # Strap ends over the pad, the widest one first.
        set best ""
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    continue
                }
                set x0 [expr {max([$box xMin], $px0)}]
                set y0 [expr {max([$box yMin], $py0)}]
                set x1 [expr {min([$box xMax], $px1)}]
                set y1 [expr {min([$box yMax], $py1)}]
                if {$x0 >= $x1 || $y0 >= $y1} {
                    continue
                }
                if {$px1 < [$core xMin]} {
                    set leaves [expr {[$box xMax] > $px1}]
                    set width  [$box getDY]
                } elseif {$px0 > [$core xMax]} {
                    set leaves [expr {[$box xMin] < $px0}]
                    set width  [$box getDY]
                } elseif {$py1 < [$core yMin]} {
                    set leaves [expr {[$box yMax] > $py1}]
                    set width  [$box getDX]
                } else {
                    set leaves [expr {[$box yMin] < $py0}]
                    set width  [$box getDX]
                }
                if {$leaves && ($best eq "" || $width > [lindex $best 0])} {
                    set best [list $width [[$box getTechLayer] getName] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
                }
            }
        }
        if {$best eq ""} {
            stop "pad [$inst getName] of $net_name has no strap to the core ring"
        }
        lassign $best width layer x y
        set point [format {["%s", %.2f, %.2f]} $layer [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        if {[dict exists $seen $point]} {
            stop "pads [dict get $seen $point] and [$inst getName] share the feed point $point"
        }
        dict set seen $point [$inst getName]
        lappend points $point
    }
    if {$pads != 6} {
        stop "$pads pads of $net_name were found, not 6"
    }
    puts "sources.$net_name = \[[join $points {, }]\]"
}
