..
   -----------------------------------------------------------------------------
   r49_test_mended.rst : release 1.4 laid out and signed off with its mends
   -----------------------------------------------------------------------------

=====================================================================
r49: release 1.4 laid out and signed off with its mends
=====================================================================

Run r49 laid out release 1.4 anew in the working build for the RTL patch
``eco_test/04-arm-trigger-clear-rtl.patch``, which mends three faults of
function (the releases document, section 8.3), and for the shift
constraints of 1.4, which time ``rst_n`` as a tester input. The build
folder started empty on a new machine.

1. Layouts of the run
=====================

Four layouts were made from RTL to GDS with ``make gds-test`` at four
threads, about seven minutes each. The mended netlist has 40,455 cells
(40,365 before) and its placement gives 44 spare groups by the plan's
rules where the earlier one gave 42.

======  ======================================  ==================  ========================================
Layout  Change                                  Final DEF           Result
======  ======================================  ==================  ========================================
a       the mend, constraints of 1.3            (not kept)          setup +0.445 ns, hold +0.085 ns
b       1.4 shift constraints (commit 4d65ac2)  ``3784506a…``       slacks as a, so hold repair added nothing
c       spare plan of 44 groups (af476e4)       ``3784506a…``       crossings failed at spare group 41
d       spares pass over reset synchronizers    ``fdcabba9…``       every sign-off check passed
        (40232ca)
======  ======================================  ==================  ========================================

On layout c sign-off's crossing check failed::

    FAIL  crossings    10 of 11 items passed, 102 s
        fail reset/rst_n: u_core.u_command.soft_reset_q[2] to spare_41_flop0: stage 1 of 2 (spare_41_flop0) must feed one flip-flop of its own clock and nothing else, and feeds nothing, ...

A spare flip-flop takes the reset net of the nearest register on its clock
leaf. Group 41 lay beside the link reset synchronizer, whose two stages
take the reset before its release is synchronized, so both spares of the
group became first stages of a synchronizer. The placement script now
passes over the synchronizers' stages (commit 40232ca), and on layout d the
check passed (11 of 11).

2. Sign-off
===========

``signoff run signoff/badlands_test.toml --record -j 10`` at commit ea99830
on layout d passed in the three modes in 56 minutes::

    PASS  drc          3 of 3 items passed, 3365 s
    figures: ... synth_cells=40455 ... power_mw=29.724 period_ns=9.7 setup_slack_ns=0.70233 hold_slack_ns=0.07693 timed_endpoints=67236 exceptions=18 excepted_endpoints=232 max_delays_ns=25.325
    SIGNOFF PASS badlands_test: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=======  ===========  ==========  ===============================================================================
Mode     Check        Slack (ns)  Path
=======  ===========  ==========  ===============================================================================
func     setup        +0.702      ``u_estimator.stage2_y[17]`` to ``u_estimator.stage3_x[16]``
func     hold         +0.077      ``spare_03_flop1`` to the scan input of ``u_dechirp.pre_sample[0]`` (fast)
shift    setup        +10.358     ``u_host.tx_word_q[2]`` to ``host_tx_data[2]``
shift    recovery     +10.890     ``rst_n`` to ``u_command.field_q[73]``
shift    removal      +1.952      ``rst_n`` to ``u_core_reset.release_meta``
capture  setup        +10.358     as shift
capture  recovery     +10.890     as shift
=======  ===========  ==========  ===============================================================================

The record of the sign-off figures was renewed (``runs/signoff.csv``): the
1.4 shift constraints have 18 exceptions on 232 endpoints, where the shared
ones gave 24 on 28,928, because ``rst_n`` and ``sweep_trig`` are no longer
bounded by a maximum delay. Power is 29.724 mW, DRC found no marker, LVS
matched 25 of 25, the drop is 0.194% on VDD and 0.237% on VSS. The mutant
check drew anew: 28 of 30 caught (26 by the chip bench alone, 86.7%) and 18
of 20 in control. Coverage is 99.19% of lines and 98.66% of branches, and
the twelve bench runs took 25.7 s of RTL simulation.

3. Own checks and the rest of the release
=========================================

