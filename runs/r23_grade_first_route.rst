..
   -----------------------------------------------------------------------------
   r23_grade_first_route.rst : first routed layout of the 110 MHz grade
   -----------------------------------------------------------------------------

==================================================================
r23: first routed layout of the 110 MHz grade
==================================================================

Run r23 is ``make gds-110`` on the placement of run r22 that moves the read
registers (commit a2bb284), on four threads, followed by partial sign-off
runs, the own checks and the hand-off on the same build. Detailed routing,
finishing and the GDS with its fill took 6 min from the global route. The
layout inputs did not change after a2bb284, and the closing run r24 built
the same routed and final DEFs from a clean clone.

1. Timing
=========

``signoff run signoff/badlands_110.toml --only slack,electrical,clocks,sdc``
passed every item on the first routed layout::

    PASS  electrical   19 of 19 items passed, 99 s
    PASS  slack        39 of 39 items passed, 99 s
    PASS  clocks       16 of 16 items passed, 150 s
    PASS  sdc          22 of 22 items passed, 150 s
    figures: period_ns=9.09 setup_slack_ns=0.2734 hold_slack_ns=0.048641

The worst setup path is the drift estimator's CORDIC stage
(``stage1_y[17]`` to ``stage2_x[17]``, 48 stages, +0.273 ns). The bank reads
keep +0.731 to +0.821 ns, since each read register now takes its data
straight from the macro pin with no buffer between. The least hold slack,
+0.049 ns, is the shift mode's input hold at ``host_rx_data[7]`` at the slow
corner, where the tester's 2.0 ns minimum input delay meets the whole
``core_clk`` tree of the test mode (2.71 ns to that register). Every
functional hold path keeps +0.104 ns or more. No path failed, so no ECO stage
was written for the routed database.

2. Layout checks
================

``signoff run ... --only drc,lvs,antenna,routing -j 4`` passed ``antenna``,
``routing`` and ``lvs`` (25 of 25 items). Its DRC was stopped by hand after
76 min, to leave the cores to run r24, with the density, front-end and
well decks and five of the six extra rule decks finished without a marker,
and the back-end deck with the 913 bond pad markers that sign-off does not
count. The whole DRC is judged in run r24.

3. Own checks and hand-off
==========================

The seven own checks passed on the grade's layout, and each of their planted
failures failed as required (``make own-checks-110``,
``make test-own-checks-110``). The floorplan check and its turned bank test
passed on the placed layout, and ``make handoff-110`` built the 13 views and
read them back.

::

    scan-shift: PASS, chains of 3506 and 3506 flip-flops each delay the pattern by exactly their length ...
    bank-distance: PASS, bank distances from 1431 um (u_bank7) to 2038 um (u_bank2), worst setup slack 0.731 ns, worst hold slack 0.117 ns
    host-insertion: PASS, 1.350 ns at slow_1p08V_125C against 3.5 ns, 2.150 ns to spare at every corner
    utilization: PASS, floorplan 51.93% ... routed 55.37% (50668 cells 860878 um2), not a limit
    clock-slew: PASS, worst 0.218 ns against 0.250 ns at u_pad_adc_clk/p2c (func, slow_1p08V_125C)
    tm2-spacing: PASS, smallest gap 5.000 um against 5.0 um ...

4. Fill and extraction
======================

``make fill-extraction-110`` extracted the final DEF with its 554,034 fill
shapes and without them, and the two sets of parasitics were equal but for
the date line, while the copy with one Metal3 segment 20 um longer differed
in 10,431 lines. The extraction that sign-off runs therefore does not see
the router's fill in the database, and the grade keeps the fill method of
release 1.0 (physical design description, section 9).
