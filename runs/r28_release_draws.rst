..
   -----------------------------------------------------------------------------
   r28_release_draws.rst : mutant draws of 1.1 and 2.0, survivors tried
   -----------------------------------------------------------------------------

==================================================================
r28: mutant draws of 1.1 and 2.0 and the survivors tried
==================================================================

Run r28 repeated the mutant check of releases 1.1 and 2.0 and tried every
survivor of the three release draws (r27 for 1.0) against the chip's
ports once more, to decide whether a chip bench run could catch one of
them.

1. Mutant runs
==============

``signoff run signoff/badlands_eco1.toml --only mutants -j 4`` and the same
for ``signoff/badlands_110.toml`` ran on a clean clone of commit 807d5ad,
after ``make eco-sources grade-design``, each with its own output folder::

    PASS  mutants      2 of 2 items passed, 430 s       (badlands_eco1)
    PASS  mutants      2 of 2 items passed, 396 s       (badlands_110)
            note: all: set aside by rule, without proof, and redrawn: 4. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
            note: survivor 8 (all): .../eco/src/rtl/drift_loop.v:45: u_core.u_loop.phase_update is never reset
            note: survivor 24 (all): .../eco/src/rtl/accum_crossbar.v:544: '~next_write[bank]' stuck at 1 in 'next_enable[bank] & ~next_write[bank]', in the logic of u_core.u_xbar.read_timer
            note: survivor 30 (all): rtl/sweep_control.v:276: u_core.u_sweep.next_in_plane is never reset
            note: control: 90.0% by the design's own bench alone, which is what binds at a release

The notes of both runs are the same. The two configurations read the same
patched copies, so their draws and mutated designs are one. As in run r27,
mutants 19 and 23 were caught only by the gate monitor bench, so the chip
bench alone catches 25 of 30 in every release draw.

2. Survivors tried
==================

Each survivor of the three draws (8, 19, 20, 23, 24 and 30) was first read
in the RTL. Then the mutated design that sign-off's mutant check writes
for each draw was simulated beside the unmutated design of the same draw
under all twelve runs of the chip bench, from a start state of zeros, and
every output was compared at each falling edge of all three clocks, data
lines included while their valid flag was low. That made 180 runs: the
five mutants of each draw that the chip bench misses, with the draw of 1.1
at 9.7 ns and at 9.09 ns.

The table below names the draw and core clock of each figure. The 1.1
draw is also that of 2.0 (section 1).

============================  ===================================  ======================
Comparison                    Draw and core clock                  Outputs that differed
============================  ===================================  ======================
no mutant on                  the draws compared, not recorded     0
                              one by one
mutant 0 (caught)             1.0 (as first recorded) at 9.7 ns,   6,200 samples
                              repeated by run r35
each survivor, all twelve     1.0 (8, 20, 24, 19, 23) at 9.7 ns,   0
runs                          1.1 (8, 24, 30, 19, 23) at 9.7 ns
                              and 9.09 ns
mutant 23, ``adc_clk``        not recorded                         0 (the bench still
paused 40 to 150 times a                                           passed)
run (workload, drift, rows)
mutants 19 and 23,            not recorded                         0 in the RTL
``scan_en`` raised after the
first reset (five runs)
============================  ===================================  ======================

Correction. This record first gave the 6,200 samples as "mutant 0 of the
1.0 draw" without a clock period. Its harness was not kept, so no later run
could show which draw the count came from. Run r31 found 6,200 samples for
mutant 0 of the 1.1 draw at 9.7 ns (and 6,423 for the 2.0 draw at 9.09 ns),
which left the 1.0 draw's figure without a run known to have made it. Run r35 compared
the 1.0 draw's own mutants folder with ``make survivor-compare`` and found
6,200 samples for its mutant 0 at 9.7 ns, with the same outputs and first
difference as the 1.1 draw. The figure is therefore the 1.0 draw's at
9.7 ns, as recorded, and equal to the 1.1 draw's at the same clock. Which of
the two draws this run compared cannot be recovered.

The gating run on the 1.1 draw with mutant 19 passed from eight more
random start states (seeds 2 to 9). A probe that counts each write into a
bank's output register within three cycles of a read of the same bank
counted none in the twelve runs with ``LANES`` = 1, and 480, 2,160 and
2,760 in the errors, drift and rows runs of a scratch copy with ``LANES`` =
2. The outcome of every survivor is in section 4.3 of the verification
plan.

The comparison harness ran in a scratch folder on the mutated netlists of
sign-off's mutant check and is not part of the project, since it reads that
check's own files. Its figures stand only as the attempts of this run.

3. Result
=========

No survivor is exposed by a sequence that a release run may use, so the
chip bench was not changed. Its own figure stays at 25 of 30 in all three
draws, against the release bar of 26. ``signoff run --only bench -j 4`` on
the unchanged bench passed 17 of 17 items on all three configurations,
with 11.0 s, 13.2 s and 11.6 s of simulation for the twelve runs.
``--only mutants,gatesim,bench,coverage`` was not repeated, since the bench
did not change, and ``make eco-sources`` still applies every patch.
