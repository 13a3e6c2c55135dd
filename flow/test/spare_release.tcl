# -----------------------------------------------------------------------------
# spare_release.tcl : spare blocks released after detailed routing
# -----------------------------------------------------------------------------

# The spare insertion kept Metal2 free over every open spare output and held
# the blocks fixed while the base was placed and routed. The obstructions go
# before the routed database is written, so that an ECO can route there,
# and the blocks become placed cells again, because the drop-in check takes
# every fixed cell for a part of the floorplan of 1.0.
set block [ord::get_db_block]
set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_} [$inst getName]]} {
        lappend spares $inst
    }
}

set opened 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "Metal2"} {
        continue
    }
    set over ""
    foreach inst $spares {
        set cell [$inst getBBox]
        if {[$box xMin] >= [$cell xMin] && [$box xMax] <= [$cell xMax] && [$box yMin] >= [$cell yMin]
            && [$box yMax] <= [$cell yMax]} {
            set over $inst
            break
        }
    }
    if {$over eq ""} {
        utl::error FLW 81 "a Metal2 obstruction at ([$box xMin], [$box yMin]) lies over no spare cell"
    }
    odb::dbObstruction_destroy $obstruction
    incr opened
}

set released 0
foreach inst $spares {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
utl::report "spares: Metal2 over $opened spare outputs opened again, $released cells of the blocks placed again"
