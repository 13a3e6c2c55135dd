# -----------------------------------------------------------------------------
# hold_census.tcl : hold misses by kind, and the core cells' area
# -----------------------------------------------------------------------------

# The functional domain of a register, found by walking its clock back
# through buffers, inverters and gates to a clock multiplexer or the pad.
proc clock_domain {inst} {
    if {[info exists ::domain_of($inst)]} {
        return $::domain_of($inst)
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm A_CLK]
    }
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm GATE_N]
    }
    set domain other
    for {set level 0} {$iterm ne "NULL" && $level < 64} {incr level} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            break
        }
        if {[llength [$net getBTerms]] > 0} {
            set domain core
            break
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set name [$driver getName]
        if {[string match *u_adc_clock_mux.u_cell $name]} {
            set domain adc
            break
        }
        if {[string match *u_host_clock_mux.u_cell $name]} {
            set domain host
            break
        }
        if {[string match u_pad_core_clk $name]} {
            set domain core
            break
        }
        set iterm "NULL"
        foreach candidate [$driver getITerms] {
            if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
                set iterm $candidate
            }
        }
    }
    set ::domain_of($inst) $domain
    return $domain
}

# Endpoints below a hold slack at the fast corner, with the count of those
# that start at a port and of those whose path starts in another domain than
# it ends: LIMIT
proc hold_misses {limit} {
    set misses 0
    set ports 0
    set crossings 0
    foreach path [find_timing_paths -path_delay min -corner fast -slack_max $limit \
                      -group_path_count 100000 -endpoint_path_count 1] {
        incr misses
        set start [sta::sta_to_db_pin [get_property $path startpoint]]
        set end   [sta::sta_to_db_pin [get_property $path endpoint]]
        if {$start eq "NULL" || $start eq ""} {
            incr ports
        } elseif {$end ne "NULL" && $end ne ""
                  && [clock_domain [$start getInst]] ne [clock_domain [$end getInst]]} {
            incr crossings
        }
    }
    return [list $misses $ports $crossings]
}

proc cell_area {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isCore]} {
            incr count
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    return [list $count $area]
}
