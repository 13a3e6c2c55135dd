..
   -----------------------------------------------------------------------------
   r39_survivor_20.rst : survivor 20 of the 1.2 draw traced and caught
   -----------------------------------------------------------------------------

=====================================================================
r39: survivor 20 of the 1.2 draw traced and caught
=====================================================================

Survivor 20 of the mutant draw of 1.2 inverts the functional input of the
ADC clock multiplexer (``u_core.u_adc_clock_mux``), so the whole ``adc_clk``
domain runs on the falling edge. Run r38 found that it changes ``irq`` in
nine runs of the chip bench and the dump words in the gating run while the
bench passes it. Run r39 traced the difference to the ports, judged it
against the interface specification and the functional and timing
specification, and added the stimulus that the bench lacked.

1. Trace
========

``make survivor-compare MUTANTS=<copy of the r37 mutants folder>
MUTANT_IDS="none 20"`` at commit 16458f6 repeated run r38 exactly: no
difference without a mutant, and 133 samples in nine runs for mutant 20.
For the trace, a copy of the 1.2 RTL with its modules renamed and only the
multiplexer's functional input inverted ran beside the chip under the
bench, with probes on the ADC FIFO writes, the core's sample reads, the
``STATUS`` bits, swaps, retirements, dump grants and outbound words of both.
The copy equalled sign-off's mutated design at the ports in all twelve runs
(0 of 2,431,292 samples differed), so it is the same mutant. The scratch
harness was kept in the build folder and is not committed.

The first divergence is in the ADC domain. Every word is written into the
ADC FIFO 7.8125 ns earlier (half an ADC period), and the words and their
marks are the same in the same order in eleven runs, once runs of idle
words are counted as one. The number of idle words written across a reset
or a stopped clock differs by a word at some of them. In the backpressure
run the mutant writes the last sample (``0116``, eight samples after block
11) before ``adc_clk`` stops, while the chip holds it in its input register.

Half a period is 0.805 core cycles, so the core reads a word one core cycle
early or in the same cycle. In the workload run it read 22,036 of 27,363
words one cycle early and 5,327 in the same cycle. Everything that follows
from the samples moves with them and keeps its value:

================  ============================================================
Run               What moved in the mutant (core cycle at 9.7 ns)
================  ============================================================
workload          10 of 12 swaps and ``DONE`` one cycle early, so ``irq`` rose
                  one cycle early (first difference 412,649.0 ns)
errors            ``SATURATED`` set at cycle 12,812 (126,271.05 ns) against
                  12,813, ``irq`` at 126,280.75 ns against 126,290.45 ns
                  (first difference 126,285.6 ns). While ``adc_ovr`` comes
                  with every word and the host clears ``OVERRANGE`` again and
                  again, other clears met no word: ``OVERRANGE`` changed 30
                  times against 24, and ``irq`` 57 times against 53
gating            a block retired at cycle 19,352 (187,710.85 ns) against
                  19,353, the dump of cell 126 waiting for it was
                  granted at 19,353 against 19,354, and its first word was
                  pushed at 19,360 against 19,361. Eight words (cells 126 and
                  127) then left one ``host_clk`` cycle early, the first at
                  187,957.9 ns against 187,997.9 ns, with the same values
other six runs    ``DONE``, ``SATURATED`` or ``OVERRANGE`` one cycle early (once
                  in the resets run one cycle late), and ``irq`` with them (2
                  to 7 samples)
================  ============================================================

2. Against the specifications
=============================

Every difference of run r38 is allowed, for the following reasons, each
of which can be checked against the documents named.

1. The forwarded clock is timed at a 50% duty cycle (integration notes,
   section 5), and the ADC inputs change between 1.0 and 6.2 ns after the
   rising edge (functional and timing specification, section 2.1). The
   falling edge, 7.8125 ns after the rising edge, lies inside the stable
   window with 1.6 ns to spare, well above the 0.469 ns of setup
   uncertainty. It therefore takes the word that the next rising edge
   takes, so the words arrive unchanged and in order, 7.8125 ns early. The
   bench's triggers rise 3 ns after a rising edge, with a sample, and the
   falling edge takes both together, so the marks are unchanged as well.
2. The words cross into ``core_clk`` through an asynchronous FIFO, for
   which neither specification gives a latency in core cycles. A shift of
   less than one core cycle moves a word's read by 0 or 1 cycle.
3. Sweep starts, blocks, swaps, retirement and ``DONE``, ``SATURATED`` and
   ``OVERRANGE`` follow from the words, and none has a cycle fixed against
   ``adc_clk``. ``irq`` takes its rule one core cycle after its sources
   (interface specification, section 3.1) in both designs.
4. With ``adc_ovr`` on every word, a clear that meets no word leaves
   ``OVERRANGE`` low for one cycle (interface specification, section 4), so
   which clears do that depends on the phase of the words.
5. A dump during an integration waits until the block retires (section 4),
   and a valid may be held back for any number of cycles (section 2.1). A
   cell dumped then may hold its value from before or after the block
   (section 2.3). In the gating run even that choice was unchanged, and the
   words and their order are the same.
6. Idle words are discarded while no sweep runs (functional and timing
   specification, section 3.1), and no latency of a word across a stopped
   clock is specified.

One outcome is fixed and was never exercised. Inputs are sampled on rising
edges (interface specification, section 1), and section 3.1 of the
functional and timing specification marks the sample captured one edge
after the first edge that captures ``sweep_trig`` high. A trigger that
rises between a falling edge and the next rising edge is captured by that
rising edge. The mutant captures it at the falling edge after it and marks
the next sample, so its sweep starts one sample late. Every trigger of the
bench rose 3 ns after a rising edge, where the falling edge that follows
captures trigger and sample together and the mark is the same, so the
difference never arose. The trigger's path in the chip is bounded only by
one ADC period in the constraints, so on silicon a trigger that close to an
edge may be taken one edge later, which "within one ADC cycle" allows. The
bench's RTL and netlist runs have no such delay, and its early triggers
rely on the same rule.

