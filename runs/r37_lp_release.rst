..
   -----------------------------------------------------------------------------
   r37_lp_release.rst : release run of 1.2
   -----------------------------------------------------------------------------

=====================================================================
r37: release run of 1.2
=====================================================================

Run r37 is the release run of 1.2. On a clean clone of commit 7a6c657 with
an empty build folder, ``make signoff-lp NUM_CORES=4 SIGNOFF_FLAGS="--record
-j 10"`` built 1.2 from RTL to GDS (8 min, the GDS fill included), ran
``signoff run signoff/badlands_lp.toml`` (56 min, DRC 3,384 s, LVS 1,850
s), then the seven own checks, the floorplan and scan check, the drop-in
check, ``fill-timing-lp``, ``port-paths-lp``, ``gate-timing-lp`` and the
hand-off views (9 min). Beside it in the same clone, ``make lp-guard``
built the layouts of 1.0, 1.1, 2.0 and 2.1 (26 min), and then ``make
power-breakdown`` renewed the breakdown of 1.1 on that build and wrote
``runs/power_breakdown_11.rst`` equal to the committed file byte for byte.

1. Sign-off
===========

Sign-off passed every check, with the power goal met::

    PASS  bench        17 of 17 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          25 of 25 items passed, 1850 s
    PASS  drc          3 of 3 items passed, 3384 s
    PASS  goals        4 of 4 items passed, 0 s
            power_mw | 29.414 (at most 30.5)
    SIGNOFF PASS badlands_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable in the run that writes the record, and
``runs/signoff.csv`` now holds the row of ``badlands_lp``. As in every
release, the RTL check proves 6,872 of 7,013 registers' next states and
rests 141 compare points of the drift estimator's stage 4 on 20,000 random
cycles, which sign-off notes. The routed and final DEFs have SHA-256
``94d474bb…`` and ``d76048eb…``, the final DEF equal to that of trial g2
of run r36.

2. Own checks
=============

Every own check passed on the 1.2 layout::

    scan-shift: PASS, chains of 3506 and 3506 flip-flops each delay the pattern by exactly their length ...
    bank-distance: PASS, bank distances from 1387 um (u_bank4) to 1998 um (u_bank6), worst setup slack 1.288 ns, worst hold slack 0.122 ns
    host-insertion: PASS, 1.579 ns at slow_1p08V_125C against 3.5 ns, 1.921 ns to spare at every corner
    utilization: PASS, floorplan 51.99% (39171 synthesized cells 651836 um2, 12 macros 2496636 um2, core 6055881 um2) ...
    clock-slew: PASS, worst 0.225 ns against 0.250 ns at u_pad_adc_clk/p2c (func, slow_1p08V_125C)
    drop-in: PASS, 12 macros and 478 fixed pad ring cells, 59 pins, the die and 1579 rows against .../build/flow/results/3_place.def equal ...
    fill-timing: PASS, ... worst setup with fill +1.081 ns (func slow), worst hold of both +0.064 ns (shift fast), shift-mode input hold +0.153 ns (slow) against a bar of +0.100 ns ...
    port-paths: PASS, 25 ports, ... host link in setup +10.409 ns (host_tx_ready) and hold +1.333 ns (host_rx_data[6]), ADC setup +8.328 ns (adc_data[10]) and hold +0.384 ns (adc_data[6]); ...
    gate-timing: PASS, 22 clock gates in func and shift at slow and fast, worst GATE setup +3.653 ns ..., GATE hold +0.512 ns ...
    handoff-check: PASS, 13 views read back, 55 signal ports in every view

The X-reset, TopMetal2 spacing and floorplan checks passed too. The bank
distance table is ``runs/bank_distance_lp.rst``.

3. Released layouts
===================

The guard found every DEF of the earlier releases equal to its run::

    release 1.0 build/flow/results/5_route.def equals run r17 (dac5f404...)
    release 1.0 build/flow/results/6_final.def equals run r17 (60f87d73...)
    release 1.1 build/eco/results/6_final.def equals run r19 (1e211760...)
    release 2.0 build/grade_110/flow/results/5_route.def equals run r29 (d6dc79b1...)
    release 2.0 build/grade_110/flow/results/6_final.def equals run r29 (78ced07f...)
    release 2.1 build/grade_110_eco/results/6_final.def equals run r34 (8b25919d...)
    lp-guard: PASS, 6 DEFs of releases 1.0, 1.1, 2.0, 2.1 equal to their runs

The checksum of 1.1 is that of run r29, since run r19 kept none.

4. Figures against 1.1
======================

The table gives the main figures of 1.2 beside those of 1.1 (run r19, and
its power renewed by ``make power-breakdown``). ``runs/power_compare_12.rst``
gives the rest.

============================  ====================  ====================
Figure                        1.1                   1.2 (r37)
============================  ====================  ====================
Power, typical                33.893 mW             29.414 mW (-13.2%)
Clock power                   6.173 mW              5.068 mW
Sequential power              16.734 mW             13.365 mW
Combinational power           2.891 mW              2.912 mW
Clock gates                   3                     22
Setup, func slow              +0.382 ns             +1.257 ns
Hold, worst                   +0.087 ns (fast)      +0.088 ns (fast)
Shift-mode hold, slow         +0.126 ns             +0.270 ns
Clock-path slew               0.204 ns              0.225 ns
Host clock insertion          1.512 ns              1.579 ns
Floorplan utilization         52.00%                51.99%
Static IR drop, VDD and VSS   0.198%, 0.248%        0.168%, 0.210%
Coverage, lines and branches  99.26%, 98.69%        99.30%, 98.80%
Mutants, all and control      27 of 30, 18 of 20    26 of 30, 18 of 20
============================  ====================  ====================

The mutant draw of 1.2 is new, since the patch set changes the RTL. Its
chip bench alone catches 25 of 30 (sign-off's note), so ``signoff run
--release`` was not run on 1.2.

5. Planted failures
===================

After the release run, ``make power-compare-lp``, ``make tests-lp`` and
``make test-lp-guard`` ran in the same build (14 min). Every planted
failure of the checks above failed as it must: the scan shift (two
cases), X-reset, bank distance, host insertion, utilization, TopMetal2
spacing and clock slew checks, the floorplan check with a bank turned, the
drop-in check with bank 5 moved by one site, the fill timing check (its
three planted faults and an input hold between 0 and the bar), the port
paths, the gate timing check (five cases), the hand-off check and the guard
with a wire moved in a copy of the final DEF of 2.0.

6. Not run
==========

``signoff run --release`` was not run, for the reason in section 4.
