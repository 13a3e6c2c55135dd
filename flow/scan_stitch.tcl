# -----------------------------------------------------------------------------
# scan_stitch.tcl : two balanced scan chains ordered by place
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Flip-flops by clock domain
# -----------------------------------------------------------------------------

set domains {core_clk adc_clk host_clk}
foreach domain $domains {
    set members($domain) {}
}

# The clock that reaches each clock pin under the mode's case analysis.
set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set pin    [sta::db_to_sta_pin [$inst findITerm CLK]]
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
    if {[llength $clocks] != 1 || [lindex $clocks 0] ni $domains} {
        utl::error FLW 40 "flip-flop [$inst getName] is clocked by {$clocks}, not by one of $domains"
    }
    set domain_of($inst) [lindex $clocks 0]
    lappend flops $inst
}

# -----------------------------------------------------------------------------
# Register pairs that stay together
# -----------------------------------------------------------------------------

# Where a flip-flop's output goes only to the next one of the same domain (the
# stages of a synchronizer), the next one follows it on the chain too. No
# chain can then end on, or leave from, a synchronizer's first stage.
foreach inst $flops {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lappend sinks $iterm
    }
    if {[llength $sinks] != 1} {
        continue
    }
    set sink [lindex $sinks 0]
    set next [$sink getInst]
    if {[[$sink getMTerm] getName] eq "D" && [info exists domain_of($next)]
        && $domain_of($next) eq $domain_of($inst) && ![info exists before($next)]} {
        set after($inst) $next
        set before($next) $inst
    }
}

foreach inst $flops {
    if {[info exists before($inst)]} {
        continue
    }
    set group [list $inst]
    set last $inst
    while {[info exists after($last)]} {
        set last $after($last)
        lappend group $last
    }
    lappend members($domain_of($inst)) $group
}

# -----------------------------------------------------------------------------
# Order by place
# -----------------------------------------------------------------------------

set band [expr {round($::env(SCAN_BAND) * $dbu)}]

proc group_x {group} {
    return [lindex [[lindex $group 0] getLocation] 0]
}

proc group_y {group} {
    return [lindex [[lindex $group 0] getLocation] 1]
}

proc flop_count {groups} {
    set count 0
    foreach group $groups {
        incr count [llength $group]
    }
    return $count
}

