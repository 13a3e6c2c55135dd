# -----------------------------------------------------------------------------
# routed_session.tcl : one corner and mode of a routed database
# -----------------------------------------------------------------------------

foreach name {ODB SDC LIBS SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 2
    }
}
foreach path [concat $::env(ODB) $::env(SDC) $::env(LIBS) $::env(SPEF)] {
    if {![file readable $path]} {
        puts "FAIL: $path does not exist"
        exit 2
    }
}

foreach library $::env(LIBS) {
    read_liberty $library
}
read_db $::env(ODB)
foreach constraints $::env(SDC) {
    read_sdc $constraints
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
