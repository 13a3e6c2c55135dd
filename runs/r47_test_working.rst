..
   -----------------------------------------------------------------------------
   r47_test_working.rst : bench, patterns and memory test power of release 1.4
   -----------------------------------------------------------------------------

=====================================================================
r47: bench, patterns and memory test power of release 1.4
=====================================================================

Run r47 ran in the working build, on the layout of run r46: the same
synthesized netlist (sha256 ``5ea8f357…``) and final DEF (``60f30794…``),
built there in run r44. It took the parts that reached the project after
commit e257a6c of run r46.

1. Sign-off's function checks with the final bench
==================================================

At commit 0e05bdb, ``signoff run signoff/badlands_test.toml --only
lock,design,bench,coverage,mutants,gatesim -j 6``::

    PASS  bench        17 of 17 items passed, 388 s
    PASS  coverage     3 of 3 items passed, 424 s
    PASS  gatesim      24 of 24 items passed, 608 s
    PASS  mutants      2 of 2 items passed, 1028 s
    SIGNOFF PARTIAL badlands_test (not signed off): 6 passed

The twelve runs took 34.4 s of RTL simulation together, against 51.1 s in
run r46 with the bench of e257a6c, both with other jobs on the machine.
Coverage is 99.18% of lines and 98.65% of branches, and the mutant draw is
that of r46: 28 of 30, 26 by the chip bench alone, and 17 of 20 in control.

2. Memory test power and drop
=============================

At commit 0e05bdb, ``make power-mbist-test`` ran sign-off's power and ir
checks with the activity of the rows run over its test of good memories
(12,398 to 211,878 ns)::

    power-mbist: 151.90 mW on +test=rows (clock 7.96, sequential 30.58, combinational 10.39, macro 98.40, pad 4.53 mW), mode func, corner typ_1p20V_25C, over 199.5 us
    power-mbist: VDD 0.73383 % (at most 3), 8.81 mV at _60574_ (1982.06, 1580.4) (pass)
    power-mbist: VSS 0.90883 % (at most 3), 10.9 mV at rebuffer4693 (1984.98, 1454.99) (pass)

The twelve macros, each accessed in every cycle, draw 98.4 mW, against
5.3 mW on the functional workload, and the drop stays under a third of
the 3% limit, so the macros are not staggered.

3. Stuck-at patterns
====================

At commit 4f942ae, ``make patterns-test`` made the pattern set of the final
netlist and ran the generator's four checks in the simulator (four
threads, 389 s for the set)::

    class                             collapsed  uncollapsed
    detected by capture                  194905       275419
    detected by the chain test            44241        46699
    tied by the test mode                  9846        11799
    tied by tie cells                      5205         6142
    blocked by a black box                 5678        17521
    masked                                    0            0
    proven redundant                       3314         4329
    aborted                                   1           25
    all                                  263190       361934
    test coverage          97.68% collapsed, 94.83% uncollapsed
    fault coverage         90.86% collapsed, 89.00% uncollapsed
    patterns               2266 (random 1472 tried, 812 kept before compaction)
    tester time            324.74 ms at 25 MHz shift, with the chain test
    atpg-patterns: PASS, 16 patterns loaded, captured and unloaded, 114768 bits compared, no mismatch
    atpg-forced: PASS, pattern 0 failed with _06852_ stuck at 1 (_40049_/X sa1): 1 of 7173 compared bits differ
    atpg-verdicts: PASS, 200 faults in 689 runs agree point by point: 100 faults found (161 runs with differences), 100 not found (528 quiet runs)
    atpg-chain: PASS, each of 8 faults credited to the chain test made it return a wrong bit, and it passes without a fault (14308 bits compared)

No flip-flop is masked, since the crossings meet hold in the capture mode
(run r44). The patterns load the memory test's capture hold flip-flop with
1 in 2,265 of 2,266 patterns, so the read registers behind the SRAMs keep
their loaded values through the capture. The test coverage counts the
faults of tie cells at their own value as tied. Taken as undetected
instead, it would be 95.65%.

4. Not run
==========

The patterns' planted failures on the whole chip (``make
test-patterns-test``) did not run in r47; the generator's failing tests ran
on the small case in CI and on the final layout of the 1.3 base (the
sign-off checks document, section 4.11).
