# -----------------------------------------------------------------------------
# eco_error_irq.tcl : error interrupt inserted into the routed database
# -----------------------------------------------------------------------------

foreach lib $::env(FAST_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(START_ODB)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set prefix u_core.u_command

set report [open $::env(ECO_REPORT) w]
proc note {text} {
    puts $::report $text
    utl::report $text
}

proc fail {text} {
    utl::error FLW 60 "ECO: $text"
}

# -----------------------------------------------------------------------------
# Lookups
# -----------------------------------------------------------------------------

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        fail "instance $name is not in the start database"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        fail "pin [$inst getName]/$pin is not connected"
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    fail "net [$net getName] has no cell driver"
}

proc master_of {iterm} {
    return [[[$iterm getInst] getMaster] getName]
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The net and every net that a chain of plain buffers drives from it.
proc buffered_copies {net} {
    set copies [list $net]
    for {set index 0} {$index < [llength $copies]} {incr index} {
        foreach iterm [[lindex $copies $index] getITerms] {
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [master_of $iterm]]} {
                set out [[[$iterm getInst] findITerm X] getNet]
                if {$out ne "NULL"} {
                    lappend copies $out
                }
            }
        }
    }
    return $copies
}

# Of several nets that carry one signal, the one whose driver lies nearest to
# a place and that can still take a load under the Liberty fanout limit of 8.
proc nearest_with_room {nets place what} {
    set best ""
    foreach net $nets {
        if {[load_count $net] >= 8} {
            continue
        }
        set where [center [[driver $net] getInst]]
        set cost [distance $where $place]
        if {$best eq "" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        fail "no net of $what can take another load"
    }
    return $best
}

# -----------------------------------------------------------------------------
# Start nets
# -----------------------------------------------------------------------------

# irq_enable_q takes write_data[1] when CONTROL is written: its next state is
# an o21ai whose A2 is the inverted write strobe of CONTROL.
set enable_flop [find_inst "$prefix.irq_enable_q\$_DFFE_PN0P_"]
set enable_next [driver [pin_net $enable_flop D]]
if {[master_of $enable_next] ne "sg13g2_o21ai_1"} {
    fail "the next state of irq_enable_q is not the expected o21ai"
}
set strobe_inverter [driver [[[$enable_next getInst] findITerm A2] getNet]]
if {![string match sg13g2_inv_* [master_of $strobe_inverter]]} {
    fail "the write strobe of CONTROL is not found behind irq_enable_q"
}
set write_control [pin_net [$strobe_inverter getInst] A]

# read_data_q[3] loads read_value[3] on a read: its next state is an o21ai
# whose A2 is a buffered copy of the read strobe.
set read_flop [find_inst "$prefix.read_data_q\\\[3\\\]\$_DFFE_PN0P_"]
set read_next [driver [pin_net $read_flop D]]
if {[master_of $read_next] ne "sg13g2_o21ai_1"} {
    fail "the next state of read_data_q[3] is not the expected o21ai"
}
set execute_read [[[$read_next getInst] findITerm A2] getNet]
while {[string match sg13g2_buf_* [master_of [driver $execute_read]]]} {
    set execute_read [pin_net [[driver $execute_read] getInst] A]
}

# The address decode of CONTROL for reads gates irq_enable_q into bit 1 of
# the read value through a nand2.
set control_read ""
foreach iterm [[pin_net $enable_flop Q] getITerms] {
    if {![$iterm isInputSignal] || [master_of $iterm] ne "sg13g2_nand2_1"} {
        continue
    }
    set gate [$iterm getInst]
    set other [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
    set other_net [pin_net $gate $other]
    if {$other_net ne [pin_net [$strobe_inverter getInst] Y]} {
        set control_read $other_net
    }
}
if {$control_read eq ""} {
    fail "the read decode of CONTROL is not found beside irq_enable_q"
}

set sources [list \
    [pin_net [find_inst "$prefix.saturated_q\$_DFF_PN0_"] Q] \
    [pin_net [find_inst "$prefix.overrange_q\$_DFF_PN0_"] Q] \
    [pin_net [find_inst "u_core.u_adc.u_overflow_sync.chain\\\[1\\\]\$_DFF_PN0_"] Q] \
    [pin_net [find_inst "$prefix.packet_error_q\$_DFF_PN0_"] Q]]

# -----------------------------------------------------------------------------
# Registers of the patched synthesis
# -----------------------------------------------------------------------------

# The ECO must add exactly the registers that the patched RTL adds, under the
# names that its synthesis gives them, and keep every other one.
set synth_file [open $::env(ECO_NETLIST)]
set synth_registers {}
foreach line [split [read $synth_file] \n] {
    if {[regexp {^\s*sg13g2_dfrbp\S*\s+\\?(\S+)} $line -> name]} {
        lappend synth_registers [string map {[ \\[ ] \\]} $name]
    }
}
close $synth_file
set start_registers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend start_registers [$inst getName]
        set in_start([$inst getName]) 1
    }
}
foreach name $synth_registers {
    set in_synth($name) 1
}
set new_registers [lsort [lmap name $synth_registers {expr {[info exists in_start($name)] ? [continue] : $name}}]]
set lost_registers [lmap name $start_registers {expr {[info exists in_synth($name)] ? [continue] : $name}}]
if {[llength $lost_registers] > 0} {
    fail "[llength $lost_registers] registers of 1.0 are not in the patched synthesis, such as [lindex $lost_registers 0]"
}
set planned [lmap bit {0 1 2 3} {string cat "$prefix.error_irq_enable_q\\\[$bit\\\]\$_DFFE_PN0P_"}]
if {$new_registers ne $planned} {
    fail "the patched synthesis adds the registers {$new_registers}, not {$planned}"
}
note "registers: [llength $synth_registers] in the patched synthesis, [llength $new_registers] of them new"

