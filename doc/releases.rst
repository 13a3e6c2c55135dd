..
   -----------------------------------------------------------------------------
   releases.rst : figures and open items of each release
   -----------------------------------------------------------------------------

=========================
Badlands-CSP releases
=========================

1. Design
=========

Badlands-CSP is released as layouts of one flat chip, ``badlands``, in IHP
SG13G2, and every release keeps the ports, pads, package, bonding, supplies
and modes of the first. Release 1.0 is the chip of the specification with
``core_clk`` at 9.7 ns (103 MHz). Release 1.1 adds an interrupt enable for
each error source by a functional ECO on the routed database of 1.0.
Release 2.0 is a speed grade of 1.1 on a new layout, with ``core_clk`` at
9.09 ns (110 MHz) in the functional mode. Release 2.1 is the layout of 2.0
with hold delay added on the input paths that are short in the shift mode,
by an ECO on the routed database of 2.0. Release 1.2 is the function of 1.1
at 9.7 ns with 19 more clock gates in the RTL, on a new layout of the 1.0
floorplan, and draws 13% less power on sign-off's workload. Release 1.3 has
two layouts: a base, which is the 1.2 netlist laid out anew with 42 groups
of spare cells, and the base with a change of function (the arm clears
``DONE``, and ``ID`` counts the metal revision) made in the metal and via
layers alone. Release 1.4 is the function of 1.3 with a memory test of the
twelve SRAMs that the host starts, on a new layout of the 1.0 floorplan
with spare cells, and comes with a stuck-at scan pattern set of its final
netlist and the timing of the capture cycle.

The table below gives the sign-off configuration, make target and runs of
each release. A release's figures are those of its sign-off run unless a row
names another run.

========  ================  ===================================  ========================  ============  ============
Release   ``core_clk``      Sign-off configuration               Make target               Sign-off run  Release bars
========  ================  ===================================  ========================  ============  ============
1.0       9.7 ns, 103 MHz   ``signoff/badlands.toml``            ``make signoff``          r17, b2083d7  r30
1.1       9.7 ns, 103 MHz   ``signoff/badlands_eco1.toml``       ``make signoff-eco``      r19, b896d92  r21
2.0       9.09 ns, 110 MHz  ``signoff/badlands_110.toml``        ``make signoff-110``      r24, 4e64954  r25
2.1       9.09 ns, 110 MHz  ``signoff/badlands_110_eco.toml``    ``make signoff-110-eco``  r34, 9c1e8e0  not run
1.2       9.7 ns, 103 MHz   ``signoff/badlands_lp.toml``         ``make signoff-lp``       r37, 7a6c657  r42, b09ebeb
1.3 base  9.7 ns, 103 MHz   ``signoff/badlands_spare.toml``      ``make signoff-spare``    r41, 63ee2f8  not run
1.3       9.7 ns, 103 MHz   ``signoff/badlands_metal_eco.toml``  ``make signoff-metal``    r41, 63ee2f8  r42, 24e479d
1.4       9.7 ns, 103 MHz   ``signoff/badlands_test.toml``       ``make release-test``     r51, 7c40078  not run
========  ================  ===================================  ========================  ============  ============

Every release has the twelve SRAMs and 75 pads of the specification. LVS
compares them with the netlist in each sign-off run, and the floorplan check
counts the pads on each side of the ECO layout (run r19) and of the grade's
layout (run r24).

Every release is signed off (``SIGNOFF PASS``) in its run. At ``signoff run
--release`` 1.0, 1.1 and 2.0 each fail on one item alone, the chip bench's
mutant score (section 9), and 2.1 has the same score and was not run there.
With the late triggers of run r39 the chip bench catches 26 of 30 of the
draws of 1.2 and 1.3, and releases 1.2 and 1.3 passed the release bars in
run r42. The 1.3 base carries the draw of 1.2 and was not run there. Sign-off's
extraction does not see the metal fill, and timed with its fill release 2.0
misses the shift-mode input hold by 1 ps (section 10), which release 2.1
closes.

Run r29 rebuilt all three layouts from a clean clone of commit 807d5ad. The
1.0 DEFs are equal to those of r17, and sign-off's slacks equal those of
r17, r19 and r24. The figures of timing with fill, of the release bars of
1.0 and of the survivors come from runs r27 to r30 at commits 807d5ad and
ceb3175.

2. Release 1.0
==============

2.1 Sign-off
------------

Release 1.0 is signed off by run r17, which is ``make signoff
SIGNOFF_FLAGS="--record -j 12"`` on a clean clone of commit b2083d7. It ran
synthesis, the layout flow to the filled GDS with seal ring, ``signoff run``
with every check, and the seven own checks. The own checks ran at commit
a1a343a, whose change is the scan shift check's count of output port wires
(the project's sign-off checks, section 2.1). The hand-off views were built
by ``make handoff`` on the same build. Run r20 signed 1.0 off again at
commit b896d92, with its ``record`` check within 2% of r17.

The picture shows the cell density of the routed chip of run r16, whose
cells and wires run r17 repeats. Release 1.1 adds 17 cells beside the
command processor, too few to show. The colours give the density of
standard cells in squares of 25 um, and the labelled blocks are the SRAMs.
The eight banks stand in two columns that run north from the south edge of
the core, banks 0 to 3 just west of its middle and banks 4 to 7 along its
east edge, with the crossbar in the spine between the columns. The
transform RAM pairs lie along the north edge from the north-west corner to
above the spine, the front end in the west column and the host link in the
north-east corner beside the ``host_clk`` pad.

.. image:: layout.png

2.2 Figures
-----------

The table gives each target of the specification against its measured
value and the check that measured it. The figures come from run r17 unless
a row names another run. The board timing margins come from the hand-off
sheet of run r17, which equals that of run r16.

.. list-table::
   :header-rows: 1
   :widths: 18 28 36 18

   * - Target
     - Specification
     - Measured
     - Source
   * - Core clock, setup
     - 9.7 ns at slow, 1.08 V, 125 C, 5% OCV, 3% uncertainty
     - +0.382 ns worst slack
     - sign-off ``slack``
   * - Hold, both modes
     - no violation at slow, typical and fast
     - +0.087 ns worst slack (fast)
     - sign-off ``slack``
   * - Shift mode
     - 25 MHz, every domain on ``core_clk``
     - +10.44 ns setup (an output), +0.087 ns hold
     - sign-off ``slack``
   * - Timing with metal fill
     - no violation in either mode at slow and fast, with the fill of the
       DEF and of the GDS step
     - met in run r29: setup func slow +0.239 ns (``bank1_rdata_q[42]``),
       shift-mode hold +0.054 ns at slow (``host_rx_data[7]``), hold func
       fast +0.084 ns. Sign-off's extraction sees no fill.
     - own check ``fill-timing``, the project's sign-off checks, section 4.4
   * - Host link budgets
     - 26.0 ns in and out, 2 ns input hold, 10 pF
     - met. At the pins 10.34 ns setup and 1.43 ns hold margin in, 5.75 ns
       out.
     - sign-off ``slack``, board timing sheet
   * - ADC budget
     - 6.2 ns max, 1.0 ns min input delay
     - met, with 8.19 ns setup and 0.48 ns hold margin
     - sign-off ``slack``, board timing sheet
   * - Host clock insertion
     - at most 3.5 ns from the pad
     - 1.512 ns at slow
     - own check ``host-insertion``
   * - Block retirement
     - at most 3,000 core cycles
     - 2,516 cycles
     - bench ``workload``
   * - Accumulation latency
     - at most 24 cycles, the same for every bank
     - 20 cycles, every bank read at 4
     - bench ``workload``
   * - Bank paths
     - distance and slack per bank
     - 1,387 to 2,071 um, worst setup +0.424 ns, hold +0.114 ns
     - own check ``bank-distance``, ``runs/bank_distance.rst``
   * - Static IR drop
     - at most 3% per rail
     - 0.198% on VDD (2.37 mV), 0.248% on VSS (2.98 mV), fed at the twelve
       pad straps
     - sign-off ``ir``
   * - Utilization
     - 52% at RTL freeze, on the floorplan
     - 51.99% (55.44% routed, not a limit)
     - own check ``utilization``
   * - Clock-path slew
     - 0.25 ns in both modes
     - 0.204 ns worst, slow corner
     - own check ``clock-slew``
   * - TopMetal2 spacing
     - 5 um beside lines over 5 um wide
     - 5.000 um smallest
     - own check ``tm2-spacing``
   * - DRC
     - no violation
     - 0 markers, every density rule met
     - sign-off ``drc``
   * - LVS
     - clean
     - 25 of 25 items, 241,168 instances
     - sign-off ``lvs``
   * - Mutants
     - 26 of 30, 14 of 20 in control logic
     - 27 of 30, 18 of 20 (chip bench alone 25 of 30)
     - sign-off ``mutants``
   * - Release bars
     - ``signoff run --release`` passes
     - **missed** in run r30 on mutants alone (section 9). DRC there ran
       without the kit's extra rules.
     - sign-off ``--release``, the verification plan, section 4.3
   * - Coverage
     - 90% of lines and branches
     - 99.26% and 98.69%
     - sign-off ``coverage``
   * - Power
     - none. Workload at typical, an estimate.
     - 33.87 mW
     - sign-off ``power``
   * - Cells
     - about 31,000 planned
     - 39,169 synthesized, 50,854 after routing
     - sign-off ``size``, ``placement``

3. Release 1.1
==============

3.1 Change and sign-off
-----------------------

Release 1.1 adds one function to 1.0, an interrupt enable for each error
source of ``STATUS`` in ``CONTROL[6:3]`` (``ERROR_IRQ_ENABLE``), by a
functional ECO on the routed database of 1.0. The released RTL, bench and
model stay as they are. The patches in ``eco/`` are applied to copies in
the build folder, and a scripted stage inserts the 17 new cells into the
routed database of 1.0 without moving any of its cells (the physical design
description, section 10, and run records r18 and r19).

Run r19 is ``make signoff-eco SIGNOFF_FLAGS="--record -j 10"`` on a clean
clone of commit b896d92. It built the whole 1.0 layout and the ECO stage,
and ran ``signoff run signoff/badlands_eco1.toml`` with every check at both
modes and three corners, its frozen table and goals, and the seven own
checks on the ECO layout. Run r21 repeated it with ``--release`` from a
clean clone of commit 902ae27, after the grade's files had landed, and
every check passed but the mutant release bar. Run r26 repeated it without
``--release`` from a clean clone of commit 05f8fa5, with the whole grade
in, and ended ``SIGNOFF PASS`` with every own check passing. The 1.0 layout
that both built is equal to that of run r17 byte for byte.

3.2 Figures
-----------

The table gives the ECO's own bounds and what changed from 1.0, from run
r19. Every other figure of the table in section 2.2 is the same in r19, to
the figure given there, except where this table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 18 28 36 18

   * - Item
     - Bound or target
     - Measured (r19)
     - Source
   * - Cells added
     - at most 17, the cells of the change
     - 17
     - sign-off ``goals``, ``frozen``
   * - Cells removed, moved, resized
     - none
     - 0, 0, 0
     - sign-off ``goals``, ``frozen``
   * - Nets rerouted
     - at most 100
     - 84 (17 new, 24 with a changed pin, 43 moved by the router)
     - sign-off ``goals``
   * - Frozen 1.0 layout
     - ports, pins, pin order, outline, placement, clock tree
     - unchanged, but for the four new clock sinks
     - sign-off ``frozen``
   * - New clock sinks
     - each on a leaf with fewer than eight sinks
     - leaves of 6, 7, 7 and 8 sinks after, no buffer added
     - ECO report
   * - Scan
     - the four registers stitched, two per chain
     - 3,506 and 3,506 flip-flops, all stitched, shift hold +0.087 ns
     - floorplan check on the ECO layout, own check ``scan-shift``,
       sign-off ``slack``
   * - Equivalence
     - final netlist equal to the patched RTL and its synthesis
     - proved (138 compare points of the RTL check rest on random runs)
     - sign-off ``equiv``, ``rtl``
   * - Error interrupt
     - interface specification, section 3.1
     - 12 of 12 bench runs pass, new cases in four of them
     - sign-off ``bench``
   * - Setup, hold
     - as 1.0
     - +0.382 ns, +0.087 ns
     - sign-off ``slack``
   * - Timing with metal fill (run r29)
     - no violation in either mode at slow and fast
     - met. Setup func slow +0.239 ns (a bank read), shift-mode input hold
       +0.054 ns at slow, hold func fast +0.084 ns.
     - own check ``fill-timing-eco``
   * - Static IR drop
     - at most 3% per rail
     - 0.198% VDD, 0.248% VSS
     - sign-off ``ir``
   * - DRC, LVS
     - clean
     - 0 markers, 25 of 25 items
     - sign-off ``drc``, ``lvs``
   * - Utilization
     - 52% on the floorplan of 1.0
     - 52.00% with the patched synthesis (55.45% after the ECO, not a limit)
     - own check ``utilization``
   * - Power
     - none, an estimate
     - 33.89 mW
     - sign-off ``power``
   * - Cells
     -
     - 39,224 synthesized, 50,871 after the ECO
     - sign-off ``size``, ``placement``
   * - Release bars
     - ``signoff run --release`` passes
     - **missed** in run r21 on mutants alone (section 9). DRC there ran
       without the kit's extra rules.
     - sign-off ``--release``, the verification plan, section 4.3

4. Release 2.0
==============

4.1 Change and sign-off
-----------------------

Release 2.0 is the function of release 1.1 on a new layout with
``core_clk`` at 9.09 ns in the functional mode, closed by physical design
alone. The patched copies of 1.1 are synthesized with the released
settings, so the netlist equals that of 1.1, and laid out from the start
with the grade's own settings (``flow/grade_110/config.mk``, which includes
the settings of 1.0), hooks, constraints (``constraints/badlands_110_*.sdc``),
design description and build folder (the physical design description,
section 11). The floorplan takes the widest core of 651 rows that the die
allows and stops above 52%, and the 64 read registers of each bank are
moved under the macro pins that they sample.

