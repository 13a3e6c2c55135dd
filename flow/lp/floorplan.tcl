# -----------------------------------------------------------------------------
# floorplan.tcl : core of release 1.0 on the fixed die
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Synthesized area
# -----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    }
}

# -----------------------------------------------------------------------------
# Core and die
# -----------------------------------------------------------------------------

# The part drops into the board of release 1.0, so die, pad ring and core are
# those of 1.0 and no longer follow the netlist. The macro plan then places
# every macro where 1.0 has it.
foreach lib [$db getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} { set site $found }
}
set site_w [expr {[$site getWidth] / double($dbu)}]
set row_h  [expr {[$site getHeight] / double($dbu)}]
set core_w [expr {$::env(CORE_SITES) * $site_w}]
set core_h [expr {$::env(CORE_ROWS) * $row_h}]

set die     $::env(DIE_SIDE)
set pad_len [expr {[[$db findMaster sg13g2_IOPadIn] getHeight] / double($dbu)}]
set bond    [expr {[[$db findMaster $::env(IO_BONDPAD_NAME)] getHeight] / double($dbu)}]
set ring    [expr {$::env(IO_SEALRING_OFFSET) + $bond + $pad_len + $::env(RING_CHANNEL)}]
set margin_x [expr {ceil($ring / $site_w) * $site_w}]
set margin_y [expr {ceil($ring / $row_h) * $row_h}]
if {$core_w + 2 * $margin_x > $die || $core_h + 2 * $margin_y > $die} {
    utl::error FLW 11 [format "core of %.2f x %.2f um and its pad ring need more than the %s um die" \
        $core_w $core_h $die]
}

set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" $die $die]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
    [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]

utl::report [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%d sites, %d rows), die %.2f um, utilization %.3f%%" \
    $cell_area $macro_area $core_w $core_h $::env(CORE_SITES) $::env(CORE_ROWS) $die \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]

# Supply and signal pads stay, though no logic reads them.
set_dont_touch [get_cells u_pad_*]
