..
   -----------------------------------------------------------------------------
   r31_survivor_harness.rst : survivor comparison as a make target
   -----------------------------------------------------------------------------

==================================================================
r31: survivor comparison harness
==================================================================

Run r28 decided the survivors of the release draws partly by a side-by-side
comparison whose harness ran in a scratch folder and was never committed, so
its figures could not be repeated from a checkout. The harness is now part
of the project as ``make survivor-compare`` (``scripts/survivors.mk`` and
``scripts/survivors/``). Run r31 ran it once at commit 3fea0de on the mutant
folders of releases 1.1 and 2.0, and ran its failing test.

1. Harness
==========

The target reads a mutants folder that sign-off's mutant check leaves
(``mutated.v`` and ``mutants.csv``) and the ``report.json`` one folder up.
The report names the sign-off configuration, whose design description gives
the RTL, the chip bench, its twelve runs and the core clock period. It also
holds a checksum of every source that the mutant check read, and the target
stops if any of them has changed since, because the mutated design would no
longer belong to the RTL beside it.

The chip bench drives the chip's own RTL as ``dut``, as in any bench run. A
module bound into the bench (``survivor_shadow.sv``) instantiates the
mutated design, renamed in a copy under ``build/survivor-compare``, on the
same inputs. It compares ``host_rx_ready``, ``host_tx_data``,
``host_tx_valid``, ``irq`` and ``scan_out`` at every falling edge of
``core_clk``, ``adc_clk`` and ``host_clk``, data lines included while their
valid flag is low, and an unknown value counts as different from a known
one. Every run starts from zeros in every register and memory and takes the
core clock period that sign-off gives the bench. A mutant is switched on by
the plusarg that the mutated design itself reads, and the shadow prints back
the mutant that the design switched on, so a selection that did not take
effect cannot pass as a comparison. The selection ``none`` runs the mutated
design with no mutant, which must match the RTL in every run.

Since the bench drives the unmutated RTL, every run must end with ``BENCH
PASS`` whatever the mutant, and every selection of one run must see the same
number of edges. The target fails, and reports no count for the run
concerned, on:

* a mutants folder, ``mutated.v``, ``mutants.csv``, ``report.json``,
  configuration or design description that does not exist;
* a source that differs from the mutant check's checksum;
* a mutant number that ``mutants.csv`` does not list;
* a line of ``mutants.csv`` or of the comparison's output that it cannot
  read;
* a run that ends without ``BENCH PASS``, with a non-zero exit, at its time
  limit (300 s) or without a complete comparison, a run in which the wrong
  mutant was switched on, and selections of one run that saw different
  numbers of edges;
* any difference with no mutant switched on.

A survivor of the draw that differs in a run is printed as a finding line,
and the target still exits 0, because its exit status says only whether
every run gave a comparison.

2. Runs
=======

Both folders were left in this clone's build folder by ``signoff run
signoff/badlands_110.toml --only mutants`` and the same for
``signoff/badlands_eco1.toml``, and their checksums equal the sources of
commit 3fea0de after ``make eco-sources grade-design``. Their notes equal
those of run r28 (27 of 30 over all modules, mutant 4 set aside, survivors
8, 24 and 30). The commands were::

    make survivor-compare MUTANTS=build/mut-110/mutants MUTANT_IDS="none 0 8 24 30 19 23"
    make survivor-compare MUTANTS=build/mut-eco1/mutants MUTANT_IDS="none 0 8 24 30 19 23"
    make test-survivor-compare MUTANTS=build/mut-110/mutants

Each comparison made 84 runs, seven selections by the twelve runs, two at a
time with ``NUM_CORES`` = 4, in 2 min 15 s at 9.09 ns and 2 min 22 s at
9.7 ns. Every run finished. The last lines of the report at 9.09 ns were::

    survivor-compare: mutant none: 0 of 12 finished runs differed, 0 samples
    survivor-compare: mutant 0, caught in test=limits at sign-off: 1 of 12 finished runs differed, 6423 samples in test=limits
    survivor-compare: mutant 8, survived at sign-off: 0 of 12 finished runs differed, 0 samples
    survivor-compare: mutant 24, survived at sign-off: 0 of 12 finished runs differed, 0 samples
    survivor-compare: mutant 30, survived at sign-off: 0 of 12 finished runs differed, 0 samples
    survivor-compare: mutant 19, caught in badlands_tb.test=gating at sign-off: 0 of 12 finished runs differed, 0 samples
    survivor-compare: mutant 23, caught in badlands_tb.test=backpressure,seed=2 at sign-off: 0 of 12 finished runs differed, 0 samples
    survivor-compare: DONE, 84 of 84 runs finished, 17599722 samples compared, differences in mutant(s) 0

3. Results
==========

The table below gives the samples that differed for each selection in both
draws. Each selection compared 2,514,246 samples over the twelve runs at
9.09 ns and 2,431,292 at 9.7 ns.

