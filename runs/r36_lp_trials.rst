..
   -----------------------------------------------------------------------------
   r36_lp_trials.rst : layout trials of release 1.2
   -----------------------------------------------------------------------------

=====================================================================
r36: layout trials of release 1.2
=====================================================================

Run r36 took release 1.2 from its first layout to the settings of the
release run, in working builds at commits 5f60848 to 7a6c657. Each trial was
laid out from synthesis to the final DEF with ``make finish-lp`` (about
three minutes on four threads) and judged by sign-off's power and slack
checks alone (``signoff run ... --only power,slack`` with its own
``--out``, about five minutes). The configuration of those probes was the
1.1 configuration pointed at the files of ``build/lp``, since
``signoff/badlands_lp.toml`` came later. Power is at the typical corner on
sign-off's workload (71,290 core cycles), slacks are sign-off's worst.

1. Trials
=========

The table gives each trial against release 1.1 (run r19 layout, renewed by
``make power-breakdown``).

=====  ==========================================  =========  ======  ==========  =============  ===========  ===========
Trial  Change                                      Power mW   Clock   Sequential  Combinational  Setup func   Hold worst
=====  ==========================================  =========  ======  ==========  =============  ===========  ===========
1.1    release layout                              33.893     6.173   16.734      2.891          +0.382       +0.087
base   1.1 RTL, 1.2 flow on the 1.0 floorplan      34.008     6.268   16.750      2.927          +1.178       +0.082
g1     patch set with 19 gates                     29.515     5.166   13.380      2.909          +1.192       +0.053
e1     g1, clock trunks on Metal4 and Metal5       29.411     5.070   13.364      2.909          +1.227       +0.073
e2     g1, power recovery on all spare slack       29.494     5.163   13.377      2.892          +0.746       +0.035
       above 0.8 ns
g2     e1, shift-mode input hold margin 0.20 ns    29.414     5.068   13.365      2.912          +1.257       +0.088
e3     g2, flow hold margin 0.05 ns                29.368     5.043   13.354      2.901          +1.189       +0.070
=====  ==========================================  =========  ======  ==========  =============  ===========  ===========

The layout flow alone gave no saving: the 1.1 netlist on the 1.2 flow drew
34.008 mW, 0.115 mW above 1.1. The gates took 4.49 mW off it, of which 3.37
mW lie in the registers behind them and 1.10 mW in the clock tree, whose
leaves behind the gates now switch only when a gate opens. By unit, the
sweep control fell from 1.60 to 0.45 mW, the command processor from 1.17 to
0.15 mW, the host link from 1.26 to 0.41 mW and the plane dump from 0.38 to
0.05 mW. Every other unit stayed within 0.03 mW.

Clock trunks on Metal4 and Metal5 (``set_routing_layers -clock``) took 0.10
mW more off the clock power. The trunk nets reach no register pin, so the
leaves stay on the signal layers. Metal5 has 0.086 fF/um against 0.166 to
0.183 fF/um on Metal2 to Metal4 by the platform's layer figures.

Power recovery on spare slack (``repair_timing -recover_power 100`` with a
0.8 ns margin after the tree's timing repair) sized 887 cells down and 193
up, saved 0.017 mW of combinational power and gave away 0.45 ns of setup
slack. The logic that it sizes draws 2.9 mW in all, most of it in wires and
pins that sizing does not change. It is not taken.

A flow hold margin of 0.05 ns in place of 0.1 ns (trial e3) inserted 28
hold buffers fewer (2,492 and 30 against 2,520 and 22) and drew 0.04 mW
less, within the spread of the trials. Hold buffers and delay cells draw
about 0.12 mW in all. The release keeps the 0.1 ns of releases 1.0 and 1.1,
which the fill check needs beside the 50 ps of the constraints.

2. Shift-mode input hold
========================

Metal fill loads the long clock path from the ``core_clk`` pad more than
the short data path from an input pad, and took up to 0.17 ns of shift-mode
input hold on the grade (run r32). Trial g2 therefore repairs the input
ports in the shift mode against a tester hold 0.20 ns earlier than the
constraints' 2.0 ns, on top of the flow's 0.1 ns hold margin. The repair
found 5 input endpoints below that target and inserted 22 delay cells.

3. Gate placement and fanout
============================

The placer put each new gate beside its registers: the distance from a gate
to the centre of the registers behind it is 2 to 11 um for the sixteen FIFO
word gates, 8.5 um for the plane dump's gate, 11.3 um for the command
processor's and 41.3 um for the sweep control's (trial g1, final DEF). Each
gate drives one buffer of its own subtree, which the tree builder added.

4. Mutants of the new draw
==========================

The patch set changes the RTL, so the mutant draw of 1.2 is new.
``signoff run signoff/badlands_lp.toml --only mutants`` (415 s) caught 26
of 30 (86.7%) with every bench and 18 of 20 in control. The chip bench alone
catches 25 of 30 (83.3%), below the 26 that ``--release`` needs, so the
release bars are not run on 1.2. The survivors are 8 (``phase_update`` never
reset), 20 (the ADC clock multiplexer's functional input inverted), 24 (the
bank read timer also restarted by a write) and 30 (``next_in_plane`` never
reset), the same kinds as in the draws of 1.1 and 2.0.

5. Whole sign-off of trial g2
=============================

Trial g2 has the settings of the release run. ``signoff run
signoff/badlands_lp.toml -j 8`` on it (62 min, DRC 3,673 s) passed 29
checks and failed only ``record``, since ``runs/signoff.csv`` had no row for
``badlands_lp`` before a run with ``--record``::

    PASS  drc          3 of 3 items passed, 3673 s
    PASS  lvs          25 of 25 items passed, 1960 s
    PASS  power        5 of 5 items passed, 402 s
    PASS  gatesim      24 of 24 items passed, 643 s
    ERROR record       0 of 1 items passed, 0 s
    figures: ... power_mw=29.414 period_ns=9.7 setup_slack_ns=1.2575 hold_slack_ns=0.087564 ...

The own checks of 1.1 on the g2 layout all passed: clock slew 0.225 ns at
``u_pad_adc_clk/p2c`` against 0.25 ns, host clock insertion 1.579 ns against
3.5 ns, bank distances 1,387 to 1,998 um with +1.288 ns setup and +0.122 ns
hold, floorplan utilization 51.99%, and the scan shift, X-reset and
TopMetal2 spacing checks. So did the floorplan, drop-in and clock gate
timing checks (every gate's enable at least +3.653 ns setup and +0.512 ns
hold).

6. Clock slew and host insertion of the trial trees
===================================================

The own clock-slew and host insertion checks ran on the tree of each trial
whose layout was kept. Trial e1 has the tree of g2, since g2 changes only
the shift-mode repair after the tree, and the layout of e2, which was not
taken, was overwritten before the checks ran.

=====  ====================================  ===============
Trial  Clock slew (limit 0.25 ns)            Host insertion
=====  ====================================  ===============
base   0.208 ns, ``adc_clk`` pad             1.444 ns
g1     0.205 ns, ``host_clk`` pad            1.318 ns
g2     0.225 ns, ``adc_clk`` pad             1.579 ns
e3     0.224 ns, ``adc_clk`` pad             1.604 ns
=====  ====================================  ===============

The trunks on Metal4 and Metal5 raise the worst clock slew from 0.205 to
0.225 ns at the ``adc_clk`` pad and the host insertion from 1.318 to 1.579
ns, both within their limits.
