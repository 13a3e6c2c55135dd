# -----------------------------------------------------------------------------
# check_floorplan.tcl : placed design against the floorplan and scan plan
# -----------------------------------------------------------------------------

# tclsh scripts/check_floorplan.tcl DEF CONFIG_MK LEF...
# Exits 1 on the first list of failures, 2 if an input can't be read.

lassign $argv def_file config_file
set lef_files [lrange $argv 2 end]

set failures {}
proc fail {text} {
    global failures
    lappend failures $text
}
proc stop {text} {
    puts stderr "check-floorplan: $text"
    exit 2
}

# -----------------------------------------------------------------------------
# Flow settings
# -----------------------------------------------------------------------------

set settings [dict create]
set in [open $config_file]
foreach line [split [read $in] \n] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $in
foreach name {CORE_TARGET_UTILIZATION CELL_STRIP SPINE_WIDTH BANK_CHANNEL BANK_CORRIDOR RAM_CHANNEL
              MACRO_HALO MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![dict exists $settings $name]} {
        stop "$config_file sets no $name"
    }
}

# -----------------------------------------------------------------------------
# Cell sizes
# -----------------------------------------------------------------------------

set size [dict create]
foreach lef $lef_files {
    set in [open $lef]
    set macro ""
    foreach line [split [read $in] \n] {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
            continue
        }
        if {$macro ne "" && [regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
            dict set size $macro [list $width $height]
            set macro ""
        }
    }
    close $in
}

# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

if {[catch {open $def_file} in]} {
    stop "can't read $def_file"
}
set section ""
set record ""
set rows {}
set comps [dict create]
set pins [dict create]
set net_pins [dict create]
set special_layers {}
set signal_layers {}

proc take {section record} {
    global comps pins net_pins
    switch $section {
        COMPONENTS {
            if {[regexp {^-\s+(\S+)\s+(\S+).*\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $record -> name master status x y orient]} {
                dict set comps $name [list $master $x $y $orient $status]
            } elseif {[regexp {^-\s+(\S+)\s+(\S+)} $record -> name master]} {
                dict set comps $name [list $master {} {} {} UNPLACED]
            }
        }
        PINS {
            if {[regexp {^-\s+(\S+).*USE SIGNAL} $record -> name]
                && [regexp {\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $record -> x y]} {
                dict set pins $name [list $x $y]
            }
        }
        NETS {
            if {[regexp {^-\s+(\S+)} $record -> name]} {
                foreach {- inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $record] {
                    if {$inst ne "PIN"} {
                        dict lappend net_pins $name [list $inst $pin]
                    }
                }
            }
        }
    }
}

while {[gets $in line] >= 0} {
    set line [string trim $line]
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} {
        continue
    }
    if {[regexp {^DIEAREA\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)} $line -> dx0 dy0 dx1 dy1]} {
        continue
    }
    if {[regexp {^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)} $line -> rx ry count step]} {
        lappend rows [list $rx $ry [expr {$rx + $count * $step}]]
        continue
    }
    if {[regexp {^(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+} $line -> section]} {
        continue
    }
    if {[regexp {^END\s+(COMPONENTS|PINS|NETS|SPECIALNETS)} $line]} {
        set section ""
        continue
    }
    if {$section eq ""} {
        continue
    }
    if {$section eq "SPECIALNETS"} {
        foreach {- layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $line] {
            lappend special_layers $layer
        }
        continue
    }
    if {$section eq "NETS"} {
        foreach {- layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $line] {
            lappend signal_layers $layer
        }
    }
    append record " $line"
    if {[string index $line end] eq ";"} {
        take $section [string trim $record]
        set record ""
    }
}
close $in

