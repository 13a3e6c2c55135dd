# -----------------------------------------------------------------------------
# bank_distance.tcl : each bank's distance to the crossbar and its slack
# -----------------------------------------------------------------------------

# A bank's connection runs from a crossbar register to a macro pin and back:
# a crossbar output register (output_enable, output_write, output_address,
# output_wdata) through the bank's input register to a macro input pin, and
# a macro data output through the bank's read register to a crossbar return
# register (return_data, dump_rdata). Its length is the sum, over the nets
# that it passes, of the Manhattan distance from each net's driver pin to
# the pin where the connection goes on, in the final layout. The routed wire
# of the same nets is summed beside it. A bank's distance is its longest
# connection. A bank's slack is the worst slack through its macro's signal
# pins, into its registers, and from its registers to another register.
#
# In the layout tool, with CORNER and RESULT set, the script measures one
# corner of the routed database. In plain tclsh it reads the result of every
# corner given, writes the table and judges it.

set banks {0 1 2 3 4 5 6 7}

# -----------------------------------------------------------------------------
# Judge and write the table
# -----------------------------------------------------------------------------

if {[info commands read_db] eq ""} {
    if {[llength $argv] < 2} {
        puts "bank-distance: FAIL, no table path or corner result was given"
        exit 1
    }
    set table_path [lindex $argv 0]
    set corners {}
    foreach result [lrange $argv 1 end] {
        if {![file readable $result]} {
            puts "bank-distance: FAIL, $result is missing, so its corner was not measured"
            exit 1
        }
        set handle [open $result]
        set lines [split [string trim [read $handle]] "\n"]
        close $handle
        set corner ""
        foreach line $lines {
            set fields [split $line "\t"]
            switch [lindex $fields 0] {
                corner {
                    set corner [lindex $fields 1]
                    lappend corners $corner
                }
                source {
                    set source [string map [list "[pwd]/" ""] [lindex $fields 1]]
                }
                bank {
                    lassign $fields - bank connections untraced far_pin far_um mean_um routed_um setup hold
                    foreach value [list $connections $untraced $far_um $mean_um $routed_um $setup $hold] {
                        if {![string is double -strict $value]} {
                            puts "bank-distance: FAIL, unparsed line in $result: $line"
                            exit 1
                        }
                    }
                    set figures($bank,connections) $connections
                    set figures($bank,untraced)    $untraced
                    set figures($bank,far_pin)     $far_pin
                    set figures($bank,far_um)      $far_um
                    set figures($bank,mean_um)     $mean_um
                    set figures($bank,routed_um)   $routed_um
                    set figures($bank,$corner,setup) $setup
                    set figures($bank,$corner,hold)  $hold
                }
                default {
                    puts "bank-distance: FAIL, unparsed line in $result: $line"
                    exit 1
                }
            }
        }
    }

    # Table
    set rows {}
    set header [list Bank Connections "Farthest (um)" "Mean (um)" "Routed (um)"]
    foreach corner $corners {
        set role [lindex [split $corner _] 0]
        lappend header "Setup $role (ns)" "Hold $role (ns)"
    }
    set failures {}
    set worst_setup 1e9
    set worst_hold 1e9
    set farthest 0.0
    set nearest 1e9
    set farthest_bank ""
    set nearest_bank ""
    foreach bank $banks {
        if {![info exists figures($bank,connections)]} {
            puts "bank-distance: FAIL, bank $bank was not measured"
            exit 1
        }
        set row [list "u_bank$bank" $figures($bank,connections) \
                     [format %.0f $figures($bank,far_um)] [format %.0f $figures($bank,mean_um)] \
                     [format %.0f $figures($bank,routed_um)]]
        foreach corner $corners {
            if {![info exists figures($bank,$corner,setup)]} {
                puts "bank-distance: FAIL, bank $bank has no slack at $corner"
                exit 1
            }
            set setup $figures($bank,$corner,setup)
            set hold  $figures($bank,$corner,hold)
            lappend row [format %.3f $setup] [format %.3f $hold]
            set worst_setup [expr {min($worst_setup, $setup)}]
            set worst_hold  [expr {min($worst_hold, $hold)}]
            if {$setup < 0.0} {
                lappend failures "u_bank$bank setup [format %.3f $setup] ns at $corner"
            }
            if {$hold < 0.0} {
                lappend failures "u_bank$bank hold [format %.3f $hold] ns at $corner"
            }
        }
        if {$figures($bank,untraced) > 0} {
            lappend failures "u_bank$bank has $figures($bank,untraced) connections that reach no crossbar register"
        }
        if {$figures($bank,connections) == 0} {
            lappend failures "u_bank$bank has no connection"
        }
        if {$figures($bank,far_um) > $farthest} {
            set farthest $figures($bank,far_um)
            set farthest_bank u_bank$bank
        }
        if {$figures($bank,far_um) < $nearest} {
            set nearest $figures($bank,far_um)
            set nearest_bank u_bank$bank
        }
        lappend rows $row
    }

    # reStructuredText simple table
    set widths {}
    foreach column $header {
        lappend widths [string length $column]
    }
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    proc table_line {cells widths} {
        set parts {}
        foreach cell $cells width $widths {
            lappend parts [format "%-${width}s" $cell]
        }
        return [string trimright [join $parts "  "]]
    }

    file mkdir [file dirname $table_path]
    set handle [open $table_path w]
    puts $handle ".."
    puts $handle "   [string repeat - 77]"
    puts $handle "   [file tail $table_path] : bank distances to the crossbar and bank slacks"
    puts $handle "   [string repeat - 77]"
    puts $handle ""
    puts $handle "   Generated by make bank-distance (scripts/checks/bank_distance.tcl)."
    puts $handle ""
    set title "Bank distances and slacks"
    puts $handle $title
    puts $handle [string repeat = [string length $title]]
    puts $handle ""
    puts $handle "The table below gives, for each bank, the length of its connections to the"
    puts $handle "crossbar and the worst slack through its registers and macro pins. A"
    puts $handle "connection runs from a crossbar output register through the bank's input"
    puts $handle "register to a macro pin, or from a macro data output through the bank's read"
    puts $handle "register to a crossbar return register. Its length is the sum of the"
    puts $handle "Manhattan distances from each net's driver pin to the next pin on the"
    puts $handle "connection, and the routed column is the routed wire of the same nets on the"
    puts $handle "farthest connection. Slacks are in the functional mode, with the parasitics"
    puts $handle "of sign-off's extraction at maximum RC (slow) and minimum RC (fast). The"
    puts $handle "database read was"
    puts $handle "``$source``."
    puts $handle ""
    puts $handle $rule
    puts $handle [table_line $header $widths]
    puts $handle $rule
    foreach row $rows {
        puts $handle [table_line $row $widths]
    }
    puts $handle $rule
    close $handle

    puts [string trimright [join [list $rule [table_line $header $widths] $rule {*}[lmap row $rows {table_line $row $widths}] $rule] "\n"]]
    set summary "bank distances from [format %.0f $nearest] um ($nearest_bank) to [format %.0f $farthest] um ($farthest_bank),\
                 worst setup slack [format %.3f $worst_setup] ns, worst hold slack [format %.3f $worst_hold] ns\
                 (table in [string map [list "[pwd]/" ""] $table_path])"
    if {[llength $failures] > 0} {
        puts "bank-distance: FAIL, $summary: [join $failures {, }]"
        exit 1
    }
    puts "bank-distance: PASS, $summary"
    exit 0
}