# The ADC and host domains sit in small areas beside their pads. Their groups
# are read in bands across the core, alternately west to east and east to
# west, and each chain takes half of them.
foreach domain {adc_clk host_clk} {
    set keyed {}
    foreach group $members($domain) {
        set row [expr {[group_y $group] / $band}]
        set along [expr {$row % 2 ? -[group_x $group] : [group_x $group]}]
        lappend keyed [list $row $along $group]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
    set total [flop_count $ordered]
    set taken 0
    set split($domain,0) {}
    set split($domain,1) {}
    foreach group $ordered {
        lappend split($domain,[expr {2 * $taken < $total ? 0 : 1}]) {*}$group
        incr taken [llength $group]
    }
}

# The core domain is cut from west to east where chain 0 reaches half of all
# flip-flops: chain 0 takes the west part and chain 1 the east part. A group
# that would pass the half goes east. Each part is read in an even number of
# columns, up and down in turn, so that its chain starts and ends at the
# south edge beside the scan pads. Chain 1 runs from east to west, which ends
# it nearer its scan_out pad.
set all_flops [expr {[flop_count $members(core_clk)] + [llength $split(adc_clk,0)] + [llength $split(adc_clk,1)]
                     + [llength $split(host_clk,0)] + [llength $split(host_clk,1)]}]
set target [expr {$all_flops / 2 - [llength $split(adc_clk,0)] - [llength $split(host_clk,0)]}]
set by_x [lsort -integer -index 0 [lmap group $members(core_clk) {list [group_x $group] $group}]]
set taken 0
set part(0) {}
set part(1) {}
foreach item $by_x {
    set group [lindex $item 1]
    if {$taken + [llength $group] <= $target} {
        lappend part(0) $group
        incr taken [llength $group]
    } else {
        lappend part(1) $group
    }
}

foreach chain {0 1} {
    set xs [lmap group $part($chain) {group_x $group}]
    set x_min [tcl::mathfunc::min {*}$xs]
    set x_max [tcl::mathfunc::max {*}$xs]
    set columns [expr {max(2, 2 * round(($x_max - $x_min) / (2.0 * $band)))}]
    set width [expr {($x_max - $x_min + 1.0) / $columns}]
    set keyed {}
    foreach group $part($chain) {
        set column [expr {int(([group_x $group] - $x_min) / $width)}]
        if {$chain == 1} {
            set column [expr {$columns - 1 - $column}]
        }
        set along [expr {$column % 2 ? -[group_y $group] : [group_y $group]}]
        lappend keyed [list $column $along $group]
    }
    set split(core_clk,$chain) {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend split(core_clk,$chain) {*}[lindex $item 2]
    }
}

# -----------------------------------------------------------------------------
# Two balanced chains
# -----------------------------------------------------------------------------

# A chain runs through the first half of its core part, its share of the ADC
# and host domains and the second half of its core part, so that it starts
# and ends on core_clk. The cut never falls inside a synchronizer.
foreach chain {0 1} {
    set core_part $split(core_clk,$chain)
    set half [expr {[llength $core_part] / 2}]
    while {$half > 0 && [info exists after([lindex $core_part [expr {$half - 1}]])]} {
        incr half -1
    }
    set sequence($chain) [concat \
        [lrange $core_part 0 [expr {$half - 1}]] \
        $split(adc_clk,$chain) \
        $split(host_clk,$chain) \
        [lrange $core_part $half end]]
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master   [$db findMaster sg13g2_tiehi]
set lockups 0

proc output_net {block inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]__scan_q"]
        $iterm connect $net
    }
    return $net
}

set report [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $report "chain\tposition\tinstance\tclock"

foreach chain {0 1} {
    set scan_in  [[[$block findInst u_pad_scan_in_$chain] findITerm p2c] getNet]
    set scan_out [[$block findInst u_pad_scan_out_$chain] findITerm c2p]
    if {$scan_in eq "NULL"} {
        set scan_in [odb::dbNet_create $block "scan_in_chain_$chain"]
        [[$block findInst u_pad_scan_in_$chain] findITerm p2c] connect $scan_in
    }

    set feed $scan_in
    set previous ""
    set position 0
    foreach inst $sequence($chain) {
        # A lockup latch, open while the launching clock is low, holds the
        # bit for half a cycle where the chain passes to another domain.
        if {$previous ne "" && $domain_of($previous) ne $domain_of($inst)} {
            set name "u_scan_lockup_${chain}_$lockups"
            set latch [odb::dbInst_create $block $latch_master $name]
            set tie   [odb::dbInst_create $block $tie_master "${name}_tie"]
            set tie_net [odb::dbNet_create $block "${name}_reset_n"]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm D] connect $feed
            set feed [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm Q] connect $feed
            lassign [$previous getLocation] x y
            $latch setLocation $x $y
            $tie setLocation $x $y
            $latch setPlacementStatus PLACED
            $tie setPlacementStatus PLACED
            incr lockups
        }
        [$inst findITerm SCD] connect $feed
        puts $report "$chain\t$position\t[$inst getName]\t$domain_of($inst)"
        set feed [output_net $block $inst]
        set previous $inst
        incr position
    }

    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $feed
    if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
        set driver [[lindex [$tied getITerms] 0] getInst]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tied
    }
    utl::report "scan chain $chain: [llength $sequence($chain)] flip-flops"
}
close $report

# The new latches and tie cells join the supply nets.
global_connect
utl::report "scan stitch: $lockups lockup latches"
