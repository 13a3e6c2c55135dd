..
   -----------------------------------------------------------------------------
   r35_survivors_10.rst : survivor comparison on the draw of release 1.0
   -----------------------------------------------------------------------------

==================================================================
r35: survivor comparison on the draw of release 1.0
==================================================================

Run r28 gave 6,200 differing samples for mutant 0 of the 1.0 draw, but its
harness was not kept, and run r31 found the same count for mutant 0 of the
1.1 draw at 9.7 ns while no folder of the 1.0 draw was at hand. So it was
open which draw r28's count came from. Run r35 ran ``make
survivor-compare`` at commit 04ad79b on the mutants folder of the 1.0 draw,
for mutant 0 and the five mutants of that draw that the chip bench misses,
and then the target's failing test on the same folder.

1. Mutants folder
=================

The folder is the output of the mutant check of run r27, kept outside the
clone and only read. Its ``report.json`` names the configuration
``badlands`` with top ``badlands``, records 457.3 s for the check and holds
the notes of run r27 word for word: mutants 3 and 31 set aside, survivors
8, 20 and 24, and survivors 91 and 108 of the control draw. Its
``mutants.csv`` lists mutants 0 to 32 and 90 to 112. The checksums of all
25 sources that the check read equal those of commit 04ad79b, which the
target requires before it runs. The mutant in question is:

======  ====================================================================
Number  Change in the 1.0 draw
======  ====================================================================
0       ``rtl/sweep_control.v`` line 274: bit 0 of ``16'd64 << row_shift_work``
        stuck at 1, in the logic of ``u_core.u_sweep.last_block``, caught by
        the chip bench's limits run
======  ====================================================================

The commands were::

    make survivor-compare MUTANTS=<folder of r27>/mutants MUTANT_IDS="none 0 8 20 24 19 23"
    make test-survivor-compare MUTANTS=<folder of r27>/mutants

No ``RUNS`` was given, so every selection ran all twelve runs of the chip
bench, as in run r31.

2. Results
==========

The comparison made 84 runs, seven selections by the twelve runs at the
core clock of 9.7 ns, two at a time with ``NUM_CORES`` = 4, in 1 min 50 s.
Every run finished. The last lines of its report were::

    survivor-compare: mutant none: 0 of 12 finished runs differed, 0 samples
    survivor-compare: mutant 0, caught in test=limits at sign-off: 1 of 12 finished runs differed, 6200 samples in test=limits
    survivor-compare: mutant 8, survived at sign-off: 0 of 12 finished runs differed, 0 samples
    survivor-compare: mutant 20, survived at sign-off: 0 of 12 finished runs differed, 0 samples
    survivor-compare: mutant 24, survived at sign-off: 0 of 12 finished runs differed, 0 samples
    survivor-compare: mutant 19, caught in badlands_tb.test=workload at sign-off: 0 of 12 finished runs differed, 0 samples
    survivor-compare: mutant 23, caught in badlands_tb.test=backpressure,seed=2 at sign-off: 0 of 12 finished runs differed, 0 samples
    survivor-compare: DONE, 84 of 84 runs finished, 16856343 samples compared, differences in mutant(s) 0

The table below gives the samples that differed for each selection, beside
run r31's figures for the 1.1 draw at the same clock. Each selection
compared 2,408,049 samples over the twelve runs of the 1.0 draw.

=========  ===================================  =========================  =========================
Selection  Sign-off verdict, 1.0 draw           1.0 draw, 9.7 ns (r35)     1.1 draw, 9.7 ns (r31)
=========  ===================================  =========================  =========================
none       (no mutant)                          0, in all 12 runs          0, in all 12 runs
0          caught by the chip bench, limits     6,200 in limits, 0 in      6,200 in limits, 0 in
                                                the other 11 runs          the other 11 runs
8          survived                             0, in all 12 runs          0, in all 12 runs
20         survived                             0, in all 12 runs          not in the draw
24         survived                             0, in all 12 runs          0, in all 12 runs
19         caught by the gate monitor bench     0, in all 12 runs          0, in all 12 runs
23         caught by the gate monitor bench     0, in all 12 runs          0, in all 12 runs
=========  ===================================  =========================  =========================

Mutant 0 first differed on ``irq`` at 4,206,270.500 ns in the limits run,
where ``irq`` differed in 6,149 samples and ``host_tx_data`` in 51. These
are the time and counts that run r31 gives for the 1.1 draw at 9.7 ns.

The samples compared in each run were the same for every selection. Seven
runs compared as many samples as on the 1.1 draw in run r31, and the five
runs below compared fewer. The 1.1 configuration runs the RTL and bench as
patched by its ECO, not those of 1.0.

========================  ===========  ===========
Run                       1.0 draw     1.1 draw
========================  ===========  ===========
host                      278,925      279,633
errors                    177,761      194,912
resets                    111,474      113,119
resets, seed 2            111,491      113,136
testmode                  5,679        7,773
========================  ===========  ===========

``make test-survivor-compare`` passed on the same folder in 10 s. Mutant 0
differed in the limits run with 6,200 samples, the design without a mutant
did not, and the five planted inputs failed with their messages. The
smallest number outside this draw is 33::

    test-survivor-compare: outside failed as it must: survivor-compare: FAIL, mutant 33 is not in the draw of <folder of r27>/mutants (mutants.csv lists 0 to 32, 90 to 112)
    test-survivor-compare: PASS

Nothing was written into the folder of run r27.

3. What it settles
==================

Mutant 0 of the 1.0 draw gives 6,200 differing samples at 9.7 ns, so the
figure that run r28 records for that mutant is the 1.0 draw's. The 1.1
draw's mutant 0 gives the same count at the same clock (run r31), so the
figure alone cannot tell which draw run r28 compared. Its record now names
each figure's draw and points here. The survivors of the 1.0 draw (8, 20
and 24) and mutants 19 and 23 differed in none of their 60 runs, as run
r28 recorded. The decisions of section 4.3 of the verification plan stand,
and the chip bench stays at 25 of 30 on the 1.0 draw.

4. Not checked
==============

* Whether mutant 0 of the 1.1 draw is the same change as mutant 0 of the
  1.0 draw was not read, since no folder of the 1.1 draw was at hand.
* The limits of run r31 (section 5) apply here too: every run started from
  zeros, the four-state simulator ran in place of sign-off's Verilator,
  outputs were sampled at falling edges only, and the bench's stimulus
  follows the unmutated RTL.
* The control draw's survivors (91 and 108) and the other mutants that the
  chip bench catches were not compared.
