# -----------------------------------------------------------------------------
# netlist.tcl : final netlist with and without physical cells
# -----------------------------------------------------------------------------

foreach name {ODB FULL LOGIC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 2
    }
}

read_db $::env(ODB)
set block [ord::get_db_block]

# Physical-only cells
# Core fill, decap, tap and antenna cells go, as do the I/O fillers and
# corners. Signal and supply pads and their bond pads stay.
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP PAD_SPACER}
        || [string match ENDCAP* [$master getType]]} {
        dict set physical [$master getName] 1
    }
}
puts "physical-only masters: [lsort [dict keys $physical]]"

write_verilog $::env(FULL)
write_verilog -remove_cells [dict keys $physical] $::env(LOGIC)
