# -----------------------------------------------------------------------------
# port_paths.tcl : worst setup and hold from each listed input port
# -----------------------------------------------------------------------------

foreach name {DEF LEFS LIBS SDC SPEF PORTS MODE CORNER EXTRACTION RESULT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "port-paths: FAIL, $name is not set"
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
read_spef $::env(SPEF)
foreach constraints $::env(SDC) {
    read_sdc $constraints
}
set_propagated_clock [all_clocks]

# worst slack to a register: PORT DELAY
proc worst {port delay} {
    set worst ""
    foreach path_end [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {abs($slack) > 1e6 || [[$path_end pin] is_top_level_port]} {
            continue
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [$path_end pin]]]
        }
    }
    return $worst
}

set handle [open $::env(RESULT) w]
puts $handle [join [list session $::env(MODE) $::env(CORNER) $::env(EXTRACTION) $::env(SPEF)] "\t"]
foreach port $::env(PORTS) {
    set row [list port $port]
    foreach delay {max min} {
        set result [worst $port $delay]
        if {$result eq ""} {
            puts "port-paths: FAIL, $port has no $delay path to a register in $::env(MODE) at $::env(CORNER)"
            exit 2
        }
        lappend row [format %.4f [lindex $result 0]] [lindex $result 1]
    }
    puts $handle [join $row "\t"]
}
close $handle
exit 0
