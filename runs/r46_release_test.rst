..
   -----------------------------------------------------------------------------
   r46_release_test.rst : clean-clone release run of release 1.4
   -----------------------------------------------------------------------------

=====================================================================
r46: clean-clone release run of release 1.4
=====================================================================

Run r46 is a clean clone of commit e257a6c with an empty build folder. The
target ``release-test`` needs the pattern set, whose target was not yet in
that commit, so the run called the targets of its recipe in turn::

    make -j2 gds-test build/flow/results/3_place.def
    make signoff-test SIGNOFF_FLAGS="--record -j 10"
    make trial-spares-test
    make tests-test

The first line stopped at both floorplans: with ``-j2`` the flow's own make
shares the job slots and runs the floorplan's steps side by side. The
second line then built the 1.4 layout alone from its synthesis to the GDS,
and the 1.0 placement that the drop-in check reads when that check asked
for it. Synthesis gave the netlist of the working build of run r44 byte for
byte (sha256 ``5ea8f357…``), and the final DEF is that of r44
(``60f30794…``).

1. Sign-off
===========

Sign-off passed in the three modes ``func``, ``shift`` and ``capture``::

    PASS  drc          3 of 3 items passed, 4447 s
    figures: bench_block_cycles_max=2516 bench_accumulate_latency_max=20 bench_bank_latency_max=4 synth_cells=40365 ... power_mw=29.724 period_ns=9.7 setup_slack_ns=0.74905 hold_slack_ns=0.088634
    SIGNOFF PASS badlands_test: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst paths of each mode at the slow corner (setup) and the fast corner
(hold) are given below. Shift and capture share their worst paths, which
end at scan inputs and are timed in both.

=======  ======  ==========  ===============================================================================
Mode     Check   Slack (ns)  Path
=======  ======  ==========  ===============================================================================
func     setup   +0.749      ``u_estimator.stage2_y[17]`` to ``u_estimator.stage3_y[17]``
func     hold    +0.089      ``u_command.soft_count_q[3]`` to the scan input of ``u_xbar.bank4_rdata_q[9]``
shift    setup   +16.062     ``u_scan_lockup_0_1`` to the scan input of ``u_host.tx_word_q[4]`` (+10.366
                             to the scan outputs)
shift    hold    +0.089      as func
capture  setup   +16.062     as shift (+10.366 to the scan outputs)
capture  hold    +0.089      as func
=======  ======  ==========  ===============================================================================

Power on the functional workload is 29.724 mW at typical, with the memory
test idle, against the goal of 30.50 mW. The drop is 0.185% on VDD and
0.212% on VSS. DRC found no marker and LVS matched 25 of 25. The mutant
check drew anew for the patch set: 28 of 30 caught (26 by the chip bench
alone) and 17 of 20 in control logic. The bench's twelve runs took 51.1 s
of RTL simulation with the bench of commit e257a6c, under the load of the
other checks (section 3).

2. Own checks
=============

The own checks of the 1.3 base ran on the 1.4 layout after sign-off:

