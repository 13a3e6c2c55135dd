# -----------------------------------------------------------------------------
# clock_nets.tcl : the timer's clock network nets of a DEF
# -----------------------------------------------------------------------------

foreach name {DEF LEFS LIBS SDC RESULT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 2
    }
}
foreach path [concat $::env(DEF) $::env(LEFS) $::env(LIBS) $::env(SDC)] {
    if {![file readable $path]} {
        puts "FAIL: $path does not exist"
        exit 2
    }
}

foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach library $::env(LIBS) {
    read_liberty $library
}
read_def $::env(DEF)
foreach constraints $::env(SDC) {
    read_sdc $constraints
}

# Every net that carries a clock in this mode, from the port through the
# pads, multiplexers, gates and tree buffers to the clock pins.
set names {}
foreach net [sta::find_all_clk_nets] {
    lappend names [$net getName]
}
if {[llength $names] == 0} {
    puts "FAIL: no clock network was found"
    exit 2
}
set handle [open $::env(RESULT) w]
puts $handle [join [lsort $names] "\n"]
close $handle
exit 0
