..
   -----------------------------------------------------------------------------
   r30_release10_bars.rst : release bars of release 1.0
   -----------------------------------------------------------------------------

==================================================================
r30: release bars of release 1.0
==================================================================

Release 1.0 had never been run at the release bars. Run r30 is ``signoff
run signoff/badlands.toml --release -j 6`` on the layout of 1.0 rebuilt in
run r29 (a clean clone of commit 807d5ad, whose routed and final DEFs equal
those of run r17), with its own output folder. It took 39 min, nearly all
of it in DRC.

1. Result
=========

::

    PASS  bench        17 of 17 items passed, 119 s
    PASS  slack        39 of 39 items passed, 156 s
    PASS  coverage     3 of 3 items passed, 281 s
    PASS  gatesim      24 of 24 items passed, 678 s
    PASS  ir           2 of 2 items passed, 729 s
    FAIL  mutants      1 of 2 items passed, 1301 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
    PASS  lvs          25 of 25 items passed, 1757 s
    PASS  drc          3 of 3 items passed, 2346 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL badlands (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Every other check passed, but DRC ran without the kit's extra rules, which
sign-off leaves out at a release of over 10,000 cells. Sign-off runs them
without ``--release``, and the DRC of runs r17 and r20 printed no such
note. The
mutant check failed as for releases 1.1 and 2.0 (runs r21 and r25): the
chip bench alone caught 25 of the 30 mutants of the draw over all modules
(the draw of run r27), and mutants 19 and 23 were caught only by the gate
monitor bench, which does not count at a release. The control draw passed
with 18 of 20. Every figure that ``record`` compares lay within 2% of the
row of ``badlands`` in ``runs/signoff.csv``, which the run left unchanged.

The survivors 8, 20 and 24 and the two clock gate mutants have no sequence
that a release run may use (section 4.3 of the verification plan, run
r28), so the bar stays open for release 1.0 with the chip bench at 25 of
30.
