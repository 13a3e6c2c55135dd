# -----------------------------------------------------------------------------
# spare_outputs.tcl : Metal2 over the spare outputs opened again
# -----------------------------------------------------------------------------

# The spare insertion kept Metal2 free over every open spare output while the
# base was routed. The obstructions go before the routed database is
# written, so that an ECO can route there.
set block [ord::get_db_block]
set spares [lsearch -all -inline -regexp [lmap inst [$block getInsts] {$inst getName}] {^spare_\d+_}]
set spares [lmap name $spares {$block findInst $name}]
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
utl::report "spares: Metal2 over $opened spare outputs opened again"
