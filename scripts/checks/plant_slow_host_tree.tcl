# -----------------------------------------------------------------------------
# plant_slow_host_tree.tcl : a copy of a database with a late host tree
# -----------------------------------------------------------------------------

# A chain of delay cells goes between the host_clk pad and the tree that it
# drives, so every host register is clocked later by the chain's delay. The
# chain's own nets carry no parasitics, which only makes it faster.

read_db $::env(ODB)
set block [ord::get_db_block]
set db    [ord::get_db]
set delay [$db findMaster sg13g2_dlygate4sd3_1]
set chain_length 8

# -----------------------------------------------------------------------------
# Host clock pad and its output
# -----------------------------------------------------------------------------

set port [$block findBTerm host_clk]
if {$port eq "NULL"} {
    puts "the design has no host_clk port"
    exit 1
}
set pad_output ""
foreach iterm [[$port getNet] getITerms] {
    foreach output [[$iterm getInst] getITerms] {
        if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            set pad_output $output
        }
    }
}
if {$pad_output eq ""} {
    puts "no pad output drives the host clock tree"
    exit 1
}
set tree_net [$pad_output getNet]
set location [[$pad_output getInst] getLocation]

# -----------------------------------------------------------------------------
# Delay chain
# -----------------------------------------------------------------------------

$pad_output disconnect
set previous [odb::dbNet_create $block planted_host_clk_0]
$pad_output connect $previous
for {set index 1} {$index <= $chain_length} {incr index} {
    set inst [odb::dbInst_create $block $delay planted_host_delay_$index]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $previous
    if {$index == $chain_length} {
        set next $tree_net
    } else {
        set next [odb::dbNet_create $block planted_host_clk_$index]
    }
    [$inst findITerm X] connect $next
    set previous $next
}

write_db $::env(OUT)
puts "$chain_length delay cells put between the host_clk pad and its tree"
