# -----------------------------------------------------------------------------
# rewire.tcl : release 1.3 function on the base's spare cells
# -----------------------------------------------------------------------------

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(START_ODB)
read_sdc $::env(START_SDC)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set report [open $::env(ECO_REPORT) w]
proc note {text} {
    puts $::report $text
    utl::report $text
}

proc fail {text} {
    utl::error FLW 70 "metal ECO: $text"
}

proc um {value} {
    return [format %.1f [expr {double($value) / $::dbu}]]
}

# -----------------------------------------------------------------------------
# Queries
# -----------------------------------------------------------------------------

# A register by its RTL name, whatever suffix synthesis gave it
proc register {name} {
    set escaped [string map {[ {\[} ] {\]}} $name]
    set found {}
    foreach inst [$::block getInsts] {
        set inst_name [$inst getName]
        if {[string first "$escaped\$" $inst_name] == 0 && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "register $name matches [llength $found] flip-flops"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        fail "[$inst getName]/$pin has no net"
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    fail "net [$net getName] has no driving cell"
}

# The net behind any chain of buffers
proc root {net} {
    while {1} {
        set inst [[driver $net] getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
            return $net
        }
        set net [pin_net $inst A]
    }
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# -----------------------------------------------------------------------------
# Spares
# -----------------------------------------------------------------------------

# Every logic spare whose inputs are all still on its group's tie nets, but
# for those that the stage passes over
set free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(nand2|nor2|inv\d|mux2|ao21|xor2|buf4)$} [$inst getName] -> group role]} {
        continue
    }
    if {[$inst getName] in $::env(SPARES_PASSED_OVER)} {
        note "passed over: [$inst getName]"
        continue
    }
    set tied 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getNet] getName] ni [list spare_${group}_lo spare_${group}_hi]} {
            set tied 0
        }
    }
    if {$tied} {
        dict lappend free [regsub {^inv\d$} $role inv] $inst
    }
}
note "free spares: [join [lmap role [lsort [dict keys $free]] {string cat $role " " [llength [dict get $free $role]]}] {, }]"

set touched {}
set used {}
proc touch {net} {
    if {[lsearch -exact $::touched $net] < 0} {
        lappend ::touched $net
    }
}

