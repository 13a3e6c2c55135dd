# -----------------------------------------------------------------------------
# spare_flops.tcl : spare flip-flops held once the clock tree is built
# -----------------------------------------------------------------------------

# The tree is built through the spare flip-flops as ordinary sinks, and a
# dont-touch on them would stop it. The repairs after it resized one of them
# in a trial layout of 1.4, against the group table, so from here on they are
# held. The layout's own step after the tree follows.
set block [ord::get_db_block]
set held 0
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_flop\d+$} [$inst getName]]} {
        $inst setDoNotTouch 1
        incr held
    }
}
utl::report "spares: $held spare flip-flops held after the clock tree"

source $::env(SPARE_POST_CTS_TCL)
