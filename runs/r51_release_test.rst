..
   -----------------------------------------------------------------------------
   r51_release_test.rst : clean-clone release run of the mended release 1.4
   -----------------------------------------------------------------------------

=====================================================================
r51: clean-clone release run of the mended release 1.4
=====================================================================

Run r51 is a clean clone of commit 7c40078 with an empty build folder and
an empty home folder, on the same machine as run r49. It ran the release
target as one command, in 116 minutes::

    make release-test SIGNOFF_FLAGS="-j 10"

The target built the pattern set's netlist from RTL to GDS, then ran the
pattern set, the 1.4 bench, ``make signoff-test`` (sign-off, every own
check of the 1.3 base and the hand-off), the trial rewire, the memory
test's power and the planted failures. Synthesis gave the netlist of run
r49 byte for byte (sha256 ``08e6abc8…``), and the final DEF is that of r49
(``fdcabba9…``).

1. Sign-off
===========

Sign-off ran without ``--record``, so its record check compared the
figures with those that run r49 recorded, and passed::

    PASS  drc          3 of 3 items passed, 3425 s
    figures: ... synth_cells=40455 ... power_mw=29.724 period_ns=9.7 setup_slack_ns=0.70233 hold_slack_ns=0.07693 timed_endpoints=67236 exceptions=18 excepted_endpoints=232 max_delays_ns=25.325
    SIGNOFF PASS badlands_test: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals r49's: mutants 28 of 30 (26 by the chip bench, 86.7%),
DRC 0, LVS 25 of 25.

2. Own checks and the rest of the release
=========================================

The own checks gave the results of r49 to the digit::

    utilization: FAIL, floorplan 52.25% (40400 synthesized cells 667819 um2, 12 macros 2496636 um2, core 6055881 um2) ...
    clock-slew: PASS, worst 0.231 ns against 0.250 ns at u_pad_adc_clk/p2c (func, slow_1p08V_125C)
    gate-timing: FAIL, 35 clock gates in func and shift at slow and fast, worst GATE setup +2.893 ns ...
    handoff-check: PASS, 14 views read back, 55 signal ports in every view
    trial-spares: PASS, 44 groups each with one spare rewired and routed with every other net held, no router violation

and every other own check passed with r49's figures. The pattern set had
2,271 patterns (2,265 in r49) at the same coverage. The count differs from
run to run on the same netlist, and the cause was not traced::

    atpg: PASS, 2271 patterns, test coverage 97.72% and fault coverage 90.92% of 262304 collapsed faults in 340 s
    tester time            325.82 ms at 25 MHz shift, with the chain test

Its four simulator checks passed.

The memory test's power equals r49's::

    power-mbist: PASS, 152.00 mW and at most 1.0037 % drop (VSS) on the memory test's run +test=rows

The planted failures (``make tests-test``) failed as they must, 25 cases,
except the clock gate check's late case, which also finds the twelve
read-register gates that its rule fails in func (as in runs r46 and r49)::

    test-gate-timing: FAIL, the late case failed at 'u_core.u_accum_gate.u_cell u_core.u_fft.read_gate[0].u_read_gate.u_cell ...

The target therefore ended with exit status 2, on the utilization and
clock gate checks and that late case, which stand in the pending list.
After the run, make's question on the four files of 1.4 that the run
built found nothing to build::

    rebuild-question: PASS, make would build none of the 4 files of 1.4

3. Not run
==========

* ``make guard-test``, which ``release-test`` does not call. The layouts
  of 1.0 to 1.3 were last held to their runs in run r50.
* ``signoff run --release``: nothing may be open at the bars.