::

    scan-shift: PASS, chains of 3577 and 3577 flip-flops each delay the pattern by exactly their length without cell delays and with the routed delays of slow_1p08V_125C and fast_1p32V_m40C, no timing che
    x-reset: PASS, host_rx_ready, host_tx_valid, irq and scan_out[1:0] known for 4000 ns after a 200 ns reset from an all-X start, and the ID read answered
    bank-distance: PASS, bank distances from 1336 um (u_bank5) to 2005 um (u_bank2), worst setup slack 0.983 ns, worst hold slack 0.099 ns (table in runs/bank_distance_test.rst)
    host-insertion: PASS, 2.163 ns at slow_1p08V_125C against 3.5 ns, 1.337 ns to spare at every corner
    utilization: FAIL, floorplan 52.23% (40310 synthesized cells 666456 um2, 12 macros 2496636 um2, core 6055881 um2) against the specification's 52.0%, 0.23 points over; routed 56.07% (53953 cells 898881
    tm2-spacing: PASS, smallest gap 5.000 um against 5.0 um beside TopMetal2 lines wider than 5.0 um over runs of more than 50.0 um (336 pairs measured)
    clock-slew: FAIL, 2 clock tree pins over their limit, worst 0.348 ns against 0.250 ns at clkbuf_leaf_0__00838_/A (func, slow_1p08V_125C)
    check-floorplan: PASS
    drop-in: PASS, 12 macros and 478 fixed pad ring cells, 59 pins, the die and 1579 rows against /work/rel14/build/flow/results/3_place.def equal, core rows from x 380.160 to 2841.120 um, the first at y 
    spares: PASS, 1176 spare cells in 42 groups (14402.71 um2), 84 spare flip-flops on the chains, 0 used, in /work/rel14/build/test/flow/results/6_final.def
    fill-timing: PASS, wire capacitance of 54459 signal nets 555.2 pF without fill, 608.8 pF with it (+9.65%), worst setup with fill +0.611 ns (func slow), worst hold of both +0.087 ns (shift fast), shift
    port-paths: PASS, 25 ports, in func with sign-off's parasitics host link in setup +10.622 ns (host_tx_ready) and hold +0.882 ns (host_rx_data[6]), ADC setup +8.130 ns (adc_data[8]) and hold +0.470 ns 
    gate-timing: FAIL, 35 clock gates in func and shift at slow and fast, worst GATE setup +3.213 ns (u_core.u_dump.u_cell_gate.u_cell, func slow), GATE hold +0.517 ns (u_core.u_host.u_tx_fifo.g_word[13].
    test-x-reset: PASS, the planted input gave: x-reset: FAIL, the ID read after reset did not return 5200 5002 badc
    handoff-check: PASS, 13 views read back, 55 signal ports in every view

Three failed. The floorplan utilization is the open item of run r44. The
clock gate check requires the enable of every gate to be timed in func and
in shift, and the twelve read-register gates of the memory test are held
open in func by design (they close only in a scan capture), so their
enable is constant there; it is timed in shift. The
clock slew fails at one net, the host clock's from its pad to the clock
multiplexer: the tree builder put a root buffer of the smallest size
(``clkbuf_0__00838_``, ``sg13g2_buf_1``) before the leaf buffer that drives
the multiplexer, and the edge at the leaf buffer's input is 0.348 ns at the
slow corner against 0.25 ns. Sign-off's clock checks, which judge the
register clock pins at typical (81 ps worst), pass. Both stand in the
pending list.

3. Trial rewire, planted failures and the rebuild question
==========================================================

``make trial-spares-test`` rewired one logic spare of every group of the
final layout and routed the touched nets with every other net held::

    trial-spares: PASS, 42 groups each with one spare rewired and routed with every other net held, no router violation

``make tests-test`` ran the planted failure of every own check. All failed
as they must except two. The clock gate check's late case found the
planted gate and also the twelve read-register gates, which its rule fails
in func (section 2). The rebuild question's planted case wrote its log
into a folder that did not yet exist; with the folder made it failed as it
must (the rule makes it from commit e86a0f8 on)::

    test-rebuild-question: PASS, the planted input gave: rebuild-question: FAIL, make would build 49 targets of 1.4-touched, first build/test/flow/results/2_floorplan.def (scripts/test_layout.mk:46) due to build/test/synth/badlands.synth.v

After the run, make's question on the files that the run built (the 1.4
description, netlist and GDS, and the placed layout of 1.0 that the
drop-in check reads) found nothing to build (R9-1)::

    rebuild-question: PASS, make would build none of the 4 files of 1.4

The question as committed at e257a6c also asked for the layouts of 1.0 to
1.3, which this run does not build, and failed on their absence; the list
now holds the four files alone.

4. Not run or not final in this run
===================================

* ``release-test`` as one target, for the reason above.
* The bench of this commit is not the final one. Its later form waits
  through fewer expressions, ends a failed run with an error exit, and
  prints the memory test's window. Run r47 ran sign-off's function checks
  with it on the same netlists.
* The pattern set and the memory test's power ran in run r47 on the same
  layout, and the guard of the earlier layouts in run r48.
* ``signoff run --release`` was not run, though the chip bench alone now
  catches 26 of 30.