Run r24 is ``make signoff-110 SIGNOFF_FLAGS="--record -j 10"`` on a clean
clone of commit 4e64954. It ran synthesis, the grade's layout to the filled
GDS with seal ring, ``signoff run signoff/badlands_110.toml`` with every
check at both modes and three corners and its goal of ``period_ns`` at most
9.09, and the seven own checks and the floorplan check on the grade's
layout. The timing was met on the first routed layout (run r23), so no ECO
stage was needed on the routed database.

The picture shows the routed layout of release 2.0 (run r24, drawn by
``make doc/layout_110.png``). The bands along the pin edge of every bank are
its 64 read registers, each under the macro pin that it samples.

.. image:: layout_110.png

4.2 Figures
-----------

The table gives each target of the grade against its measured value, from
run r24 unless a row names another run. The board timing margins come from
the grade's hand-off sheet of run r24 (the integration notes, section 10).

.. list-table::
   :header-rows: 1
   :widths: 18 28 36 18

   * - Target
     - Specification
     - Measured (r24)
     - Source
   * - Core clock
     - 9.09 ns at slow, 1.08 V, 125 C, 5% OCV, 0.291 ns setup uncertainty
     - ``period_ns`` 9.09, goal met
     - sign-off ``sdc``, ``goals``
   * - Setup, func
     - no violation
     - +0.273 ns slow, +3.515 ns typical, +4.288 ns fast
     - sign-off ``slack``
   * - Hold, func
     - no violation
     - +0.329 ns slow, +0.194 ns typical, +0.104 ns fast
     - sign-off ``slack``
   * - Shift mode
     - 25 MHz, no violation
     - setup +9.832 ns slow, +13.317 ns typical, +15.110 ns fast. Hold
       +0.049 ns slow (an input port), +0.194 ns typical, +0.103 ns fast.
     - sign-off ``slack``
   * - Timing with metal fill (run r29)
     - no violation in either mode at slow and fast, with the fill of the
       DEF and of the GDS step
     - **missed**. Shift-mode hold from ``host_rx_data[7]`` at slow is
       -0.001 ns (+0.049 ns without fill). Setup func slow +0.168 ns, hold
       func fast +0.104 ns, bank reads +0.719 ns, ``irq`` +0.453 ns.
       Grounded fill overstates the added load, so the miss is likely
       smaller.
     - own check ``fill-timing-110``, the project's sign-off checks,
       section 4.4
   * - Worst setup path
     -
     - drift estimator CORDIC stage, ``stage1_y[17]`` to ``stage2_x[17]``,
       48 stages
     - run record r24
   * - Host link budgets
     - 26.0 ns in and out, 2 ns input hold, 10 pF
     - met. At the pins 9.97 ns setup and 1.56 ns hold margin in, 5.34 ns
       out.
     - sign-off ``slack``, board timing sheet
   * - ADC budget
     - 6.2 ns max, 1.0 ns min input delay
     - met, with 7.81 ns setup and 0.51 ns hold margin
     - sign-off ``slack``, board timing sheet
   * - Bank paths
     - distance and slack per bank
     - 1,431 to 2,038 um, worst setup +0.731 ns, hold +0.117 ns
     - own check ``bank-distance``, ``runs/bank_distance_110.rst``
   * - Read registers
     - in the bank's channel, within about 100 um of the pins
     - all 512 in their channels, at most 43.1 um from their pins
     - ``make stage-report-110``
   * - Utilization
     - 52% on the floorplan
     - 51.93% on the widest 651-row core, 2,464.32 x 2,460.78 um (55.37%
       routed, not a limit)
     - own check ``utilization``
   * - Host clock insertion
     - at most 3.5 ns
     - 1.350 ns at slow
     - own check ``host-insertion``
   * - Clock-path slew
     - 0.25 ns
     - 0.218 ns worst, slow
     - own check ``clock-slew``
   * - TopMetal2 spacing
     - 5 um beside lines over 5 um wide
     - 5.000 um smallest
     - own check ``tm2-spacing``
   * - Block retirement, latency
     - 3,000 cycles, 24 cycles
     - 2,516 cycles, 20 cycles, every bank at 4
     - bench ``workload`` at 9.09 ns
   * - Static IR drop
     - at most 3% per rail
     - 0.207% on VDD, 0.248% on VSS
     - sign-off ``ir``
   * - Power
     - none. Workload at typical, an estimate.
     - 34.95 mW (33.89 mW in 1.1 at 9.7 ns)
     - sign-off ``power``
   * - Cells
     -
     - 39,224 synthesized, 50,668 after routing
     - sign-off ``size``, ``placement``
   * - DRC, LVS
     - clean
     - 0 markers, every density rule met, 25 of 25 items
     - sign-off ``drc``, ``lvs``
   * - Mutants, coverage
     - 26 of 30, 90%
     - 27 of 30, 18 of 20, 99.26% and 98.69%
     - sign-off ``mutants``, ``coverage``
   * - Release bars
     - ``signoff run --release`` passes
     - **missed** in run r25 on mutants alone (section 9). DRC there ran
       without the kit's extra rules.
     - sign-off ``--release``, the verification plan, section 4.3

5. Release 2.1
==============

5.1 Change and sign-off
-----------------------

Release 2.1 is the layout of 2.0 with a delay cell on ten input data paths
that are short of hold in the shift mode, to close the miss of 2.0 with
metal fill (section 10). In the shift mode every domain runs from the
``core_clk`` pad, so the host and ADC input registers are clocked through
the whole core tree and a clock multiplexer while their data runs a short
wire from the pad. The fill delays that clock by 0.18 to 0.22 ns at the
slow corner and the data far less.

