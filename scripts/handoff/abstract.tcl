# -----------------------------------------------------------------------------
# abstract.tcl : LEF abstract of the chip on its bond pads
# -----------------------------------------------------------------------------

foreach name {ODB OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 2
    }
}

read_db $::env(ODB)
set block [ord::get_db_block]

# Bond pads by port
# Every bond pad belongs to the port or supply net on its pad pin. The
# supply ports reach several bond pads each.
set bond_pads {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "bondpad_70x70"} {
        continue
    }
    set net [[$inst findITerm pad] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
        puts "FAIL: bond pad [$inst getName] reaches no port"
        exit 2
    }
    foreach bterm [$net getBTerms] {
        dict lappend bond_pads [$bterm getName] [$inst getBBox]
    }
}

# Pins on the bond pads
# The routed ports are 3 um Metal5 stubs at the inner edge of each bond pad,
# and the supply ports also hold the core ring and straps. For the package
# every port becomes its bond pads on TopMetal2, the layer of the pad
# opening, and nothing else.
set top_metal [[ord::get_db_tech] findLayer TopMetal2]
foreach bterm [$block getBTerms] {
    if {![dict exists $bond_pads [$bterm getName]]} {
        puts "FAIL: port [$bterm getName] has no bond pad"
        exit 2
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    foreach box [dict get $bond_pads [$bterm getName]] {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $top_metal [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $bpin setPlacementStatus FIRM
    }
}

# The bond pad cells leave the session, or their shapes would be written as
# obstructions over the pins.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bondpad_70x70"} {
        odb::dbInst_destroy $inst
    }
}

write_abstract_lef $::env(OUT)