if {![info exists dbu] || ![info exists dx1] || ![llength $rows] || ![dict size $comps]} {
    stop "$def_file lacks units, die, rows or components"
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Placed outline of an instance from its origin, orientation and LEF size.
proc outline {name} {
    global comps size
    lassign [dict get $comps $name] master x y orient
    if {![dict exists $size $master]} {
        stop "no LEF size for $master"
    }
    lassign [dict get $size $master] width height
    if {$orient in {W E FW FE}} {
        lassign [list $height $width] width height
    }
    set x [um $x]
    set y [um $y]
    return [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}

# -----------------------------------------------------------------------------
# Core and utilization
# -----------------------------------------------------------------------------

set core_x0 1e12
set core_y0 1e12
set core_x1 -1e12
set core_y1 -1e12
foreach row $rows {
    lassign $row rx ry rx1
    set core_x0 [expr {min($core_x0, [um $rx])}]
    set core_y0 [expr {min($core_y0, [um $ry])}]
    set core_x1 [expr {max($core_x1, [um $rx1])}]
    set core_y1 [expr {max($core_y1, [um $ry] + 3.78)}]
}

set macros {}
set cell_area 0.0
set macro_area 0.0
dict for {name record} $comps {
    lassign $record master x y orient status
    if {$status eq "UNPLACED"} {
        fail "$name is not placed"
        continue
    }
    if {[string match RM_IHPSG13_* $master]} {
        lappend macros $name
        lassign [outline $name] x0 y0 x1 y1
        set macro_area [expr {$macro_area + ($x1 - $x0) * ($y1 - $y0)}]
    } elseif {[string match sg13g2_* $master] && ![string match sg13g2_IOPad* $master]
              && ![string match sg13g2_Filler* $master] && $master ne "sg13g2_Corner"
              && ![string match sg13g2_fill_* $master] && ![string match sg13g2_decap_* $master]} {
        lassign [outline $name] x0 y0 x1 y1
        set cell_area [expr {$cell_area + ($x1 - $x0) * ($y1 - $y0)}]
    }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target [expr {100.0 * [dict get $settings CORE_TARGET_UTILIZATION]}]
puts [format "utilization: %.1f%% of a %.0f x %.0f um core (cells %.0f um2, macros %.0f um2), sized for %.0f%%" \
    $utilization [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $cell_area $macro_area $target]

# Scan flip-flops and repair add to the synthesized area that sized the
# core; clock tree and hold repair still need room after placement.
if {$utilization < $target || $utilization > $target + 12.0} {
    fail [format "placed utilization %.1f%% lies outside %.0f to %.0f%%" $utilization $target [expr {$target + 12.0}]]
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set banks {}
set rams {}
foreach name $macros {
    lassign [dict get $comps $name] master x y orient
    if {$orient ni {N FS FN S}} {
        fail "macro $name is turned by 90 degrees ($orient)"
    }
    lassign [outline $name] x0 y0 x1 y1
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
        fail "macro $name lies outside the core"
    }
    if {[regexp {u_bank(\d)\.u_macro$} $name -> index]} {
        dict set banks $index [list $x0 $y0 $x1 $y1 $orient]
    } elseif {[regexp {u_fft_ram(\d)\.u_macro$} $name -> index]} {
        dict set rams $index [list $x0 $y0 $x1 $y1 $orient]
    } else {
        fail "macro $name is neither a bank nor a transform RAM"
    }
}
if {[dict size $banks] != 8 || [dict size $rams] != 4} {
    fail "found [dict size $banks] banks and [dict size $rams] transform RAMs, not 8 and 4"
}

proc near {value goal tolerance} {
    return [expr {abs($value - $goal) <= $tolerance}]
}

# Bank quad: two columns of two facing pairs, R0 over MX, in the south-east
# corner inside the cell strips, with the spine, channels and corridor of the
# plan.
if {[dict size $banks] == 8} {
    set strip    [dict get $settings CELL_STRIP]
    set columns  [lsort -unique -real [lmap {index box} $banks {lindex $box 0}]]
    if {[llength $columns] != 2} {
        fail "the banks stand in [llength $columns] columns, not 2"
    } else {
        set east_edge [expr {max([lindex [dict get $banks 4] 2], [lindex [dict get $banks 0] 2])}]
        if {![near [expr {$core_x1 - $east_edge}] $strip 5.0]} {
            fail [format "the east cell strip is %.1f um, not %s" [expr {$core_x1 - $east_edge}] $strip]
        }
        set stacks {}
        foreach column $columns {
            set stack [lsort -real -index 1 [lmap {index box} $banks {
                expr {[lindex $box 0] == $column ? $box : [continue]}
            }]]
            lappend stacks $stack
            if {[llength $stack] != 4} {
                fail "a bank column holds [llength $stack] banks, not 4"
                continue
            }
            set bottom [lindex $stack 0 1]
            if {![near [expr {$bottom - $core_y0}] $strip 5.0]} {
                fail [format "the south cell strip is %.1f um, not %s" [expr {$bottom - $core_y0}] $strip]
            }
            set orients [lmap box $stack {lindex $box 4}]
            if {$orients ne {FS N FS N}} {
                fail "a bank column runs $orients from the south, not MX, R0, MX, R0 (FS N FS N)"
            }
            set gaps [list \
                [expr {[lindex $stack 1 1] - [lindex $stack 0 3]}] \
                [expr {[lindex $stack 2 1] - [lindex $stack 1 3]}] \
                [expr {[lindex $stack 3 1] - [lindex $stack 2 3]}]]
            set plan [list [dict get $settings BANK_CHANNEL] [dict get $settings BANK_CORRIDOR] [dict get $settings BANK_CHANNEL]]
            foreach gap $gaps goal $plan {
                if {![near $gap $goal 5.0]} {
                    fail [format "a gap in a bank column is %.1f um, not %s" $gap $goal]
                }
            }
        }
        set spine [expr {[lindex $columns 1] - ([lindex $columns 0] + [lindex [dict get $size RM_IHPSG13_1P_1024x64_c2_bm_bist] 0])}]
        if {![near $spine [dict get $settings SPINE_WIDTH] 5.0]} {
            fail [format "the spine is %.1f um, not %s" $spine [dict get $settings SPINE_WIDTH]]
        }
    }
}

# Transform RAMs: two facing pairs in the north-west corner.
if {[dict size $rams] == 4} {
    foreach {upper lower} {0 1 2 3} {
        lassign [dict get $rams $upper] ux0 uy0 ux1 uy1 uorient
        lassign [dict get $rams $lower] lx0 ly0 lx1 ly1 lorient
        if {$uorient ne "N" || $lorient ne "FS" || $uy0 <= $ly1} {
            fail "transform RAMs $upper and $lower are not a facing pair with R0 over MX"
        }
        if {![near [expr {$uy0 - $ly1}] [dict get $settings RAM_CHANNEL] 5.0]} {
            fail [format "the channel of transform RAMs %s and %s is %.1f um" $upper $lower [expr {$uy0 - $ly1}]]
        }
        if {$ux0 > ($core_x0 + $core_x1) / 2 || $uy1 < ($core_y0 + $core_y1) / 2} {
            fail "transform RAM $upper lies outside the north-west quarter"
        }
    }
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

set halo [dict get $settings MACRO_HALO]
set boxes [lmap name $macros {outline $name}]
set intruders 0
dict for {name record} $comps {
    set master [lindex $record 0]
    if {![string match sg13g2_* $master] || [string match sg13g2_IOPad* $master]
        || [string match sg13g2_Filler* $master] || $master eq "sg13g2_Corner"} {
        continue
    }
    lassign [outline $name] x0 y0 x1 y1
    foreach box $boxes {
        lassign $box mx0 my0 mx1 my1
        if {$x1 > $mx0 - $halo + 0.01 && $x0 < $mx1 + $halo - 0.01 && $y1 > $my0 - $halo + 0.01 && $y0 < $my1 + $halo - 0.01} {
            incr intruders
            if {$intruders <= 5} {
                fail "cell $name lies within $halo um of a macro"
            }
        }
    }
}
if {$intruders > 5} {
    fail "[expr {$intruders - 5}] more cells lie within the macro halo"
}

# -----------------------------------------------------------------------------
# Pads and pin sides
# -----------------------------------------------------------------------------

set die_x [um $dx1]
set die_y [um $dy1]
proc side_of {x y} {
    global die_x die_y
    set distances [list [expr {$x}] west [expr {$y}] south [expr {$die_x - $x}] east [expr {$die_y - $y}] north]
    set best [lindex [lsort -real -stride 2 -index 0 $distances] 1]
    return $best
}

# Ports by the plan: the ADC bus on the west, the low 13 bits of the host
# output word at the north end of the east side, the rest of the host link on
# the north, all else on the south.
set port_side [dict create]
dict for {name place} $pins {
    lassign $place x y
    set side [side_of [um $x] [um $y]]
    dict set port_side $name $side
    if {[string match adc_* $name]} {
        set want west
    } elseif {[regexp {^host_tx_data\[(\d+)\]$} $name -> bit] && $bit < 13} {
        set want east
    } elseif {[string match host_* $name]} {
        set want north
    } else {
        set want south
    }
    if {$side ne $want} {
        fail "port $name is on the $side side, not the $want side"
    }
    if {$want eq "east" && [um $y] < 0.25 * $die_y} {
        fail "port $name is not at the north end of the east side"
    }
}
if {[dict size $pins] != 55} {
    fail "[dict size $pins] signal ports are placed, not 55"
}

foreach side {west south east north} {
    foreach kind {signal Vdd Vss IOVdd IOVss} {
        set pads($side,$kind) 0
    }
}
dict for {name record} $comps {
    set master [lindex $record 0]
    if {![regexp {^sg13g2_IOPad(In|Out\w+|Vdd|Vss|IOVdd|IOVss)$} $master -> kind]} {
        continue
    }
    if {$kind eq "In" || [string match Out* $kind]} {
        set kind signal
    }
    lassign [outline $name] x0 y0 x1 y1
    set side [side_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    incr pads($side,$kind)
}
set plan_counts {
    west  {signal 16 Vdd 1 Vss 1 IOVdd 1 IOVss 1}
    north {signal 16 Vdd 1 Vss 1 IOVdd 1 IOVss 1}
    east  {signal 13 Vdd 2 Vss 2 IOVdd 1 IOVss 1}
    south {signal 10 Vdd 2 Vss 2 IOVdd 1 IOVss 1}
}
dict for {side kinds} $plan_counts {
    dict for {kind want} $kinds {
        if {$pads($side,$kind) != $want} {
            fail "the $side side holds $pads($side,$kind) $kind pads, not $want"
        }
    }
}

# -----------------------------------------------------------------------------
# Pad list and lead slots
# -----------------------------------------------------------------------------

# The pad list lies beside the flow settings. Leads run counterclockwise from
# lead 1 at the north end of the west side, 20 to a side, and each pad must be
# centred on its own lead's slot, within 1 um.
set pad_list [file join [file dirname $config_file] pads.tcl]
if {[catch {source $pad_list} message]} {
    stop "can't read the pad list $pad_list: $message"
}
set listed_lead [dict create]
set listed_side [dict create]
set lead 0
foreach side {west south east north} {
    if {![info exists pad_order($side)] || [llength $pad_order($side)] != 20} {
        stop "the pad list gives no order of 20 leads for the $side side"
    }
    foreach name $pad_order($side) {
        incr lead
        if {$name ne "nc"} {
            dict set listed_lead $name $lead
            dict set listed_side $name $side
        }
    }
}

set corners [dict keys [dict filter $comps script {name record} {expr {[lindex $record 0] eq "sg13g2_Corner"}}]]
if {[llength $corners] != 4} {
    fail "[llength $corners] pad ring corners are placed, not 4"
} else {
    set edge_start 1e12
    foreach name $corners {
        lassign [outline $name] x0 y0 x1 y1
        set edge_start [expr {min($edge_start, $x1 < 0.5 * $die_x ? $x1 : $die_x - $x0)}]
    }
    set edge_len [expr {$die_x - 2 * $edge_start}]
    set pitch [expr {$edge_len / 20.0}]
    set first_lead {west 1 south 21 east 41 north 61}

    set placed_pads {}
    dict for {name record} $comps {
        if {![string match sg13g2_IOPad* [lindex $record 0]]} {
            continue
        }
        lappend placed_pads $name
        lassign [outline $name] x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        set side [side_of $x $y]
        switch $side {
            west  { set slot [expr {($edge_start + $edge_len - $y) / $pitch - 0.5}] }
            north { set slot [expr {($edge_start + $edge_len - $x) / $pitch - 0.5}] }
            south { set slot [expr {($x - $edge_start) / $pitch - 0.5}] }
            east  { set slot [expr {($y - $edge_start) / $pitch - 0.5}] }
        }
        set index [expr {round($slot)}]
        set lead [expr {[dict get $first_lead $side] + $index}]
        if {![dict exists $listed_lead $name]} {
            fail "pad $name is placed but not in the pad list"
            continue
        }
        set want_lead [dict get $listed_lead $name]
        set want_side [dict get $listed_side $name]
        if {$side ne $want_side || $lead != $want_lead} {
            fail "pad $name is at lead $lead on the $side side, the pad list has lead $want_lead on the $want_side side"
        } elseif {abs($slot - $index) * $pitch > 1.0} {
            fail [format "pad %s lies %.1f um off the centre of lead %d" $name [expr {($slot - $index) * $pitch}] $lead]
        }
    }
    foreach name [dict keys $listed_lead] {
        if {$name ni $placed_pads} {
            fail "pad $name of the pad list is not placed"
        }
    }

    # A port's pin lies on the side of its pad in the list.
    dict for {name side} $port_side {
        set pad u_pad_[string map {[ _ ] {}} $name]
        if {![dict exists $listed_side $pad]} {
            fail "port $name has no pad in the pad list"
        } elseif {$side ne [dict get $listed_side $pad]} {
            fail "port $name is on the $side side, its pad is listed on the [dict get $listed_side $pad] side"
        }
    }
    puts [format "pads: %d placed at a lead pitch of %.2f um, %d in the pad list" \
        [llength $placed_pads] $pitch [dict size $listed_lead]]
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Chains are traced through the netlist from each scan_in pad to its scan_out
# pad, across buffers that repair may have put on a hop.
set pin_net [dict create]
dict for {net members} $net_pins {
    foreach member $members {
        dict set pin_net [join $member /] $net
    }
}
proc master_of {inst} {
    global comps
    return [lindex [dict get $comps $inst] 0]
}
proc net_of {inst pin} {
    global pin_net
    set key $inst/$pin
    return [expr {[dict exists $pin_net $key] ? [dict get $pin_net $key] : ""}]
}

# Next element on a chain net: the one scan input, lockup latch input or
# scan output pad that the net reaches, directly or through the buffers and
# inverter pairs of repair. Returns the element and the inversions on the way.
proc next_on {net} {
    global net_pins
    set found {}
    set queue [list [list $net 0]]
    set seen [dict create $net 1]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net parity
        foreach member [dict get $net_pins $net] {
            lassign $member inst pin
            set master [master_of $inst]
            if {([string match sg13g2_sdf* $master] && $pin eq "SCD")
                || ($master eq "sg13g2_dllrq_1" && $pin eq "D")
                || ([string match u_pad_scan_out_* $inst] && $pin eq "c2p")} {
                lappend found [list $inst $parity]
            } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master kind] && $pin eq "A"} {
                set out [net_of $inst [expr {$kind eq "sg13g2_inv" ? "Y" : "X"}]]
                if {$out ne "" && ![dict exists $seen $out]} {
                    dict set seen $out 1
                    lappend queue [list $out [expr {($parity + ($kind eq "sg13g2_inv")) % 2}]]
                }
            }
        }
    }
    return [expr {[llength $found] == 1 ? [lindex $found 0] : ""}]
}

set flops [lsort [dict keys [dict filter $comps script {name record} {string match sg13g2_sdf* [lindex $record 0]}]]]
set plain [dict keys [dict filter $comps script {name record} {string match sg13g2_dfrbp* [lindex $record 0]}]]
if {[llength $plain]} {
    fail "[llength $plain] flip-flops are not scan flip-flops, such as [lindex $plain 0]"
}

set on_chain [dict create]
set lengths {}
foreach chain {0 1} {
    set net [net_of u_pad_scan_in_$chain p2c]
    if {$net eq ""} {
        fail "scan_in\[$chain\] drives no net"
        continue
    }
    set length 0
    set inverted 0
    set last ""
    while {1} {
        lassign [next_on $net] next parity
        if {$next eq ""} {
            fail "chain $chain breaks after [expr {$last eq {} ? {its scan input} : $last}]"
            break
        }
        incr inverted $parity
        if {[string match u_pad_scan_out_* $next]} {
            if {$next ne "u_pad_scan_out_$chain"} {
                fail "chain $chain ends on $next"
            }
            break
        }
        if {[dict exists $on_chain $next]} {
            fail "$next stands on two chains or twice on one"
            break
        }
        dict set on_chain $next $chain
        if {[string match sg13g2_sdf* [master_of $next]]} {
            incr length
            set last $next
        }
        set net [net_of $next Q]
    }
    lappend lengths $length
    if {$inverted % 2} {
        puts "scan: chain $chain inverts its data"
    }

    # A chain may not end on a register whose output feeds only the data pin
    # of one other flip-flop, the first stage of a synchronizer.
    if {$last ne ""} {
        set loads {}
        foreach member [dict get $net_pins [net_of $last Q]] {
            lassign $member inst pin
            if {$inst ne $last && $pin ne "SCD" && ![string match u_pad_scan_out_* $inst]} {
                lappend loads $member
            }
        }
        if {[llength $loads] == 1 && [lindex $loads 0 1] eq "D"
            && [string match sg13g2_sdf* [master_of [lindex $loads 0 0]]]} {
            fail "chain $chain ends on $last, which feeds only the next stage of a synchronizer"
        }
    }
}
set stitched [llength [lmap flop $flops {expr {[dict exists $on_chain $flop] ? 1 : [continue]}}]]
puts "scan: [llength $lengths] chains of [join $lengths { and }] flip-flops, $stitched of [llength $flops] stitched"
if {[llength $lengths] != 2} {
    fail "[llength $lengths] scan chains traced, not 2"
} elseif {abs([lindex $lengths 0] - [lindex $lengths 1]) > 1} {
    fail "the chains differ by [expr {abs([lindex $lengths 0] - [lindex $lengths 1])}] flip-flops"
}
if {$stitched != [llength $flops]} {
    fail "[expr {[llength $flops] - $stitched}] scan flip-flops are on no chain"
}

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
if {[dict get $settings MIN_ROUTING_LAYER] ne "Metal1" || [dict get $settings MAX_ROUTING_LAYER] ne "Metal5"} {
    fail "signals route on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], not Metal1 to Metal5"
}
foreach layer [lsort -unique $signal_layers] {
    if {[lsearch $layer_order $layer] > 4} {
        fail "signal wires run on $layer, above Metal5"
    }
}
foreach layer {TopMetal1 TopMetal2} {
    if {$layer ni $special_layers} {
        fail "the power grid has no $layer"
    }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {[llength $failures]} {
    foreach text $failures {
        puts "FAIL $text"
    }
    puts "check-floorplan: [llength $failures] failures"
    exit 1
}
puts "check-floorplan: PASS"