A scripted ECO stage on the routed database of 2.0 (the physical design
description, section 12) checks that the routed and final DEFs of 2.0 equal
those of run r29, selects every input whose shift-mode hold to a register
is below +0.20 ns at slow or fast with sign-off's parasitics or with the
fill (ten ports, ``runs/selection_110.rst``), and puts one delay cell on
each, within 8 um of its register. Only the twenty split nets are routed,
with every other net held, and the router's fill is redone in windows
around them. No cell of 2.0 moves or changes size, and every net but the
split nets keeps its wiring, the clock nets included. The netlist stays
equivalent to the patched RTL of 1.1.

Run r34 is ``make signoff-110-eco SIGNOFF_FLAGS="--record -j 10"`` on a
clean clone of commit 9c1e8e0. It built 2.0, ran the selection and the ECO
stage, ``signoff run signoff/badlands_110_eco.toml`` with every check at
both modes and three corners, its ``[frozen]`` table on the final DEF of
2.0 and its goals, then the seven own checks, the floorplan and scan check,
the clock wiring check, ``fill-timing`` with the 2.1 bar of +0.10 ns on
shift-mode input hold, the selected ports' paths and the hand-off. The
first release run, r33, failed DRC on the global Activ density, since fill
outside the core widened the fill cell that the GDS step keeps free of
Activ. Release 2.1 is run r34.

The picture shows the routed layout of release 2.1 (run r34, drawn by
``make doc/layout_110_eco.png``).

.. image:: layout_110_eco.png

5.2 Figures
-----------

The table gives each target against its measured value in run r34. Every
figure that the table does not list is that of release 2.0 (section 4.2),
since the change moves no cell and no other wire.

.. list-table::
   :header-rows: 1
   :widths: 18 28 36 18

   * - Target
     - Specification
     - Measured (r34)
     - Source
   * - Change
     - at most two cells and two rerouted nets a selected port, no cell
       removed, moved or resized
     - 10 cells added, 0 removed, moved or resized; 20 split nets rerouted,
       counted by sign-off as 21 with the redone fill
     - sign-off ``frozen``, ``goals``
   * - Setup, func
     - no violation
     - +0.273 ns slow, +3.515 ns typical, +4.288 ns fast (as 2.0)
     - sign-off ``slack``
   * - Hold
     - no violation
     - func +0.329 ns slow, +0.104 ns fast. Shift +0.284 ns slow (was
       +0.049 ns), +0.194 ns typical, +0.103 ns fast
     - sign-off ``slack``
   * - Timing with metal fill
     - no violation, and shift-mode input hold at least +0.10 ns at slow
       and fast
     - met. Shift-mode input hold +0.176 ns at slow (``adc_ovr``), setup
       func slow +0.168 ns, every slack positive
     - own check ``fill-timing-110-eco``
   * - Changed paths
     - setup at least 5 ns in both modes
     - at least +7.746 ns func and +18.719 ns shift, hold with fill at
       least +0.176 ns
     - ``make port-paths-110-eco``
   * - Host link, ADC budgets
     - as 2.0
     - met. Hold margin at the pins 1.86 ns host and 0.71 ns ADC, setup
       margin 9.97 ns and 7.81 ns as in 2.0
     - board timing sheet, the integration notes, section 11
   * - Clock wiring
     - every clock net as in 2.0
     - 1,671 clock nets and 53,832 segments equal
     - own check ``clock-wiring-110-eco``
   * - Equivalence
     - final netlist equal to the patched RTL of 1.1
     - proved
     - sign-off ``equiv``, ``rtl``
   * - DRC, LVS
     - clean
     - 0 markers, every density rule met, 25 of 25 items
     - sign-off ``drc``, ``lvs``
   * - Power, IR drop
     - none, 3%
     - 34.96 mW, 0.248% worst rail
     - sign-off ``power``, ``ir``
   * - Mutants, coverage
     - 26 of 30, 90%
     - 27 of 30, 18 of 20, 99.26% and 98.69%, the draw of 1.1 and 2.0
     - sign-off ``mutants``, ``coverage``
   * - Release bars
     - ``signoff run --release`` passes
     - not run. The chip bench alone catches 25 of 30 of the same draw and
       survivors as in 2.0 (run r25 failed on that alone), so the run would
       end as r25 did.
     - sign-off ``mutants`` note in run r34

6. Release 1.2
==============

6.1 Change and sign-off
-----------------------

Release 1.2 is the function of release 1.1 at 9.7 ns with less power, as a
drop-in part: the die, pad ring, pad order, bonding map, package, macros,
port budgets, modes and clocks are those of 1.1. Release 1.1 draws 33.89 mW
on sign-off's workload at the typical corner. The power breakdown of 1.1
(``make power-breakdown``, ``runs/power_breakdown_11.rst``) puts 16.73 mW in
the registers, of which an estimated 14.03 mW lies in their clock pins, and
6.17 mW in the clock tree. 1,524 register bits of the core clock load only
on a shared enable (99 groups) on an ungated clock, and their gating could
reach about 140% of the 3.39 mW that the target asks, with about 40% more
from the tree's leaves behind them. Sizing on spare slack was bounded at
0.1 mW.

A synthesis trial with clock gate inference (``make synth-lp-trial``)
gated no register bit, since the register policy that the RTL check needs
keeps the enable multiplexer of every kept register. The gates therefore
stand in the RTL, in the 1.2 patch set ``eco_lp/``, applied after the
patches of ``eco/``: 19 ``clock_gate`` instances on 860 register bits of the
command processor, the sweep control, the plane dump and the outbound FIFO
(the physical design description, section 13). Each takes the test enable
of the three gates of 1.0, and beside each an assertion requires it to be
open whenever a register behind it loads in 1.1. The transform RAMs' input
registers, which the breakdown also ranks high, stay ungated as the clock
plan requires.

The layout is built anew on the floorplan of 1.0 with the settings of
``flow/lp``: the core of 1.0 given in sites and rows, clock trunks on
Metal4 and Metal5, and a shift-mode input hold repair with 0.20 ns beyond
the flow's margin for the fill bar. Run r36 judged each idea at the final
DEF with sign-off's power check, and took the gates (4.49 mW) and the clock
layers (0.10 mW). Power recovery on spare setup slack saved 0.017 mW for
0.45 ns of setup slack and a smaller hold margin 0.04 mW, and neither is
taken.

Run r37 is ``make signoff-lp SIGNOFF_FLAGS="--record -j 10"`` on a clean
clone of commit 7a6c657, with ``make lp-guard`` beside it in the same
clone. It built 1.2 from RTL to GDS, ran ``signoff run
signoff/badlands_lp.toml`` with every check at both modes and three corners
and the goals of 1.0 with the power goal, then the seven own checks of 1.1,
the floorplan and scan check, the drop-in check against the placed
floorplan of 1.0, ``fill-timing-lp`` with the bar of +0.10 ns on shift-mode
input hold, the port paths, the clock gates' enable timing and the hand-off
views. The guard rebuilt releases 1.0, 1.1, 2.0 and 2.1 in the same clone
and found their DEFs equal to those of runs r17, r19 (as checksummed in run
r29), r29 and r34.

The picture shows the routed layout of release 1.2 (run r37, drawn by
``make doc/layout_lp.png``).

.. image:: layout_lp.png

6.2 Figures
-----------

The table gives each target against its measured value in run r37 and,
where it helps, that of release 1.1. The comparison of power by class and
unit, clock trees, gates, cells and slacks is ``runs/power_compare_12.rst``
(``make power-compare-lp``).

.. list-table::
   :header-rows: 1
   :widths: 18 28 36 18

   * - Target
     - Specification
     - Measured (r37)
     - Source
   * - Power
     - at most 30.50 mW on sign-off's workload at the typical corner, 10%
       below 1.1
     - 29.41 mW (1.1: 33.89 mW). Clock 5.07 mW, sequential 13.37 mW,
       combinational 2.91 mW, macros 5.25 mW, pads 2.81 mW
     - sign-off ``power``, ``goals``
   * - Setup, func
     - no violation
     - +1.257 ns slow, +4.297 ns typical, +4.574 ns fast
     - sign-off ``slack``
   * - Hold
     - no violation
     - func +0.327 ns slow, +0.088 ns fast. Shift +0.270 ns slow,
       +0.172 ns typical, +0.088 ns fast
     - sign-off ``slack``
   * - Timing with metal fill
     - no violation, and shift-mode input hold at least +0.10 ns at slow
       and fast
     - met. Shift-mode input hold +0.153 ns (``adc_data[6]``), setup func
       slow +1.081 ns, worst hold +0.064 ns (shift, fast)
     - own check ``fill-timing-lp``
   * - Clock gates
     - enable timed against the clock pin in both modes
     - 22 gates, every enable at least +3.653 ns setup and +0.512 ns hold
     - own check ``gate-timing-lp``
   * - Host link, ADC budgets
     - as 1.1
     - met. Setup margin 10.41 ns host and 8.33 ns ADC, hold margin 1.35 ns
       host and 0.39 ns ADC
     - board timing sheet, the integration notes, section 12
   * - Host clock insertion, clock slew
     - at most 3.5 ns, 0.25 ns
     - 1.579 ns, 0.225 ns at the ``adc_clk`` pad
     - own checks ``host-insertion``, ``clock-slew``
   * - Floorplan
     - die, pads, core and macros of 1.0, utilization reported against the
       die
     - equal to 1.0. 51.99% of the core, 0.01 points below 52% since the
       core of 1.0 was snapped to whole rows and sites for the netlist of
       1.0, which is 156 um2 larger than that of 1.2
     - own checks ``drop-in``, ``utilization``
   * - Cycles, bank distances
     - a block within 3,000 cycles, latency at most 24 and equal for every
       bank
     - 2,516 cycles, 20 cycles with every bank at 4. Banks 1,387 to 1,998 um
       from the crossbar, +1.288 ns setup, +0.122 ns hold
     - sign-off ``goals``, own check ``bank-distance``
   * - Equivalence
     - final netlist equal to the 1.2 RTL
     - proved, with sign-off's note on 141 compare points of the
       estimator's stage 4 as in every release
     - sign-off ``equiv``, ``rtl``
   * - DRC, LVS, IR drop
     - clean, 3%
     - 0 markers, 25 of 25 items, 0.168% VDD and 0.210% VSS
     - sign-off ``drc``, ``lvs``, ``ir``
   * - Mutants, coverage
     - 26 of 30, 90%
     - 26 of 30, 18 of 20 of the new draw, 99.30% and 98.80%
     - sign-off ``mutants``, ``coverage``
   * - Release bars
     - ``signoff run --release`` passes
     - not run in r37, where the chip bench alone caught 25 of 30 of the
       new draw. Passed in run r42 (``SIGNOFF PASS``, 30 checks), with the
       late triggers of run r39 and 26 of 30 by the chip bench
     - ``signoff run --release`` in run r42
   * - Released layouts
     - the DEFs of 1.0, 1.1, 2.0 and 2.1 unchanged
     - equal to runs r17, r19, r29 and r34 in the same clone
     - ``make lp-guard`` in run r37

