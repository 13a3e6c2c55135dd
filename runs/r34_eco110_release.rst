..
   -----------------------------------------------------------------------------
   r34_eco110_release.rst : whole sign-off of release 2.1
   -----------------------------------------------------------------------------

=====================================================================
r34: whole sign-off of release 2.1, input hold delay on the grade
=====================================================================

Run r34 is ``make signoff-110-eco SIGNOFF_FLAGS="--record -j 10"`` on a
clean clone of commit 9c1e8e0 with an empty build folder. The make built
release 2.0 from its synthesis to the filled GDS, checked its routed and
final DEFs against run r29, ran the selection, the ECO stage and the final
steps of 2.1, then ``signoff run signoff/badlands_110_eco.toml`` with every
check at both modes and three corners, the seven own checks, the floorplan
and scan check, the clock wiring check, the timing with metal fill at the
2.1 bar, the selected ports' paths and the hand-off. The make took
90 min, of which DRC took 61. ``make tests-110-eco``, the
failing test of every one of those checks, ran on a working build whose
final DEF equals that of r34 byte for byte (``8b25919d…``), to save the
time of a second layout run.

1. Start and selection
======================

The layout of 2.0 that the make built is that of run r29::

    eco-110: start /work/rel21/build/grade_110/flow/results is release 2.0 (5_route.def and 6_final.def of run r29)

``make finish`` in the same clone then built release 1.0 beside it, and
its routed and final DEFs are those of run r17 byte for byte (``dac5f404…``
and ``60f87d73…``).

The selection (``runs/selection_110.rst``) timed the 27 inputs of 2.0 in
the shift mode at the slow and fast corners with sign-off's parasitics and
with the fill, and its report equals the committed one::

    select-inputs: 10 of 27 input ports below +0.20 ns: host_rx_data[7] -0.001, adc_ovr +0.030,
    host_rx_valid +0.035, adc_data[13] +0.057, host_rx_data[6] +0.076, adc_data[0] +0.083,
    adc_data[11] +0.122, adc_data[1] +0.154, adc_data[2] +0.168, adc_data[12] +0.179
    select-inputs: the report equals runs/selection_110.rst

2. Cells and nets changed
=========================

The stage added ten delay cells and removed the ten ``sg13g2_fill_8``
fillers under them. Each cell lies within 8 um of the register that it
feeds. The table gives the cell of each port and the hold that the stage
expected with fill at the slow corner from the layout tool's estimate.

===================  ========================  ================================  ========  ========
Port                 Cell                      Place (um)                        Register  Expected
===================  ========================  ================================  ========  ========
``host_rx_data[7]``  ``sg13g2_dlygate4sd2_1``  2643.36, 2836.89                  6.30 um   +0.264
``adc_ovr``          ``sg13g2_dlygate4sd1_1``  531.84, 1619.73                   3.97 um   +0.208
``host_rx_valid``    ``sg13g2_dlygate4sd1_1``  2683.20, 2833.11                  3.97 um   +0.261
``adc_data[13]``     ``sg13g2_dlygate4sd1_1``  552.00, 1638.63                   7.56 um   +0.212
``host_rx_data[6]``  ``sg13g2_dlygate4sd1_1``  2639.52, 2836.89                  5.22 um   +0.237
``adc_data[0]``      ``sg13g2_dlygate4sd1_1``  547.20, 1483.65                   3.85 um   +0.221
``adc_data[11]``     ``sg13g2_dlygate4sd1_1``  535.68, 1619.73                   7.56 um   +0.327
``adc_data[1]``      ``sg13g2_dlygate4sd1_1``  548.16, 1464.75                   4.14 um   +0.335
``adc_data[2]``      ``sg13g2_dlygate4sd1_1``  565.44, 1460.97                   4.14 um   +0.351
``adc_data[12]``     ``sg13g2_dlygate4sd1_1``  534.24, 1638.63                   7.74 um   +0.374
===================  ========================  ================================  ========  ========

The scratch session held 51,320 routed nets as special wiring (474,551
wires and patches, 363,593 vias) and 128 nets without wiring, and routed
the 20 split nets alone: 11,804 um of wire and 121 vias, no violation, and
7 antenna violations mended by 10 metal jumpers. The old nets from the pads
run 918 to 1,551 um, the new ones behind the cells 6 to 25 um::

    splice-wiring: 20 split nets routed anew, 51448 nets equal to the start DEF
    splice-wiring: the database's 51468 nets equal the spliced DEF
    refill: 414 windows around the wiring of 20 split nets
    refill: 521246 shapes of 2.0 kept, 32788 in the windows removed, 18364 new ones in them (9534 at their edges left out)
    splice-wiring: 20 split nets differ from the start, the other 51448 nets of the final DEF equal it

