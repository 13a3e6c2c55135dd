# -----------------------------------------------------------------------------
# unstrap_pad.tcl : copy of a database with one supply pad unstrapped
# -----------------------------------------------------------------------------

# Removes every special wire of the net of the core supply pad PAD that
# overlaps the pad and reaches past its inner edge, and writes the database
# to OUT.

read_db $::env(ODB)
set block [ord::get_db_block]
set core  [$block getCoreArea]
set inst  [$block findInst $::env(PAD)]
if {$inst eq "NULL"} {
    puts stderr "unstrap_pad: no pad $::env(PAD)"
    exit 1
}
set pins {sg13g2_IOPadVdd vdd sg13g2_IOPadVss vss}
set master [[$inst getMaster] getName]
if {![dict exists $pins $master]} {
    puts stderr "unstrap_pad: $::env(PAD) is not a core supply pad"
    exit 1
}
set net [[$inst findITerm [dict get $pins $master]] getNet]
set pad [$inst getBBox]

set removed 0
foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [$box xMax] <= [$pad xMin] || [$box xMin] >= [$pad xMax]
            || [$box yMax] <= [$pad yMin] || [$box yMin] >= [$pad yMax]} {
            continue
        }
        if {([$pad xMax] < [$core xMin] && [$box xMax] > [$pad xMax])
            || ([$pad xMin] > [$core xMax] && [$box xMin] < [$pad xMin])
            || ([$pad yMax] < [$core yMin] && [$box yMax] > [$pad yMax])
            || ([$pad yMin] > [$core yMax] && [$box yMin] < [$pad yMin])} {
            odb::dbSBox_destroy $box
            incr removed
        }
    }
}
if {!$removed} {
    puts stderr "unstrap_pad: $::env(PAD) has no strap to remove"
    exit 1
}
puts "unstrap_pad: removed $removed straps of [$net getName] at $::env(PAD)"
write_db $::env(OUT)
