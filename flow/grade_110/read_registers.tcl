# -----------------------------------------------------------------------------
# read_registers.tcl : bank read registers under their pins, then scan
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

foreach row [$block getRows] {
    set site [$row getSite]
}
set site_w [$site getWidth]
set row_h  [$site getHeight]

# -----------------------------------------------------------------------------
# Read registers
# -----------------------------------------------------------------------------

# A bank read leaves only the register's setup after the macro's access time
# at 9.09 ns, so each read data register goes straight under the pin that it
# samples, in the first rows of the bank's channel past the halo. Bits
# alternate between two rows, since a register is wider than the pin pitch.
# Held as regions through global placement, the 512 registers crowded the
# channel mouths and the spine, so they are moved after it, and detailed
# placement makes room around them.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

proc snap {value origin pitch} {
    return [expr {$origin + int(floor(double($value - $origin) / $pitch)) * $pitch}]
}

set moved 0
foreach inst [$block getInsts] {
    if {![regexp {^u_core\.u_xbar\.u_bank(\d)\.u_macro$} [$inst getName] -> bank]} {
        continue
    }
    set box [$inst getBBox]
    set registers 0
    foreach register [$block getInsts] {
        if {![regexp "^u_core\\.u_xbar\\.bank${bank}_rdata_q\\\\?\\\[(\\d+)\\\\?\\\]" [$register getName] -> bit]} {
            continue
        }
        set pin [$inst findITerm "A_DOUT\[$bit\]"]
        if {$pin eq "NULL"} {
            utl::error FLW 70 "bank $bank has no pin A_DOUT\[$bit\]"
        }
        set pin_box [$pin getBBox]
        set width [[$register getMaster] getWidth]
        set x [snap [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2}] [$core xMin] $site_w]
        set lane [expr {$bit % 2}]
        switch [$inst getOrient] {
            R0 {
                set y [snap [expr {[$box yMin] - $halo - ($lane + 1) * $row_h}] [$core yMin] $row_h]
            }
            MX {
                set y [expr {[snap [expr {[$box yMax] + $halo + $row_h - 1}] [$core yMin] $row_h] + $lane * $row_h}]
            }
            default {
                utl::error FLW 71 "bank $bank is [$inst getOrient], not R0 or MX"
            }
        }
        $register setLocation $x $y
        $register setPlacementStatus PLACED
        incr registers
    }
    if {$registers != 64} {
        utl::error FLW 72 "bank $bank has $registers read data registers, not 64"
    }
    incr moved $registers
    utl::report [format "read registers: bank %d, 64 under its pins at y %.2f um" $bank [expr {$y / double($dbu)}]]
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scan_stitch.tcl
