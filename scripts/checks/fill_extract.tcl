# -----------------------------------------------------------------------------
# fill_extract.tcl : parasitics of the final DEF without and with fill
# -----------------------------------------------------------------------------

foreach name {FILL_SHAPES FILL_OUT SUMMARY} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 2
    }
}
if {![file readable $::env(FILL_SHAPES)]} {
    puts "FAIL: $::env(FILL_SHAPES) does not exist"
    exit 2
}

# The hand-off's extraction, which writes the copy without fill
source [file join [file dirname [info script]] .. handoff extract.tcl]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc signal_capacitance {} {
    set nets 0
    set ground 0.0
    set coupling 0.0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        incr nets
        set ground   [expr {$ground + [$net getTotalCapacitance]}]
        set coupling [expr {$coupling + [$net getTotalCouplingCap]}]
    }
    return [list $nets $ground $coupling]
}

set summary [open $::env(SUMMARY) w]
puts $summary [join [list capacitance without {*}[signal_capacitance]] "\t"]

# Fill as VSS special wiring
set vss [$block findNet VSS]
if {$vss eq "NULL" || [$vss getSigType] ne "GROUND"} {
    puts "FAIL: the final DEF has no ground net VSS"
    exit 2
}
set wire [odb::dbSWire_create $vss ROUTED]

proc add_shape {wire layer x1 y1 x2 y2 kind} {
    odb::dbSBox_create $wire $layer $x1 $y1 $x2 $y2 STRIPE
    set key "$kind [$layer getName]"
    if {![info exists ::counts($key)]} {
        set ::counts($key) 0
        set ::areas($key) 0.0
    }
    incr ::counts($key)
    set ::areas($key) [expr {$::areas($key) + double($x2 - $x1) * ($y2 - $y1)}]
}

# The router's fill of the DEF
foreach fill [$block getFills] {
    set box [$fill getRect]
    add_shape $wire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] def
}

# The shapes that the GDS step added, in micrometres
set handle [open $::env(FILL_SHAPES)]
set line_number 0
while {[gets $handle line] >= 0} {
    incr line_number
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 1]]} {
        puts "FAIL: unparsed line $line_number of $::env(FILL_SHAPES): $line"
        exit 2
    }
    lassign $line name x1 y1 x2 y2
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        puts "FAIL: layer $name of line $line_number of $::env(FILL_SHAPES) is not in the technology"
        exit 2
    }
    add_shape $wire $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] gds
}
close $handle

foreach key [lsort [array names counts]] {
    lassign $key kind name
    set area [expr {$areas($key) / $dbu / $dbu}]
    puts $summary [join [list shapes $kind $name $counts($key) [format %.3f $area]] "\t"]
}

# Extraction with the fill
write_corner_spefs $::env(FILL_OUT)
puts $summary [join [list capacitance with {*}[signal_capacitance]] "\t"]
close $summary
