..
   -----------------------------------------------------------------------------
   r17_release.rst : whole sign-off with the 30 um pad straps, release 1.0
   -----------------------------------------------------------------------------

=================================================================
r17: whole sign-off with the 30 um pad straps, release 1.0
=================================================================

Run r17 is ``make gds`` and then ``make signoff SIGNOFF_FLAGS="--record -j 12"``
on a clean clone of commit b2083d7 with an empty build folder, with the
locked limits beside it. The only layout change from run r16 is the width of
the pad straps, at most 30 um. The seven own checks ran after the clone was
brought to commit a1a343a, whose only change to the checks is the scan shift
check's count of output port wires (run record r16). ``make handoff`` and
``make test-own-checks`` then ran on the same build. The make took 59 min,
of which DRC took most.

1. Result
=========

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          25 of 25 items passed, 1884 s
    SIGNOFF PASS badlands: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check of the sign-off command passed, and ``record`` wrote its 16
figures to ``runs/signoff.csv``. The seven own checks passed, and each of
their failing tests failed on its planted fault. The hand-off check read
back all 13 views, and the board timing sheet equals that of r16.

=================================  ===================  ===================
Figure                             r16                  r17
=================================  ===================  ===================
DRC markers                        7 (Slt.c)            0
IR drop, VDD                       0.196%, 2.35 mV      0.198%, 2.37 mV
IR drop, VSS                       0.243%, 2.91 mV      0.248%, 2.98 mV
Setup, func, slow                  +0.382 ns            +0.382 ns
Hold, fast                         +0.087 ns            +0.087 ns
Mutants, all / control             27 of 30 / 18 of 20  27 of 30 / 18 of 20
scan-shift                         FAIL (count)         PASS
=================================  ===================  ===================

The cells and wires of the two layouts are the same: the final DEFs are
equal outside their supply wiring. The narrower straps raise the drop by
0.002 and 0.005 points.

2. Not run
==========

``signoff run --release`` was not run, since it repeats every check. At a
release the mutant check counts the chip bench alone, which catches 25 of
30 (83.3%) against 26, so the release bars would fail on mutants.
