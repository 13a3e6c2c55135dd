# -----------------------------------------------------------------------------
# pad_ring.tcl : pad ring, bond pads and chip terminals
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/pads.tcl

# The pads were kept from dead-logic removal, and now join the ring's nets.
unset_dont_touch [get_cells u_pad_*]

set block    [ord::get_db_block]
set db       [ord::get_db]
set dbu      [$block getDbUnitsPerMicron]
set pad_len  [expr {[[$db findMaster sg13g2_IOPadIn] getHeight] / double($dbu)}]
set bond     [expr {[[$db findMaster $::env(IO_BONDPAD_NAME)] getHeight] / double($dbu)}]
set offset   [expr {$::env(IO_SEALRING_OFFSET) + $bond}]
set die      [$block getDieArea]
set die_size [expr {([$die xMax] - [$die xMin]) / double($dbu)}]

# -----------------------------------------------------------------------------
# Rows
# -----------------------------------------------------------------------------

make_fake_io_site -name IOLibSite  -width 1 -height $pad_len
make_fake_io_site -name IOLibCSite -width $pad_len -height $pad_len
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $offset

# -----------------------------------------------------------------------------
# Signal and supply pads
# -----------------------------------------------------------------------------

# Leads sit at an even pitch along every side, and each pad is centred on
# its lead's slot so that no bond wire runs at a steep angle.
set edge_start [expr {$offset + $pad_len}]
set edge_len   [expr {$die_size - 2 * $edge_start}]
set pitch      [expr {$edge_len / 20.0}]

set row_of(west)  IO_WEST
set row_of(south) IO_SOUTH
set row_of(east)  IO_EAST
set row_of(north) IO_NORTH

foreach side $pad_sides {
    set slot 0
    foreach name $pad_order($side) {
        if {$name ne "nc"} {
            set inst  [$block findInst $name]
            if {$inst eq "NULL"} {
                utl::error FLW 1 "pad $name of the $side side is not in the netlist"
            }
            set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
            switch $side {
                west  -
                north { set center [expr {$edge_start + $edge_len - ($slot + 0.5) * $pitch}] }
                south -
                east  { set center [expr {$edge_start + ($slot + 0.5) * $pitch}] }
            }
            set start [expr {round($center - $width / 2.0)}]
            place_pad -row $row_of($side) -location $start $name
        }
        incr slot
    }
}

# Every pad of the netlist must have a place in the order.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}
        && [$inst getPlacementStatus] eq "NONE"} {
        utl::error FLW 2 "pad [$inst getName] has no place in the pad order"
    }
}

# -----------------------------------------------------------------------------
# Corners, fillers, ring supplies and bond pads
# -----------------------------------------------------------------------------

place_corners sg13g2_Corner

set io_fill [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fill
}

# The pads' supply pins join the chip's supply nets before the ring is joined
# by abutment. Otherwise abutment gives each ring a net of its own, and the
# core grid's straps find no pad of their net to end on.
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

connect_by_abutment

foreach net [$block getNets] {
    if {[string match *_RING [$net getName]]} {
        utl::error FLW 3 "pad ring net [$net getName] is not a chip supply"
    }
}

place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list 5.0 [expr {-$bond}]] u_pad_*

# -----------------------------------------------------------------------------
# Chip terminals
# -----------------------------------------------------------------------------

# Each chip terminal is one pin on the Metal5 shape of its pad cell's pad pin,
# where the bond pad above joins the pad. No pin or wire of a signal then lies
# above Metal5, the top signal layer, and each port has exactly one pin.
set terminal_layer [[$db getTech] findLayer $::env(MAX_ROUTING_LAYER)]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set shape ""
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] ne "pad" || ![string match u_pad_* [[$iterm getInst] getName]]} {
            continue
        }
        set transform [[$iterm getInst] getTransform]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq $terminal_layer} {
                    set shape [$box getBox]
                    $transform apply $shape
                }
            }
        }
    }
    if {$shape eq ""} {
        utl::error FLW 4 "port [$bterm getName] meets no pad pin on [$terminal_layer getName]"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $terminal_layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    $bpin setPlacementStatus FIRM
}

remove_io_rows
