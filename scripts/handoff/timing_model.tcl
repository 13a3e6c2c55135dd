# -----------------------------------------------------------------------------
# timing_model.tcl : Liberty model of the chip at one corner
# -----------------------------------------------------------------------------

foreach name {ODB LIBS SPEF SDC CORNER TOP OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 2
    }
}

# Only this corner's libraries are read. With several corners in one session
# the fast model took the slow corner's delays.
foreach library $::env(LIBS) {
    read_liberty $library
}
read_db $::env(ODB)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(TOP)_$::env(CORNER) -cell_name $::env(TOP) $::env(OUT)