# -----------------------------------------------------------------------------
# Measure one corner
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] routed_session.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {from to} {
    lassign [centre $from] x1 y1
    lassign [centre $to] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    return [$wire getLength]
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![$master isBlock]}]
}

# Registers behind a load pin, through any combinational cells, each with
# the Manhattan and routed length of the way to it.
proc trace_back {load manhattan routed depth} {
    set net [$load getNet]
    if {$net eq "NULL" || $depth > 40} {
        return {}
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        return {}
    }
    set manhattan [expr {$manhattan + [manhattan $driver $load]}]
    set routed    [expr {$routed + [wire_length $net]}]
    set inst [$driver getInst]
    if {[is_register $inst]} {
        return [list [list $inst $manhattan $routed]]
    }
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend found {*}[trace_back $iterm $manhattan $routed [expr {$depth + 1}]]
        }
    }
    return $found
}

# Registers ahead of a driver pin, through any combinational cells. Scan
# inputs are not followed, because the chain order is not the data path.
proc trace_forward {driver manhattan routed depth} {
    set net [$driver getNet]
    if {$net eq "NULL" || $depth > 40} {
        return {}
    }
    set found {}
    set routed [expr {$routed + [wire_length $net]}]
    foreach load [$net getITerms] {
        if {[$load isOutputSignal] || [[$load getMTerm] getName] in {SCD SCE}} {
            continue
        }
        set length [expr {$manhattan + [manhattan $driver $load]}]
        set inst [$load getInst]
        if {[is_register $inst]} {
            lappend found [list $inst $length $routed]
            continue
        }
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend found {*}[trace_forward $iterm $length $routed [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

proc matching {found pattern} {
    set kept {}
    foreach item $found {
        if {[string match $pattern [[lindex $item 0] getName]]} {
            lappend kept $item
        }
    }
    return $kept
}

proc slack_of {iterm property} {
    set value [get_property [sta::db_to_sta_pin $iterm] $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

set handle [open $::env(RESULT) w]
puts $handle "corner\t$::env(CORNER)"
puts $handle "source\t$::env(ODB)"

foreach bank $banks {
    set macro [$block findInst u_core.u_xbar.u_bank$bank.u_macro]
    if {$macro eq "NULL"} {
        puts "FAIL: u_core.u_xbar.u_bank$bank.u_macro is not in the database"
        exit 2
    }
    set bank_pattern "u_core.u_xbar.bank${bank}_*"
    set connections 0
    set untraced 0
    set far_um 0.0
    set far_pin ""
    set routed_um 0.0
    set total_um 0.0
    set setup 1e9
    set hold 1e9

    foreach iterm [$macro getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^A_(MEN|WEN|ADDR\[\d+\]|DIN\[\d+\]|DOUT\[\d+\])$} $pin]} {
            continue
        }
        incr connections
        set best {}

        if {[$iterm isInputSignal]} {
            # crossbar output register, bank input register, macro pin
            foreach near [matching [trace_back $iterm 0 0 0] $bank_pattern] {
                lassign $near register manhattan routed
                set data [$register findITerm D]
                foreach far [matching [trace_back $data $manhattan $routed 0] "u_core.u_xbar.output_*"] {
                    if {$best eq "" || [lindex $far 1] > [lindex $best 1]} {
                        set best $far
                    }
                }
            }
        } else {
            # macro pin, bank read register, crossbar return register
            foreach near [matching [trace_forward $iterm 0 0 0] $bank_pattern] {
                lassign $near register manhattan routed
                set ahead [trace_forward [$register findITerm Q] $manhattan $routed 0]
                foreach far [concat [matching $ahead "u_core.u_xbar.return_data*"] [matching $ahead "u_core.u_xbar.dump_rdata*"]] {
                    if {$best eq "" || [lindex $far 1] > [lindex $best 1]} {
                        set best $far
                    }
                }
            }
        }

        if {$best eq ""} {
            incr untraced
            puts "untraced: u_bank$bank/$pin"
            continue
        }
        set length [expr {double([lindex $best 1]) / $dbu}]
        set total_um [expr {$total_um + $length}]
        if {$length > $far_um} {
            set far_um $length
            set far_pin $pin
            set routed_um [expr {double([lindex $best 2]) / $dbu}]
        }
    }

    # Slack through the macro's signal pins and the bank's registers
    set timed {}
    foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            lappend timed $iterm
        }
    }
    set launches {}
    foreach inst [$block getInsts] {
        if {[string match $bank_pattern [$inst getName]] && [is_register $inst]} {
            set iterm [$inst findITerm D]
            if {$iterm ne "NULL"} {
                lappend timed $iterm
            }
            lappend launches [sta::db_to_sta_pin [$inst findITerm CLK]]
        }
    }
    foreach iterm $timed {
        set value [slack_of $iterm slack_max]
        if {$value ne ""} {
            set setup [expr {min($setup, $value)}]
        }
        set value [slack_of $iterm slack_min]
        if {$value ne ""} {
            set hold [expr {min($hold, $value)}]
        }
    }

    # Paths from the bank's registers are taken only where they end at a
    # register. The last flip-flop of a scan chain also drives a scan_out
    # pad, and that port path is judged by its own budget, not as the bank's.
    set captures [all_registers -data_pins]
    foreach {delay name} {max setup min hold} {
        set found 0
        foreach path_end [find_timing_paths -from $launches -to $captures -path_delay $delay \
                              -group_path_count 1 -endpoint_path_count 1] {
            set value [sta::time_sta_ui [$path_end slack]]
            if {[string is double -strict $value] && abs($value) < 1e6} {
                set $name [expr {min([set $name], $value)}]
                incr found
            }
        }
        if {$found == 0} {
            puts "FAIL: no timed $delay path leaves the registers of u_bank$bank"
            exit 2
        }
    }

    set mean_um [expr {$connections > $untraced ? $total_um / ($connections - $untraced) : 0.0}]
    puts $handle [join [list bank $bank $connections $untraced $far_pin [format %.1f $far_um] \
                            [format %.1f $mean_um] [format %.1f $routed_um] [format %.4f $setup] \
                            [format %.4f $hold]] "\t"]
}
close $handle
