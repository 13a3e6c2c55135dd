# -----------------------------------------------------------------------------
# place_regions.tcl : host group and bank read register regions
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/host_group.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Read registers
# -----------------------------------------------------------------------------

# Each bank's read data register takes the macro's own access time plus
# only its setup at 9.09 ns, so the 64 registers of a bank stay in a band
# along its pin edge, one halo away from the macro, under the pins they
# sample.
set halo  [expr {round($::env(MACRO_HALO) * $dbu)}]
set depth [expr {round($::env(READ_REGISTER_DEPTH) * $dbu)}]

set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_core\.u_xbar\.bank(\d)_rdata_q\\?\[\d+\\?\]} [$inst getName] -> bank]} {
        dict lappend registers $bank $inst
    }
}

foreach inst [$block getInsts] {
    if {![regexp {^u_core\.u_xbar\.u_bank(\d)\.u_macro$} [$inst getName] -> bank]} {
        continue
    }
    if {![dict exists $registers $bank] || [llength [dict get $registers $bank]] != 64} {
        utl::error FLW 70 "bank $bank has no 64 read data registers"
    }
    set box [$inst getBBox]
    switch [$inst getOrient] {
        R0 {
            set y1 [expr {[$box yMin] - $halo}]
            set y0 [expr {$y1 - $depth}]
        }
        MX {
            set y0 [expr {[$box yMax] + $halo}]
            set y1 [expr {$y0 + $depth}]
        }
        default {
            utl::error FLW 71 "bank $bank is [$inst getOrient], not R0 or MX"
        }
    }
    set name bank${bank}_read_registers
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
    set group [odb::dbGroup_create $region $name]
    foreach register [dict get $registers $bank] {
        $group addInst $register
    }
    utl::report [format "read registers: bank %d, 64 in %.1f x %.1f um at (%.1f %.1f)" $bank \
        [expr {([$box xMax] - [$box xMin]) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] \
        [expr {[$box xMin] / double($dbu)}] [expr {$y0 / double($dbu)}]]
}
