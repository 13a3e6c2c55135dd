..
   -----------------------------------------------------------------------------
   r21_release11_bars.rst : release bars of 1.1 from a clean checkout
   -----------------------------------------------------------------------------

==================================================================
r21: release bars of release 1.1 from a clean checkout
==================================================================

Run r21 is ``make signoff-eco SIGNOFF_FLAGS="--release -j 8"`` on a clean
clone of commit 902ae27, with an empty build folder and an empty home
folder. That commit holds the grade's constraints, settings, make targets
and sign-off configuration, and no file that builds release 1.0 or 1.1 has
changed since (``git diff --name-only 902ae27`` lists only the grade's files,
run records and documents). The make built the layout of 1.0 from its
synthesis to the filled GDS, the patched copies and their synthesis, the
ECO stage and its final database and GDS, ran ``signoff run
signoff/badlands_eco1.toml --release`` and then the seven own checks on the
ECO layout. It took 61 min, of which DRC took 44.

1. Result
=========

::

    FAIL  mutants      1 of 2 items passed, 1093 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  lvs          25 of 25 items passed, 2133 s
    PASS  drc          3 of 3 items passed, 2637 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL badlands_eco1 (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

At the release bars every check passed but ``mutants``. DRC passed without
the kit's extra rules, which sign-off leaves out at a release of over
10,000 cells (this record did not keep the note that says so, which run
r25 shows). A release counts
only the chip bench, which caught 25 of the 30 mutants of the draw over all
modules against a bar of 85%. The gate monitor bench, which also catches
mutants 19 and 23, counts only outside a release. The survivors are those of
run r19 (8, 19, 23, 24 and 30 of the whole draw, 91 and 108 of the control
draw). Every figure that ``record`` compares lay within 2% of the row of
``badlands_eco1`` in ``runs/signoff.csv``, which the run left unchanged:
setup slack +0.382 ns, hold slack +0.087 ns, power 33.893 mW, 39,224
synthesized cells. The seven own checks passed on the ECO layout with the
figures of r19.

The routed and final DEFs of 1.0 that the make built are equal to those of
run r17 byte for byte::

    dac5f4045ec407e2934e8310a1ce78f25dff8db57fcde7ddbf5c8223145e11ea  build/flow/results/5_route.def
    60f87d73b6dc71224bd58d06b0c6772a5bcf8acba04b20a502d25a4ccab8ad39  build/flow/results/6_final.def

2. Worst paths
==============

The excerpts below are cut by ``scripts/path_excerpt.py`` from the timing
reports of this run, with the worst reported path into a bank read register
beside the worst of each clock. They are the paths of release 1.0, which the
ECO did not touch.

Worst setup path of each clock, func, slow_1p08V_125C:

::

    group core_clk: u_core.u_estimator.stage2_x[17]$_DFF_PN0_ -> u_core.u_estimator.stage3_y[17]$_DFF_PN0_
      launch clock at u_core.u_estimator.stage2_x[17]$_DFF_PN0_/CLK: 2.623 ns
      +0.502 ns  u_core.u_estimator.stage2_x[17]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
      +0.400 ns  _54758_/Y (sg13g2_xnor2_1)
      +0.363 ns  _54759_/Y (sg13g2_xnor2_1)
      +0.330 ns  _54761_/X (sg13g2_or2_1)
      42 stages, arrival 11.0819 ns, required 11.4642 ns
      library setup time -0.3532 ns
      clock uncertainty -0.2910 ns
      slack 0.3823 (MET)

    group adc_clk: u_core.u_adc.adc_data_q[11]$_DFF_PN0_ -> u_scan_lockup_1_4
      launch clock at u_core.u_adc.adc_data_q[11]$_DFF_PN0_/CLK: 1.280 ns
      +0.498 ns  u_core.u_adc.adc_data_q[11]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
      +0.001 ns  u_scan_lockup_1_4/D (sg13g2_dllrq_1)
      2 stages, arrival 1.7793 ns, required 9.1438 ns
      clock uncertainty -0.4690 ns
      slack 7.3645 (MET)

    group host_clk: u_core.u_host.tx_word_q[4]$_DFFE_PN0P_ -> host_tx_data[4]
      launch clock at u_core.u_host.tx_word_q[4]$_DFFE_PN0P_/CLK: 1.386 ns
      +0.801 ns  u_core.u_host.tx_word_q[4]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
      +4.878 ns  u_pad_host_tx_data_4/pad (sg13g2_IOPadOut16mA)
      +0.000 ns  host_tx_data[4] (out)
      3 stages, arrival 7.0663 ns, required 12.8000 ns
      clock uncertainty -1.2000 ns
      slack 5.7337 (MET)

Worst reported setup path to bank[0-7]_rdata_q, func, slow_1p08V_125C:

::

    group core_clk: u_core.u_xbar.u_bank1.u_macro -> u_core.u_xbar.bank1_rdata_q[42]$_DFF_PN0_
      launch clock at u_core.u_xbar.u_bank1.u_macro/A_CLK: 2.609 ns
      +7.684 ns  u_core.u_xbar.u_bank1.u_macro/A_DOUT[42] (RM_IHPSG13_1P_1024x64_c2_bm_bist)
      +0.554 ns  max_cap11333/X (sg13g2_buf_2)
      +0.146 ns  u_core.u_xbar.bank1_rdata_q[42]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
      3 stages, arrival 10.9929 ns, required 11.4165 ns
      library setup time -0.5175 ns
      clock uncertainty -0.2910 ns
      slack 0.4236 (MET)

Worst hold path, func, fast_1p32V_m40C, the least hold slack of any mode and corner:

::

    group core_clk: u_core.u_estimator.stage1_x[1]$_DFF_PN0_ -> u_core.u_fft.tag8[9]$_DFF_PN0_
      launch clock at u_core.u_estimator.stage1_x[1]$_DFF_PN0_/CLK: 0.926 ns
      +0.139 ns  u_core.u_estimator.stage1_x[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
      +0.043 ns  hold15264/X (sg13g2_buf_1)
      +0.000 ns  u_core.u_fft.tag8[9]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
      3 stages, arrival 1.1086 ns, required 1.0213 ns
      library hold time -0.0895 ns
      clock uncertainty 0.0500 ns
      slack 0.0873 (MET)

Worst hold path, shift, fast_1p32V_m40C:

::

    group core_clk: u_core.u_estimator.stage1_x[1]$_DFF_PN0_ -> u_core.u_fft.tag8[9]$_DFF_PN0_
      launch clock at u_core.u_estimator.stage1_x[1]$_DFF_PN0_/CLK: 0.926 ns
      +0.139 ns  u_core.u_estimator.stage1_x[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
      +0.043 ns  hold15264/X (sg13g2_buf_1)
      +0.000 ns  u_core.u_fft.tag8[9]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
      3 stages, arrival 1.1086 ns, required 1.0213 ns
      library hold time -0.0895 ns
      clock uncertainty 0.0500 ns
      slack 0.0873 (MET)

3. Not run
==========

The hand-off views of 1.1 were not built again in this run.
