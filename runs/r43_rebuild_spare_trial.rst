..
   -----------------------------------------------------------------------------
   r43_rebuild_spare_trial.rst : the rebuild after r41 and the spare trial
   -----------------------------------------------------------------------------

=======================================================================
r43: the rebuild after run r41, and a trial rewire of every spare group
=======================================================================

Run r43 answers the two findings of the 1.3 hand-off review: the second make
after run r41 that built the base and 1.3 again with equal DEFs (R9-1), and
the tie input of group 37 that the router could not reach past a held clock
leaf (R9-2). It read the logs and the build of r41, laid out trial layouts
of the 1.2 and 1.4 netlists in a scratch build, and changed no file that
builds releases 1.0 to 1.3.

1. The rebuild after r41
========================

Run r41 ran in a clone of 63ee2f8 with the corrections uncommitted. The
clone was then brought to 7683609, which also brought the late-trigger bench
of run r39 (``tb/badlands_tb.sv``) and the rule of 31f32cc that renews every
patched copy when a released RTL, bench or model file changes. The second
make (``make tests-metal test-metal-guard``) began with the copies of 1.2,
synthesized 1.2 again, and rebuilt the base from its floorplan, 1.3 from its
rewiring and 1.2 from its floorplan, not the base's final stage alone as the
record of r41 says::

    rm -rf .../build/lp/src                       (lp-sources)
    SYNTH_TOP=badlands ... SYNTH_OUT=.../build/lp/synth ...      (synthesis of 1.2)
    rm -rf .../build/spare/flow                   (floorplan of the base)
    rm -rf .../build/metal_eco/src                (metal-sources)
    rm -rf .../build/metal_eco/results .../build/metal_eco/flow
    rm -rf .../build/lp/flow                      (test-metal-guard, the 1.2 layout)

The same chain comes back on a copy of r41's build with its time stamps and
a clone of 7683609 whose files are older than the build. ``make -q`` on the
two GDS files, the 1.0 placement and both design descriptions exits 0, and
with the bench file taken as changed (``make -n --trace -W
tb/badlands_tb.sv``) make gives::

    scripts/lp.mk:32: update target 'build/lp/design.json' due to: tb/badlands_tb.sv
    scripts/lp.mk:55: update target 'build/lp/synth/badlands.synth.v' due to: build/lp/design.json
    scripts/spare.mk:40: update target 'build/spare/flow/results/2_floorplan.def' due to: build/lp/synth/badlands.synth.v
    ...
    scripts/metal_function.mk:27: update target 'build/metal_eco/design.json' due to: tb/badlands_tb.sv
    scripts/metal_eco.mk:30: update target 'build/metal_eco/synth/badlands.synth.v' due to: build/metal_eco/design.json

The prerequisite that moved was the bench file. Its content changed, but the
bench does not enter synthesis, so the netlists and every layout after them
came out the same. Each netlist of a patched copy took the copies' design
description as its prerequisite, and that description is renewed by any
bench or model change. Releases 1.1, 2.0 and 2.1 had the same chain.

The netlists of 1.1, 2.0, 1.2 and 1.3, the trial synthesis of 1.2 and the
input selection of 2.1 now take the released RTL, the patches that change
it and the file list (``PATCHED_RTL``), with the copies as an order-only
prerequisite. No recipe and no result changed. With the fix, the same
question gives::

    scripts/lp.mk:32: update target 'build/lp/design.json' due to: tb/badlands_tb.sv
    scripts/metal_function.mk:27: update target 'build/metal_eco/design.json' due to: tb/badlands_tb.sv
    scripts/eco.mk:31: update target 'build/eco/design.json' due to: tb/badlands_tb.sv
    scripts/grade_110.mk:25: update target 'build/grade_110/design.json' due to: build/eco/design.json

and an RTL file taken as changed still rebuilds the netlists and layouts.
``make rebuild-question-metal`` passes on the copy of r41's build (13
files), and ``make test-rebuild-question-test`` fails as it must with the
spare insertion script taken as changed, naming ``3_place.def`` of the base
and nine targets after it. The netlist rule of 1.4 takes the same form once
it names ``PATCHED_RTL``.

2. Group 37 of the 1.3 base
===========================

In the base's final DEF the AND-OR spare of group 37 stands at (1769.76,
1863.54) FN, and its input ``B1`` has a single Metal2 track over it, x =
1771.20 um. The tree builder put the leaf buffer of the command unit's
chirp registers, ``clkbuf_leaf_4__00774_``, into the group's row at (1773.60,
1867.32), between ``spare_37_buf4`` and ``spare_37_flop0``, which it pushed
aside, and the leaf runs down that track over the spare::

    - clknet_leaf_4__00774_ ( clkbuf_leaf_4__00774_ X ) ... + USE CLOCK
      NEW Metal2 ( 1771200 1861860 ) ( * 1865640 )

The base routed clean because the group's one tie net reached ``B1`` on
Metal1 from the via of ``A1`` (``NEW Metal1 ( 1770720 1865220 ) ( 1771200 *
)``). When an ECO takes ``A1`` and ``A2`` off the tie, the tie must reach
``B1`` alone, and the held leaf closes its only track. The spare flip-flops'
own leaf (``clknet_leaf_282__00786_``, two sinks) lies 22 um away and plays
no part here. The same thing can happen with any held net: a shared tie lets
the router reach an input through its neighbour and give the input's own
track away.

