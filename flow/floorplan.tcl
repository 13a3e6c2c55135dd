# -----------------------------------------------------------------------------
# floorplan.tcl : fixed die, core sized from the synthesized area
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

# The core is square and sized so that cells and macros fill the target share
# of it. It is never smaller than the macro plan needs: the bank quad with its
# channels, corridor, spine and cell strips, beside a front-end column, below
# the transform RAM pairs.
set utilization $::env(CORE_TARGET_UTILIZATION)
set core_side   [expr {sqrt(($cell_area + $macro_area) / $utilization)}]

set bank_w [expr {[[$db findMaster RM_IHPSG13_1P_1024x64_c2_bm_bist] getWidth] / double($dbu)}]
set bank_h [expr {[[$db findMaster RM_IHPSG13_1P_1024x64_c2_bm_bist] getHeight] / double($dbu)}]
set ram_h  [expr {[[$db findMaster RM_IHPSG13_2P_256x32_c2_bm_bist] getHeight] / double($dbu)}]

set plan_width  [expr {$::env(FRONT_END_WIDTH) + 2 * $bank_w + $::env(SPINE_WIDTH) + $::env(CELL_STRIP)}]
set plan_height [expr {$::env(CELL_STRIP) + 4 * $bank_h + 2 * $::env(BANK_CHANNEL) + $::env(BANK_CORRIDOR)
                       + $::env(RAM_GAP) + 2 * $ram_h + $::env(RAM_CHANNEL) + $::env(RAM_MARGIN)}]
set plan_side   [expr {max($plan_width, $plan_height)}]

if {$plan_side > $core_side} {
    utl::warn FLW 10 [format "macro plan needs a core of %.0f um, above the %.0f um of the target utilization" \
        $plan_side $core_side]
    set core_side $plan_side
}

# Snap to the row grid: whole sites across and whole rows up.
foreach lib [$db getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} { set site $found }
}
set site_w [expr {[$site getWidth] / double($dbu)}]
set row_h  [expr {[$site getHeight] / double($dbu)}]
set core_w [expr {ceil($core_side / $site_w) * $site_w}]
set core_h [expr {ceil($core_side / $row_h) * $row_h}]

# -----------------------------------------------------------------------------
# Die
# -----------------------------------------------------------------------------

# The die is held at the outline of RTL freeze. The pad ring takes the seal
# ring offset, the bond pads, the pad cells and a channel for the core ring on
# each side, and the core must fit inside it.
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

utl::report [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_w $core_h $die [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]

# Supply and signal pads stay, though no logic reads them.
set_dont_touch [get_cells u_pad_*]
