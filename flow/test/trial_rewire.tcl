# -----------------------------------------------------------------------------
# trial_rewire.tcl : one logic spare of every group rewired
# -----------------------------------------------------------------------------

read_db $::env(START_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set report [open $::env(TRIAL_REPORT) w]
proc note {text} {
    puts $::report $text
    utl::report $text
}

proc fail {text} {
    utl::error FLW 80 "trial rewire: $text"
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare {group role} {
    set inst [$::block findInst spare_${group}_$role]
    if {$inst eq "NULL"} {
        fail "group $group has no $role spare"
    }
    return $inst
}

proc input {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
        fail "[$inst getName] has no input $pin"
    }
    return $iterm
}

set touched {}
proc touch {net} {
    if {[lsearch -exact $::touched $net] < 0} {
        lappend ::touched $net
    }
}

# A tied input of a spare moves to the given net. Spares and their tie nets
# are dont-touch, which is lifted for the move alone.
proc move {iterm net} {
    set inst [$iterm getInst]
    set tie  [$iterm getNet]
    if {$tie eq "NULL" || ![regexp {^spare_\d+_(lo|hi)} [$tie getName]]} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a tie net"
    }
    $inst setDoNotTouch 0
    $tie setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $tie setDoNotTouch 1
    $inst setDoNotTouch 1
    touch $tie
    touch $net
    return $tie
}

# A spare's open output drives a new net.
proc drive {inst name} {
    set net [odb::dbNet_create $::block $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            if {[$iterm getNet] ne "NULL"} {
                fail "the output of [$inst getName] is not open"
            }
            $inst setDoNotTouch 0
            $iterm connect $net
            $inst setDoNotTouch 1
        }
    }
    touch $net
    return $net
}

# -----------------------------------------------------------------------------
# Signal nets near the groups
# -----------------------------------------------------------------------------

# The output nets of ordinary scan flip-flops, each with its driver's place.
# A trial input that joins the nearest makes it gain a load and be rerouted
# whole, as a net that an ECO reads is.
set outputs {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
        continue
    }
    lappend outputs [list $net {*}[center $inst]]
}
if {[llength $outputs] == 0} {
    fail "no routed flip-flop output was found"
}

proc nearest_output {inst} {
    lassign [center $inst] x y
    set best ""
    foreach entry $::outputs {
        lassign $entry net px py
        if {[lsearch -exact $::touched $net] >= 0} {
            continue
        }
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# -----------------------------------------------------------------------------
# Trial per group
# -----------------------------------------------------------------------------

# In every group the spare of TRIAL_ROLE takes the output of the group's
# first inverter on its first input, and on its second that of the second
# inverter or, with TRIAL_INPUT=signal, the nearest flip-flop output. It
# keeps its other inputs tied and drives the first input of the group's NAND.
# So a spare is used whose tied neighbouring inputs leave it, which is the
# case an ECO meets.
set role $::env(TRIAL_ROLE)
if {$::env(TRIAL_INPUT) ni {spare signal}} {
    fail "TRIAL_INPUT is '$::env(TRIAL_INPUT)', not spare or signal"
}
set groups {}
foreach inst [$block getInsts] {
    if {[regexp "^spare_(\\d+)_$role\$" [$inst getName] -> group]} {
        lappend groups $group
    }
}
set groups [lsort $groups]
if {[llength $groups] == 0} {
    fail "the database holds no spare group"
}

set record [open $::env(TRIAL_RECORD) w]
puts $record "group\tspare\tx_um\ty_um\tnets"
foreach group $groups {
    set trial  [spare $group $role]
    set source [spare $group inv0]
    set sink   [spare $group nand2]
    if {[$trial getName] in [list [$source getName] [$sink getName]]} {
        fail "the trial spare [$trial getName] is also the group's source or sink"
    }
    set inputs {}
    foreach iterm [$trial getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs [[$iterm getMTerm] getName]
        }
    }
    if {[llength $inputs] < 2} {
        fail "[$trial getName] has fewer than two inputs"
    }
    set from_source [drive $source trial_${group}_inverted]
    set ties [list [move [input $trial [lindex $inputs 0]] $from_source]]

    if {$::env(TRIAL_INPUT) eq "signal"} {
        lassign [nearest_output $trial] signal distance
        set origin [format "%s (%.1f um away)" [$signal getName] [expr {$distance / double($dbu)}]]
    } else {
        set signal [drive [spare $group inv1] trial_${group}_second]
        set origin [$signal getName]
    }
    lappend ties [move [input $trial [lindex $inputs 1]] $signal]

    set to_sink [drive $trial trial_${group}_out]
    lappend ties [move [input $sink A] $to_sink]

    set nets [lsort -unique [lmap net [list {*}$ties $from_source $signal $to_sink] {$net getName}]]
    lassign [center $trial] x y
    puts $record [format "%s\t%s\t%.2f\t%.2f\t%s" $group [$trial getName] [expr {$x / double($dbu)}] \
                      [expr {$y / double($dbu)}] [join $nets ,]]
    note [format "group %s: %s takes %s and %s, keeps %s tied, drives %s/A" $group [$trial getName] \
              [$from_source getName] $origin [join [lrange $inputs 2 end] ,] [$sink getName]]
}
close $record

# -----------------------------------------------------------------------------
# Nets to route
# -----------------------------------------------------------------------------

# A tie of its own that lost its only input keeps no wiring and is not routed.
set split {}
set dropped {}
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        note "[$net getName] has no load left and stays unrouted"
        lappend dropped $net
        continue
    }
    lappend split $net
}
note "trial: [llength $groups] groups, [llength $touched] touched nets, [llength $split] to route"

foreach {path nets} [list $::env(SPLIT_NETS) $split $::env(DROPPED_NETS) $dropped] {
    set handle [open $path w]
    foreach net $nets {
        puts $handle [$net getName]
    }
    close $handle
}
close $report

write_def $::env(OUT_DEF)