=========  ===================================  =========================  =========================
Selection  Sign-off verdict                     2.0 draw, 9.09 ns          1.1 draw, 9.7 ns
=========  ===================================  =========================  =========================
none       (no mutant)                          0, in all 12 runs          0, in all 12 runs
0          caught by the chip bench, limits     6,423 in limits, 0 in      6,200 in limits, 0 in
                                                the other 11 runs          the other 11 runs
8          survived                             0, in all 12 runs          0, in all 12 runs
24         survived                             0, in all 12 runs          0, in all 12 runs
30         survived                             0, in all 12 runs          0, in all 12 runs
19         caught by the gate monitor bench     0, in all 12 runs          0, in all 12 runs
23         caught by the gate monitor bench     0, in all 12 runs          0, in all 12 runs
=========  ===================================  =========================  =========================

Mutant 0 first differed on ``irq`` at 4,204,726.240 ns (9.09 ns) and
4,206,270.500 ns (9.7 ns) in the limits run, where ``irq`` differed in
6,369 and 6,149 samples and ``host_tx_data`` in 54 and 51. The 6,200
samples at 9.7 ns are the count that run r28 records for mutant 0 of the
1.0 draw. The draw of 1.0 has no mutants folder in this build and was not
compared, so which draw r28's figure came from is not settled here. Run r35
later compared the 1.0 draw and found 6,200 samples for its mutant 0 at
9.7 ns as well.

The table below gives the samples compared in each run, which were the same
for every selection of that run.

========================  ===========  ===========
Run                       9.09 ns      9.7 ns
========================  ===========  ===========
workload                  120,166      115,955
drift                     187,943      182,047
rows                      218,286      211,825
starts                    79,709       77,665
host                      289,704      279,633
errors                    201,108      194,912
resets                    116,668      113,119
resets, seed 2            116,742      113,136
gating                    130,355      125,973
limits                    895,520      864,952
backpressure, seed 2      150,272      144,302
testmode                  7,773        7,773
========================  ===========  ===========

No survivor differed in any run, as in run r28, so the decisions of section
4.3 of the verification plan stand and the chip bench stays at 25 of 30.

4. Failing test
===============

``make test-survivor-compare`` ran mutant 0 and the design without a mutant
in the limits run, then five planted inputs, in 12 s::

    test-survivor-compare: mutant none: 0 of 1 finished runs differed, 0 samples
    test-survivor-compare: mutant 0, caught in test=limits at sign-off: 1 of 1 finished runs differed, 6423 samples in test=limits
    test-survivor-compare: no-folder failed as it must: survivor-compare: FAIL, the mutants folder build/survivor-compare/tests/absent/mutants does not exist
    test-survivor-compare: no-design failed as it must: survivor-compare: FAIL, build/survivor-compare/tests/no-design/mutants/mutated.v does not exist, so the folder is not a mutant run's output
    test-survivor-compare: bad-line failed as it must: survivor-compare: FAIL, build/survivor-compare/tests/bad-line/mutants/mutants.csv line 3 is not understood: 1;all;caught;test=testmode;...
    test-survivor-compare: outside failed as it must: survivor-compare: FAIL, mutant 31 is not in the draw of build/mut-110/mutants (mutants.csv lists 0 to 30, 90 to 112)
    test-survivor-compare: time-limit failed as it must: survivor-compare: FAIL, mutant none, run test=limits: did not finish: killed at the time limit, see build/survivor-compare/tests/time-limit/none/test=limits.log
    test-survivor-compare: PASS

The planted time limit was 1 s.

5. Not checked
==============

* Every run started from zeros, as in run r28. The mutant runs of sign-off's
  check in these folders start from all ones (``+verilator+rand+reset+1`` in
  their command lines), and no start of ones or random values was compared.
* The runs are in the four-state simulator, where sign-off's bench runs in
  Verilator. An unknown value on an output counts as a difference, and none
  occurred without a mutant.
* Outputs are sampled at falling edges only, so a change that comes and
  goes between two falling edges of all three clocks is not counted.
* The bench's stimulus follows the unmutated RTL. Where a mutant answers
  differently, the comparison counts the differences but the bench does not
  react to them, as it does in sign-off's mutant check.
* The further attempts of run r28 (``adc_clk`` paused, ``scan_en`` raised,
  other seeds, the ``LANES`` = 2 probe) are not part of the target and were
  not repeated.
* Only mutant 0 of the mutants that the chip bench catches was compared.
  The report shows sign-off's verdict beside each count, but the target does
  not require a caught mutant to differ in the run that caught it, because
  sign-off's catch comes from a start of all ones in another simulator.
* The control draw's survivors (91 and 108) and the draw of 1.0 were not
  compared.
* The target relies on the layout of sign-off's folder: the columns of
  ``mutants.csv``, the fields ``name`` and ``inputs`` of ``report.json``,
  one module of the chip top's name in ``mutated.v``, its selection plusarg
  and the instance ``signoff_select`` that the shadow reads back. A change
  there makes the target fail, not pass.
* CI does not run the failing test. CI's sign-off step leaves a mutants
  folder of the 1.0 draw alone, and neither the target nor its test was
  tried on a folder of that draw.