# A free spare of the role nearest the anchor takes the given inputs, and
# its output drives a new net. The anchor is the middle of the inputs'
# drivers and of the register that the change ends at.
proc gate {role name end inputs} {
    set points [list [center $end]]
    dict for {pin net} $inputs {
        lappend points [center [[driver $net] getInst]]
    }
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]
    if {![dict exists $::free $role] || [llength [dict get $::free $role]] == 0} {
        fail "no free $role spare is left for $name"
    }
    set best ""
    foreach inst [dict get $::free $role] {
        lassign [center $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    dict set ::free $role [lsearch -all -inline -not -exact [dict get $::free $role] $best]
    lappend ::used [$best getName]

    # A spare and its tie nets are dont-touch, which holds them through the
    # base's repairs and is lifted here only for the rewiring.
    $best setDoNotTouch 0
    dict for {pin net} $inputs {
        set iterm [$best findITerm $pin]
        set tie [$iterm getNet]
        touch $tie
        $tie setDoNotTouch 0
        $iterm disconnect
        $tie setDoNotTouch 1
        $iterm connect $net
        touch $net
    }
    set output [odb::dbNet_create $::block eco3_$name]
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    $best setDoNotTouch 1
    touch $output
    note [format "%-14s %-15s %-10s %7s um from its anchor, inputs %s" $name [$best getName] \
              [[$best getMaster] getName] [um $best_distance] \
              [join [lmap {pin net} $inputs {string cat $pin = [$net getName]}] {, }]]
    return $output
}

# A register's D pin leaves its net for the new one.
proc move_d {inst net} {
    set iterm [$inst findITerm D]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
    note "[$inst getName]/D now on [$net getName]"
}

# -----------------------------------------------------------------------------
# DONE cleared by the arm
# -----------------------------------------------------------------------------

# DONE is cleared at the edge after a write of CONTROL with ARM set, and a set
# that arrives in that cycle or the next is dropped. An end by mark that
# settles while arm_q is high sets no done_set.
set done_q   [register u_core.u_command.done_q]
set arm_q    [register u_core.u_command.arm_q]
set done_set [register u_core.u_sweep.done_set]

set arm_write [pin_net $arm_q D]
set arm       [pin_net $arm_q Q]
set no_arm    [gate nor2 done_no_arm $done_q [dict create A $arm_write B $arm]]
set done_next [gate ao21 done_next $done_q [dict create A1 [pin_net $done_q D] A2 $no_arm]]
move_d $done_q $done_next

set settle_next [gate mux2 done_set_next $done_set [dict create A0 [pin_net $done_set D] S $arm]]
move_d $done_set $settle_next

# -----------------------------------------------------------------------------
# ID of the metal revision
# -----------------------------------------------------------------------------

# The read value of address 0 changes from 0xBADC5001 to 0xBADC5002. The read
# address is field_q[79:72], and the read data register loads only with the
# read enable, which synthesis gave to the OR-AND cell in front of each bit:
# its A2 input, and the B1 input of the cell before it, come from one net.
set bit0 [register {u_core.u_command.read_data_q[0]}]
set bit1 [register {u_core.u_command.read_data_q[1]}]

set enable ""
foreach bit [list $bit0 $bit1] {
    set cell [[driver [pin_net $bit D]] getInst]
    set inner [[driver [pin_net $cell B1]] getInst]
    if {[[$cell getMaster] getName] ne "sg13g2_o21ai_1" || [[$inner getMaster] getName] ne "sg13g2_o21ai_1"} {
        fail "the read data register [$bit getName] is not loaded through two OR-AND cells"
    }
    if {[root [pin_net $cell A2]] ne [root [pin_net $inner B1]]} {
        fail "the read enable of [$bit getName] is not one net"
    }
    if {$enable ne "" && [root $enable] ne [root [pin_net $cell A2]]} {
        fail "bits 0 and 1 of the read data have different enables"
    }
    set enable [pin_net $cell A2]
}
note "read enable [$enable getName] from [[root $enable] getName]"

set address {}
for {set bit 72} {$bit < 80} {incr bit} {
    lappend address [pin_net [register "u_core.u_command.field_q\[$bit\]"] Q]
}
set zero {}
foreach {low high} $address {
    set index [llength $zero]
    lappend zero [gate nor2 id_zero_$index $bit0 [dict create A $low B $high]]
}
set zero_low  [gate ao21 id_zero_low $bit0 [dict create A1 [lindex $zero 0] A2 [lindex $zero 1]]]
set zero_high [gate ao21 id_zero_high $bit0 [dict create A1 [lindex $zero 2] A2 [lindex $zero 3]]]
set is_id     [gate ao21 id_read $bit0 [dict create A1 $zero_low A2 $zero_high]]

set keep_bit0 [gate nand2 id_keep_bit0 $bit0 [dict create A $is_id B $enable]]
set bit0_next [gate ao21 id_bit0_next $bit0 [dict create A1 [pin_net $bit0 D] A2 $keep_bit0]]
move_d $bit0 $bit0_next

set bit1_next [gate ao21 id_bit1_next $bit1 [dict create A1 $is_id A2 $enable B1 [pin_net $bit1 D]]]
move_d $bit1 $bit1_next

# -----------------------------------------------------------------------------
# Estimates on the rewired nets
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/route_layers.tcl
estimate_parasitics -placement
foreach inst [list $done_q $done_set $bit0 $bit1] {
    set pin [sta::db_to_sta_pin [$inst findITerm D]]
    set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
    set hold [lindex [find_timing_paths -to $pin -path_delay min] 0]
    note [format "%-48s setup %+.3f ns, hold %+.3f ns at slow, by placement estimate" [$inst getName] \
              [get_property $path slack] [get_property $hold slack]]
}

# -----------------------------------------------------------------------------
# Nets to route
# -----------------------------------------------------------------------------

foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
note "touched nets: [llength $touched]"
note "touched: [join [lmap net $touched {$net getName}] { }]"

set handle [open $::env(USED_SPARES) w]
foreach name $used {
    puts $handle $name
}
close $handle
note "used spares: [llength $used]"

set handle [open $::env(SPLIT_NETS) w]
foreach net $touched {
    puts $handle [$net getName]
}
close $handle
close $report

write_db $::env(OUT_ODB)
write_def $::env(OUT_DEF)
