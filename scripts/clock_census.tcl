# -----------------------------------------------------------------------------
# clock_census.tcl : clock trees, gates and cell classes of a DEF
# -----------------------------------------------------------------------------

# With DEF, LEFS, LIBS, CLOCKS (the clock ports) and RESULT set, the script
# writes one record a line, its kind first, and a last line 'end':
#
#   clock     PORT PAD
#   buffer    CLOCK INSTANCE MASTER AREA_UM2 buffer|inverter GATE LEVEL
#   gate      CLOCK INSTANCE MASTER AREA_UM2 LEVEL
#   mux       CLOCK INSTANCE MASTER AREA_UM2 LEVEL
#   sink      CLOCK PIN flip-flop|latch|macro|test|other LEVEL GATE
#   net       CLOCK NET GATE
#   unreached PIN
#   registers FLIP_FLOPS LATCHES
#   master    NAME LEF_CLASS INSTANCES AREA_UM2
#   delay     INSTANCE MASTER AREA_UM2
#   core      CORE_UM2
#
# GATE is the clock gate above the record, or '-'. A level counts the
# buffers and inverters between the clock pad and the pin.

foreach name {DEF LEFS LIBS CLOCKS RESULT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "clock-census: FAIL, $name is not set"
        exit 1
    }
}
foreach path [concat $::env(DEF) $::env(LEFS) $::env(LIBS)] {
    if {![file readable $path]} {
        puts "clock-census: FAIL, $path does not exist"
        exit 1
    }
}

foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach library $::env(LIBS) {
    read_liberty $library
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set lines {}

proc plain {name} {
    string map {\\ {}} $name
}

proc area_um2 {master} {
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# The kit's integrated clock gates pass CLK to GCLK. A multiplexer passes a
# clock that reaches its A0 pin, where the clock_mux wrapper puts the
# functional clock, and stops one on A1, the scan test clock.
set gate_cells {sg13g2_lgcp_1 sg13g2_slgcp_1}

proc kind_of {master} {
    set name [$master getName]
    if {[info exists ::kinds($name)]} {
        return $::kinds($name)
    }
    set kind other
    if {[$master isBlock]} {
        set kind macro
    } elseif {$name in $::gate_cells} {
        set kind gate
    } elseif {[string match sg13g2_mux2_* $name]} {
        set kind mux
    } else {
        set cells [get_lib_cells -quiet */$name]
        if {[llength $cells]} {
            set cell [lindex $cells 0]
            if {[get_property $cell is_buffer]} {
                set kind buffer
            } elseif {[get_property $cell is_inverter]} {
                set kind inverter
            }
        }
    }
    set ::kinds($name) $kind
    return $kind
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

proc driven_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] ni {POWER GROUND}} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# -----------------------------------------------------------------------------
# Register clock pins
# -----------------------------------------------------------------------------

set flip_flops [llength [all_registers -edge_triggered -cells]]
set latches    [llength [all_registers -level_sensitive -cells]]
if {$flip_flops == 0} {
    puts "clock-census: FAIL, no flip-flop was found in $::env(DEF)"
    exit 1
}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set register_pin([get_full_name $pin]) flip-flop
}
foreach pin [all_registers -clock_pins -level_sensitive] {
    set register_pin([get_full_name $pin]) latch
}
lappend lines [join [list registers $flip_flops $latches] "\t"]

# -----------------------------------------------------------------------------
# Trees from each clock pad
# -----------------------------------------------------------------------------

foreach port $::env(CLOCKS) {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts "clock-census: FAIL, clock port $port is not in $::env(DEF)"
        exit 1
    }
    set pad ""
    foreach iterm [[$bterm getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[string match PAD* [$master getType]]} {
            set pad [$iterm getInst]
        }
    }
    if {$pad eq "" || [driven_net $pad] eq "NULL"} {
        puts "clock-census: FAIL, clock port $port reaches no input pad in $::env(DEF)"
        exit 1
    }
    lappend lines [join [list clock $port [plain [$pad getName]]] "\t"]

    set queue [list [list [driven_net $pad] 0 -]]
    set index 0
    while {$index < [llength $queue]} {
        lassign [lindex $queue $index] net level gate
        incr index
        if {[info exists visited([$net getId])]} {
            continue
        }
        set visited([$net getId]) 1
        lappend lines [join [list net $port [$net getName] $gate] "\t"]

        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set name   [plain [$inst getName]]
            set pin    [[$iterm getMTerm] getName]
            set area   [format %.3f [area_um2 $master]]
            if {[info exists register_pin($name/$pin)]} {
                lappend lines [join [list sink $port $name/$pin $register_pin($name/$pin) $level $gate] "\t"]
                set reached($name/$pin) 1
                continue
            }
            set kind [kind_of $master]
            set next NULL
            set next_level $level
            set next_gate $gate
            switch -glob -- $kind/$pin {
                buffer/* - inverter/* {
                    set next_level [expr {$level + 1}]
                    lappend lines [join [list buffer $port $name [$master getName] $area $kind $gate $next_level] "\t"]
                    set next [driven_net $inst]
                }
                gate/CLK {
                    lappend lines [join [list gate $port $name [$master getName] $area $level] "\t"]
                    set next [output_net $inst GCLK]
                    set next_gate $name
                }
                mux/A0 {
                    lappend lines [join [list mux $port $name [$master getName] $area $level] "\t"]
                    set next [output_net $inst X]
                }
                mux/A1 {
                    lappend lines [join [list sink $port $name/$pin test $level $gate] "\t"]
                }
                default {
                    set role [expr {$kind eq "macro" ? "macro" : "other"}]
                    lappend lines [join [list sink $port $name/$pin $role $level $gate] "\t"]
                }
            }
            if {$next ne "NULL"} {
                lappend queue [list $next $next_level $next_gate]
            }
        }
    }
}

foreach pin [lsort [array names register_pin]] {
    if {![info exists reached($pin)]} {
        lappend lines [join [list unreached $pin] "\t"]
    }
}

# -----------------------------------------------------------------------------
# Cells by master, delay cells and the core
# -----------------------------------------------------------------------------

# A delay cell is any sg13g2_dly* instance. The hold repair names its
# buffers holdN and the ECO stages theirs ecoN_hold_*, so those count too,
# whatever their cell.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {![info exists instances($name)]} {
        set instances($name)   0
        set master_class($name) [$master getType]
        set master_area($name)  [format %.3f [area_um2 $master]]
    }
    incr instances($name)
    set instance [plain [$inst getName]]
    if {[string match sg13g2_dly* $name] || [regexp {^hold[0-9]+$|^eco[0-9]+_hold_} $instance]} {
        lappend lines [join [list delay $instance $name $master_area($name)] "\t"]
    }
}
foreach name [lsort [array names instances]] {
    lappend lines [join [list master $name $master_class($name) $instances($name) $master_area($name)] "\t"]
}

set core [$block getCoreArea]
set core_um2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_um2 <= 0.0} {
    puts "clock-census: FAIL, $::env(DEF) has no rows, so the core area is unknown"
    exit 1
}
lappend lines [join [list core [format %.3f $core_um2]] "\t"]
lappend lines end

set handle [open $::env(RESULT) w]
puts $handle [join $lines "\n"]
close $handle
puts "clock-census: [llength $lines] records of $::env(DEF) in $::env(RESULT)"
exit 0
