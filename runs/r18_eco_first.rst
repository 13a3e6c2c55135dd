..
   -----------------------------------------------------------------------------
   r18_eco_first.rst : first error interrupt ECO on the routed database of 1.0
   -----------------------------------------------------------------------------

=====================================================================
r18: first error interrupt ECO on the routed database of 1.0
=====================================================================

Run r18 is the ECO stage of commit 085e7c5 (``make eco``) on a copy of the
routed database, chain record and synthesis of run r17, with four layout
threads. The patched RTL was a first draft of the command processor change,
with the register name and equations of the architecture's release 1.1
section, and not yet the patch in ``eco/``. Partial sign-off runs on the
ECO configuration followed: ``frozen,goals``, then
``equiv,rtl,structure,size``, then
``parasitics,slack,electrical,clocks,placement,routing,antenna,grid``. The
stage took 6 s to the routed database, the layout flow's finishing 4 s and
the GDS with metal fill 7 min.

1. Insertion
============

The script found its start nets by structure and reported them::

    start nets: write strobe _06797_, read strobe _02095_, read decode _24606_, irq next state _32719_
    clock: u_core.u_command.error_irq_enable_q\[0\]$_DFFE_PN0P_ joins clknet_leaf_258__00774_, ... now 7 sinks
    clock: u_core.u_command.error_irq_enable_q\[1\]$_DFFE_PN0P_ joins clknet_leaf_256__00774_, ... now 6 sinks
    clock: u_core.u_command.error_irq_enable_q\[2\]$_DFFE_PN0P_ joins clknet_leaf_247__00774_, ... now 7 sinks
    clock: u_core.u_command.error_irq_enable_q\[3\]$_DFFE_PN0P_ joins clknet_leaf_247__00774_, ... now 8 sinks
    scan chain 0: 3506 flip-flops
    scan chain 1: 3506 flip-flops
    shift hold: 0 delay cells

Seventeen cells went into free sites beside the command processor's
registers that they read or feed, and no leaf buffer was needed. The estimated shift
hold on the six new scan links was 0.233 ns or more at the fast corner,
above the 0.1 ns margin. The detailed router started from 85 violations
around the new wires and ended with none, and no antenna violation was
found.

2. Result
=========

The first ``frozen`` run stopped in the netlist reader, since a new cell and
a new net were both named ``eco1_irq_error``. The nets were renamed, and
the stage and the checks ran again::

    PASS  frozen       7 of 7 items passed, 88 s
    PASS  equiv        6 of 6 items passed, 29 s
    PASS  rtl          7 of 7 items passed, 232 s
    PASS  slack        39 of 39 items passed, 82 s
    PASS  routing      6 of 6 items passed, 276 s
    figures: cells_added=17 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=84

The table compares the figures with those of the released layout (run r17).

=================================  ===================  ===================
Figure                             r17 (1.0)            r18 (ECO)
=================================  ===================  ===================
Placed cells                       50,854               50,871
Cell area                          860,842 um2          861,270 um2
Setup, func, slow                  +0.382 ns            +0.382 ns
Hold, func, fast                   +0.087 ns            +0.087 ns
Hold, shift, fast                  +0.087 ns            +0.087 ns
Cells added, removed, moved        --                   17, 0, 0
Nets rerouted                      --                   84
Router violations                  0                    0
=================================  ===================  ===================

The 84 rerouted nets are the 17 new nets, the 24 nets of 1.0 that gained
or lost a pin, and 43 neighbouring nets whose wires the router moved to make
way. The floorplan check, run on the final DEF without its wiring, traced
both chains with 3,506 flip-flops each.

3. Not run
==========

IR, power and the function checks were not run on this layout, and neither
were the own checks. DRC and LVS ran afterwards on its GDS, at commit
085e7c5 with the renamed nets, with ``--only drc,lvs -j 4``::

    PASS  lvs          25 of 25 items passed, 3520 s
    PASS  drc          3 of 3 items passed, 3578 s