3. Fix
======

The chip bench (``tb/badlands_tb.sv``) now raises and lowers every
odd-numbered trigger of a case 3 ns after the falling edge, 4.8 ns before
the rising edge that captures it. Even-numbered triggers stay 3 ns after the
rising edge. The chip marks the same sample either way, so the model's
checks of every case stand. The RTL, the patches of ``eco/`` and
``eco_lp/`` and the cases are unchanged, and the bench patch of ``eco/``
applies with an offset of 15 lines (no fuzz).

Mutant 20 of sign-off's mutated design, run under the changed bench in the
four-state simulator from zeros, fails three runs, with lines such as::

    BENCH FAIL PEAK of the last block: register 0e reads e44d0041, expected ad810041 (mask ffffffff) (at 436157.9 ns)
    BENCH FAIL case drift: 378 of 384 plane cells differ from the model (at 499597.9 ns)
    BENCH FAIL case rows_n1: 256 of 256 plane cells differ from the model (at 562637.9 ns)
    BENCH FAIL case starts: 252 of 256 plane cells differ from the model (at 282437.9 ns)

Under the bench of run r37 the same design passed all twelve runs.

4. Before and after
===================

``make eco-sources lp-sources`` applied every patch. ``signoff run
signoff/<level>.toml --only lock,design,bench`` passed on the four levels,
with 17 of 17 bench items each and the same figures as before
(``bench_block_cycles_max`` 2516, ``bench_accumulate_latency_max`` 20,
``bench_bank_latency_max`` 4):

==============  ============  =============
Level           Bench items   Time (bench)
==============  ============  =============
badlands        17 of 17      39 s
badlands_eco1   17 of 17      46 s
badlands_110    17 of 17      47 s
badlands_lp     17 of 17      47 s
==============  ============  =============

``make bench-lp`` passed all twelve runs in the four-state simulator, and
``signoff run signoff/badlands_lp.toml -j 4 --only gatesim --out
build/so-lp-gatesim`` passed 24 of 24 items in 186 s on the synthesized and
final netlists of run r37. ``--only coverage --out build/so-lp-coverage``
passed at 99.3% of lines and 98.8% of branches by the chip bench alone, as
in run r37.

``signoff run signoff/badlands_lp.toml -j 4 --only mutants --out
build/so-lp-mutants`` took 402 s. It drew the same mutants as run r37, by
number and change. Mutant 20 is now caught in the starts run, and mutant 13 is caught in the
resets run instead of the resets run with seed 2::

    PASS  mutants      2 of 2 items passed, 402 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: survivor 8 (all): .../lp/src/rtl/drift_loop.v:45: u_core.u_loop.phase_update is never reset
            note: survivor 24 (all): .../lp/src/rtl/accum_crossbar.v:544: '~next_write[bank]' stuck at 1 ...
            note: survivor 30 (all): .../lp/src/rtl/sweep_control.v:288: u_core.u_sweep.next_in_plane is never reset
            note: control: 90.0% by the design's own bench alone, which is what binds at a release

The comparison cannot be run on the folder of run r37 with the changed
bench, because it requires every source of the draw unchanged::

    survivor-compare: FAIL, build/lp/src/tb/badlands_tb.sv differs from the file that the mutant run read (...)

It was therefore run before the change on the copy of the r37 folder and
after it on the new folder, with ``MUTANT_IDS="none 0 8 20 24 30"`` (72 runs
in 1 min 47 s). The table below compares the two.

================================  ====================  ====================
Item                              Before (r37 folder)   After (r39 folder)
================================  ====================  ====================
mutant 20, sign-off verdict       survived              caught in starts
mutant 20, runs that differ       9 of 12, 133 samples  9 of 12, 18,044
                                                        samples
mutant 0, limits run              6,200 samples (r38)   6,200 samples
no mutant                         0 samples             0 samples
survivors 8, 24 and 30            0 samples (r38)       0 samples
all modules, every bench          26 of 30 (r37)        27 of 30
all modules, chip bench alone     25 of 30 (r37)        26 of 30
control logic                     18 of 20 (r37)        18 of 20
================================  ====================  ====================

The chip bench alone now reaches the release bar of 26 of 30 on the draw of
1.2. The release bars (``signoff run --release``) were not run in this
run; run r42 ran them on 1.2 and passed.

On release 1.0, whose coverage and mutant checks run in CI, ``signoff run
signoff/badlands.toml -j 4 --only coverage,mutants --out
build/so-10-mutants`` (440 s) kept its figures: 99.3% of lines, 98.7% of
branches, 25 of 30 mutants by the chip bench alone, and the survivors 8, 20
and 24 (and 91 and 108 of the control draw) of run r27.

5. Not run or not checked
=========================

* The release bars of 1.2 were not run in this run (run r42 ran them),
  nor the mutant checks of 1.1, 2.0 and 2.1, whose draws the change may
  also move. Only the lock, design and
  bench checks ran on 1.1 and 2.0, and nothing on 2.1.
* The trace and the runs of the mutated design under the bench used the
  four-state simulator from zeros, not sign-off's Verilator, and the trace
  harness is not committed.
* The argument of section 2 covers the data path at the 50% duty cycle and
  the input window of the specifications. No bench run drives ``adc_clk``
  at another duty cycle, and the capture edge of the data is left to the
  sign-off timing of the ADC inputs.
* The differences in ``irq`` timing and in when the dump words leave remain
  unjudged by the bench, as the specifications allow them.
