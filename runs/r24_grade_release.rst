..
   -----------------------------------------------------------------------------
   r24_grade_release.rst : whole sign-off of the 110 MHz grade, release 2.0
   -----------------------------------------------------------------------------

=====================================================================
r24: whole sign-off of the 110 MHz grade, release 2.0
=====================================================================

Run r24 is ``make signoff-110 SIGNOFF_FLAGS="--record -j 10"`` on a clean
clone of commit 4e64954 with an empty build folder and an empty home folder,
with the locked limits beside it. The make applied the patches of ``eco/``,
synthesized the patched copies with the released settings, built the
grade's layout from its floorplan to the filled GDS with seal ring on four
threads, ran ``signoff run signoff/badlands_110.toml`` and then the seven own
checks and the floorplan check on the grade's layout. It took 72 min, of
which DRC took 59. ``make test-own-checks-110``,
``test-check-floorplan-110``, ``handoff-110``, ``test-handoff-check-110``,
``fill-extraction-110``, ``power-sources-110``, ``stage-report-110`` (on the
final database) and ``doc/layout_110.png`` followed on the same build. The
routed and final DEFs are equal byte for byte to those of run r23, built on
the development tree from the same layout inputs.

1. Result
=========

::

    PASS  mutants      2 of 2 items passed, 848 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
    PASS  lvs          25 of 25 items passed, 1916 s
    PASS  drc          3 of 3 items passed, 3517 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS badlands_110: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check of the sign-off command passed, with the goal ``period_ns`` at
most 9.09 met at 9.09. ``record`` wrote the 16 figures of ``badlands_110``
to ``runs/signoff.csv`` beside those of 1.0 and 1.1. The seven own checks,
the floorplan check and each planted failure passed, and the hand-off views
were read back (``handoff-check: PASS, 13 views read back, 55 signal ports in
every view``).

::

    scan-shift: PASS, chains of 3506 and 3506 flip-flops each delay the pattern by exactly their length ...
    x-reset: PASS, host_rx_ready, host_tx_valid, irq and scan_out[1:0] known for 4000 ns after a 200 ns reset ...
    bank-distance: PASS, bank distances from 1431 um (u_bank7) to 2038 um (u_bank2), worst setup slack 0.731 ns, worst hold slack 0.117 ns
    host-insertion: PASS, 1.350 ns at slow_1p08V_125C against 3.5 ns, 2.150 ns to spare at every corner
    utilization: PASS, floorplan 51.93% (39169 synthesized cells 652422 um2, 12 macros 2496636 um2, core 6064149 um2) ...
    tm2-spacing: PASS, smallest gap 5.000 um against 5.0 um beside TopMetal2 lines wider than 5.0 um ...
    clock-slew: PASS, worst 0.218 ns against 0.250 ns at u_pad_adc_clk/p2c (func, slow_1p08V_125C)
    check-floorplan: PASS
    fill-extraction: 554034 fill shapes change no parasitic, the planted wire does

2. Before and after
===================

The table compares release 1.1 (the release run r21, equal to r19) with
release 2.0. Slacks are sign-off's worst of each mode and corner.

=================================  ========================  ========================
Figure                             1.1 (r21)                 2.0 (r24)
=================================  ========================  ========================
Core clock period                  9.7 ns                    9.09 ns
Setup, func, slow                  +0.382 ns                 +0.273 ns
Setup, func, typical / fast        +3.816 / +4.558 ns        +3.515 / +4.288 ns
Hold, func, slow / typ / fast      +0.327 / +0.189 / +0.087  +0.329 / +0.194 / +0.104
Setup, shift, slow                 +10.442 ns                +9.832 ns
Hold, shift, slow / typ / fast     +0.126 / +0.178 / +0.087  +0.049 / +0.194 / +0.103
Bank setup slack, slow             +0.424 to +0.845 ns       +0.731 to +0.821 ns
Bank farthest connection           1,387 to 2,071 um         1,431 to 2,038 um
Read register to its pin           up to 500 um              at most 43.1 um
Core                               2,460.96 x 2,460.78 um    2,464.32 x 2,460.78 um
Floorplan utilization              52.00% (1.0 floorplan)    51.93%
Cells after routing                50,871                    50,668
Wire length                        3,550,700 um              3,419,219 um
Static IR drop, VDD / VSS          0.198% / 0.248%           0.207% / 0.248%
Power at the workload              33.89 mW                  34.95 mW
DRC markers, LVS                   0, 25 of 25               0, 25 of 25
=================================  ========================  ========================

The grade's repair against 9.09 ns sized up part of the estimator's CORDIC
stage, which stays the worst path: its worst path now has 10 cells at drive
2 and 36 at drive 1, against 3 and 41 in 1.1, over 48 stages. The bank
reads, the second path class of 1.1, keep +0.73 ns since their registers
moved to the pins. Power rose by 3.1% for a clock 6.7% faster, since the macros and
pads, 8.1 mW of the 35 mW, do not follow the core clock alone.

3. Worst paths
==============

The excerpts below are cut by ``scripts/path_excerpt.py`` from the timing
reports of this run. No bank read path is among the five worst of
``core_clk`` that the report lists.

