# -----------------------------------------------------------------------------
# plant_slow_host_tree.tcl : a copy of a database with a slow host tree
# -----------------------------------------------------------------------------

# Every buffer and inverter of the host clock tree above its leaf level, from
# the pad on, becomes the kit's smallest of its kind, so the whole tree is
# late. The leaf buffers keep their size.

read_db $::env(ODB)
set block [ord::get_db_block]
set db    [ord::get_db]
set smallest [dict create buf [$db findMaster sg13g2_buf_1] inv [$db findMaster sg13g2_inv_1]]

# -----------------------------------------------------------------------------
# Host clock pad
# -----------------------------------------------------------------------------

set port [$block findBTerm host_clk]
if {$port eq "NULL"} {
    puts "the design has no host_clk port"
    exit 1
}
set outputs {}
foreach iterm [[$port getNet] getITerms] {
    foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend outputs $output
        }
    }
}

# -----------------------------------------------------------------------------
# Tree cells above the leaves
# -----------------------------------------------------------------------------

# A cell is a leaf where one of its sinks is a sequential cell.
set swapped 0
while {[llength $outputs]} {
    set outputs [lassign $outputs output]
    set next {}
    set leaf 0
    foreach sink [[$output getNet] getITerms] {
        set inst [$sink getInst]
        if {![$sink isInputSignal] || ![[$inst getMaster] isCore]} {
            continue
        }
        if {[[$inst getMaster] isSequential]} {
            set leaf 1
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend next $iterm
            }
        }
    }
    set driver [$output getInst]
    if {!$leaf && [regexp {^sg13g2_(buf|inv)_\d+$} [[$driver getMaster] getName] -> kind]} {
        $driver swapMaster [dict get $smallest $kind]
        incr swapped
    }
    lappend outputs {*}$next
}

if {$swapped == 0} {
    puts "the host clock tree has no buffer or inverter above its leaves"
    exit 1
}
write_db $::env(OUT)
puts "$swapped host clock tree cells above the leaves made the smallest buffer or inverter"
