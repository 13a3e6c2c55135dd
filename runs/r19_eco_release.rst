..
   -----------------------------------------------------------------------------
   r19_eco_release.rst : whole sign-off of the error interrupt ECO, release 1.1
   -----------------------------------------------------------------------------

=====================================================================
r19: whole sign-off of the error interrupt ECO, release 1.1
=====================================================================

Run r19 is ``make signoff-eco SIGNOFF_FLAGS="--record -j 10"`` on a clean
clone of commit b896d92 with an empty build folder, with the locked limits
beside it. The make built the layout of 1.0 from its synthesis to the filled
GDS, applied the patches in ``eco/``, synthesized the patched copy, ran the
ECO stage on the routed database of 1.0 and made the ECO's final database and
GDS, then ran ``signoff run`` on the ECO configuration and the seven own
checks on the ECO layout. ``make check-floorplan-eco``,
``test-check-floorplan-eco``, ``test-own-checks-eco``, ``handoff-eco`` and
``test-handoff-check-eco`` followed on the same build. The make took 75 min,
of which DRC took 58.

1. Result
=========

::

    PASS  frozen       7 of 7 items passed, 289 s
    PASS  rtl          7 of 7 items passed, 780 s
    PASS  mutants      2 of 2 items passed, 800 s
    PASS  lvs          25 of 25 items passed, 1902 s
    PASS  drc          3 of 3 items passed, 3488 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS badlands_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Every check of the sign-off command passed, and ``record`` wrote the 16
figures of ``badlands_eco1`` to ``runs/signoff.csv`` beside those of 1.0.
The seven own checks passed on the ECO layout, and the floorplan check traced
two chains of 3,506 flip-flops with all 7,012 stitched. The layout of 1.0
that the make built is the one of run r17: its routed and final DEFs are
equal to r17's byte for byte. The ECO's final DEF is equal to that of run
r18 after the renaming of its nets.

The ECO report gives the same start nets, clock leaves, chain places and
shift hold as r18::

    registers: 7012 in the patched synthesis, 4 of them new
    clock: u_core.u_command.error_irq_enable_q\[3\]$_DFFE_PN0P_ joins clknet_leaf_247__00774_, ... now 8 sinks
    shift hold at u_core.u_command.error_irq_enable_q\[2\]$_DFFE_PN0P_/SCD: 0.233 ns at the fast corner
    shift hold: 0 delay cells

2. Before and after
===================

The table compares release 1.0 (run r17) with release 1.1 (run r19). The
slacks are the worst of each mode and corner.

=================================  ========================  ========================
Figure                             1.0 (r17)                 1.1 (r19)
=================================  ========================  ========================
Cells added, removed, resized      --                        17, 0, 0
Cells moved                        --                        0
Nets rerouted                      --                        84
Placed cells                       50,854                    50,871
Cell area                          860,842 um2               861,267 um2
Synthesized cells                  39,169                    39,224
Setup, func, slow / typ / fast     +0.382 / +3.816 / +4.558  +0.382 / +3.816 / +4.558
Hold, func, slow / typ / fast      +0.327 / +0.189 / +0.087  +0.327 / +0.189 / +0.087
Setup, shift, slow / typ / fast    +10.44 / +13.66 / +15.31  +10.44 / +13.66 / +15.31
Hold, shift, slow / typ / fast     +0.126 / +0.178 / +0.087  +0.126 / +0.178 / +0.087
IR drop, VDD                       0.198%, 2.37 mV           0.198%, 2.37 mV
IR drop, VSS                       0.248%, 2.98 mV           0.248%, 2.98 mV
DRC markers                        0                         0
LVS                                25 of 25 items            25 of 25 items
Power, workload, typical           33.87 mW                  33.89 mW
Mutants, all / control             27 of 30 / 18 of 20       27 of 30 / 18 of 20
Coverage, lines / branches         99.26% / 98.69%           99.26% / 98.69%
=================================  ========================  ========================

All slacks in ns. The new logic lies off every critical path, so no worst
slack moved. LVS compared 241,160 instances against 241,168 in r17: the 17
new cells took the place of 25 fillers (189,799 against 189,824, with 28
fewer of the 8-site width and a few more narrow ones).
The 84 rerouted nets are the 17 new nets, the 24 nets of 1.0 that gained or
lost a pin, and 43 neighbouring nets that the router moved.

The chip bench, patched, passed all twelve runs, and the mutant check on the
patched copy caught the one mutant drawn in the new logic. Its survivors
(8, 24, 30, 91 and 108) all lie in logic of 1.0.

The picture shows the 17 new cells (green) among the cells of the command
processor, in a window 20 um wider than they are on each side, drawn by
``make eco-picture`` from the final DEF of r19. The four registers with their
multiplexers lie in the lower half, the interrupt gates below them and the
read gates at the top.

.. image:: r19_eco_cells.png

3. Not run
==========

``signoff run --release`` was not run. At a release the mutant check counts
the chip bench alone, which catches 25 of 30 (83.3%) against 26, as in 1.0.