set irq_flop [find_inst "$prefix.irq_q\$_DFF_PN0_"]
set irq_next [pin_net $irq_flop D]

note "start nets: write strobe [$write_control getName], read strobe [$execute_read getName],\
      read decode [$control_read getName], irq next state [$irq_next getName]"

# -----------------------------------------------------------------------------
# New cells
# -----------------------------------------------------------------------------

# The global router follows the edits from here, and routes again only the
# nets that they touch.
source $::env(FLOW_DIR)/route_layers.tcl
source $::env(FLOW_DIR)/global_route.tcl
global_route -start_incremental

# Fillers make way for the new cells and come back in the gaps afterwards.
remove_fillers

# Every existing cell is locked, so that only the new ones are legalized.
foreach inst [$block getInsts] {
    set status([$inst getName]) [$inst getPlacementStatus]
}
proc legalize {} {
    foreach inst [$::block getInsts] {
        if {[info exists ::status([$inst getName])] && $::status([$inst getName]) eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$::block getInsts] {
        if {[info exists ::status([$inst getName])]} {
            $inst setPlacementStatus $::status([$inst getName])
        }
    }
}

# Nets of the start database that gain or lose a pin
set touched [dict create]

set new_cells {}
proc add_cell {master name near} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} {
        fail "cell $name of $master could not be made"
    }
    lassign [center $near] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::new_cells $inst
    return $inst
}

proc add_net {name} {
    return [odb::dbNet_create $::block $name]
}

