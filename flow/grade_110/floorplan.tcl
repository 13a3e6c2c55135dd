# -----------------------------------------------------------------------------
# floorplan.tcl : widest core of the fixed die, 110 MHz grade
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
# Core
# -----------------------------------------------------------------------------

foreach lib [$db getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} { set site $found }
}
set site_w [expr {[$site getWidth] / double($dbu)}]
set row_h  [expr {[$site getHeight] / double($dbu)}]

# The die and its pad ring are those of release 1.0. A square core at the
# target utilization needs one row more than the ring leaves, so the core
# takes every whole row and site inside the ring instead.
set die      $::env(DIE_SIDE)
set pad_len  [expr {[[$db findMaster sg13g2_IOPadIn] getHeight] / double($dbu)}]
set bond     [expr {[[$db findMaster $::env(IO_BONDPAD_NAME)] getHeight] / double($dbu)}]
set ring     [expr {$::env(IO_SEALRING_OFFSET) + $bond + $pad_len + $::env(RING_CHANNEL)}]
set margin_x [expr {ceil($ring / $site_w) * $site_w}]
set margin_y [expr {ceil($ring / $row_h) * $row_h}]
set sites    [expr {int(floor(($die - 2 * $margin_x) / $site_w + 1e-6))}]
set rows     [expr {int(floor(($die - 2 * $margin_y) / $row_h + 1e-6))}]
set core_w   [expr {$sites * $site_w}]
set core_h   [expr {$rows * $row_h}]

# -----------------------------------------------------------------------------
# Gate
# -----------------------------------------------------------------------------

# The floorplan figure must stay within the target, and the macro plan must
# fit, before any later stage runs.
set utilization [expr {($cell_area + $macro_area) / ($core_w * $core_h)}]
if {$utilization > $::env(CORE_TARGET_UTILIZATION)} {
    utl::error FLW 12 [format "cells and macros fill %.3f%% of the widest core, above %.0f%%" \
        [expr {100.0 * $utilization}] [expr {100.0 * $::env(CORE_TARGET_UTILIZATION)}]]
}

set bank_w [expr {[[$db findMaster RM_IHPSG13_1P_1024x64_c2_bm_bist] getWidth] / double($dbu)}]
set bank_h [expr {[[$db findMaster RM_IHPSG13_1P_1024x64_c2_bm_bist] getHeight] / double($dbu)}]
set ram_h  [expr {[[$db findMaster RM_IHPSG13_2P_256x32_c2_bm_bist] getHeight] / double($dbu)}]

set plan_width  [expr {$::env(FRONT_END_WIDTH) + 2 * $bank_w + $::env(SPINE_WIDTH) + $::env(CELL_STRIP)}]
set plan_height [expr {$::env(CELL_STRIP) + 4 * $bank_h + 2 * $::env(BANK_CHANNEL) + $::env(BANK_CORRIDOR)
                       + $::env(RAM_GAP) + 2 * $ram_h + $::env(RAM_CHANNEL) + $::env(RAM_MARGIN)}]
if {$plan_width > $core_w || $plan_height > $core_h} {
    utl::error FLW 13 [format "macro plan needs %.0f x %.0f um, the core is %.2f x %.2f um" \
        $plan_width $plan_height $core_w $core_h]
}

set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" $die $die]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
    [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]

utl::report [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%d sites, %d rows), die %.2f um, utilization %.3f%%" \
    $cell_area $macro_area $core_w $core_h $sites $rows $die [expr {100.0 * $utilization}]]

# Supply and signal pads stay, though no logic reads them.
set_dont_touch [get_cells u_pad_*]