The own checks ran on layout d at commits c6b68bb to 40c02f0::

    scan-shift: PASS, chains of 3580 and 3581 flip-flops each delay the pattern by exactly their length ...
    x-reset: PASS, host_rx_ready, host_tx_valid, irq and scan_out[1:0] known for 4000 ns after a 200 ns reset ...
    bank-distance: PASS, bank distances from 1294 um (u_bank5) to 1732 um (u_bank3), worst setup slack 0.767 ns, worst hold slack 0.107 ns
    host-insertion: PASS, 1.547 ns at slow_1p08V_125C against 3.5 ns, 1.953 ns to spare at every corner
    utilization: FAIL, floorplan 52.25% (40400 synthesized cells 667819 um2, 12 macros 2496636 um2, core 6055881 um2) against the specification's 52.0%, 0.25 points over
    tm2-spacing: PASS, smallest gap 5.000 um against 5.0 um ...
    clock-slew: PASS, worst 0.231 ns against 0.250 ns at u_pad_adc_clk/p2c (func, slow_1p08V_125C)
    check-floorplan: PASS
    drop-in: PASS, 12 macros and 478 fixed pad ring cells, 59 pins, the die and 1579 rows ... equal
    spares: PASS, 1232 spare cells in 44 groups (15088.55 um2), 88 spare flip-flops on the chains, 0 used
    fill-timing: PASS, ... worst setup with fill +0.576 ns (func slow), worst hold of both +0.077 ns (func fast), shift-mode input hold +0.198 ns (slow) against a bar of +0.100 ns
    port-paths: PASS, 25 ports, ... host link in setup +10.446 ns (host_tx_ready) and hold +1.386 ns (host_rx_data[7]), ADC setup +8.316 ns (adc_data[0]) and hold +0.406 ns (adc_data[6])
    gate-timing: FAIL, 35 clock gates in func and shift at slow and fast, worst GATE setup +2.893 ns (u_core.u_sweep.u_sweep_gate.u_cell, func slow), GATE hold +0.506 ns ...
    test-x-reset: PASS, the planted input gave: x-reset: FAIL, the ID read after reset did not return 5200 5002 badc
    handoff-check: PASS, 14 views read back, 55 signal ports in every view
    equivalence-test: PASS, the placed netlist of 1.4 equals its RTL in every proof
    test-equivalence-test: PASS, planted _62259_: sg13g2_and2_1 turned into sg13g2_or2_1, in the fan-in of host_rx_ready, proved different (reset: status 1 in 5 s)
    capture-crossings: PASS, 55 crossing endpoints within 5 ns of hold, worst +0.135 ns, 0 below 0.10 ns
    trial-spares: PASS, 44 groups each with one spare rewired and routed with every other net held, no router violation

The utilization and clock gate checks fail as in run r46, and stand in the
pending list. The clock slew check, which failed on the host clock's pad
net in r46, passes on this layout with no change aimed at it. The clock
gate check fails on the twelve read-register gates of the memory test only,
whose enable is held at 1 in func by design.

``make patterns-test`` (four threads, 13 minutes) on layout d::

    atpg: PASS, 2265 patterns, test coverage 97.72% and fault coverage 90.92% of 262304 collapsed faults in 323 s
    atpg-patterns: PASS, 16 patterns loaded, captured and unloaded, 114880 bits compared, no mismatch
    atpg-forced: PASS, pattern 2 failed with _06783_ stuck at 0 (_40067_/X sa0): 1 of 7180 compared bits differ
    atpg-verdicts: PASS, 200 faults in 683 runs agree point by point
    atpg-chain: PASS, each of 8 faults credited to the chain test made it return a wrong bit

``make test-patterns-test`` failed each planted input as it must, and so
did ``make test-capture-crossings-test``. The memory test's power over its
window of the rows run (``make power-mbist-test``)::

    power-mbist: 152.00 mW on +test=rows (clock 7.79, sequential 30.17, combinational 10.88, macro 98.61, pad 4.53 mW), mode func, corner typ_1p20V_25C, over 199.5 us
    power-mbist: PASS, 152.00 mW and at most 1.0037 % drop (VSS) on the memory test's run +test=rows

``make tests-test`` ran the planted failure of every own check. All
failed as they must except the clock gate check's late case, which found
the planted gate and also the twelve read-register gates, whose enable its
rule fails in func (as in run r46)::

    test-gate-timing: FAIL, the late case failed at 'u_core.u_accum_gate.u_cell u_core.u_fft.read_gate[0].u_read_gate.u_cell ...
    test-rebuild-question: PASS, the planted input gave: rebuild-question: FAIL, make would build 7 targets of 1.4-touched, ...

4. Not run or not final in this run
===================================

* The layout and sign-off ran in the working build, not in a clean clone,
  and ``release-test`` did not run as one target here.
* ``signoff run --release`` was not run: nothing may be open at the bars,
  and two own checks are open.
* The test coverage without the rule for the SRAMs' BIST inputs was not
  measured on this layout.