proc join_pin {inst pin net} {
    if {[$net getWire] ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
    [$inst findITerm $pin] connect $net
}

proc cut_pin {inst pin} {
    set net [pin_net $inst $pin]
    if {[$net getWire] ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
    [$inst findITerm $pin] disconnect
    return $net
}

# Enable registers
set write_data_index 51
for {set bit 0} {$bit < 4} {incr bit} {
    set name "$prefix.error_irq_enable_q\\\[$bit\\\]"
    set flop($bit) [add_cell sg13g2_sdfrbpq_1 "$name\$_DFFE_PN0P_" $enable_flop]
    set enable($bit) [add_net $name]
    join_pin $flop($bit) Q $enable($bit)

    set write_data [pin_net [find_inst "$prefix.field_q\\\[[expr {$write_data_index + $bit}]\\\]\$_DFFE_PN0P_"] Q]
    set mux [add_cell sg13g2_mux2_1 "eco1_enable_mux_$bit" $enable_flop]
    set next [add_net "eco1_enable_next_$bit"]
    join_pin $mux A0 $enable($bit)
    join_pin $mux A1 [nearest_with_room [buffered_copies $write_data] [center $enable_flop] "write_data"]
    join_pin $mux S [nearest_with_room [buffered_copies $write_control] [center $enable_flop] "the CONTROL write strobe"]
    join_pin $mux X $next
    join_pin $flop($bit) D $next
}

# Interrupt terms, ORed behind the start gate of done_q & irq_enable_q
set terms {}
foreach half {0 1} {
    set gate [add_cell sg13g2_a22oi_1 "eco1_irq_terms_$half" $irq_flop]
    set net [add_net "eco1_error_terms_$half"]
    set low [expr {2 * $half}]
    set high [expr {2 * $half + 1}]
    join_pin $gate A1 $enable($low)
    join_pin $gate A2 [nearest_with_room [buffered_copies [lindex $sources $low]] [center $irq_flop] "error source $low"]
    join_pin $gate B1 $enable($high)
    join_pin $gate B2 [nearest_with_room [buffered_copies [lindex $sources $high]] [center $irq_flop] "error source $high"]
    join_pin $gate Y $net
    lappend terms $net
}
set any_error [add_net eco1_any_error]
set gate [add_cell sg13g2_nand2_1 eco1_irq_error $irq_flop]
join_pin $gate A [lindex $terms 0]
join_pin $gate B [lindex $terms 1]
join_pin $gate Y $any_error

set irq_or [add_cell sg13g2_or2_1 eco1_irq_or $irq_flop]
set irq_new_next [add_net eco1_irq_next]
cut_pin $irq_flop D
join_pin $irq_or A $irq_next
join_pin $irq_or B $any_error
join_pin $irq_or X $irq_new_next
join_pin $irq_flop D $irq_new_next

# CONTROL read bits 6 to 3, ORed behind each start next state of
# read_data_q. The start value of these bits is 0 on a read of CONTROL.
set read_control [add_net eco1_control_read]
set gate [add_cell sg13g2_and2_1 eco1_read_control $read_flop]
join_pin $gate A [nearest_with_room [buffered_copies $execute_read] [center $read_flop] "the read strobe"]
join_pin $gate B [nearest_with_room [list $control_read] [center $read_flop] "the CONTROL read decode"]
join_pin $gate X $read_control

for {set bit 0} {$bit < 4} {incr bit} {
    set data_flop [find_inst "$prefix.read_data_q\\\[[expr {$bit + 3}]\\\]\$_DFFE_PN0P_"]
    set gate [add_cell sg13g2_a21o_1 "eco1_read_bit_$bit" $data_flop]
    set next [add_net "eco1_read_next_$bit"]
    set start_next [cut_pin $data_flop D]
    join_pin $gate A1 $read_control
    join_pin $gate A2 $enable($bit)
    join_pin $gate B1 $start_next
    join_pin $gate X $next
    join_pin $data_flop D $next
}

# -----------------------------------------------------------------------------
# Reset, scan enable and clock of the new registers
# -----------------------------------------------------------------------------

# The configuration registers of the command processor share the pad reset,
# and every scan flip-flop shares scan_en.
set config_resets {}
foreach name {irq_enable_q continue_q} {
    lappend config_resets [pin_net [find_inst "$prefix.$name\$_DFFE_PN0P_"] RESET_B]
}
foreach inst [$block getInsts] {
    if {[string match "$prefix.chirp_*_q*" [$inst getName]] || [string match "$prefix.ramp_gain_q*" [$inst getName]]
        || [string match "$prefix.loop_config_q*" [$inst getName]]} {
        lappend config_resets [pin_net $inst RESET_B]
    }
}
set config_resets [lsort -unique $config_resets]

set scan_enables {}
set leaves {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [lsearch -exact $new_cells $inst] >= 0} {
        continue
    }
    lappend scan_enables [pin_net $inst SCE]
    if {[string match "$prefix.*" [$inst getName]]} {
        lappend leaves [pin_net $inst CLK]
    }
}
set scan_enables [lsort -unique $scan_enables]
set leaves [lsort -unique $leaves]

for {set bit 0} {$bit < 4} {incr bit} {
    set place [center $flop($bit)]
    join_pin $flop($bit) RESET_B [nearest_with_room $config_resets $place "the configuration reset"]
    join_pin $flop($bit) SCE [nearest_with_room $scan_enables $place "scan_en"]
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

legalize

# Each new register joins the nearest leaf of the command processor's clock
# tree that has fewer than eight sinks, so that the tree itself stays as it is.
for {set bit 0} {$bit < 4} {incr bit} {
    set leaf [nearest_with_room $leaves [center $flop($bit)] "a clock leaf of the command processor"]
    join_pin $flop($bit) CLK $leaf
    note "clock: [$flop($bit) getName] joins [$leaf getName], driven by\
          [[[driver $leaf] getInst] getName], now [load_count $leaf] sinks"
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Two new registers go into each chain, between two core-clock neighbours
# nearest to them. The new pair takes over the scan input of the second
# neighbour, with any hold delay on it.
set chain_file [open $::env(CHAIN_IN)]
set header [gets $chain_file]
set rows {}
while {[gets $chain_file line] >= 0} {
    lappend rows [split $line \t]
}
close $chain_file

set chain_members {0 {0 1} 1 {2 3}}
set scan_pins {}
foreach chain {0 1} {
    set pair [dict get $chain_members $chain]
    set place [center $flop([lindex $pair 0])]
    set best ""
    set previous ""
    foreach row $rows {
        lassign $row row_chain position name clock
        if {$row_chain != $chain} {
            continue
        }
        if {$previous ne "" && [lindex $previous 3] eq "core_clk" && $clock eq "core_clk"} {
            set first [find_inst [lindex $previous 2]]
            set second [find_inst $name]
            set cost [expr {[distance [center $first] $place] + [distance [center $second] $place]}]
            if {$best eq "" || $cost < $best_cost} {
                set best [list [lindex $previous 2] $name]
                set best_cost $cost
            }
        }
        set previous $row
    }
    lassign $best first_name second_name
    set second [find_inst $second_name]
    set feed [cut_pin $second SCD]
    lappend scan_pins [list $second SCD]
    foreach bit $pair {
        join_pin $flop($bit) SCD $feed
        set feed $enable($bit)
    }
    join_pin $second SCD $feed
    set inserted($chain) [list $first_name [lmap bit $pair {$flop($bit) getName}]]
    note "scan chain $chain: [join [lmap bit $pair {$flop($bit) getName}] {, }] between $first_name and $second_name"
}

set chain_file [open $::env(CHAIN_OUT) w]
puts $chain_file $header
foreach chain {0 1} {
    set position 0
    lassign $inserted($chain) after names
    foreach row $rows {
        lassign $row row_chain old_position name clock
        if {$row_chain != $chain} {
            continue
        }
        puts $chain_file "$chain\t$position\t$name\t$clock"
        incr position
        if {$name eq $after} {
            foreach new_name $names {
                puts $chain_file "$chain\t$position\t$new_name\tcore_clk"
                incr position
            }
        }
    }
    note "scan chain $chain: $position flip-flops"
}
close $chain_file

global_connect

# -----------------------------------------------------------------------------
# Shift-mode hold on the new scan connections
# -----------------------------------------------------------------------------

read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set margin $::env(HOLD_SLACK_MARGIN)
for {set bit 0} {$bit < 4} {incr bit} {
    lappend scan_pins [list $flop($bit) SCD]
}
set delay_cells 0
foreach item $scan_pins {
    lassign $item inst pin
    set slack [get_property [sta::db_to_sta_pin [$inst findITerm $pin]] slack_min]
    note [format "shift hold at %s/%s: %.3f ns at the fast corner" [$inst getName] $pin $slack]
    if {$slack < $margin} {
        set delay [add_cell sg13g2_dlygate4sd3_1 "eco1_scan_hold_$delay_cells" $inst]
        set net [add_net "eco1_scan_delayed_$delay_cells"]
        set feed [cut_pin $inst SCD]
        join_pin $delay A $feed
        join_pin $delay X $net
        join_pin $inst SCD $net
        incr delay_cells
    }
}
note "shift hold: $delay_cells delay cells"
if {$delay_cells > 0} {
    legalize
    global_connect
}

foreach inst $new_cells {
    lassign [center $inst] x y
    note [format "placed %-48s %-20s at %9.2f %9.2f um" [$inst getName] [[$inst getMaster] getName] \
              [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
write_db $::env(RESULTS_DIR)/eco_1_insert.odb

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Every net that gained or lost a pin is routed anew, whole.
foreach net [dict values $touched] {
    odb::dbWire_destroy [$net getWire]
}
note "rerouted: [dict size $touched] nets of the start database, and the new nets"
global_route -end_incremental

proc route {} {
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
        -verbose 1
}
route

# Antenna repair as in the layout flow, with a new route after each round
for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {incr round} {
    set violations [check_antennas]
    note "antennas: $violations violations after round $round"
    if {$violations == 0} {
        break
    }
    repair_antennas sg13g2_antennanp
    route
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

close $report
write_db $::env(OUT_ODB)
