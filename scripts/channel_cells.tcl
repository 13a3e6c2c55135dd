# -----------------------------------------------------------------------------
# channel_cells.tcl : standard cells and overflow in each bank channel
# -----------------------------------------------------------------------------

# For the database ODB, one line for each gap between two banks of a column,
# the channel where the pins of a pair face each other and the corridor
# between the pairs:
# its size, the standard cells whose origin lies in it (count, area and
# share of the channel, flip-flops), and the global-route overflow that the
# congestion report CONGESTION gives for the gcells inside it.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Channels
# -----------------------------------------------------------------------------

# A gap lies between a bank and the next bank above it in the same column,
# across the full width of the banks. It is a channel where the lower bank is
# mirrored and the upper one is not, so that both pin edges face it.
set banks {}
foreach inst [$block getInsts] {
    if {[regexp {u_bank(\d+)\.u_macro$} [$inst getName] -> index]} {
        set box [$inst getBBox]
        lappend banks [list $index [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
    }
}
if {[llength $banks] != 8} {
    puts "channel cells: FAIL, [llength $banks] banks found in $::env(ODB)"
    exit 1
}
set channels {}
foreach lower $banks {
    lassign $lower lower_index x0 - x1 y0 lower_orient
    set above ""
    foreach upper $banks {
        lassign $upper upper_index ux0 uy0
        if {$ux0 == $x0 && $uy0 > $y0 && ($above eq "" || $uy0 < [lindex $above 2])} {
            set above $upper
        }
    }
    if {$above eq ""} {
        continue
    }
    lassign $above upper_index - y1 - - upper_orient
    set kind [expr {$lower_orient eq "MX" && $upper_orient eq "R0" ? "channel" : "corridor"}]
    lappend channels [list "$kind of banks $upper_index and $lower_index" $x0 $y0 $x1 $y1]
}

# -----------------------------------------------------------------------------
# Overflow
# -----------------------------------------------------------------------------

set congestion {}
if {[info exists ::env(CONGESTION)] && [file readable $::env(CONGESTION)]} {
    set handle [open $::env(CONGESTION)]
    set text [read $handle]
    close $handle
    foreach {- over bx0 by0 bx1 by1} [regexp -all -inline \
            {congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
        lappend congestion [list [expr {($bx0 + $bx1) / 2.0}] [expr {($by0 + $by1) / 2.0}] $over]
    }
}

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

foreach channel $channels {
    lassign $channel name x0 y0 x1 y1
    set cells 0
    set flops 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || [string match *fill* [$master getName]] || [string match *tap* [$master getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} {
            continue
        }
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[string match sg13g2_sdf* [$master getName]]} {
            incr flops
        }
    }
    set overflow 0
    set gcells 0
    foreach point $congestion {
        lassign $point x y over
        if {$x >= $x0 / double($dbu) && $x < $x1 / double($dbu) && $y >= $y0 / double($dbu) && $y < $y1 / double($dbu)} {
            incr gcells
            incr overflow $over
        }
    }
    set channel_um2 [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
    puts [format "%s: %.0f x %.0f um, %d cells of %.0f um2 (%.1f%%), %d flip-flops, overflow %d tracks on %d gcells" \
        $name [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] $cells $area \
        [expr {100.0 * $area / $channel_um2}] $flops $overflow $gcells]
}