The pictures show the new cells (selected) and their nets by the ADC input
registers and by the host input registers, drawn by ``make eco-110-picture``
from the final DEF.

.. image:: r34_eco_cells_adc.png

.. image:: r34_eco_cells_host.png

3. Sign-off
===========

Every check of the sign-off command passed::

    PASS  frozen       6 of 6 items passed, 260 s
    PASS  mutants      2 of 2 items passed, 854 s
    PASS  lvs          25 of 25 items passed, 2006 s
    PASS  drc          3 of 3 items passed, 3650 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS badlands_110_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: ... power_mw=34.956 period_ns=9.09 setup_slack_ns=0.2734 hold_slack_ns=0.10335

The frozen table found no change of ports, pins, pin order, outline,
placement or clock tree against the final DEF of 2.0, and the goals were
met with 10 cells added, none removed, moved or resized, and 21 rerouted
nets, the 20 split nets and the redone fill (run r32). The mutant check
found the draw and figures of 2.0: 27 of 30 with the chip bench alone at
25 of 30 (83.3%), survivors 8, 24 and 30, and 18 of 20 in control logic.
``record`` wrote the 16 figures of ``badlands_110_eco`` to
``runs/signoff.csv``.

4. Own checks and timing with fill
==================================

Every own check and the checks of the ECO passed::

    scan-shift: PASS, chains of 3506 and 3506 flip-flops each delay the pattern by exactly their length without cell delays and with the routed delays ...
    x-reset: PASS, host_rx_ready, host_tx_valid, irq and scan_out[1:0] known for 4000 ns after a 200 ns reset from an all-X start, and the ID read answ...
    bank-distance: PASS, bank distances from 1431 um (u_bank7) to 2038 um (u_bank2), worst setup slack 0.731 ns, worst hold slack 0.117 ns (table in ru...
    host-insertion: PASS, 1.350 ns at slow_1p08V_125C against 3.5 ns, 2.150 ns to spare at every corner
    utilization: PASS, floorplan 51.93% (39169 synthesized cells 652422 um2, 12 macros 2496636 um2, core 6064149 um2) against the specification's 52.0%...
    tm2-spacing: PASS, smallest gap 5.000 um against 5.0 um beside TopMetal2 lines wider than 5.0 um over runs of more than 50.0 um (336 pairs measured)
    clock-slew: PASS, worst 0.218 ns against 0.250 ns at u_pad_adc_clk/p2c (func, slow_1p08V_125C)
    check-floorplan: PASS
    clock-wiring: PASS, 1671 clock nets (3 special), the timer's 1671 of both modes among them, with 53832 wiring segments, their pins and attributes a...
    fill-timing: PASS, wire capacitance of 51523 signal nets 525.1 pF without fill, 575.8 pF with it (+9.66%), worst setup with fill +0.168 ns (func sl...
    port-paths: PASS, 10 selected ports, least shift-mode hold with fill +0.176 ns against +0.100 ns, least setup +7.746 ns against +5.000 ns

The worst slacks of each mode and corner with and without fill are given
below in ns, from the report of ``fill-timing-110-eco``. Hold is judged as
the lower of the two extractions, and the copy without fill gives sign-off's
figures to 0.00 ps.

=====  ======  =====  =========  =======  =======  ================================================
Mode   Corner  Check  With fill  No fill  Judged   Endpoint with fill
=====  ======  =====  =========  =======  =======  ================================================
func   slow    setup  +0.168     +0.273   +0.168   ``u_core.u_estimator.stage2_x[17]``
func   slow    hold   +0.320     +0.329   +0.320   ``u_core.u_fft.twiddle_index1[4]`` (SCD)
func   fast    setup  +4.281     +4.288   +4.281   ``u_scan_lockup_1_3``
func   fast    hold   +0.110     +0.104   +0.104   ``u_core.u_dechirp.pre_sample[7]`` (SCD)
shift  slow    setup  +9.489     +9.832   +9.489   ``host_tx_data[2]``
shift  slow    hold   +0.176     +0.284   +0.176   ``u_core.u_adc.adc_ovr_q``
shift  fast    setup  +14.989    +15.110  +14.989  ``host_tx_data[2]``
shift  fast    hold   +0.107     +0.103   +0.103   ``u_core.u_host.u_tx_fifo.u_wr_gray_sync.chain[1]``
=====  ======  =====  =========  =======  =======  ================================================

5. Selected ports before and after
==================================

The table gives each selected port's worst hold in the shift mode at the
slow corner, on 2.0 (the selection) and on 2.1, without fill (sign-off's
parasitics) and with it, and its worst setup over both corners and both
extractions in each mode on 2.1, in ns (``make port-paths-110-eco``). The
pin margins of the board timing sheet follow it.

===============  ========  =============  ========  =============  ==========  ===========
Port             Hold 2.0  2.0 with fill  Hold 2.1  2.1 with fill  Setup func  Setup shift
===============  ========  =============  ========  =============  ==========  ===========
host_rx_data[7]  +0.049    -0.001         +0.567    +0.420         +11.514     +18.851
adc_ovr          +0.076    +0.030         +0.284    +0.176         +8.035      +19.011
host_rx_valid    +0.174    +0.035         +0.444    +0.336         +11.303     +18.719
adc_data[13]     +0.151    +0.057         +0.415    +0.328         +7.898      +18.964
host_rx_data[6]  +0.229    +0.076         +0.356    +0.249         +11.715     +18.961
adc_data[0]      +0.159    +0.083         +0.310    +0.234         +7.993      +19.009
adc_data[11]     +0.217    +0.122         +0.448    +0.375         +7.780      +18.922
adc_data[1]      +0.265    +0.154         +0.444    +0.348         +7.806      +18.924
adc_data[2]      +0.286    +0.168         +0.397    +0.325         +7.830      +18.944
adc_data[12]     +0.239    +0.179         +0.482    +0.408         +7.746      +18.908
===============  ========  =============  ========  =============  ==========  ===========

================================  ==============================  ==============================
Board timing sheet, margin        2.0 (r24)                       2.1 (r34)
================================  ==============================  ==============================
ADC hold                          0.51 ns (``adc_ovr``)           0.71 ns (``adc_ovr``)
ADC setup                         7.81 ns                         7.81 ns
Host link in, hold                1.56 ns (``host_rx_data[7]``)   1.86 ns (``host_rx_data[6]``)
Host link in, setup               9.97 ns                         9.97 ns
Other inputs in shift, hold       0.06 ns (``host_rx_data[7]``)   0.29 ns (``adc_ovr``)
================================  ==============================  ==============================

6. Worst paths
==============

The worst paths of sign-off at the slow corner are those of 2.0 but for the
shift-mode hold, which moves from ``host_rx_data[7]`` (+0.049 ns) to the
delayed ``adc_ovr``. Sign-off's items::

    setup/func/slow_1p08V_125C  | 0.2734 ns, u_core.u_estimator.stage1_y[17]$_DFF_PN0_/Q to u_core.u_estimator.stage2_x[17]$_DFF_PN0_/D
    hold/func/fast_1p32V_m40C   | 0.10379 ns, u_core.u_dump.data_q[9]$_DFFE_PN0P_/Q to u_core.u_xbar.dump_rdata[14]$_DFFE_PN0P_/SCD
    hold/shift/slow_1p08V_125C  | 0.28414 ns, adc_ovr to u_core.u_adc.adc_ovr_q$_DFF_PN0_/D
    hold/shift/fast_1p32V_m40C  | 0.10335 ns, u_core.u_host.u_tx_fifo.wr_gray[1]$_DFF_PN0_/Q to u_core.u_host.u_tx_fifo.u_wr_gray_sync.chain[1]$_DFF_PN0_/D

The functional setup path ends at 10.738 ns against 11.011 ns required,
+0.2734 ns as in 2.0. The data of the shift-mode hold path at the slow
corner, from sign-off's report::

         2  194.7150    0.3215    0.2181    2.2181 ^ adc_ovr (in)
         1  154.8959    0.4332    0.2466    2.4647 ^ u_pad_adc_ovr/p2c (sg13g2_IOPadIn)
         1    3.8567    0.0430    0.3503    2.8149 ^ eco2_hold_adc_ovr/X (sg13g2_dlygate4sd1_1)
                        0.0433    0.0003    2.8152 ^ u_core.u_adc.adc_ovr_q$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                  -0.2344    2.5310   library hold time
                                             0.2841   slack (MET)

The delay cell adds 0.350 ns, but its sharp output edge raises the
register's library hold time from -0.334 ns in 2.0 to -0.234 ns, which
takes back 0.100 ns.

7. Not checked
==============

- ``signoff run --release`` was not run on 2.1. The chip bench figure is
  that of 2.0 (25 of 30), on which run r25 failed the release bars.
- The failing tests of the checks ran on a working build with the same
  final DEF, not on the build of r34.
- The fill timing grounds the fill, times the slow and fast corners only,
  and has no crosstalk or slew and load limits with fill.
- Sign-off's extraction does not see the fill, so every sign-off slack is
  without it.
