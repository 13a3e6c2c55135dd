..
   -----------------------------------------------------------------------------
   r20_release10_again.rst : release 1.0 signed off again at the 1.1 commit
   -----------------------------------------------------------------------------

=====================================================================
r20: release 1.0 signed off again at the 1.1 commit
=====================================================================

Run r20 is ``make signoff SIGNOFF_FLAGS="-j 12"`` on the build of run r19,
at commit b896d92. Since r17 the Makefile and the tool include had changed
(the neutral names of the equivalence job, the includes of release 1.1 and
overridable paths of the own checks), so release 1.0 was signed off again.
The layout of 1.0 in that build had been made by the same make from a clean
clone, and its routed and final DEFs are equal to those of run r17 byte for
byte. The run took 58 min, of which DRC took 54.

1. Result
=========

::

    PASS  lvs          25 of 25 items passed, 1836 s
    PASS  drc          3 of 3 items passed, 3224 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS badlands: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check of the sign-off command passed, and ``record`` found the main
figures within 2% of those recorded from run r17. The seven own checks
passed with the figures of r17: host insertion 1.512 ns, bank distances
1,387 to 2,071 um with setup +0.424 ns, floorplan utilization 51.99%, clock
slew 0.204 ns and chains of 3,504 flip-flops. The bank table
``runs/bank_distance.rst`` came out unchanged.

2. Not run
==========

``signoff run --release``, ``make handoff`` and the failing tests of the own
checks were not run again for 1.0. The hand-off views of 1.0 remain those of
run r17.
