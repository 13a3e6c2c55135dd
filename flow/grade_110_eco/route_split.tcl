# -----------------------------------------------------------------------------
# route_split.tcl : route the split nets with every other net held
# -----------------------------------------------------------------------------

# A scratch session. Every routed net other than the split nets becomes
# special wiring with exactly its shapes, which the router neither moves nor
# rips up, so only the split nets are routed. Their wiring is written out
# and spliced into the patched DEF by the stage.

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set report [open $::env(ROUTE_REPORT) w]
proc note {text} {
    puts $::report $text
    utl::report $text
}

proc fail {text} {
    utl::error FLW 62 "ECO routing: $text"
}

set handle [open $::env(SPLIT_NETS)]
set split [lsearch -all -inline -not -exact [split [read $handle] "\n"] ""]
close $handle
foreach name $split {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "split net $name is not in $::env(DEF)"
    }
    if {[$net getWire] ne "NULL"} {
        fail "split net $name still has wiring"
    }
}

# -----------------------------------------------------------------------------
# Held nets
# -----------------------------------------------------------------------------

set held 0
set shapes 0
set vias 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getName] in $split} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set walk [odb::dbWireShapeItr]
    $walk begin $wire
    while {[$walk next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
            incr vias
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            incr shapes
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
note "held: $held nets as special wiring, $shapes wires and patches, $vias vias"

# Nets joined by abutting pins alone (the pad nets) have no wiring, and are
# held as they are.
set unwired 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getName] ni $split} {
        $net setSpecial
        incr unwired
    }
}
note "held: $unwired nets without wiring"

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/route_layers.tcl
global_route -guide_file $::env(GUIDE_FILE) -verbose
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter 64 -output_drc $::env(DRC_REPORT) -bridge_antennas -verbose 1

foreach name $split {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
        fail "split net $name was not routed"
    }
    note [format "routed %-32s %9.2f um" $name [expr {double([[$net getWire] getLength]) / [$block getDbUnitsPerMicron]}]]
}

# The held nets leave the scratch session without wiring, since only the
# split nets are spliced back and DEF cannot write some of their patches as
# special wires.
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
    }
}
close $report
write_def $::env(OUT_DEF)