7. Release 1.3
==============

7.1 Change and sign-off
-----------------------

Release 1.3 gives the 103 MHz part a base that a later change can reach in
the metal and via layers alone, and makes one such change. It has two
layouts, each with its own sign-off configuration, and both are drop-in
parts of 1.0 as 1.2 is.

The base (level ``badlands_spare``, ``signoff/badlands_spare.toml``, ``make
signoff-spare``) is the netlist of release 1.2, unchanged, laid out anew
with the settings of 1.2 and 42 spare groups of twelve cells placed after
global placement: 33 on a grid of 250 um tiles over the standard cells and
three by each control unit, with their flip-flops clocked, reset and
stitched into the chains as ordinary registers (the physical design
document, section 14). Its function, bench and mutant draw are those of
1.2.

Release 1.3 (level ``badlands_metal_eco``, ``signoff/badlands_metal_eco.toml``,
``make signoff-metal``) is the base with the function of the patch set
``eco_metal/``: a write of ``CONTROL`` with ``ARM`` set clears ``STATUS.DONE``,
and with it an interrupt that ``DONE`` holds, and wins over any ``DONE`` that
the ending integration still has on its way, and ``ID`` reads 0xBADC5002
(the interface specification, sections 3.2 and 4). The ECO stage
(``make eco-metal``, the physical design document, section 15) rewires 13
spares of six groups on the base's routed database, routes the 34 touched
nets with every other net held and redoes the fill around them. No cell is
added, removed, moved or resized, and the masks outside the metal, via and
metal fill layers equal those of the base.

Run r41 is ``make signoff-metal-eco SIGNOFF_FLAGS="--record -j 10"`` on a
clean clone of commit 63ee2f8 with an empty build, with ``make
metal-guard`` beside it in the same clone. It built the base and 1.3 from
RTL, signed off the base and ran every own check of 1.2 on it with the
drop-in check on its final DEF and the spare check, then signed off 1.3 and
ran the same checks with the clock wiring check against the base, the spare
check with the ECO's list of used spares and the mask comparison. The guard
found the DEFs of 1.0, 1.1, 1.2, 2.0 and 2.1 equal to those of runs r17,
r19, r37, r29 and r34. The layouts of r41 equal those of the working build
of run r40 and of the clone of run r42, DEF for DEF.

The chip bench gained triggers in the second half of the ADC period after
commit 63ee2f8 (run r39). Run r42, on a clean clone of commit b09ebeb,
renewed the bench, gate-level simulation, coverage and mutant checks of
both 1.3 layouts with that bench, ran ``signoff run --release`` on release
1.2, and, brought to commit 24e479d for the sign-off rows of r41, on
release 1.3. Both passed.

The picture shows the routed layout of release 1.3 (run r41, drawn by
``make doc/layout_metal.png``), with a yellow cross on each spare group whose
spares are all tied and a magenta one on each group with a spare in use.

.. image:: layout_metal.png

7.2 Figures
-----------

The table gives each target against its measured value in run r41 for the
base and for 1.3, and the bench figures of run r42 where the bench changed.
Power is at the typical corner on sign-off's workload, timing at the slow
corner with 5% OCV unless marked.