Worst setup path of each clock, func, slow_1p08V_125C:

::

    group core_clk: u_core.u_estimator.stage1_y[17]$_DFF_PN0_ -> u_core.u_estimator.stage2_x[17]$_DFF_PN0_
      launch clock at u_core.u_estimator.stage1_y[17]$_DFF_PN0_/CLK: 2.776 ns
      +0.355 ns  u_core.u_estimator.stage1_y[17]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
      +0.351 ns  _35571_/X (sg13g2_a21o_2)
      +0.303 ns  _54624_/Y (sg13g2_a21oi_1)
      +0.295 ns  _54920_/Y (sg13g2_a21oi_1)
      48 stages, arrival 10.7378 ns, required 11.0112 ns
      library setup time -0.3450 ns
      clock uncertainty -0.2910 ns
      slack 0.2734 (MET)

    group adc_clk: u_core.u_adc.adc_data_q[12]$_DFF_PN0_ -> u_scan_lockup_1_4
      launch clock at u_core.u_adc.adc_data_q[12]$_DFF_PN0_/CLK: 1.289 ns
      +0.448 ns  u_core.u_adc.adc_data_q[12]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
      +0.002 ns  u_scan_lockup_1_4/D (sg13g2_dllrq_1)
      2 stages, arrival 1.7385 ns, required 9.1213 ns
      clock uncertainty -0.4690 ns
      slack 7.3828 (MET)

    group host_clk: u_core.u_host.tx_word_q[2]$_DFFE_PN0P_ -> host_tx_data[2]
      launch clock at u_core.u_host.tx_word_q[2]$_DFFE_PN0P_/CLK: 1.268 ns
      +0.780 ns  u_core.u_host.tx_word_q[2]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
      +0.635 ns  rebuffer12795/X (sg13g2_buf_2)
      +4.789 ns  u_pad_host_tx_data_2/pad (sg13g2_IOPadOut16mA)
      +0.000 ns  host_tx_data[2] (out)
      4 stages, arrival 7.4716 ns, required 12.8000 ns
      clock uncertainty -1.2000 ns
      slack 5.3284 (MET)

Worst reported setup path to bank[0-7]_rdata_q, func, slow_1p08V_125C:

No path of the report ends there (it lists the worst five of each group).

Worst hold path, func, fast_1p32V_m40C:

::

    group core_clk: u_core.u_dump.data_q[9]$_DFFE_PN0P_ -> u_core.u_xbar.dump_rdata[14]$_DFFE_PN0P_
      launch clock at u_core.u_dump.data_q[9]$_DFFE_PN0P_/CLK: 1.009 ns
      +0.138 ns  u_core.u_dump.data_q[9]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
      +0.000 ns  u_core.u_xbar.dump_rdata[14]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)
      2 stages, arrival 1.1471 ns, required 1.0433 ns
      library hold time -0.0911 ns
      clock uncertainty 0.0500 ns
      slack 0.1038 (MET)

Worst hold path, shift, fast_1p32V_m40C:

::

    group core_clk: u_core.u_host.u_tx_fifo.wr_gray[1]$_DFF_PN0_ -> u_core.u_host.u_tx_fifo.u_wr_gray_sync.chain[1]$_DFF_PN0_
      launch clock at u_core.u_host.u_tx_fifo.wr_gray[1]$_DFF_PN0_/CLK: 0.959 ns
      +0.142 ns  u_core.u_host.u_tx_fifo.wr_gray[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
      +0.001 ns  u_core.u_host.u_tx_fifo.u_wr_gray_sync.chain[1]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
      2 stages, arrival 1.1025 ns, required 0.9992 ns
      library hold time -0.0934 ns
      clock uncertainty 0.0500 ns
      slack 0.1034 (MET)

Worst hold path, shift, slow_1p08V_125C, the least hold slack of any mode and corner:

::

    group core_clk: host_rx_data[7] -> u_core.u_host.rx_byte_q[7]$_DFF_PN0_
      +0.218 ns  host_rx_data[7] (in)
      +0.214 ns  u_pad_host_rx_data_7/p2c (sg13g2_IOPadIn)
      +0.053 ns  u_core.u_host.rx_byte_q[7]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
      3 stages, arrival 2.4859 ns, required 2.4373 ns
      library hold time -0.3220 ns
      clock uncertainty 0.0500 ns
      slack 0.0486 (MET)

The worst bank read path, from ``make stage-report-110`` on the final
database with global-route parasitics (not sign-off's extraction), shows the
register taking its data straight from the macro pin::

    u_core.u_xbar.u_bank4.u_macro/A_CLK                 launch clock 2.841 ns
      +7.689 ns  A_DOUT[49] (RM_IHPSG13_1P_1024x64_c2_bm_bist)
      +0.000 ns  u_core.u_xbar.bank4_rdata_q[49]$_DFF_PN0_/D (sg13g2_sdfrbpq_2)
    capture clock 2.523 ns, clock reconvergence pessimism 0.290 ns
    library setup time -0.319 ns, clock uncertainty -0.291 ns
    slack 0.761 (MET)

4. Not run
==========

``signoff run --release`` on this build is run r25.