The trial (``make trial-spares-spare``) rewires the AND-OR spare of every
group in a scratch copy of the routed database: its first input takes the
output of the group's first inverter, its second that of the second inverter
(``TRIAL_INPUT=spare``) or the nearest flip-flop output (``signal``), its
third stays tied, and its output drives the first input of the group's NAND.
The touched nets are routed with every other net held, as the 1.3 ECO stage
routes them. Group 37 fails as the cause predicts, with the short of run
r40::

    violation type: Short
        srcs: net:clknet_leaf_4__00774_ net:spare_37_lo
        bbox = (1771.1000, 1865.0750) - (1771.3000, 1865.3650) on Layer Metal2

and twelve other groups fail at spare pins in the same way, four of them at
tied inputs that a signal net's track covers (10, 24, 31, 40) and others at
open outputs (26, 39).

3. Spare plan of 1.4
====================

The plan of 1.4 (``flow/test/spares.mk``) keeps the groups, their places and
kinds, and changes three things:

- every input of a spare has a low tie of its own, so that an input that an
  ECO moves takes over the way in that its tie leaves, and a tied neighbour
  keeps its wiring and is never routed again;
- each group's logic spares and ties stand in one fixed block of three rows
  (19.68 um wide) on legal sites within 60 um of the group's place, each
  spare after its own ties, so that neither legalization nor the tree's
  buffers break the group up; the blocks are placed cells again after
  routing, since the drop-in check takes fixed cells for the pad ring;
- Metal2 over every open spare output is kept free while the base is routed
  and opened again before the routed database is written; the spare
  flip-flops are held after the tree, since the repair after it resized one
  of them to ``sg13g2_sdfrbpq_2`` in a trial layout.

The trial gave the following router violations, each after a held route of
126 to 172 nets.

========================================  =======  ======  ===============  =============
Layout                                    Plan     Input   Violations       Groups failing
========================================  =======  ======  ===============  =============
1.3 base (r41)                            1.3      spare   21               13 of 42
1.3 base (r41)                            1.3      signal  22               13 of 42
1.2 netlist, ``make spare-plan-trial``    1.4      spare   0                0 of 42
1.2 netlist, ``make spare-plan-trial``    1.4      signal  0                0 of 42
1.4 netlist, trial layout                 1.3      spare   14               12 of 42
1.4 netlist, trial layout                 1.4      spare   0                0 of 42
1.4 netlist, trial layout                 1.4      signal  0                0 of 42
========================================  =======  ======  ===============  =============

A first layout of the plan on the 1.2 netlist, before the flip-flops were
held after the tree, left one violation with ``TRIAL_INPUT=signal``, at a pin
of an ordinary flip-flop (``field_q[64]``) on the flip-flop output that group
33 joined and the trial routes whole: a limit of the held route of a net
that an ECO reads, not of the spares. It did not come back on the final
plan.

The 1.4 trial layouts used the netlist and settings of the 1.4 layout work
at the time (the 1.3 base's settings with the capture hold step), in a
scratch clone. The 1.4 base of that work, laid out with the 1.3 plan, gave
14 violations in 12 of its 43 groups, two of them at a held clock leaf
(groups 04 and 38), as group 37 of the 1.3 base. On the 1.4 trial layout
with the new plan the spare check passes (1,176 cells in 42 groups, 84
flip-flops on the chains) once the settings give the 42 groups of that
placement, and the drop-in check on the final DEF passes. The reset check
passes on the 1.4 RTL with its ID 0xBADC5003 and fails against 0xBADC5002
(``make test-x-reset-id-test``).

============================  ==========  ==========
Spares                        1.3 plan    1.4 plan
============================  ==========  ==========
Cells in 42 groups            504         1,176
Tie cells                     84          756
Area                          9,526 um2   14,403 um2
============================  ==========  ==========

4. Power and drop of the memory test
====================================

``make power-mbist-test`` ran once on the 1.4 trial layout with
``MEMORY_TEST_RUN=+test=host MEMORY_TEST_FROM=0 MEMORY_TEST_TO=20000``, as a
probe of the configuration. Sign-off took the named run in place of the
workload, and the first attempt failed because a tie net and its tie cell
had one name in the final netlist, which the plan now avoids. The second
failed in the run itself, since the bench of 1.3 that the copies held reads
the ID of 1.3::

    error run: the workload +test=host fails on the final netlist: BENCH FAIL first read after rst_n returned badc5003 (at 797.9 ns)

No power or drop of the memory test is measured yet. It needs the bench run
that executes the memory test and its window in that run.

5. Not run
==========

No sign-off ran on a trial layout but the probe above, so the timing and
power of the new plan are not measured; its ties do not switch and its
flip-flops are those of the 1.3 plan. The 1.4 base with the new plan is not
yet built by the layout of 1.4, whose settings must include
``flow/test/spares.mk``, list ``SPARE_PLAN_FILES`` among the prerequisites of
its placement, and give the group count of its own placement. The hand-off,
fill timing, port path and gate timing checks of 1.4 were not run here.
