# -----------------------------------------------------------------------------
# pdn.tcl : core ring, straps, rails and SRAM grids
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$}   -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}   -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# The ring lies in the channel between the pads and the core. Its only
# joins to the pad ring are the straps of flow/pad_straps.tcl, one at each
# core supply pad, drawn once this grid is built, so the grid step's warning
# that the ring and grid are cut off from the pads is expected. TopMetal2
# lines wider than 5 um keep 5 um from their neighbours along the whole ring
# and between the straps of a pair.
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}

add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
    -widths {10.0 10.0} -spacings {5.0 5.0} -core_offsets {6.0 6.0}

add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

add_pdn_stripe -grid core_grid -layer TopMetal1 -width 6.0 -spacing 5.0 -pitch 100.0 -offset 40.0 \
    -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 6.0 -spacing 5.0 -pitch 100.0 -offset 40.0 \
    -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# -----------------------------------------------------------------------------
# SRAM grids
# -----------------------------------------------------------------------------

# The SRAM supplies are upright Metal4 pins that the core grid does not
# reach. Metal5 stripes cross each macro, take every pin by a via and meet
# the TopMetal1 straps above.
define_pdn_grid -name sram_grid -macro -voltage_domains CORE -orient {R0 MX} \
    -cells {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -spacing 2.0 -pitch 20.0 -offset 4.0

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