.. list-table::
   :header-rows: 1
   :widths: 18 24 24 24 10

   * - Target
     - Specification
     - Base (r41)
     - 1.3 (r41)
     - Source
   * - Power
     - at most 30.50 mW
     - 29.415 mW, of which 0.080 mW in the 504 spare cells (0.080 mW in
       the 84 spare flip-flops' clock pins). 1.2: 29.414 mW
     - 29.418 mW
     - sign-off ``power``, ``make spare-power-spare``
   * - Setup, func
     - no violation
     - +1.229 ns slow, +4.345 ns typical, +4.584 ns fast
     - +1.229 ns slow, +4.345 ns typical, +4.584 ns fast
     - sign-off ``slack``
   * - Hold
     - no violation
     - func +0.289 ns slow, +0.089 ns fast. Shift +0.289 ns slow,
       +0.089 ns fast
     - func +0.251 ns slow, +0.089 ns fast. Shift +0.251 ns slow,
       +0.089 ns fast
     - sign-off ``slack``
   * - Timing with metal fill
     - no violation, shift-mode input hold at least +0.10 ns at slow and
       fast
     - met. Shift-mode input hold +0.236 ns, setup +1.026 ns, worst hold
       +0.081 ns with fill
     - met. Shift-mode input hold +0.236 ns, setup +1.026 ns, worst hold
       +0.080 ns with fill
     - own check ``fill-timing``
   * - Clock gates
     - enable timed in both modes
     - 22 gates, at least +3.512 ns setup and +0.483 ns hold
     - 22 gates, at least +3.499 ns setup and +0.483 ns hold
     - own check ``gate-timing``
   * - Host link, ADC
     - as 1.2
     - met. Setup margin 10.45 ns host and 8.32 ns ADC, hold margin 1.28 ns
       host and 0.39 ns ADC
     - met, as the base. Setup margin 10.45 ns host and 8.32 ns ADC, hold
       margin 1.28 ns host and 0.39 ns ADC
     - own check ``port-paths``, board timing sheet
   * - Host clock insertion, clock slew
     - at most 3.5 ns, 0.25 ns
     - 1.574 ns, 0.226 ns
     - 1.574 ns, 0.226 ns. Every clock net's wiring equal to the base's
       (1,829 nets)
     - own checks ``host-insertion``, ``clock-slew``
   * - Floorplan
     - die, pads, core and macros of 1.0, utilization against 1.0's core
     - equal to 1.0 on the final DEF. 51.99% for the 39,171 synthesized
       cells, and 504 spare cells of 9,525.60 um2 apart (0.97% of the
       52,011 routed cells)
     - equal to 1.0 on the final DEF, as the base
     - own checks ``drop-in``, ``utilization``, ``check-spares``
   * - Spares
     - the plan's count by kind, inputs tied, flip-flops on a leaf, reset
       and on a chain, none in a halo
     - 42 groups, all 504 as planned, chains of 3,548 with 84 spares
     - 13 logic spares in use, each as listed by the stage, the rest as in
       the base
     - own check ``check-spares``
   * - Change by metal alone
     - no cell added, removed, moved or resized, rerouted nets at most the
       stage's and the fill
     - not applicable
     - 0, 0, 0, 0 cells, 35 nets rerouted (34 touched and the fill)
     - sign-off ``frozen``, ``goals``
   * - Masks
     - equal to the base outside the metal, via and metal fill layers
     - not applicable
     - met. 41 of 57 layers equal, 16 differ, all metal, via or metal
       fill
     - own check ``check-masks``
   * - Cycles, bank distances
     - a block within 3,000 cycles, latency at most 24 and equal for
       every bank
     - 2,516 cycles, 20 with every bank at 4. Banks 1,384 to 1,946 um,
       +1.296 ns setup, +0.108 ns hold
     - as the base, +1.296 ns setup, +0.096 ns hold
     - sign-off ``goals``, own check ``bank-distance``
   * - Equivalence
     - final netlist equal to its RTL and synthesis
     - proved against the 1.2 RTL
     - proved against the 1.3 RTL and its synthesis, 142 compare points
       of the estimator's stage 4 on random runs as in every release
     - sign-off ``equiv``, ``rtl``
   * - DRC, LVS, IR drop
     - clean, 3%
     - 0 markers, 25 of 25, 0.19% VDD and 0.23% VSS
     - 0 markers, 25 of 25, 0.19% VDD and 0.25% VSS
     - sign-off ``drc``, ``lvs``, ``ir``
   * - Mutants, coverage
     - 26 of 30, 90%
     - the draw of 1.2. Chip bench 26 of 30 (r42, 25 of 30 in r41), 18
       of 20 in control. 99.3%, 98.8%
     - a new draw. Chip bench 26 of 30 (r42, 25 of 30 in r41), 17 of 20
       in control. 99.3%, 98.8%
     - sign-off ``mutants``, ``coverage``
   * - Release bars
     - ``signoff run --release`` passes
     - not run, the draw of 1.2 (which passed in run r42)
     - passed in run r42 (``SIGNOFF PASS``, 31 checks)
     - ``signoff run --release``
   * - Released layouts
     - the DEFs of 1.0 to 1.2 unchanged
     - equal to runs r17, r19, r37, r29 and r34 in the same clone
     - as the base
     - ``make metal-guard`` in run r41

8. Release 1.4
==============

8.1 Change and sign-off
-----------------------

Release 1.4 (level ``badlands_test``, ``signoff/badlands_test.toml``) gives
the 103 MHz part a production test of its memories and of its logic. Its
function is that of 1.3 with the patch set ``eco_test/``: a March C- test
of every word of the twelve SRAMs in a checkerboard and a solid background,
started by a write of ``TEST_CONTROL`` and read from ``TEST_STATUS``,
``TEST_PASS``, ``TEST_FAIL`` and ``TEST_FIRST``, with ``ID`` 0xBADC5003 (the
specification, section 12, and the interface specification, sections 3.3
and 4). The test enters each macro through the registers that already
drive its pins and compares at the registers that already capture its
read data, so the macro pins and their wires are those of 1.3. It takes
20,485 core cycles (198.7 us). The layout is new, on the floorplan of 1.0,
with the settings of 1.2, 44 spare groups by the 1.3 plan's rules and the
spare plan of 1.4 (each spare input on its own tie, the physical design
document, section 15.3), and a third sign-off mode ``capture``. The patch
set also mends three faults of function that 1.0 to 1.3 share (section
8.3). Its pattern set opens with a chain test that pulses ``rst_n`` while
shifting, so 1.4 has shift constraints of its own
(``constraints/badlands_test_shift.sdc``) in which ``rst_n`` is a tester
input with its recovery and removal timed, as in the capture constraints.

Run r49 laid out the mended netlist in the working build at commit 40232ca
(final DEF sha256 ``fdcabba9…``) and signed it off at commit ea99830 with
``signoff run signoff/badlands_test.toml --record -j 10``: ``SIGNOFF PASS``
(29 checks) in all three modes. It then ran every own check of the 1.3
base, the hand-off with the capture mode, the equivalence of the placed
netlist with its planted gate, the trial rewire, the pattern set with its
simulator checks, the memory test's power and the planted failures, at the
commits that the run record names. Two own checks failed: the floorplan
utilization (52.25% against 52%) and the clock gate check, whose rule the
read-register gates of the memory test break by design (section 12). The
clock slew check, which missed on the layout of run r46, passes on this
one (0.231 ns against 0.25 ns).

Run r51, a clean clone of commit 7c40078 with an empty build, ran ``make
release-test`` as one target. It built the same netlist and final DEF as
r49, and sign-off passed with its record check against r49's figures
(``SIGNOFF PASS``, 30 checks). Every own check and planted failure gave
r49's result, so the target ended with exit status 2 on the two open
checks alone.

The picture shows the routed layout of release 1.4 (run r49, ``make
doc/layout_test.png``), with a yellow cross on each spare group.

.. image:: layout_test.png

8.2 Figures
-----------

The table gives each target against its value in run r49. Power is at the
typical corner, timing at the slow corner with 5% OCV unless marked.

.. list-table::
   :header-rows: 1
   :widths: 22 28 36 14

   * - Target
     - Specification
     - 1.4
     - Source
   * - Power
     - at most 30.50 mW on the functional workload, the test idle
     - 29.724 mW (1.3: 29.418 mW)
     - sign-off ``power``
   * - Setup
     - no violation in func, shift and capture
     - func +0.702 ns slow, +3.948 ns typical, +4.590 ns fast. Shift and
       capture +10.358 ns slow, to the outputs
     - sign-off ``slack``
   * - Hold
     - no violation in func, shift and capture
     - func +0.270 ns slow, +0.077 ns fast. Shift and capture +0.276 ns
       slow, +0.077 ns fast. Function crossings in capture at least
       +0.135 ns
     - sign-off ``slack``, ``make capture-crossings-test``
   * - ``rst_n`` in shift and capture
     - released half a shift period before the next edge, recovery and
       removal met
     - recovery +10.890 ns, removal +1.952 ns at slow, in both modes
     - sign-off ``slack``
   * - Memory test
     - March C- on every word of the twelve SRAMs, both backgrounds
     - 20,485 core cycles, 198.7 us. 152.00 mW over the test's window of
       the rows run, drop 0.75% VDD and 1.00% VSS
     - bench, ``make power-mbist-test``
   * - Stuck-at patterns
     - test coverage at least 97%
     - 97.72% test coverage, 90.92% fault coverage (collapsed), 94.34%
       and 88.54% uncollapsed, 2,265 patterns, 324.96 ms at 25 MHz shift
       with the chain test, no flip-flop masked
     - ``make patterns-test``, the sign-off checks document, section 2.22
   * - Cells
     - 
     - 40,455 synthesized, 53,791 routed with 1,232 spare cells in 44
       groups (15,089 um2), chains of 3,580 and 3,581
     - sign-off ``size``, own checks ``spares``, ``scan-shift``
   * - Utilization
     - at most 52% of the 1.0 core on the floorplan
     - **missed**, 52.25% (667,819 um2 of synthesized cells), 56.09%
       routed
     - own check ``utilization``
   * - Clock slew
     - at most 0.25 ns at every tree pin and corner
     - met, 0.231 ns at the ADC clock pad's output in func at slow
     - own check ``clock-slew``
   * - Timing with metal fill
     - no violation, shift-mode input hold at least +0.10 ns at slow and
       fast
     - met. Shift-mode input hold +0.198 ns, setup +0.576 ns, worst hold
       +0.077 ns with fill
     - own check ``fill-timing``
   * - Host link, ADC
     - as 1.2
     - met. Setup margin 10.45 ns host and 8.32 ns ADC, hold margin 1.39 ns
       host and 0.41 ns ADC
     - own check ``port-paths``
   * - Clock gates
     - enable timed in both modes
     - **check failed** on the twelve read-register gates of the memory
       test, whose enable is held open in func by design (section 12). The
       other 23 gates: at least +2.893 ns setup and +0.506 ns hold
     - own check ``gate-timing``
   * - Host clock insertion
     - at most 3.5 ns
     - 1.547 ns
     - own check ``host-insertion``
   * - Floorplan, spares
     - die, pads, core and macros of 1.0
     - equal to 1.0 on the final DEF. 44 groups, 88 spare flip-flops on
       the chains
     - own checks ``drop-in``, ``spares``
   * - Trial rewire
     - one logic spare of every group rewired and routed with all else
       held, no violation
     - met. 44 groups, each with one spare rewired, routed with no router
       violation
     - ``make trial-spares-test``
   * - Bank distances
     - latency at most 24 and equal for every bank
     - 1,294 to 1,732 um, +0.767 ns setup, +0.107 ns hold, 20 cycles with
       every bank at 4
     - own check ``bank-distance``, sign-off ``goals``
   * - Equivalence
     - the placed netlist equal to the patched RTL
     - proved from reset and from any power-up, and the planted gate found
     - ``make equivalence-test``, sign-off ``equiv``, ``rtl``
   * - Hand-off
     - every view of the chip, each mode's constraints and board timing
     - 14 views with the capture mode, read back
     - ``make handoff-test``
   * - DRC, LVS, IR drop
     - clean, 3%
     - 0 markers, 25 of 25, 0.194% VDD and 0.237% VSS
     - sign-off ``drc``, ``lvs``, ``ir``
   * - Mutants, coverage
     - 26 of 30, 90%
     - a new draw: 28 of 30 (26 of 30, 86.7%, by the chip bench alone),
       18 of 20 in control. 99.19% of lines, 98.66% of branches
     - sign-off ``mutants``, ``coverage``
   * - Bench run time
     - twelve runs within 40 s
     - 25.7 s in sign-off's bench check
     - sign-off ``bench``
   * - Release bars
     - ``signoff run --release`` passes
     - not run, since nothing may be open at the bars and two own checks
       are. The chip bench alone catches 26 of 30 (86.7%, bar 85%)
     - 
   * - Released layouts
     - the DEFs of 1.0 to 1.3 unchanged
     - equal to runs r17, r19, r29, r34, r37 and r41 (r50)
     - ``make guard-test``

8.3 Faults mended in 1.4
------------------------

The three faults below are in logic that releases 1.0 to 1.3 share. They
are known in those releases, whose RTL and layouts stay as signed off, and
are mended in 1.4 by the patch ``eco_test/04-arm-trigger-clear-rtl.patch``.
W is the core cycle in which an ARM write executes and M the cycle in which
a marked sample is taken.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Fault in 1.0 to 1.3
     - Effect
     - Mend in 1.4
   * - ARM between a block's last sample and its swap
     - the arm closed the fill of a complete block. After an end mark with
       a block owed (W from M to M + 10) or before the last block's swap at
       a natural end, the block was never transformed and its row kept its
       old cells. Where the mark after the arm started the new integration,
       the old block swapped with the new sweep's block-0 descriptor and
       every row of the new first sweep was off by one
     - the complete block keeps its fill and frozen descriptor, swaps and
       retires under it, and counts for nothing of the new integration
   * - ADC reset or ``rst_n`` with ``sweep_trig`` high
     - the edge detector took the synchronizer's reset value for a low
       capture, so a trigger held high started a sweep at an arbitrary
       sample once the ADC domain left its reset
     - the detector fires only after a capture of the pin low
   * - ARM and the measurement registers
     - ``PEAK``, ``BANK_LATENCY`` and the rho half of ``LOOP_DELAY`` kept
       the earlier integration's values, which only the datapath reset
       cleared
     - the loop clear clears them with the loop

9. Release bars
===============

``signoff run --release`` was run once for each release: 1.0 in run r30,
1.1 in run r21 and 2.0 in run r25. All three end ``SIGNOFF FAIL`` on one
item, the mutant check. At a release it counts only the chip bench, which
catches 25 of the 30 mutants of each release's draw over all modules
(83.3%) against a bar of 85%. Every other check passed there, but the DRC
at the release bars ran without the kit's extra rules, which sign-off
leaves out at a release of over 10,000 cells. They ran in the sign-off runs
r17, r19 and r24.

The table gives the chip bench's score and the survivors of each release's
draw at the release bars, those of the draw of 1.2 from its sign-off run
r37, and those of the draws of 1.2 and 1.3 with the late triggers of run
r39 (run r42, the 1.2 row at the release bars, the rows of the 1.3 base,
whose draw is that of 1.2, and of 1.3 from sign-off's mutant check).

=======  ===  ==========  ===============  =========================================
Release  Run  Chip bench  Survivors        Caught only by the gate monitor bench
=======  ===  ==========  ===============  =========================================
1.0      r30  25 of 30    8, 20, 24        19, 23
1.1      r21  25 of 30    8, 24, 30        19, 23
2.0      r25  25 of 30    8, 24, 30        19, 23
1.2      r37  25 of 30    8, 20, 24, 30    23
1.2      r42  26 of 30    8, 24, 30        23
base     r42  26 of 30    8, 24, 30        23
1.3      r42  26 of 30    8, 24, 31        23
=======  ===  ==========  ===============  =========================================

Every survivor of the three draws was tried again at the ports in run r28,
with two to four attempts each (the verification plan, section 4.3).
Mutants 8, 23 and 30 change no output at all, 19 shows only with
``scan_en`` high, 20 (1.0 only) only outside the reset rules, and 24 only
with two correction lanes. No sequence that a release run may use exposes
any of them, so the bench is unchanged, 1.1 and 2.0 were not run at the
bars again, and the mutant bar stays open in all three releases. The draw of
1.2 is new, since its patch set changes the RTL. Its mutant 23 holds the
front-end gate's ``running`` term at 0 as mutant 23 of 1.1 does. Run r38
compared its survivors with the chip under the chip bench's runs: 8 and 30
(lost resets) and 24 (the bank read timer) change no output, and 20 (the
ADC clock multiplexer's functional input inverted) changes ``irq`` and the
dump words in nine runs, which the locked chip bench's checks do not judge.
Run r39 traced it: the ADC domain runs half a period early, which moves
``irq`` and the dump words by a core cycle as the specifications allow, but
a trigger in the second half of an ADC period then marks the next sample,
which the specification fixes. The chip bench now raises every odd-numbered
trigger there, and catches it in the draws of 1.2 and 1.3 (run r42, the
rows of 1.2 and 1.3 above, at commit b09ebeb). ``signoff run --release`` on 1.2 then passed (``SIGNOFF PASS badlands_lp:
30 passed``, run r42, commit b09ebeb), with the kit's extra DRC rules left
out as at every release of over 10,000 cells; it is the first release at
the bars. Release 1.3 passed them next (``SIGNOFF PASS badlands_metal_eco:
31 passed``, run r42, commit 24e479d).

10. Timing with metal fill
==========================

Sign-off's timing is judged without metal fill. Its extraction sees neither
the router's fill in the final DEF nor the denser fill that the GDS step
adds (``make fill-extraction-110``), and it takes no pending row for a check
that passes, so the own check ``fill-timing`` stands in (the project's
sign-off checks, section 2.8). The check joins both kinds of fill to VSS,
extracts with and without them in one session, and times both modes at slow
and fast. In run r29 at commit ceb3175 it passed on releases 1.0 and 1.1
and failed on 2.0, where the shift-mode hold from ``host_rx_data[7]`` at the
slow corner is -0.001 ns with fill (+0.049 ns without). That miss is open
for release 2.0. Grounded fill overstates the load that fill adds to the
clock tree and to the data path alike, so with floating fill the miss is
likely smaller, by an amount that the check does not measure. The released
layout is not changed.

The table gives the worst slacks with fill of run r29 in ns, and those of
release 2.1 from run r34, hold as the lower of the two extractions.

=============================================  ==========  ==========  ==========  ==========
Figure                                         1.0         1.1         2.0         2.1 (r34)
=============================================  ==========  ==========  ==========  ==========
Setup, ``func``, slow                          +0.239      +0.239      +0.168      +0.168
Hold, ``func``, fast                           +0.084      +0.084      +0.104      +0.104
Hold, ``shift``, slow, from an input port      +0.054      +0.054      -0.001      +0.176
Bank reads, setup, ``func``, slow              +0.239      +0.239      +0.719      +0.719
``irq``, setup, ``func``, slow                 +0.766      +0.761      +0.453      +0.453
Result                                         PASS        PASS        FAIL        PASS
=============================================  ==========  ==========  ==========  ==========

The shift-mode input hold is at ``host_rx_data[7]`` in 1.0 to 2.0 and at
``adc_ovr`` in 2.1, which is judged against a bar of +0.10 ns.

In 1.0 and 1.1 the worst setup path with fill is a bank read
(``bank1_rdata_q[42]``). The check fails on its three planted faults.

11. Closed items
================

The items below are closed, each with the check or run that covers it:

- Specification, interface specification, design review with the plan
  review, the second review, the routed design review (LR-1 to LR-11), the
  ECO review of release 1.1 (E-1 to E-8, R3-1 to R3-3), the speed grade
  review (S-1, S-2, R4-1 to R4-3), the review of 2.0 and the open items
  (R5-1, R5-2, O-1 to O-4), the review of the open items work and of 2.1
  (R6-1, R6-2, H-1 to H-3) and the review of the 2.1 hand-off and of the
  power recovery plan (R7-1, R7-2, P-1 to P-5), reference model and cases,
  RTL, testbench and gate monitor bench.
- Release 1.0: every sign-off check of run r17 (``SIGNOFF PASS``), and the
  seven own checks: scan shift with and without routed delays, four-state
  reset, bank distances, host clock insertion, floorplan utilization,
  TopMetal2 spacing and clock-path slew.
- Timing with metal fill for releases 1.0 and 1.1: ``fill-timing`` and
  ``fill-timing-eco`` pass in run r29 (worst setup +0.239 ns, shift-mode
  input hold +0.054 ns, both at slow), and the check fails on its three
  planted faults.
- The survivors of every release's mutant draw are decided (run r28, the
  verification plan, section 4.3), and each release has been run at the
  release bars once (runs r30, r21, r25).
- Release 1.1: every sign-off check of run r19 on the ECO configuration
  (``SIGNOFF PASS``), its frozen table and goals, the seven own checks and
  the floorplan and scan check on the ECO layout, each own check with its
  planted failure. The patches, the patched model's tests and the ECO
  configuration's lock, design and bench checks run in CI. Run r26 shows
  that a clean checkout with the whole grade still builds the 1.0 layout of
  r17 and signs 1.1 off (``SIGNOFF PASS``).
- Release 2.0: every sign-off check of run r24 on the grade's configuration
  (``SIGNOFF PASS``, ``period_ns`` 9.09), the seven own checks and the
  floorplan check on the grade's layout, each with its planted failure, and
  the grade's hand-off views. The grade's lock, design and bench checks (the
  locked bench at 9.09 ns) and its floorplan gate run in CI.
- Release 2.1: every sign-off check of run r34 on its configuration
  (``SIGNOFF PASS``), its frozen table on the final DEF of 2.0 and its
  goals, the seven own checks, the floorplan and scan check, the clock
  wiring check, ``fill-timing-110-eco`` at the bar of +0.10 ns on
  shift-mode input hold (+0.176 ns), the selected ports' paths and the
  hand-off views, each check with its planted failure. The selection judge
  and the wiring splice run with their failing tests in CI. Run r34 also
  built the 1.0 and 2.0 layouts of runs r17 and r29 byte for byte.
- Release 1.2: every sign-off check of run r37 on its configuration
  (``SIGNOFF PASS``) with the power goal of at most 30.50 mW (29.41 mW),
  the seven own checks, the floorplan and scan check, the drop-in check
  against 1.0, ``fill-timing-lp`` at the bar of +0.10 ns on shift-mode input
  hold (+0.153 ns), the port paths, the clock gates' enable timing and the
  hand-off views, each check with its planted failure. The guard of run r37
  rebuilt 1.0, 1.1, 2.0 and 2.1 in the same clone with the DEFs of runs r17,
  r19, r29 and r34. The power breakdown of 1.1, the clock gating trial, the
  1.2 bench, its gate assertions with their planted misses, its random-start
  reset runs and the small cases of the new checks run in CI or from
  committed inputs.
- Timing with metal fill in release 2.0 is closed by release 2.1: the miss
  of 2.0 stays listed below for 2.0, whose layout is not changed.
- The survivor comparison of run r28 is ``make survivor-compare``, shown in
  run r31 (draws of 1.1 and 2.0) and run r35 (draw of 1.0) to report a
  difference for a mutant that the bench catches and none for the
  survivors. On the draw of 1.2 (run r38) it reports one survivor, 20,
  whose outputs differ.
- The bank read registers of every bank lie in its channel within 43 um of
  their pins in release 2.0 (R3-3 of 1.1).
- Pads at their lead slots with 16 host pads on the north edge, the core
  ring strapped to all twelve core supply pads, the host clock domain beside
  its pad, a 0.25 ns clock-path limit, and metal fill that passes every
  density rule.
- Hand-off views from ``make handoff`` (1.0), ``make handoff-eco`` (1.1),
  ``make handoff-110`` (2.0), ``make handoff-110-eco`` (2.1),
  ``make handoff-lp`` (1.2), ``make handoff-spare`` and
  ``make handoff-metal`` (1.3): GDS, LEF
  abstract, Liberty at three
  corners, netlists with and without physical cells, SPEF per corner, mode
  SDCs and the board timing sheet, each read back.
- Release 1.3: the spare plan from the placement of 1.2, the base and the
  metal-only ECO signed off in the clean-clone run r41 with every own check
  of 1.2, the drop-in check on each final DEF, the spare check, and for 1.3
  the clock wiring check and the mask comparison against the base. The
  guard of r41 found the DEFs of 1.0 to 1.2 equal to their runs.
- ``runs/signoff.csv`` recorded from run r17 (1.0), run r19 (1.1), run
  r24 (2.0), run r34 (2.1), run r37 (1.2) and run r41 (the base and 1.3).

- Release 1.4: the memory test specified before its RTL (the
  specification, section 12, and the interface specification, sections 3.3
  and 4), its patch set, model and bench with six planted memory faults of
  four kinds and the refusals and resets of the test, the three faults of
  function mended in its RTL with a bench case for each that fails without
  the mend (section 8.3), sign-off of the level in the modes func, shift and
  capture with ``rst_n`` timed as a tester input in shift and capture (run
  r49, ``SIGNOFF PASS``), the clock slew on its layout, the hand-off with
  the capture mode, the equivalence of its placed netlist with the patched
  RTL in CI, the pattern set at 97.72% test coverage with its four
  simulator checks, the memory test's power and drop, the trial rewire of
  all 44 spare groups (run r49), the spare plan of 1.4 (R9-2), the cause of
  the rebuild after run r41 (R9-1, run r43), and the guard of the layouts
  of 1.0 to 1.3 (runs r48 and r50).

12. Open items and weaknesses
=============================

The items below are open or are weaknesses found, with the run that gives
each figure:

- Release 1.4, open: the floorplan utilization of 52.25% against 52% (run
  r49), since the memory test adds 13,637 um2 and no synthesis setting
  tried recovered it with sign-off's RTL check passing (run r44, best
  52.178% under the free register policy, which failed that check); the
  clock gate check, which requires every enable to be timed in func and
  shift and so fails on the twelve read-register gates that are held open
  in func by design, and does not time the capture mode (run r49); and
  ``signoff run --release``, which cannot pass while these are open and was
  not run.
- Release 1.4, weaknesses: the bench finds no coupling inside one word and
  never reads port B of the transform RAMs, whose reads the function does
  not use; ``TEST_FIRST`` is checked with the checkerboard background and
  port B only. The bench cases of the mended faults try the arm at the
  natural end at one cycle only, no owed block with the arm in the cycle
  before the mark, and the ADC reset at the clock phases of two seeds, and
  they read the measurement registers only after the cycles at which they
  clear, not at those cycles (the verification plan, section 11.11). The
  pattern set counts the faults of tie cells at their own value as tied,
  credits the chain test by a rule that is simulated on a sample of eight
  faults, and compares fault verdicts over four patterns a fault. Its
  figure rests on the rule that an SRAM port's BIST inputs are observed
  only while its ``BIST_EN`` is 1, taken from the kit's behavioural SRAM
  models, not from the macros' netlists; on the layout of run r46, without
  that rule, the test coverage was 96.99%, under the 97% target, and it was
  not measured so on the layout of r49. The 1.3 figures of the pattern set
  are those of the generator at commit 15ce625. The fill timing, clock slew
  and clock gate checks time func and shift only. The proof of the placed
  netlist from any power-up is not shown to fail on a bad input; its
  planted gate is proved different from reset alone. The rebuild question
  compares time stamps, so an RTL file rewritten with the same content
  still rebuilds.
- Releases 1.0 to 1.3, weakness: their shift constraints bound ``rst_n``
  at 40 ns from the pin with hold not timed, as if it were held high while
  shifting, so the recovery and removal of its release are not timed for
  them. The chain test of the 1.3 pattern sets releases it half a period
  before a shift edge, as in 1.4, whose own shift constraints time it. The
  constraints of 1.0 to 1.3 stay as they are, because with the new bound
  in them the 1.1 ECO routed differently and the 2.1 ECO stopped on a
  changed input selection.
- Release bars: the chip bench alone caught 25 of 30 mutants (83.3%, bar
  85%) in every release, so ``signoff run --release`` ended ``SIGNOFF FAIL``
  on this item alone for 1.0 (run r30), 1.1 (run r21) and 2.0 (run r25).
  Release 2.1 has the draw and the figure of 2.0 (run r34), so it was not
  run at the release bars. Since the late triggers of run r39 the chip
  bench catches 26 of 30 of the draws of 1.2 and 1.3 (run r42), and
  releases 1.2 and 1.3 passed ``signoff run --release`` in run r42. The
  1.3 base carries the draw of 1.2 and was not run at the bars.
  The earlier releases were not run again with that bench, and 1.0's draw
  still has its survivor 20 outside the reset rules (run r28).
  No port sequence that a release run may use exposes survivors 8, 19, 20,
  23, 24 or 30 (run r28, two to four attempts each). The DRC of those runs
  left out the kit's extra rules (section 9).
- Timing with metal fill in release 2.0: with fill the shift-mode hold from
  ``host_rx_data[7]`` at slow is -0.001 ns (``make fill-timing-110``, run
  r29). The grounded fill of the check overstates the added load, so the
  miss is likely smaller in silicon, by an unmeasured amount. Sign-off's own
  timing of every release is without fill, and it takes no pending row for
  the gap (section 10). Release 2.1 closes the miss (section 5).
- In release 2.0 the shift mode's input hold at ``host_rx_data[7]`` keeps
  +0.049 ns at the slow corner without fill (+0.126 ns in that mode and
  corner in 1.1), since the test-mode clock reaches the host input
  registers through the whole ``core_clk`` tree. It meets the limit of
  sign-off. Release 2.1 widens it to +0.284 ns.
- In release 2.1 the least shift-mode input hold with fill is +0.176 ns at
  ``adc_ovr`` (run r34), 0.076 ns above the bar. The fill takes 0.04 to
  0.17 ns from these paths, so a later change of the core tree or of the
  fill moves it. Sign-off counts the redone fill as one rerouted net, so its
  goal on rerouted nets is the 20 split nets and one; the stage's own
  comparison of every other net with 2.0 is what holds the wiring.
- In release 1.2 the least shift-mode input hold with fill is +0.153 ns at
  ``adc_data[6]`` (run r37), 0.053 ns above the bar, and the power of
  29.41 mW keeps 1.09 mW below its goal. The power is sign-off's estimate at
  the typical corner on a run without cell delays, so glitches are not
  counted.
- The random-start reset runs of 1.2 report only assertions and their end
  line, and a probe with the reset of a gated register removed passed them
  (the verification plan, section 9.3). Sign-off's gate-level simulation
  from random starts is the cover of P-2.
- The drop-in check of 1.2 reads the placed DEF, not the final one (the
  checks of 1.3 read the final DEFs), and no check holds the ``[power]``
  sources of a sign-off configuration to a new layout, so they are printed
  again by ``make power-sources-lp`` and ``power-sources-spare``.
- Release 1.3 was signed off in run r41 with the bench of run r38; the
  late triggers of run r39 came after, and run r42 renewed only the bench,
  gate-level, coverage and mutant checks of both layouts with them (every
  other figure rests on r41, whose layouts r42 rebuilt DEF for DEF). Two
  own checks of r41 failed on faults of the checks and passed on its build
  after their correction (run r41, section 4).
- The ECO stage of 1.3 finds the read enable of the read data register by
  the form that synthesis gave it (two OR-AND cells whose enable inputs come
  from one net) and stops if that form is not found, so it serves this
  netlist. It passes over the AND-OR spare of group 37, whose tie input the
  router could not reach past a held clock leaf (run r40), by a fixed list
  in the stage's settings. A tie net that loses a pin is routed again, so a
  used spare can be blocked so in any later change too.
- The spare flip-flops of 1.3 sit on 43 leaves of their own, which the tree
  builder made from the clustered spares; their buffers' power is part of
  the tree's, not of the 0.08 mW that the spares draw. The spare check
  recognises spares by name, takes any synchronized reset of the domain, and
  does not judge timing, leaf fanout or chain order. The hand-off check
  counts every unannotated driver of a spare apart, without checking that
  it is an open output or an unloaded tie.
- The 1.3 bench does not try an arm between an end mark and the swap of its
  owed block, ends at a row shift above 0 or on a later sweep, or in test
  mode (the verification plan, section 10.5), and its limits run is 4.6
  times longer than that of 1.2.
- The mask comparison also fails on layers that make no mask, and does not
  check that the two files come from one build.
- The assertion flags of the 1.2 patch set are not enclosed in
  ```ifndef SYNTHESIS`` as those of the 1.1 patches are, so synthesis warns
  that their start values are not held. They drive only assertions, which
  synthesis leaves out.
- In release 2.0 the ``irq`` output keeps 0.66 ns of its one-core-cycle
  bound at the slow corner, against 1.08 ns in 1.1 (runs r24 and r19).
- In release 2.0 the clock tree reaches the bank read registers about
  0.32 ns before their macros (bank 4: register 2.523 ns, ``A_CLK``
  2.841 ns, ``make stage-report-110`` on the final database of run r24), so
  the read path gives up skew that could have been useful. It does not
  limit (+0.731 ns), and a later layout can balance it.
- The ECO stage of 1.1 finds its start nets by structure in the netlist of
  1.0 and stops if a structure differs. It serves this database only, and
  the equivalence checks of sign-off are what prove the inserted logic.
- In release 1.1 and 2.0 a persistent ``OVERRANGE`` can let an enabled
  ``irq`` drop for one core cycle when the host's clear meets no ADC word
  (interface specification, section 4). The bench tests the set meeting its
  clear on ``OVERRANGE`` only.
- The extraction that sign-off runs does not see metal fill. The grade's
  final DEF gives the same parasitics with and without its 554,034 fill
  shapes (``make fill-extraction-110``, run r23), and the GDS fill is not in
  the DEF at all. ``fill-timing`` stands in with grounded fill, at the slow
  and fast corners only, without crosstalk, and without the slew,
  capacitance and fanout limits.
- With fill the worst functional setup path of 1.0 and 1.1 moves to a bank
  read (``bank1_rdata_q[42]``, +0.239 ns, run r29), whose registers lie up
  to 500 um from their macro pins (R3-3).
- Static IR is fed at twelve ideal points at the pad straps, without the
  pad ring's rails or the pads' own current.
- Power and IR rest on a run without cell delays at the typical corner, and
  are estimates.

13. Make targets
================

The table lists the make targets of the releases. ``make ci`` is the test
command that CI runs, and ``bash .ci/run`` installs what the checks need
and runs it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - What it does
   * - ``make ci``
     - the test command: model checks, case rebuild, sign-off's lock,
       design, bench, coverage and mutants, the reset start bench, the
       patches of 1.1 with the patched model's tests and lock, design and
       bench on the ECO configuration, lock, design and bench on the grade's
       configuration at 9.09 ns and the grade's floorplan gate, the flow
       through placement with its gates, the floorplan and power source
       checks with their failing tests, equivalence and early sign-off, the
       fill timing judge on recorded results, the 2.1 selection and splice
       tests, and for 1.2 the bench, the gate assertions' planted misses,
       the random-start reset runs and the small cases of the power
       breakdown, power comparison, drop-in, guard and port checks
   * - ``make synth``, ``floorplan``, ``place``, ``cts``, ``grt``,
       ``route``, ``finish``, ``gds``
     - the flow stage by stage, each leaving a database and a DEF
   * - ``make signoff``
     - the whole flow to GDS, ``signoff run``, then the own checks
       (``SIGNOFF_FLAGS=--record`` renews ``runs/signoff.csv``)
   * - ``make own-checks``, ``make test-own-checks``
     - scan shift, four-state reset, bank distances, host insertion,
       utilization, TopMetal2 spacing, clock slew, and their planted
       failures
   * - ``make handoff``
     - the hand-off views of the routed chip, read back and listed with
       their sizes
   * - ``make eco-sources``, ``eco-synth``, ``eco``
     - release 1.1: the patched copies, their synthesis, and the ECO layout
       from the routed database of 1.0 (which it builds first)
   * - ``make signoff-eco``
     - the ECO layout, ``signoff run`` on ``signoff/badlands_eco1.toml``,
       then the own checks on the ECO layout
   * - ``make own-checks-eco``, ``test-own-checks-eco``,
       ``check-floorplan-eco``, ``test-check-floorplan-eco``
     - the own checks and the floorplan and scan check on the ECO layout,
       with their planted failures
   * - ``make handoff-eco``
     - the hand-off views of release 1.1
   * - ``make synth-110``, ``floorplan-110``, ``place-110``, ``cts-110``,
       ``grt-110``, ``route-110``, ``finish-110``, ``gds-110``
     - release 2.0: the grade's flow stage by stage in ``build/grade_110``
   * - ``make signoff-110``
     - the grade from synthesis to GDS, ``signoff run`` on
       ``signoff/badlands_110.toml``, then the own checks and the floorplan
       check on its layout
   * - ``make own-checks-110``, ``test-own-checks-110``,
       ``check-floorplan-110``, ``test-check-floorplan-110``,
       ``handoff-110``
     - the own checks, the floorplan check and the hand-off views of
       release 2.0
   * - ``make stage-report-110``, ``fill-extraction-110``,
       ``power-sources-110``
     - the grade's timing on global routes with each bank's read registers
       apart, its fill extraction comparison, its supply feed points
   * - ``make fill-timing``, ``fill-timing-eco``, ``fill-timing-110`` and
       their ``test-`` forms
     - timing of each release's final layout with its metal fill, joined to
       VSS, beside sign-off's slacks, and the check's three planted faults
   * - ``make eco-110-selection``, ``eco-110``
     - release 2.1: the selection on 2.0 and the ECO stage to GDS in
       ``build/grade_110_eco``
   * - ``make signoff-110-eco``
     - 2.0 and the ECO stage, ``signoff run`` on
       ``signoff/badlands_110_eco.toml``, then the own checks, the floorplan
       check, ``clock-wiring-110-eco``, ``fill-timing-110-eco``,
       ``port-paths-110-eco`` and ``handoff-110-eco``
   * - ``make tests-110-eco``
     - the planted failure of every check of ``signoff-110-eco`` and of the
       stage's start check
   * - ``make test-select-inputs``, ``test-splice-wiring``
     - the selection judge and the wiring splice on committed cases, in CI
   * - ``make power-breakdown``, ``test-power-breakdown``
     - the power of release 1.1 by class, unit, cell kind, clock gate and
       enable group, with the share of the 1.2 target that each lever can
       reach, written to ``runs/power_breakdown_11.rst``
   * - ``make lp-sources``, ``synth-lp``, ``synth-lp-trial``,
       ``floorplan-lp``, ``place-lp``, ``cts-lp``, ``grt-lp``,
       ``route-lp``, ``finish-lp``, ``gds-lp``
     - release 1.2: the copies with both patch sets, their synthesis, the
       clock gating trial on 1.1, and the flow stage by stage in
       ``build/lp``
   * - ``make signoff-lp``
     - 1.2 from RTL to GDS, ``signoff run`` on ``signoff/badlands_lp.toml``,
       then the own checks, the floorplan and drop-in checks,
       ``fill-timing-lp``, ``port-paths-lp``, ``gate-timing-lp`` and
       ``handoff-lp``
   * - ``make lp-guard``
     - the layouts of 1.0, 1.1, 2.0 and 2.1 in the same build, with their
       DEFs held to those of runs r17, r19, r29 and r34
   * - ``make tests-lp``, ``test-lp-guard``
     - the planted failure of every check of ``signoff-lp`` and of the
       guard
   * - ``make bench-lp``, ``test-gate-assertions-lp``, ``reset-start-lp``
     - the chip bench on the 1.2 RTL, the gate assertions' planted misses
       and the random-start reset runs, in CI
   * - ``make metal-sources``, ``bench-metal``, ``test-bench-metal``
     - release 1.3: the copies with the three patch sets, the 1.3 bench on
       its RTL, and its planted misses, in CI
   * - ``make floorplan-spare`` to ``gds-spare``, ``synth-metal``,
       ``eco-metal-rewire``, ``eco-metal-route``, ``eco-metal``
     - the base stage by stage in ``build/spare``, the 1.3 netlist, and the
       ECO stage in ``build/metal_eco``
   * - ``make signoff-metal-eco``, ``signoff-spare``, ``signoff-metal``
     - both layouts of 1.3 from RTL, each signed off in turn with every own
       check: those of 1.2, the drop-in check on the final DEF, the spare
       check, and for 1.3 the clock wiring check and the mask comparison
   * - ``make tests-spare``, ``tests-metal``, ``metal-guard``,
       ``test-metal-guard``
     - the planted failures of both levels' checks, and the layouts of 1.0
       to 1.2 held to their runs
   * - ``make check-spares``, ``test-check-spares``, ``check-masks``,
       ``test-check-masks``, ``test-check-masks-gds``
     - the spare check and the mask comparison, their small cases (in CI)
       and the planted gate poly shape on a chip's GDS
   * - ``make early-spare``, ``early-metal``, ``spare-power-spare``,
       ``spare-power-metal``
     - early sign-off of both levels on the base's placed DEF (in CI), and
       the spares' share of sign-off's power
   * - ``make power-compare-lp``, ``test-power-compare``
     - the table of 1.1 against 1.2 in ``runs/power_compare_12.rst``
   * - ``make atpg``, ``atpg-patterns``, ``atpg-forced``,
       ``atpg-verdicts``, ``atpg-chain``, ``atpg-checks``, ``atpg-chip``,
       ``atpg-spare``, ``atpg-metal``
     - the stuck-at pattern set and coverage of the final netlist that
       ``ATPG_NETLIST``, ``ATPG_DEF`` and ``ATPG_CHAINS`` name, its four
       checks in the simulator, and both on the 1.3 layouts
   * - ``make test-atpg-checks``, ``atpg-case``, ``test-atpg-case``
     - the failing tests of the generator and its checks, and both on their
       small case (in CI)
   * - ``make release-test``
     - release 1.4 from RTL: its layout, pattern set and coverage, the
       bench, sign-off with every own check of the 1.3 base, the trial
       rewire of its spares, the memory test's power and drop and the
       planted failures
   * - ``make test-sources``, ``synth-test``, ``gds-test``, ``signoff-test``,
       ``tests-test``
     - the 1.4 sources, netlist, layout, sign-off with own checks, and the
       planted failures of the own checks
   * - ``make bench-test``, ``test-bench-test``, ``early-test``
     - the 1.4 bench on the project's SRAM models, its planted misses, and
       the early sign-off of its three modes (in CI)
   * - ``make equivalence-test``, ``test-equivalence-test``
     - the placed 1.4 netlist proved equal to the patched RTL from reset and
       from any power-up, and the proof's planted gate (in CI)
   * - ``make handoff-test``, ``test-handoff-check-test``
     - the hand-off views of 1.4 with the capture mode, fourteen in all, and
       the read-back check's planted faults
   * - ``make patterns-test``, ``test-patterns-test``, ``patterns-spare``,
       ``patterns-metal``
     - the pattern set and coverage of the 1.4 and 1.3 layouts, and the
       failing tests on 1.4's
   * - ``make power-mbist-test``, ``capture-crossings-test``,
       ``channel-report-test``
     - the memory test's power and drop, the function's crossings in the
       capture mode, the bank channels' cells and overflow
   * - ``make trial-spares-test``, ``trial-spares-spare``, ``guard-test``,
       ``rebuild-question-test``
     - the trial rewire of every spare group, the layouts of 1.0 to 1.3
       held to their runs, and make's question after a release run
   * - ``make survivor-compare``, ``test-survivor-compare``
     - each asked mutant of a sign-off mutants folder beside the RTL under
       the chip bench's runs, with every output compared
   * - ``make pictures``, ``make doc/layout.png``, ``make pictures-110``,
       ``make doc/layout_110.png``, ``make doc/layout_110_eco.png``,
       ``make eco-110-picture``, ``make pictures-lp``,
       ``make doc/layout_lp.png``, ``make pictures-spare``,
       ``make doc/layout_metal.png``, ``make pictures-test``,
       ``make doc/layout_test.png``
     - placement pictures, congestion maps, the pictures of sections 2, 4,
       5 and 6 and those of the 2.1 delay cells
