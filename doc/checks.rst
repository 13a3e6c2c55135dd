..
   -----------------------------------------------------------------------------
   checks.rst : the project's own sign-off checks
   -----------------------------------------------------------------------------

=====================================
Badlands-CSP project sign-off checks
=====================================

1. Design
=========

The sign-off command judges the testbench, equivalence, crossings, timing in
every mode (``func`` and ``shift``, and ``capture`` in release 1.4), the
electrical limits, the layout, DRC and LVS. Seven targets of
the specification and the physical design description are outside what it
measures, and the project checks them with its own scripts in
``scripts/checks/``. Each check is a make target of ``scripts/checks.mk``,
and ``make own-checks`` runs all seven after the sign-off command in
``make signoff``.

Every check prints one line that begins with its name and ``PASS`` or
``FAIL`` and gives its figure, and exits non-zero on failure. A check that
cannot run fails with a line that names the cause: a missing database, report
or constraint file, an unparsed line, a crash or the 30-minute time-out. The
layout checks read the final stage of the layout flow in
``build/flow/results``, so they fail, naming the file, until the layout has
been routed.

The table below lists the checks with what each reads and judges.

==================  ======================================  ==========================================  ====================
Target              Reads                                   Judges                                      Limit
==================  ======================================  ==========================================  ====================
``scan-shift``      final netlist and database, stitching   delay of a pattern through each scan chain  the chain's length,
                    report                                  without and with routed cell delays         no timing check hit
``x-reset``         RTL of the chip top                     control outputs after reset from all-X      never unknown
``bank-distance``   final database, functional constraints  slack through each bank's connections       0 ns, slow and fast
``host-insertion``  final database, functional constraints  host clock pad to host register clocks      3.5 ns, each corner
``utilization``     synthesized netlist, floorplan DEF      synthesized cells and macros over the       52%
                                                            floorplan's core
``tm2-spacing``     final GDS                               space beside wide TopMetal2 lines           5 um
``clock-slew``      mode constraints, final database        slew at every clock tree pin                the SDC's, 0.25 ns
==================  ======================================  ==========================================  ====================

The timing checks run in the router's timing engine on the final database,
with clocks propagated and the parasitics of the hand-off. Those come from
the same extraction of the final DEF as sign-off's, with maximum RC at the
slow corner, nominal at the typical one and minimum RC at the fast one, and
like sign-off's they leave the nets between the ports and the pads without
parasitics. Up to run r09 the checks used the router's own extraction, which
put 1.88 pF on the ``host_clk`` pad net and read the host insertion of r09
as 3.690 ns where the sign-off parasitics give 1.789 ns. The corners are
the specification's three, with the kit's Liberty of each: slow
(1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C).

Release 1.1 runs the same seven checks on the ECO layout in ``build/eco``:
``make own-checks-eco`` and ``make test-own-checks-eco``, which
``make signoff-eco`` calls after the sign-off command. They read the ECO's
final database, DEF, netlist, GDS and chain record, the patched RTL and its
synthesis, and the floorplan of 1.0, which the ECO keeps. The bank table of
1.1 is ``runs/bank_distance_eco1.rst``. The floorplan check of the layout
flow also runs on the ECO layout (``make check-floorplan-eco``), from its
final DEF with the signal wiring removed, and must trace both scan chains
with the four new registers on them. Its failing test cuts the scan input of
one new register and requires the chain to break there
(``make test-check-floorplan-eco``).

Release 2.0, the 110 MHz grade, runs the seven checks on its own layout in
``build/grade_110``: ``make own-checks-110`` and ``make
test-own-checks-110``, which ``make signoff-110`` calls after the sign-off
command. They read the grade's final database, DEF, netlist, GDS and chain
record, the patched RTL, the grade's synthesis and floorplan, and its
functional constraints at 9.09 ns. The planted clock period of the bank
distance test replaces whatever period those constraints give. The bank
table of the grade is ``runs/bank_distance_110.rst``. The floorplan check
runs on the grade's placed layout (``make check-floorplan-110``) with the
rules of release 1.0, and its failing test turns one bank by 90 degrees
(``make test-check-floorplan-110``).

``make fill-extraction-110`` is a measurement, not a check. It extracts the
grade's final DEF as the hand-off does, with its metal fill and without it,
and reports whether the fill changes any parasitic. A copy with one Metal3
segment made 20 um longer must change them, or the target fails, since the
comparison could then not see any change.

``make fill-timing`` times the final layout of release 1.0 with its metal
fill, which sign-off's extraction does not see, and ``make fill-timing-eco``
and ``make fill-timing-110`` do the same for releases 1.1 and 2.0 (section
2.8). It is not one of the seven checks of ``make signoff``, and it reads
the final DEF, the final GDS and the GDS step's input beside it, and a table
of sign-off's slacks for the release in ``tests/cases/fill_timing/`` or one
written from the build's own sign-off report (section 2.9).

``make clock-wiring`` is not one of the seven checks either. It serves an
ECO on a routed database and compares the wiring of every clock net of the
ECO's final DEF with that of its start DEF (section 2.10).

``make gate-timing-lp`` times the enable and the test enable of every clock
gate of release 1.2 against its clock pin, in both modes at slow and fast
(section 2.11). It is not one of the seven checks of ``make signoff``, and it
reads the final DEF of 1.2 in ``build/lp``, the hand-off parasitics of that
DEF in ``build/lp/handoff`` (extracted there where they are missing or of
another DEF) and the synthesized netlist of 1.2.

``make survivor-compare`` is a measurement for the mutant bar, not one of
the own checks. It reads a mutants folder that sign-off's mutant check left,
runs each asked mutant of the draw beside the chip's RTL under the chip
bench's runs of that folder's configuration, and reports the output samples
that differed in each run (section 4.3 of the verification plan). It fails
on a missing folder or file, a source changed since the mutant check, a
mutant outside the draw, a line that it cannot read and a run that did not
end with ``BENCH PASS`` and a complete comparison, and it gives no count for
such a run. Run r31 shows it on the draws of 1.1 and 2.0, and run r35 on
the draw of 1.0.

``make check-spares`` and ``make check-masks`` serve release 1.3 and are
not among the seven checks of ``make signoff``. The first holds the spare
cells of a final DEF to the spare plan (section 2.16), in the base and in
the ECO layout. The second compares the GDS of the base and of the
metal-only ECO layer by layer (section 2.17).

``make atpg-chip`` serves release 1.4 and is not among the seven checks
either. It makes the stuck-at pattern set of a final netlist and its
coverage, and runs the four checks that hold the pattern generator to the
simulator (section 2.22).

2. Definitions
==============

2.1 Scan shift
--------------

The final netlist runs in the simulator with the kit's cell and SRAM models
from an unknown start, first with the cells' timing off and then, if the
pattern passes there, once with the routed delays of each of two corners. The testbench holds
``test_mode`` and ``scan_en`` at 1 and ``rst_n`` at 1, leaves ``adc_clk`` and
``host_clk`` at 0 and runs ``core_clk`` at 40 ns, so every domain is clocked
through the clock multiplexers. The chain lengths come from the stitching
report (``scan_chains.tsv``), whose positions must run without a gap and
whose chains together must hold every scan flip-flop of the netlist.

A different pseudo-random sequence enters each ``scan_in`` at the falling
edges, longer than the chain by 64 bits. ``scan_in`` is unknown before the
sequence. Each ``scan_out`` must stay unknown for exactly the chain's length
in shifts and then return the sequence bit for bit, so that a chain that is
one flip-flop short or long, or crossed with the other, fails.

For the timed runs the router's timing engine writes an SDF of the final
database in the shift mode's constraints, with the parasitics of the other
layout checks, at the slow corner and at the fast corner. The
simulator annotates the slow corner's maximum delays in one run and the fast
corner's minimum delays in the other, with the cells' timing checks on, and
a violated check makes its register unknown. Each timed run must annotate
every cell, cell delay and timing check of its SDF. The only wire delays
that it may leave are those to instances that the netlist does not hold
(the bond pads and antenna diodes), whose number must equal the count of
such wires in the SDF, and those from an output pad into its output port,
where the netlist ends. The second kind appeared with the sign-off
parasitics, which leave the pad nets without parasitics, in run r16 (21
wires, one per output pad). No timing check may be violated.

2.2 Reset from unknown
----------------------

The RTL of ``badlands`` runs in the simulator in four states from an all-X
start, with the three clocks at their periods and unrelated phases.
``rst_n`` starts unknown, is asserted for the specification's minimum of
200 ns and released. The ADC data and the inbound byte are unknown
throughout, with their valid signals low. From the release, ``host_rx_ready``,
``host_tx_valid``, ``irq`` and both ``scan_out`` outputs are sampled every
nanosecond for 4 us and must never be unknown. ``host_tx_data`` is not judged.
A read of the ``ID`` register 1 us after the release must return
``0x5200``, ``0x5001`` and ``0xBADC``, which shows that the link left reset
working.

2.3 Bank distance and slack
---------------------------

A bank's connections run from a crossbar register to a macro pin or back,
through the bank's own register beside the macro. A write-side connection
runs from a crossbar output register (``output_enable``, ``output_write``,
``output_address``, ``output_wdata``) through the bank's input register to
``A_MEN``, ``A_WEN``, ``A_ADDR`` or ``A_DIN``. A read-side connection runs
from ``A_DOUT`` through the bank's read register to a crossbar return register
(``return_data`` or ``dump_rdata``). Each bank has 140 connections.

The length of a connection is the sum, over the nets that it passes through
buffers and gates, of the Manhattan distance from each net's driver pin to the
pin where the connection goes on, with the pins where the final layout places
them. Where a read register reaches two crossbar registers, the farther one
counts. Scan inputs are not followed. A bank's distance is the length of its
longest connection. The routed wire of the nets on that connection is given
beside it, branches included. A connection that reaches no crossbar register
fails the check.

A bank's slack is the worst slack of any path through its registers' data
inputs and outputs and its macro's signal pins, in the functional mode, for
setup and for hold at the slow and the fast corner. The check fails on a
negative slack. It writes the table of every bank to
``runs/bank_distance.rst``.

2.4 Host clock insertion
------------------------

Insertion is the latest arrival of the rising ``host_clk`` edge at the clock
pin of each register that ``host_clk`` clocks in the functional mode, less its
arrival at the ``host_clk`` port. It includes the input pad, the clock
multiplexer and the tree, with the 5% late derate of the constraints. The
lockup latches clocked by ``host_clk`` count. The latest insertion at each of
the three corners must be at most 3.5 ns.

2.5 Utilization
---------------

The specification's 52% at RTL freeze binds the floorplan: the area of the
synthesized standard cells and the macros over the core area that the
floorplan stage makes. The check reads the cells and macros as the instances
of the synthesized netlist and the core from the floorplan DEF, with the
kit's LEFs. Pads lie outside the core and do not count. The core is the area
that the rows span. The figure is judged as an upper bound, and the check
prints how far it lies from 52%.

Beside it the check prints the routed figure from the final DEF, whose
standard cells are all placed core cells except fill and decap cells, so
scan flip-flops, buffers, tie cells, lockup latches and antenna diodes
count. The routed figure is not a limit.

2.6 TopMetal2 spacing
---------------------

All drawn TopMetal2 of the final GDS (layer 134/0) is flattened and merged,
the core ring, straps, pad cells and bond pads included. The parts of a line
wider than 5 um are those that survive shrinking by 2.5 um and growing back.
Every pair of facing edges between such a part and any TopMetal2 shape whose
run beside each other exceeds 50 um must be 5 um apart or more, as the kit's
rule TM2.bR states. The check prints the smallest such gap, and fails if it
finds none within 20 um, since the ring and the strap pairs must give some.

2.7 Clock slew
--------------

A clock-path limit is a ``set_max_transition`` with ``-clock_path``, or one
given to clocks without ``-data_path``. The constraints are read with every
other command ignored, so the limits are found as the files state them. Each
mode's constraints must set one (0.25 ns in both), and a mode without one
fails the check. The slew at every pin on a clock network net is read at
each of the three corners in each mode: the pads' core side, the buffers,
inverters, gates and multiplexers of the trees, and the clock pins of
registers, latches and macros. The nets from the ports to the pads carry the
board's edge and are left out. A pin that carries no clock in a mode is
counted and printed, and a clocked pin that no limit names fails the check.
The check fails where one pin is over its limit.

2.8 Timing with metal fill
--------------------------

Every release holds two kinds of metal fill. The router's fill is in the
final DEF (its ``FILLS``, Metal1 to TopMetal2). The GDS step
(``flow/gds_fill.py``) adds denser fill on Metal1 to Metal5, and front-end
tiles that are not metal, to the GDS alone. Sign-off's extraction sees
neither, so the check builds the fill, extracts the final DEF with it and
without it in one session, and times both.

The shapes that the GDS step added are the difference between its input
(``6_final.gds``) and its output (the final GDS) on every datatype of
Metal1 to Metal5, so no shape of the DEF's fill is counted twice. The step
adds shapes to the top cell only, and the difference is taken there once
every other cell and every placement has been found unchanged. The check
fails if a layer has no added shape, if an added shape is not a rectangle,
or if one touches or overlaps any shape of the input on its layer.

The extraction is that of the hand-off (``scripts/handoff/extract.tcl``),
with the kit's rules, the cut resistances of sign-off and the corner files
scaled by 1.12 for slow and 0.88 for fast. The final DEF is extracted and
its corner files without fill are written. Every fill shape of the DEF and
every added rectangle then becomes a special wire of VSS, and the same
session extracts again and writes the files with fill. The wire capacitance
of every net other than the supplies, to ground and coupling, is summed over
the nominal extraction, and the check fails if the fill does not raise it.
The extractor gives no figure per layer, so the report gives the fill area
of each layer beside the totals.

Both modes, the functional one with the release's own constraints, are timed
at slow and fast with each extraction, in one session for each mode, corner
and extraction (eight, four at a time). The sessions run OpenROAD's timer,
the one that sign-off runs, on the final DEF, and read the parasitics before
the constraints as sign-off does. On the grade the layout tool's own timer on
the final database read the port and latch paths up to 21 ps away from sign-off
with the same parasitics, so it is not used. Each session records the worst
setup and hold slack over all path groups, the worst slack at the data pins
of each bank's read registers (``bankN_rdata_q``), the worst slack at each
group of output ports, and the worst hold slack of a path from an input
port.

Sign-off's slacks come from a table for each release in
``tests/cases/fill_timing/``, which ``scripts/checks/signoff_slacks.tcl``
writes from the report of ``signoff run --only slack`` on that release's
layout. The table names the run and the SHA-256 of the DEF that it judged,
and the check fails on any other DEF. The worst setup and hold slack of each
mode and corner without fill must lie within 1 ps of sign-off's. On the
grade the corner files without fill equalled sign-off's apart from their
date line, and the timer is the same, so the figures agree to the last
digit of the report. The tolerance leaves room only for the report's
rounding to five or six significant digits.

Setup is judged with fill. Hold is judged as the lower of the two
extractions, because added capacitance raises the hold slack of a data path
but lowers it where it delays a capture clock more than the data. The check
fails on any negative slack in either mode at either corner, and writes the
whole table to ``fill-timing/fill_timing.rst`` in the checks folder of the
release.

The fill is floating in silicon and grounded in the model. A grounded shape
beside a wire adds its whole capacitance to ground, where floating fill adds
it only in series with the fill's own capacitance to other conductors, so
the model overstates the load of a wire beside fill. It understates the
coupling between two signal wires across a fill shape, which it turns into
capacitance to ground. The timer has no crosstalk in either extraction, as
in sign-off, so the Miller effect of a neighbour switching against a wire,
directly or through floating fill, is left out. With quiet neighbours the
model is therefore pessimistic for setup, optimistic for the hold of a data
path, and pessimistic for hold where it slows the capture clock tree more
than the data, as at the input ports in the shift mode. Neighbours that
switch against a wire through floating fill can slow it beyond the model,
and neighbours that switch with it can speed it up, which no figure here
bounds.

The check does not cover the typical corner, the slew, capacitance and
fanout limits with fill, static IR drop, or metal inside the macros and
cells beyond their abstracts. The nets between the ports and the pads stay
without parasitics in both extractions, as in sign-off.

2.9 Shift-mode input hold bar
-----------------------------

A release can hold the shift-mode hold from the input ports to a bar above
zero, given in ns by ``FILL_INPUT_HOLD_BAR_NS``. Releases 1.0, 1.1 and 2.0
are judged at 0, and release 2.1 sets 0.10. The figure judged at each corner
is the ``input`` row of the shift-mode sessions (the worst hold path from an
input port), as the lower of the two extractions. A slack from zero up to
the bar fails with the bar, the slack, the corner, the extraction and the
path. A negative slack fails as every negative slack does, and not on the
bar. The report gives each corner's figure and margin against the bar, and
the verdict line names the bar.

The sign-off table of a new layout is written in its own build. With
``FILL_SIGNOFF_REPORT`` set to the ``report.json`` of the build's sign-off
run, ``make fill-timing`` first runs ``make fill-reference``. It writes
``signoff_slacks_RELEASE.tsv`` into the checks folder with
``scripts/checks/signoff_slacks.tcl``, and the check judges against that
table. ``FILL_SIGNOFF_RUN`` is the run that the table's header names, by
default the report's path. The table writer fails on a report that names no
DEF or several, and the judge fails when the table's DEF checksum is not
that of the final DEF or when the table gives none. Written from the report
of ``signoff run --only slack`` on the DEF of run r29, the table equalled
``signoff_slacks_2.0.tsv`` in every line but the one that names the run.

2.10 Clock wiring against the start of an ECO
---------------------------------------------

An ECO on a routed database must leave every clock net as its start has it.
``make clock-wiring`` compares the final DEF (``FINAL_DEF``) with the start
(``CLOCK_WIRING_START``, by default the grade's final DEF in
``build/grade_110``) and writes every difference to
``clock-wiring/clock_wiring.txt`` in the checks folder.

The clock nets are those marked ``USE CLOCK`` in either DEF. On the final
DEF of release 2.0 (run r29) the timer's clock networks in the functional
mode, with the grade's constraints, and in the shift mode are 1,671 nets
together. They equal the marked nets exactly: the three clock ports' nets to
their pads (special nets of the pad ring), the pads' core-side outputs, the
outputs of the two clock multiplexers and the three clock gates, and the
trees. The functional mode alone has 1,671 and the shift mode 1,667, without
the ``adc_clk`` and ``host_clk`` port nets and pad outputs, since the shift
constraints define no clock on those ports. The mark alone therefore covers the networks.
The check still lists the timer's clock nets of both DEFs in both modes at
every run, and fails on one that is not marked, so a net that loses its mark
or a new clock net cannot pass unseen.

Each clock net's pin list, its attributes (``USE``, ``NONDEFAULTRULE`` and
any other) and its wiring must be equal. The wiring is compared element by
element, as the layer, taper or rule, style and mask, every point with the
coordinates that ``*`` repeats made absolute, the vias with their place and
orientation, and the patches (``RECT``). Pins and elements are compared as
sets that count repeats, since their order in the file has no meaning. The
definitions of the non-default rules and DEF vias that the clock wiring names
must be equal too. The check fails on any difference, on a net that is
missing from either DEF or has moved between ``NETS`` and ``SPECIALNETS``,
on an empty list, on a line that it cannot parse, on a section whose count
differs from its declaration, and on a timer list that is missing or empty.
It prints the number of nets and wiring segments compared.

2.11 Clock gate enable timing
-----------------------------

Every clock gate is an ``sg13g2_slgcp_1`` behind the ``clock_gate``
wrapper. Its Liberty gives setup and hold checks from ``GATE`` (the enable)
and from ``SCE`` (the test enable) to the rising edge of ``CLK``, which the
timer reports as clock gating checks. Release 1.2 has 22 gates, the three of
1.1 and the nineteen of its patch set. The gates to time are those of the
synthesized netlist, and their count must be 22.

Each mode is timed at slow and fast in a session of its own (four, all at
once), in OpenROAD's timer on the final DEF with the parasitics of the
hand-off read before the constraints, as in the fill check (section 2.8).
For every gate in the layout a session records the clock at ``CLK``, the
register clock pins below ``GCLK`` through the buffers and inverters of the
gate's subtree, and for ``GATE`` and ``SCE`` the worst setup and hold slack
with the register or port that launches the path. A pin that the mode holds
at a constant is recorded as held. A pin without a timed path is recorded
with its reason: no clock at ``CLK``, no clocked signal arriving at the pin,
or an exception or a disabled arc that removes every path.

A session also reads the timer's list of drivers without parasitics. Only
nets without wiring may be on it (the nets between the ports and the pads
and the unused outputs of the transform RAMs), so a routed net on the list
fails the check, as does a SPEF that the timer cannot read.

The check fails on a negative slack at ``GATE`` or ``SCE`` in either mode at
either corner, on a ``GATE`` pin that is held constant or has no path, on an
``SCE`` pin without a path, on a gate of the netlist that a session does not
time, on a gate of the layout that the netlist does not hold, on a session
that did not finish, and on a line that it cannot read. In the shift mode
``scan_en`` is 1 by case analysis, so every ``SCE`` pin is held at 1 and has
no check there. The verdict counts those pins. The table goes to
``gate_timing/gate_timing.rst`` in the checks folder of the release, with a
TSV beside it and each session's paths in full in ``gate_timing/sessions``.

2.12 Drop-in floorplan of release 1.2
-------------------------------------

Release 1.2 is a new layout on the floorplan of release 1.0 and must fit
the boards of 1.0 as it is. ``make signoff-lp`` runs after sign-off the
seven checks on the 1.2 layout (``make own-checks-lp``), the floorplan check
with the rules of 1.0 (``make check-floorplan-lp``), the drop-in check, the
timing with metal fill, the port paths and the clock gate enable timing,
each whether or not an earlier one failed.

``make drop-in-lp`` (``scripts/checks/drop_in.py``) compares the placed DEF
of 1.2 (``build/lp/flow/results/3_place.def``) with the placed DEF of 1.0
that the same checkout builds (``build/flow/results/3_place.def``). The two
must agree in the following:

* the units per micron and the die area;
* the extent of the core rows, from the corner of the first row to the end
  of the last, and the sites that the rows use;
* every macro and every cell that either DEF places as ``FIXED`` (the pad
  ring cells and the bond pads), in master, placement status, place and
  orientation, with none added or missing;
* every pin of the ``PINS`` section, compared as its whole record (net,
  direction, use, layer shape and place), with none added or missing.

Standard cells that are only ``PLACED`` may move, change size or be added,
since the netlist of 1.2 differs from that of 1.0.

The floorplan check reads the plan's values from the settings of 1.0
(``flow/config.mk``) alone, so a setting of the same name in the 1.2
settings (``flow/lp/config.mk``) would change the layout without that check
seeing it. The drop-in check therefore requires the settings of 1.0 to set
each of nine values (the utilization target, the cell strip, the spine
width, the bank channel and corridor, the RAM channel, the macro halo and
the lowest and highest routing layers), and the 1.2 settings to set any of
them only to the same text.

The check fails on any difference and prints their number with the first
ten. It also fails on a DEF that cannot be read, that has no units or die
area, or that holds a row, component or pin that it cannot parse, on a
section whose count differs from its declaration, on units that differ
between the DEFs, and on a plan value that the settings of 1.0 do not set.
The verdict gives the numbers of macros, fixed ring cells, pins and rows
compared, with the extent of the rows.

The check has these weaknesses:

* It reads the placed DEF only, not the final one. A change to a macro, pad
  or pin in the clock tree, routing or finishing steps is not seen.
* The rows are compared by their extent and sites, not one by one, so a row
  missing inside the core would pass.
* The start is the placed DEF of 1.0 as the checkout builds it, with no
  checksum of its own. The guard of section 2.13 holds the routed and final
  DEFs of 1.0 to run r17, but it runs outside ``make signoff-lp``.
* The settings are read from their ``export`` lines in the two files. A
  value set in another form, or in a further included file, is not seen.
* The power grid is not compared. The ``[power]`` sources of the 1.2
  sign-off configuration (one feed point on the strap of each of the twelve
  core supply pads) were printed by ``make power-sources-lp`` from the first
  layout of 1.2 and copied into the configuration, and they equal those of
  1.0. Nothing checks automatically that they match a new layout,
  so after a layout change they must be printed again and compared by hand.

2.13 Released layouts beside release 1.2
----------------------------------------

Release 1.2 adds settings, hooks and a synthesis script beside those that
build the earlier releases, and all of them are built in one checkout.
``make lp-guard`` (``scripts/checks/release_layouts.py``) holds their
layouts. Make builds each layout that is missing and takes the one in its
build folder otherwise, and the check compares the SHA-256 of each whole DEF
with that of its run. The table lists the six DEFs.

=======  ======  ========================  ===  =============
Release  DEF     Build folder              Run  SHA-256
=======  ======  ========================  ===  =============
1.0      routed  ``build/flow``            r17  ``dac5f404…``
1.0      final   ``build/flow``            r17  ``60f87d73…``
1.1      final   ``build/eco``             r19  ``1e211760…``
2.0      routed  ``build/grade_110``       r29  ``d6dc79b1…``
2.0      final   ``build/grade_110``       r29  ``78ced07f…``
2.1      final   ``build/grade_110_eco``   r34  ``8b25919d…``
=======  ======  ========================  ===  =============

Each entry is given as release, run, checksum and path. The check fails on
a DEF that does not exist, on a checksum that differs, naming the release,
the file and the first eight digits of both checksums, and on an entry that
it cannot parse, such as a run not named ``rN`` or a checksum that is not 64
hexadecimal digits. It lists each DEF that equals its run and ends with the
count and the releases.

The guard is not part of ``make signoff-lp``, because it builds four more
layouts, and runs beside it in the release run. A DEF that make finds in a
build folder is judged as it stands, so the guard shows that the present
scripts rebuild a release only in a clean clone. Only these six DEFs are
held, and the GDS, netlists and other views of the earlier releases are not
compared. A checksum shows that a file differs and not where.

2.14 Timing with metal fill of release 1.2
------------------------------------------

``make fill-timing-lp`` runs the check of section 2.8 on the final DEF and
GDS of 1.2 in ``build/lp``, with the functional constraints of 1.0 at
9.7 ns, and fails below a bar of +0.10 ns on shift-mode input hold at slow
and fast (section 2.9), as for release 2.1. Its sign-off table is written
from the report of the build's own sign-off run
(``build/signoff/badlands_lp/report.json``) into
``build/lp/checks/signoff_slacks_1.2.tsv``. The check therefore runs after
sign-off, and it fails when that report is missing or was made on another
DEF. Its results go to ``build/lp/checks/fill-timing``.

No sign-off table or session result of 1.2 is committed in
``tests/cases/fill_timing/``, so the judge is not run on figures of 1.2 in
CI. Its planted cases for 1.2 need the layout and the check's own results
(section 3).

2.15 Input port paths of release 1.2
------------------------------------

``make port-paths-lp`` times every host link and ADC data input of the 1.2
layout to its registers, for the input rows of the board timing sheet (the
integration notes, section 6), and holds each to the fill bar. The ports are
taken from the final DEF, as every pin line that declares a name beginning
with ``host_`` or ``adc_``, ``DIRECTION INPUT`` and ``USE SIGNAL``, without
the two clocks. The sessions of the first 1.2 layout held the 25 data inputs
(``host_rx_data[7:0]``, ``host_rx_valid``, ``host_tx_ready``,
``adc_data[13:0]`` and ``adc_ovr``).

OpenROAD's timer runs on the final DEF in eight sessions, two at a time:
both modes with their constraints, at slow and fast, each with sign-off's
parasitics (``build/signoff/badlands_lp/parasitics``) and with the
parasitics with fill of the fill check (``build/lp/checks/fill-timing/with``).
For each port a session records the worst setup and the worst hold slack of
the paths from the port to an endpoint that is not a port, with that
endpoint. Unconstrained paths are skipped, and a port without a path ends
its session with an error.

The judge (``scripts/checks/port_table.py``) takes for each port, mode, side
and parasitics the lower slack of slow and fast. Every slack must be zero or
more, and the shift-mode hold must reach +0.10 ns with both parasitics. The
check also fails on a DEF or parasitics file that is missing before the
sessions start, on a DEF without a host or ADC input, on a session file that
is missing, is not a session result, belongs to a mode, corner or
extraction that is not judged, or times no port, on a line or value that it
cannot read, and on a port that is not timed in all eight sessions. The
table goes to ``build/lp/checks/port-paths/port_paths.rst``, one row a port
with its functional and shift setup and hold as sign-off's figure against
the figure with fill. The verdict gives the functional setup and hold of
each interface with sign-off's parasitics and the least shift-mode hold with
fill.

The check has these weaknesses:

* The port list comes from a pattern on the DEF's pin lines, and its count
  is not cross-checked against the 25 inputs. A pin written over more than
  one line, or a port renamed outside the pattern, drops out, and the check
  passes on the rest. It fails only when no port is found.
* The sessions read the parasitics that the last sign-off and fill runs
  left, and nothing checks that they were extracted from the DEF that is
  timed. In ``make signoff-lp`` both run first on the same DEF.
* Only the worst endpoint of each port is reported. Outputs, the typical
  corner and the inputs outside the two interfaces (``sweep_trig``,
  ``rst_n``, the scan and test inputs) are not timed here.

2.16 Spare cells of release 1.3
-------------------------------

The base of release 1.3 holds groups of spare cells that a later change can
reach through the metal and via layers alone. The group table
(``flow/spare/group.tsv``) lists the cells of one group by role, with their
master and count, and ``SPARE_GROUPS`` in ``flow/spare/config.mk`` gives the
number of groups (44). Each cell is named ``spare_NN_ROLE`` after its group
``NN`` (00 upwards) and its role. The table below gives the roles as the
group table has them.

==============  ====================  ==========================================
Role            Master                Kind
==============  ====================  ==========================================
``nand2``       ``sg13g2_nand2_1``    logic
``nor2``        ``sg13g2_nor2_1``     logic
``inv0``        ``sg13g2_inv_1``      logic
``inv1``        ``sg13g2_inv_1``      logic
``mux2``        ``sg13g2_mux2_1``     logic
``ao21``        ``sg13g2_a21o_1``     logic
``xor2``        ``sg13g2_xor2_1``     logic
``buf4``        ``sg13g2_buf_4``      logic
``flop0``       ``sg13g2_sdfrbpq_1``  flip-flop
``flop1``       ``sg13g2_sdfrbpq_1``  flip-flop
``tielo``       ``sg13g2_tielo``      tie cell
``tiehi``       ``sg13g2_tiehi``      tie cell
==============  ====================  ==========================================

The kind of a role follows from its master: a tie cell, a scan flip-flop, or
logic otherwise. The check therefore follows the group table as it stands.

``make check-spares DEF=FINAL.def`` (``scripts/checks/spares.py``) reads the
final DEF, the kit's standard-cell LEFs, the SRAM LEFs that
``ADDITIONAL_LEFS`` names in ``flow/config.mk``, the kit's pad LEF and the
bond pad LEF of the flow's platform, for the pin directions, sizes and
classes of the masters. Without
``DEF`` it reads ``build/spare/flow/results/6_final.def``. Every spare must
meet the rules in the table below.

==========  ===================================================================
Rule        Requirement
==========  ===================================================================
kind        the master is the group table's for the role, the role is in the
            table and the group number is below ``SPARE_GROUPS``
count       each role has ``SPARE_GROUPS`` times its count of cells
place       the cell is placed
tie         every signal input of a logic spare is on a net driven by a tie
            cell of its own group, and ``D`` of a spare flip-flop on a net
            driven by a tie cell
open        the output of a logic spare has no net or a net without a load
clock       ``CLK`` of a spare flip-flop is on a clock tree leaf: a net marked
            ``USE CLOCK``, driven by a buffer whose input is a clock net, that
            drives no clock buffer. A leaf that clocks spares alone is a
            leaf of the tree as well
reset       ``RESET_B`` of a spare flip-flop comes from a reset source of the
            ordinary flip-flops of its clock domain, and not from a tie cell
enable      ``SCE`` of a spare flip-flop comes from the scan enable source of
            the ordinary flip-flops
chain       every spare flip-flop is on a scan chain, and the DEF holds
            exactly two chains
halo        the cell's box does not overlap a macro's box grown by
            ``MACRO_HALO`` of ``flow/config.mk`` (10 um)
==========  ===================================================================

A source is the driver found by going up from a pin's net through buffers,
delay cells and inverters, counting the inversions. The clock domain of a
flip-flop is the set of pads (or ports) that its clock net comes from, found
by going up through every cell input on a net marked ``USE CLOCK``. The core
flip-flops therefore form the domain ``core_clk``, and the host and ADC
flip-flops, whose trees pass a clock multiplexer, the domains ``host_clk or
core_clk`` and ``adc_clk or core_clk``. The stages of a reset synchronizer
take their own reset from the pad, so their sources are left out of the
domain's resets. The stages are the flip-flops whose outputs reach an input
of a reset source, and those that feed their ``D``.

The scan chains are traced as they are stitched, from the DEF alone. From
each input port the check follows the net through pads, buffers, delay cells,
inverters and latches (``D`` to ``Q``) to the scan inputs (``SCD``) that it
reaches. A port that reaches one is a chain's head. From each member the
check follows ``Q`` the same way to the next ``SCD``, and the chain ends
where only output ports remain. It fails on a port or member that reaches
two scan inputs, on a member reached twice and on a member that reaches
neither a scan input nor an output port.

In the ECO layout some spares are used, and their inputs leave their tie
cells. ``SPARES_USED`` names the spares that the ECO may use, comma-separated
or in a file of one a line, and ``SPARES_ECO=1`` admits every spare. A spare
that may be used passes either as the base leaves it or used, with an input
off its ties and a load on its output (a flip-flop with ``D`` off its tie).
A spare with a load and every input still tied, or with an input off its
ties and its output open, fails the rule ``used``. A spare that may not be
used is held to the rules of the base. The clock, reset, enable, chain and
halo rules hold for every spare in both layouts.

The report gives the cells of each role against the plan, the spare area
against the area of the standard cells (without fill, decap and antenna
cells), each chain with its ports, length and spares, the ordinary
flip-flops on clock leaves and chains, the scan enable source, the reset
sources of each clock domain with their flip-flops, and the spares used.
Each violation is printed as its own ``spares: FAIL`` line, at most 20 a
rule, and the last line counts them by rule. The check also fails on a DEF,
LEF or settings file that cannot be read, a section whose count differs from
its declaration, a component, pin or net that it cannot parse, a master that
no LEF holds, a pin that the master lacks, and a group table without its
header ``role master count`` or with a line that it cannot parse.

The check has these weaknesses:

* The roles are matched by instance name. A spare renamed by a later step is
  not counted as one, so the count rule fails rather than the others.
* Buffers, delay cells, inverters and latches are recognized by their master
  names, and the scan data, enable and clock pins by the kit's names
  (``SCD``, ``SCE``, ``CLK``). Another library needs its patterns added.
* A clock domain is named by its clock pads, not by the timer's clocks, so a
  spare that the core tree clocks through a multiplexer branch of another
  domain counts in that branch's domain.
* A spare flip-flop may take any synchronized reset of its clock domain (the
  core domain has five), not one chosen for its group.
* The check does not see timing, the fanout of a leaf or the chain order,
  which sign-off and the own scan checks judge.

2.17 Mask comparison of release 1.3
-----------------------------------

Release 1.3 changes the function of its base through Metal1 to TopMetal2 and
their vias only, so the two layouts must share every other mask.
``make check-masks BASE_GDS=... CHANGED_GDS=...`` (``scripts/checks/masks.py``,
in KLayout's Python module) compares the two GDS files layer by layer. Both
files must be named on make's command line.

The layers that may differ are Metal1 to Metal5, TopMetal1, TopMetal2, Via1
to Via4, TopVia1 and TopVia2, each with its drawing, pin, text, filler and
nofill purposes. Their numbers are read from the kit's KLayout layer table
(``sg13g2.lyp``) by name at every run, and the check fails when the table
lacks the drawing purpose of one of them. Every other layer, the front-end
fill (``Activ.filler``, ``GatPoly.filler``) and the other purposes of the
metal layers (such as ``Metal1.res``) among them, must be equal. A layer
that the table does not name must be equal too.

Each layer is compared over the whole hierarchy below the single top cell of
each file. Its shapes are loaded as deep regions, which keep the hierarchy,
and their XOR must be empty, so shapes that cover the same area in another
cell structure are equal. The texts of a layer are compared by string and
place. They are equal when every pair of same-named cells below the two tops
holds the same texts and places the cells that hold texts alike, and are
otherwise compared flat, which gives the count of texts that differ.

The report gives for every layer of either file its name, its shape and
text counts in both files, the shapes of the XOR, the texts that differ and
the verdict: ``equal``, ``differs (allowed)`` or ``differs (not allowed)``.
The check fails with one line for each layer that differs outside the
allowed set, and on a file that cannot be read, a file with more or fewer
than one top cell, database units that differ, and a layer table that
cannot be read. It runs under the 30-minute time-out of the own checks.

The check has these weaknesses:

* It compares drawn data, not the masks derived from it, so a difference on
  a layer that no mask uses (``prBoundary``, ``TEXT``) fails it too.
* Cells are paired by name for the texts. A hierarchy in which the same
  texts lie in renamed cells is compared flat, which is slower but exact.
* It compares the two files as given, and nothing checks that they are the
  base's and the ECO's GDS of one build.

2.18 Trial rewire of the spare groups
-------------------------------------

A base with spare cells is only useful if a metal-only change can reach its
spares past the wiring that the change holds. ``make trial-spares-spare``
(the 1.3 base), ``trial-spares-test`` (1.4) and ``trial-spares
TRIAL_NAME=... TRIAL_RESULTS=...`` take a scratch copy of a base's routed
database and rewire one logic spare of every group
(``flow/test/trial_rewire.tcl``). The AND-OR spare of each group takes the
output of the group's first inverter and that of its second inverter
(``TRIAL_INPUT=spare``, the default) or of the nearest ordinary flip-flop
(``TRIAL_INPUT=signal``), keeps its third input tied and drives the first
input of the group's NAND. The touched nets are routed with every other net
held as special wiring (``flow/grade_110_eco/route_split.tcl``), as the 1.3
ECO stage routes them, and spliced into the rewired DEF
(``scripts/splice_wiring.py``), whose other nets must keep the base's
wiring. A tie of its own that lost its only input stays unrouted.

``scripts/checks/trial_route.py`` gives each router violation to the group
whose touched net or spare cell it names, or else to the group within 60 um
of its box, and writes a table of the groups with their count and first
violation. The check fails on any violation, on a violation near no group,
and on a report that is missing or cannot be read. It reads the layout and
never builds it, so a released base can be named without make touching it.

The check has these weaknesses:

* It tries one spare kind and three of its inputs in each group, not every
  spare and every pin.
* With ``TRIAL_INPUT=signal`` the flip-flop output is routed whole, so a
  violation at an ordinary cell's pin of that net counts against the group.

2.19 Rebuild question
---------------------

After a release run, a second make of the same targets in the same
checkout must build nothing. ``make rebuild-question-test`` (and
``rebuild-question-metal`` for 1.3) runs make's question mode on the files
that the release run builds: the design descriptions, netlist and GDS, the
1.0 placement that the drop-in check reads and the released DEFs of the
guard. It passes when make exits 0. Otherwise make's dry run with
``--trace`` lists each target that would be built and the prerequisite that
made it, and the check fails with the first of them. Question mode still
runs recipe lines that call make, so both runs set ``MAKE`` to ``true``.

2.20 Released layouts beside release 1.4
----------------------------------------

``make guard-test`` holds the DEFs of releases 1.0 to 1.2 and those of the
1.3 base and of 1.3 to the checksums of their runs while 1.4 is built in
the same checkout. It adds to the guard of 1.3 the base's routed and final
DEFs and the final DEF of 1.3, all of run r41.

=========  ======  =====================  ====  ================
Release    DEF     Build                  Run   sha256
=========  ======  =====================  ====  ================
1.3 base   routed  ``build/spare``        r41   ``cd1eccbb…``
1.3 base   final   ``build/spare``        r41   ``6e1c8e9a…``
1.3        final   ``build/metal_eco``    r41   ``a7575d2b…``
=========  ======  =====================  ====  ================

2.21 Power and drop of the memory test
--------------------------------------

The memory test accesses every macro in every cycle, so its power and static
drop are judged with its own activity. ``make power-mbist-test
MEMORY_TEST_RUN=... MEMORY_TEST_FROM=... MEMORY_TEST_TO=...`` runs sign-off's
power and ir checks alone from ``signoff/badlands_test_memory.toml``, which
includes the 1.4 configuration and takes the bench run and the window of the
test from the command line. ``scripts/power/memory_test_power.py`` fails
unless the power comes from the named run and both checks pass, which holds
each rail's drop to the specification's 3%. The run must be one of the
bench's runs.

2.22 Stuck-at patterns of release 1.4
-------------------------------------

Release 1.4 hands over a stuck-at scan pattern set and its coverage, which
the project's own generator makes from a final netlist (``scripts/atpg/``,
``scripts/atpg.mk``). ``make atpg`` reads the netlist, the final DEF and the
stitching report named by ``ATPG_NETLIST``, ``ATPG_DEF`` and ``ATPG_CHAINS``
(by default those of ``build/flow/results``), and the cell functions from
the kit's typical Liberty of the standard cells, pads and SRAMs. It writes
into ``build/atpg/NAME`` (``ATPG_NAME``, by default ``badlands``) the pattern
file (Badlands-CSP integration notes, section 14), ``report.txt`` with the figures
below, ``summary.json``, the class of every collapsed fault
(``faults.txt``), the representative of every fault (``members.txt``) and
the chains by position (``chains.tsv``). ``make atpg-chip`` runs it and the
four checks below, ``make atpg-spare`` and ``make atpg-metal`` do the same on
the base of release 1.3 and on 1.3, and ``ATPG_MASKS`` takes instance
patterns of flip-flops whose unload is masked (none by default). The
generator's search and fault simulation use four threads (``NUM_CORES``).

The chains are traced in the connections of the final DEF, from each
``scan_in`` pin through buffers, inverters, pads and lockup latches to the
scan input of a scan flip-flop, and on from its output to the next, until
``scan_out``. Every step must reach exactly one scan input or the chain's
``scan_out``. The same tracing on the netlist must give the same chains,
flip-flop by flip-flop and with the same inversions, the stitching report
must list the same order, and every scan flip-flop of the netlist must lie
on exactly one chain, or the generator fails and names the first
difference. It also fails on a cell without a Liberty view, a clock pin that
does not lead back to a clock pin of the top through buffers, inverters,
clock multiplexers and clock gates (an SRAM clock pin that a tie cell drives
is a data pin of the black box), a flip-flop that the test mode does not
clock from ``core_clk``, a combinational loop, a test from the search that
does not find its fault in simulation, a fault that the compaction loses,
and the time-out of 60 minutes.

The patterns act in one capture cycle of the full-scan design, which the
generator models as the table below gives.

=======================================  ======================================================================
Element                                  Model
=======================================  ======================================================================
``test_mode``, ``rst_n``                 held at 1
``scan_en``                              0 in the capture cycle, 1 in the chain test
``adc_clk``, ``host_clk``, ``scan_in``   held at 0
other inputs                             free, part of each pattern
``core_clk``                             one capture edge, reaching every flip-flop through the clock
                                         multiplexers, which the test mode's constants select
scan flip-flop                           loaded with the pattern's value, then captures its next state and
                                         is unloaded
clock gate                               a flip-flop behind it captures where the gate's enable or test
                                         enable is 1 before the edge, and holds otherwise
latch open while its clock is low        passes its input (the lockup latches)
SRAM macro                               outputs unknown, inputs not observed
asynchronous clear or preset             acts on the flip-flop's output at once, and a clear that the
                                         captured values raise acts again before the unload
input and output pads                    buffers between the pin and the core
=======================================  ======================================================================

Logic values are 0, 1 and unknown, and every cell takes the unknown exactly
as its function allows: a cell's output is 1 or 0 where one of its prime
implicants for that value holds. Unknown bits of the expected unload and
outputs are written as ``X`` and not compared.

Every pin of every standard cell carries a stuck-at-0 and a stuck-at-1
fault: logic, flip-flops with their data, scan, clock and clear pins, tie
cells, clock tree buffers, clock multiplexers and clock gates, lockup
latches, and the core-side pins of the pads (``p2c``, ``c2p``). The pad-side
pins face the package, where the tester reaches them directly, and the SRAM
pins are the memory test's. Fill, tap, decap and antenna cells have no logic
pin, and the final netlist does not hold them. Faults are collapsed by
equivalence: an input held at a value that fixes its cell's output is the
output held at the value that it gives (so either input of an AND at 0 is
its output at 0, and either pin of a buffer or inverter its other pin), the
driver and the single load of a net without fanout are one fault, and either
enable of a clock gate held at 1 is one fault. Each class of equivalent
faults counts once in the collapsed list, and every member counts in the
uncollapsed one.

Random patterns come first, 64 at a time, until a batch finds fewer than
0.01% of the collapsed faults or 128 batches have run. A fault simulator in
C++ takes 64 patterns in each machine word and propagates one fault at a
time through its fan-out cone, and drops every fault that it finds. Each
fault that is left goes to a search: the clauses of its cone, with the good
and the faulty circuit in three values, go to the SAT solver CaDiCaL
(through python-sat) with a limit of 20,000 conflicts, in four worker
processes. A test is merged into one of 64 open patterns whose bits agree
with it, and the patterns are filled at random and simulated against every
fault still open. Reverse-order fault simulation then keeps the patterns
that find some fault first. A fault that no capture can show is classed by
further searches: with the SRAMs' outputs free and their inputs observed, it
is blocked by a black box, with masked flip-flops observed it is masked,
with ``test_mode``, ``rst_n`` and ``scan_en`` free as well it is tied by the
test mode, with the tie cells free too it is tied by tie cells, and
otherwise it is proven redundant. Faults are classed as the table below
gives.

================================  ==================================================================================
Class                             Meaning
================================  ==================================================================================
detected by capture               a pattern's unload or outputs differ with the fault, in known bits
detected by the chain test        credited to the chain test by the rule below or by its simulation
tied by the test mode             its site is held at the stuck value, or its effect blocked, by the test mode's
                                  constants, or a clock branch that the test mode does not select
tied by tie cells                 the same by tie cells alone (spare cells, SRAM pin ties)
blocked by a black box            found only with the SRAMs' outputs controlled and inputs observed
masked                            found only where a masked flip-flop is observed
proven redundant                  no pattern can find it in any of the searches above
unobservable by structure         no observed point, SRAM input or masked flip-flop lies in its fan-out
aborted                           a search reached its conflict limit
undetected                        a scan enable fault that neither the capture nor the simulated chain test
                                  shows
================================  ==================================================================================

Test coverage is the detected faults (both kinds) over all faults less
those tied, proven redundant or unobservable, and fault coverage is the
detected faults over all faults. Both are given for the collapsed and the
uncollapsed list. The tester time is counted as the integration notes give
it (section 14.1).

The chain test is credited by rule with a fault that no capture finds
where it lies on the shift path (a scan input pin, a flip-flop output that
feeds the next scan input, the cells between them and the scan pads'
core-side pins), on the clock network that reaches a scan flip-flop in the
test mode (either value, since a stuck clock stops the shift), or on a
lockup latch's enable held closed. Each of these holds a constant on part
of a chain, which the sequence 0011 cannot pass. A stuck clock that
reaches only SRAM clock pins is blocked, a clock branch that the test mode
does not select, or a clock multiplexer's select held at its test-mode
value, is tied, and a lockup latch's enable held open changes nothing at
zero delay and is proven redundant.

A fault on the scan enable network that holds a flip-flop's scan enable or a
clock gate's test enable at 0 in shift changes no capture, since the capture
holds them at 0 anyway. The generator simulates the chain test with all such
faults, 64 at a time, in three values, from the state that its reset cycle
leaves (every flip-flop that ``rst_n`` clears at 0, the rest unknown) and
with the other inputs at 0. Every cycle each flip-flop takes its
predecessor's state through the chain's inversions, and a faulty one takes
its data input or, behind a gate whose test enable has fallen, holds unless
the gate's enable is 1. A fault is credited to the chain test where the end
of a chain shows a known bit other than the sequence. A flip-flop whose data
and scan inputs share a net (the second stage of a synchronizer) shifts
alike without its scan enable, and that fault is proven redundant. Every
other scan enable fault that the simulation does not show is counted as
undetected.

Four checks run the patterns on the final netlist in the simulator, with
the kit's cell and SRAM models without delays, as the scan shift check does.
The table below lists them.

===================  ========================================================================  ====================================
Target               Judges                                                                    Limit
===================  ========================================================================  ====================================
``atpg-patterns``    the first eight patterns and eight drawn with ``ATPG_CHECK_SEED``,        no compared bit differs
                     loaded through both chains, captured once and unloaded
``atpg-forced``      a fault found by capture on a net off the shift, clock, reset and scan    the pattern fails
                     enable nets, drawn with the seed and forced on its net through the whole
                     run of the first pattern that finds it
``atpg-verdicts``    ``ATPG_FAULTS`` faults (200) drawn with the seed, half found by capture    every point agrees
                     and half of other classes, each placed in the capture cycle of the
                     pattern that finds it first and of three of the patterns of
                     ``atpg-patterns``, against the fault simulator's differences at every
                     flip-flop and output
``atpg-chain``       ``ATPG_CHAIN_FAULTS`` faults (8) credited to the chain test, drawn with     each makes it return a wrong bit
                     the seed, each placed through a whole chain test
===================  ========================================================================  ====================================

``atpg-verdicts`` loads each flip-flop through its scan input in one shift
clock, with every scan input net forced to its bit, places the fault, applies
the inputs, compares the outputs, captures once, lifts the fault and reads
every flip-flop's output in place. It therefore compares the capture alone,
as the fault simulator models it, and the fault is lifted before the read
because a fault on a flip-flop's output net would otherwise read in place of
its state. A fault on a net is forced on the net. A fault on an input pin
takes a net of its own in a copy of the netlist, which a multiplexer drives
with the stuck value while the bench places that fault, since forcing the
pin would force the whole net. ``atpg-chain`` counts only known wrong bits,
and also requires the chain test to pass without a fault. Ahead of a fault
that its simulation credited it fills the chains with unknown bits and
pulses ``rst_n``, as the generator's simulation starts, and ahead of one
credited by rule it fills them with the sequence, since a stopped shift
holds whatever the chain held.

The small case ``tests/cases/atpg/atpg_case.v`` holds 36 kit cells and one
black box (``box_2x2``, with its Liberty and simulation model beside it) in
two chains of six and four flip-flops, with a clock multiplexer, a clock
gate, a lockup latch, an inverter on a chain, a reset synchronizer with its
test-mode bypass, logic that the test mode holds and logic without effect.
Its DEF is written from the netlist's connections
(``scripts/atpg/connectivity_def.py``). ``make atpg-case`` runs the generator
and the four checks on it, and ``make test-atpg-case`` their failing tests,
both in CI.

2.23 Equivalence of the placed layout of release 1.4
----------------------------------------------------

The layout hooks of release 1.4 rewrite the synthesized netlist before and
during placement: the flip-flops become their scan twins, two chains with
lockup latches are stitched by place, and the spare groups are placed
beside the logic. ``make equivalence-test`` proves the placed netlist
(``build/test/flow/results/3_place.odb``) equal to the patched RTL of
``build/test/src``, with the synthesis stages of 1.4 as hints, as ``make
equivalence`` does for the placement of 1.0. ``scan_en`` is held at 0 and
the scan outputs are taken off both designs. ``test_mode`` is left free,
since the proof passes without it held. The SRAMs are compared at their
pins.

Two proofs run in turn, each in a folder of its own under
``build/test/equivalence``: one in which both designs start from
``rst_n`` held low, and one in which every power-up state of the layout
must act as one of the RTL. The check passes only where both end with a
proof, and a difference, no answer or a proof that cannot run fails it. It
runs in CI after ``make place-test``. Glitches on clocks and resets and the
crossings between the three clocks are not judged, as in ``make
equivalence``.

3. Failing tests
================

Each check has a target ``test-NAME`` that plants a fault in a copy under
``build/checks/tests``, runs the check on it and requires the failure with
its message. ``make test-own-checks`` runs all seven. The planted faults are
listed below.

==================  ===========================================================  =====================================
Target              Planted fault                                                Required message
==================  ===========================================================  =====================================
``scan-shift``      flip-flop 1,000 of chain 0 bypassed in the netlist           pattern not after the chain length
``scan-shift``      first scan data wire of the slow SDF set to 45 ns            failure in the slow corner's run
``x-reset``         reset of the register behind ``host_rx_ready`` removed       ``host_rx_ready`` unknown after reset
``bank-distance``   core clock period cut to 6 ns in the constraints             negative setup slack at a bank
``host-insertion``  eight delay cells put between the ``host_clk`` pad and its   insertion over 3.5 ns at slow
                    tree
``utilization``     rows of the upper half of the core removed from the          floorplan figure above 90%
                    floorplan DEF
``tm2-spacing``     6 um line of 200 um planted 3 um beside a ring line          gap under 5 um, smallest 3.000 um
``clock-slew``      40 ps clock-path limit added to the functional constraints   clock tree pins over their limit
==================  ===========================================================  =====================================

A second clock slew fault, a copy of the shift constraints without their
limit, was run once by hand and failed with the message that mode ``shift``
has no limit to judge.

``make test-fill-timing`` (and its ``-eco`` and ``-110`` forms) plants three
faults and needs the results of the check's own run. The table lists them.

===================  ==========================================================  ======================================
Target               Planted fault                                               Required message
===================  ==========================================================  ======================================
``fill-timing``      core clock period cut to halfway between the worst          negative setup slack with fill in
                     functional setup slack at slow with and without fill        ``func`` at slow
``fill-timing``      final DEF without its fill, and no added shape              fill does not raise the capacitance
``fill-timing``      final GDS given as the GDS step's input and output          no Metal1 shape added
===================  ==========================================================  ======================================

With the first fault the test also requires the slack without fill to stay
positive, so the check is seen to fail on the fill alone.

``make test-fill-input-hold`` (and ``-110``) needs the check's own results
and a bar above zero. It moves every minimum input delay of a copy of the
shift constraints by one amount, so that the worst shift-mode input hold of
those results (the lower of both extractions over both corners) lands at
half the bar, and runs the whole check with that copy. The planted slack
must lie between zero and the bar, and the check must fail on the bar and
on no negative slack. The copy without fill then no longer gives sign-off's
shift-mode hold, since the constraints are not sign-off's, and that failure
is allowed beside the bar's.

``make test-clock-wiring`` moves the first straight wire of the first clock
net of a copy of the final DEF sideways by 0.48 um (one coordinate changed)
and requires ``make clock-wiring`` of the final DEF against that copy to fail
on that net alone, naming it.

``make test-gate-timing-lp`` needs the check's own results. Three planted
cases are timed in full from the final DEF, and two more run the judge alone
on copies of those results. The table lists them. In the first two cases the
planted gate must be the only one that fails.

===========  ==========================================================  ======================================
Case         Planted fault                                               Required message
===========  ==========================================================  ======================================
late         5 pF on the enable net of ``u_accum_gate`` in the           negative ``GATE`` setup of that gate in
             functional constraints                                      ``func`` at slow and fast
untimed      false path to the enable of ``u_fft.u_butterfly_gate`` in   no path to that ``GATE`` in ``shift``
             the shift constraints
spef         slow SPEF cut inside a line, fast SPEF cut after its first  SPEF not read at slow, routed nets
             1,000 nets                                                  without parasitics at fast
missing      rows of ``u_frontend_gate`` taken out of the shift session  that gate missing from ``shift`` fast
             at fast
count        a gate count one above the netlist's                        the count of the netlist and release
===========  ==========================================================  ======================================

The ECO stage of release 2.1 has three failing tests of its own. ``make
test-eco-110-start`` moves one Metal2 wire point of a copy of the routed DEF
of 2.0 by one database unit and requires the start check to stop on that
DEF's checksum. ``make test-select-inputs`` and ``make test-splice-wiring``
need no layout and run in CI. The first gives the selection's judge the
session results of the committed selection (``tests/cases/eco_110``) and
requires the committed report from them, one port more when the slow
slack with fill of ``adc_data[7]`` is planted at +0.150 ns, and a failure
on an unreadable slack. The second splices a small case and requires the
held net's wiring and the split nets' new wiring in the result, and the
result to pass the comparison of a final DEF with its start. A held wire
moved by 0.48 um must then fail both the splice and that comparison, and a
split net whose pins differ in the routed DEF must fail the splice.

``make test-fill-judge`` needs no layout and runs in CI. It gives the judge
of the check the session results of run r29, kept in
``tests/cases/fill_timing/``, and requires those of 1.0 to pass, those of
2.0 to fail on the shift-mode hold at ``host_rx_data[7]``, and two copies
of those of 1.0 to fail: one with a slack made unreadable, and one whose
sign-off table has the functional setup slack at slow 5 ps above the copy
without fill, beyond the tolerance of 1 ps. The results of 1.0 pass with
the checksum of their table's DEF and fail with that of 2.0's, or with a
copy of their table without its checksum. With an input hold bar of
0.10 ns, those of 1.0 (+0.054 ns with fill) must fail on the bar alone,
and those of 2.0 on their negative slack alone. The results of release 2.1
(run r34, ``tests/cases/fill_timing/r34_2.1``) must pass that bar with
+0.176 ns, and fail it with the shift-mode input hold at slow planted at
+0.060 ns.

``make test-power-breakdown`` needs no layout and runs in CI. The power
breakdown of release 1.1 (``make power-breakdown``, ``runs/power_breakdown_11.rst``)
is written from sign-off's power report, and the test gives it a small
report of its own (``tests/cases/power_breakdown``). As committed, that
report must pass the checks of the report and its per-instance table and
stop at the first file that it does not hold. Five copies must stop with
their message: a table with its header alone, no table, a table whose
fourth line is cut after three fields, a report without the clock power
figure, and a report whose total power differs from the sum of the rows.

Up to commit 7d9944b, make cut every required message at its first comma,
so the tests recorded before it required only the check's ``FAIL`` line.
The whole message is required since. The utilization test's message then
had to allow the two decimals that the check prints.

``make test-survivor-compare MUTANTS=FOLDER`` needs a mutants folder of
sign-off. Mutant 0 of the draw must differ in the limits run and the design
without a mutant must not. Then five planted inputs must fail with their
message: a folder that does not exist, a folder without ``mutated.v``, a
``mutants.csv`` whose third line has semicolons for commas, the smallest
mutant number that the draw does not list, and the limits run cut at a time
limit of 1 s. It passed on the folder of 2.0 in run r31 and on the folder
of 1.0 in run r35.

``make power-compare-lp`` writes ``runs/power_compare_12.rst``, the table of
release 1.1 against 1.2 (power by class and unit, clock trees, gates and
gated bits, clock wire by layer, cells, utilization and worst slack), from
each release's final DEF and sign-off reports. It is a report, not a check.
``make test-power-compare`` needs no layout and runs in CI. It gives the
generator a small case of one clock pad, two buffers, a gate and two
registers (``tests/cases/power_compare``) as both releases, and requires one
gated bit and 36 um of clock wire. Five planted inputs must then fail with
the file, and the line where there is one: a power line with ``n/a`` for
its total, a slack report without the shift mode, a clock wire that goes on
past its via, a DEF other than the one that the reports name, and a missing
power report.

``make tests-lp`` runs the planted failure of every check that ``make
signoff-lp`` runs, on the 1.2 layout. ``make test-lp-guard`` runs beside it,
as the guard does, since it needs the six DEFs of section 2.13. The table
lists the failing tests of the checks of sections 2.12 to 2.15. Each needs
a layout, and the fill and port tests also need the check's own results.

===================  ==========================================================  ======================================
Target               Planted fault                                               Required message
===================  ==========================================================  ======================================
``drop-in-lp``       ``u_core.u_xbar.u_bank5.u_macro`` one site (0.48 um)        exactly one difference, that macro at
                     further east in a copy of the 1.2 placed DEF                its new place against 1.0's
``lp-guard``         the first Metal2 wire point of a copy of the 2.0 final DEF  1 of 6 DEFs differs, naming the copy
                     moved by one database unit, in place of that DEF            and the checksum of run r29
``fill-timing-lp``   the three faults of ``test-fill-timing`` and the input      as for those tests, with the bar at
                     hold case of ``test-fill-input-hold``                       +0.10 ns
``port-paths-lp``    the check's own sessions judged with a shift-mode hold bar  shift hold with fill below +5.000 ns
                     of 5.0 ns
===================  ==========================================================  ======================================

The drop-in and guard tests also require the copy to differ from its
source, so a fault that was not planted fails the test.

Three tests of the release's own scripts need no layout and run in CI.
``make test-drop-in`` gives the drop-in check a small case in
``tests/cases/lp/drop_in``. Its start DEF holds three rows, two macros, one
input pad with its bond pad, two logic cells and one pin, with settings that
hold the nine plan values and release settings that include them. Its
placed DEF moves both logic cells, gives one a larger size and adds a clock
gate, and must pass. Seven copies must then fail with their message, as
the table lists, and each of the first six with exactly one difference.

===========  ===========================================================  ======================================
Copy         Planted fault                                                Required message
===========  ===========================================================  ======================================
turned       ``u_bank1.u_macro`` placed ``N`` instead of ``FS``           that macro and both orientations
wider        die 0.48 um wider                                            both die areas
short        the last row removed                                         both extents of the rows
padless      the input pad removed, with the count lowered                that pad, as missing
pin          the pin ``scan_in[0]`` moved by 0.48 um                      that pin, as different from 1.0
halo         ``MACRO_HALO = 30`` in the release settings                  the setting and the 20 of the 1.0
                                                                          settings
dieless      the ``DIEAREA`` line removed                                 no units or die area
===========  ===========================================================  ======================================

``make test-lp-guard-cases`` gives the guard the two DEFs of the drop-in
case as the layouts of releases 1.0 (run r17) and 1.1 (run r19), with their
checksums, and requires both to pass. A copy of the placed DEF with one
coordinate one database unit higher must then fail as the DEF of 1.1,
naming it and the checksum of run r19. A DEF that does not exist must fail
as not existing, and an entry whose checksum has only eight digits must
fail as an entry that the guard cannot parse.

``make test-port-table`` gives the port judge the eight session results of
the first 1.2 layout of run r36, made before the patch set's gates, which
are kept in ``tests/cases/lp/port_paths``. Without a bar they must pass with
25 ports. With the bar of +0.10 ns they must fail on exactly three ADC
inputs, whose shift-mode hold with fill is +0.087 ns (``adc_data[10]``),
+0.090 ns (``adc_data[3]``) and +0.096 ns (``adc_data[5]``). Three copies
must then fail with their message. In the first, the functional setup of
``host_tx_ready`` at fast with fill is set to -0.010 ns, and that port's
setup alone must fail. In the second, the hold slack of the first port in
the shift session at slow with sign-off's parasitics reads ``n/a``, which
must fail as an unparsed value in that file. In the third, the functional
session at slow with sign-off's parasitics is removed, which must fail as a
file that does not exist.

Two tests of release 1.3 need no layout and run in CI in a few seconds.
``make test-check-spares`` runs ``scripts/checks/spare_cases.py``, which
writes small DEFs from the group table and two groups
(``tests/cases/spare/config.mk``) with the masters' pins from the kit's
LEFs. The base case holds a transform RAM, the core clock pad, a clock tree
of three buffers, a reset synchronizer with its test bypass and a buffer, a
scan enable buffer, six ordinary flip-flops and two chains (one through a
scan input pad, a delay cell, a buffer and a scan output pad, one through an
inverter pair and a lockup latch), with the spare flip-flops of group 00 on
the first chain and those of group 01 on the second. It must pass, and so
must an ECO case that uses ``spare_00_nand2`` (its inputs on two flip-flop
outputs, its output on ``D`` of ``spare_00_flop0``) when both are listed
and in the ECO mode. Every planted case must fail with its message, and each
but ``group`` and ``used`` with that violation alone. The table lists the
planted cases with the names of the present group table.

================  ==========================================================  ===============================
Case              Planted fault                                               Required violation
================  ==========================================================  ===============================
``count``         ``spare_01_buf4`` removed                                   count: ``buf4`` 1 cell of 2
``untied``        input ``A`` of ``spare_00_nand2`` on a flip-flop output     tie, naming the net and driver
``untied-eco``    the same, in the ECO mode                                   used: input off its ties,
                                                                              output open
``foreign-tie``   input ``A`` of ``spare_00_nand2`` on group 01's ``tielo``   tie
``clock``         ``CLK`` of ``spare_00_flop0`` on the trunk, which clocks    clock: drives a clock buffer
                  buffers only
``clock-signal``  that ``CLK`` and an ordinary flip-flop's on a buffered      clock: not a clock net
                  branch not marked ``USE CLOCK``
``clock-data``    both on a clock net driven by a buffer fed from data        clock: buffer outside the tree
``clock-pad``     both on the clock pad's output net                          clock: not a clock buffer
``reset``         ``RESET_B`` of ``spare_00_flop0`` on its group's ``tiehi``  reset: tied
``reset-pad``     that ``RESET_B`` on ``rst_n``, ahead of the synchronizer    reset: not a reset of the domain
``chain``         ``spare_00_flop1`` stitched around, its ``SCD`` tied        chain: on no scan chain
``loaded``        the output of ``spare_00_nand2`` on the bypass select       open: drives 1 load
``loaded-eco``    the same, in the ECO mode                                   used: load with every input tied
``halo``          ``spare_01_buf4`` 5 um west of the RAM                      halo: within the 10 um halo
``enable``        ``SCE`` of ``spare_00_flop0`` on its group's ``tielo``      enable: not on the scan enable
                                                                              tree
``master``        ``spare_00_nand2`` as ``sg13g2_nand2_2``                    kind: the table's master
``group``         group 01 renamed to 02                                      kind: beyond the 2 groups, one
                                                                              line for each of the 12 cells
``used``          the ECO case without options                                tie and open, four violations
``used-half``     the ECO case with only ``spare_00_nand2`` listed            tie: ``D`` of ``spare_00_flop0``
================  ==========================================================  ===============================

Six cases (``foreign-tie``, ``clock-signal``, ``clock-data``,
``clock-pad``, ``loaded-eco`` and ``group``) were added after a mutant of
the check passed the first ones. Eighteen mutants of the spare check, each
leaving out one rule or one part of a rule, and six of the mask check
were run once by hand at commit 96b69c9, and every one failed at least one
case.

``make test-check-masks`` runs ``scripts/checks/mask_cases.py``, which
builds a base GDS of an inverter-like cell placed six times and as a 2 by 2
array, with Metal2 routing, a Via1 cut, Metal3 fill, a TopMetal2 strap and
labels, its layers found by name in the kit's layer table. Each ECO GDS of
the table is compared with the base and must give its exit and message.

==============  ===========================================================  =======================================
Case            ECO GDS                                                      Required result
==============  ===========================================================  =======================================
``equal``       the base written again                                       pass, 14 layers equal
``flattened``   one instance flattened into the top                          pass, 14 layers equal
``metal``       a Metal2 wire longer, a Via1 cut and a Metal3 fill shape     pass, 4 layers differ on metal, via and
                added, the Metal2 label moved                                metal fill layers
``gatpoly``     the cell's gate poly 0.05 um further east                    fail on ``GatPoly.drawing 5/0``
``placement``   one instance moved by 0.48 um                                fail on ``Activ.drawing 1/0`` among six
``activ-fill``  an ``Activ.filler`` shape added                              fail on ``Activ.filler 1/22``
``metal-res``   a ``Metal2.res`` shape added                                 fail on ``Metal2.res 10/29``
``label``       the cell's ``TEXT.drawing`` label renamed                    fail on ``TEXT.drawing 63/0``
``unknown``     a shape on 255/255, which the table does not name            fail on ``unknown 255/255``
``two-tops``    a second top cell                                            fail, 2 top cells
``missing``     no file                                                      fail, the ECO GDS cannot be read
==============  ===========================================================  =======================================

``make test-check-masks-gds GDS=FILE`` plants two faults in copies of a
chip's GDS and runs outside CI, in the release build of 1.3 on its base. In
the first copy one Metal2 shape of the cell placed least often is moved by
0.1 um, and the check must pass with Metal2 as the only layer that differs.
In the second one gate poly shape is moved by 0.1 um, and the check must
fail on ``GatPoly.drawing 5/0`` alone.

``make test-trial-spares`` judges a record of two groups with an empty
report, which must pass, and with a report of one short on a touched net of
group 01, which must fail naming that group alone. ``make
test-rebuild-question-test`` takes the netlist of 1.4 as just changed
(``-W``), and the question must fail naming a target that it makes out of
date. ``make test-guard-test`` moves one wire point of the final DEF of 1.3
by one database unit, and the guard must fail on that copy alone. ``make
test-x-reset-id-test`` runs the reset check on the 1.4 RTL expecting the ID
of 1.3 (0xBADC5002), and it must fail on the ID read.
The generator and its four checks of release 1.4 have failing tests of
their own, which ``make test-atpg-checks`` runs on the results of a
``make atpg-chip`` in the same ``build/atpg/NAME`` and ``make
test-atpg-case`` on the small case. The table below lists their planted
inputs.

=======================  ============================================================  ======================================
Target                   Planted input                                                 Required message
=======================  ============================================================  ======================================
``test-atpg``            a copy of the final DEF in which chain 0 runs through         chain 0 differs at position 1
                         position 2 before position 1
``test-atpg-patterns``   a copy of the pattern file with the first known unload bit    1 bit differs
                         of pattern 0 in chain 0 turned
``test-atpg-forced``     a fault tied by the test mode in place of one found by        the pattern passed
                         capture
``test-atpg-verdicts``   the fault simulator's differences of the first run that has   1 run differs
                         any taken away
``test-atpg-chain``      the sample's first fault replaced by the clear pin of chain   1 fault left the chain test passing
                         0's first flip-flop held at 1
=======================  ============================================================  ======================================

``make test-equivalence-test`` runs the proofs of section 2.23 on a copy of
the placed 1.4 netlist in which one two-input gate is swapped for another
with the same pins (AND and OR, NAND and NOR), with the same reference.
The gate is the one nearest the ``host_rx_ready`` pad, back through the
data input of its register, outside the spare groups
(``scripts/plant_gate.py``). The proof from reset must end with a proved
difference. It runs in CI after ``make equivalence-test``, whose netlist
and reference it copies. The proof from any power-up was not made to fail
on such a copy: it ended with no answer, which the check also counts as a
failure, but only after several minutes, so the planted test stops at the
proof from reset.

4. Results
==========

4.1 First results
-----------------

The checks were run on copies of two routed databases, which the layout flow
wrote in its working folder from the tree of commit 01bcc5a with its clock
tree and pad ring settings still being changed (``6_final`` database, DEF,
netlist and GDS, and the stitching report). No routed database is held in a
run record yet, so these figures show that the checks run and what they
find. They are not sign-off results. The table below gives the figures of
the second database. The first gave a worst bank setup slack of 1.096 ns, a
worst bank hold slack of 0.018 ns, a host insertion of 3.392 ns at slow and a
utilization of 55.3%, with the same results.

==================  ======  ==================================================================
Target              Result  Figure
==================  ======  ==================================================================
``scan-shift``      PASS    chains of 3,503 and 3,503 flip-flops, 7,070 shifts
``x-reset``         PASS    no control output unknown in 4 us, ID read answered
``bank-distance``   PASS    1,303 um (``u_bank2``) to 1,985 um (``u_bank0``), worst setup
                            slack 1.077 ns (``u_bank5``, slow), worst hold slack 0.036 ns
                            (``u_bank0``, fast)
``host-insertion``  PASS    3.410 ns at slow, 2.190 ns at typical, 1.431 ns at fast
``utilization``     FAIL    55.4% (854,769 um2 of cells, 2,496,636 um2 of macros,
                            6,054,700 um2 of core), 3.4 points over 52%
``tm2-spacing``     PASS    smallest gap 5.000 um
``clock-slew``      none    no clock-path limit in either mode's constraints
==================  ======  ==================================================================

All seven failing tests failed as required on both copies. The host
insertion keeps only 0.090 ns of the 3.5 ns at the slow corner. The bank
distances are longer than the floorplan's estimates of 1,357 to 1,459 um in
the physical design description, which count from a bank's farthest pin to
the crossbar's centre point, and they differ by 682 um between the banks.
The cause has not been analysed.

4.2 Clock slew, utilization and scan shift
------------------------------------------

The clock slew limit, the floorplan utilization and the scan shift with
routed delays were first run on the layout built at commit 0cb5a05, whose
trees were built to the clock-path limit. The utilization check was also run
on the files of run r09. The table below gives the figures.

==================  ======  ==================================================================
Target              Result  Figure
==================  ======  ==================================================================
``clock-slew``      PASS    worst 0.192 ns at slow, 0.122 ns at typical and 0.080 ns at fast,
                            at ``u_pad_core_clk/p2c``, against 0.25 ns, in both modes
                            (10,327 clock tree pins in ``func``, 10,307 in ``shift``)
``utilization``     PASS    floorplan 51.99% (651,992 um2 of synthesized cells,
                            2,496,636 um2 of macros, 6,055,881 um2 of core), routed 55.36%
``utilization``     PASS    run r09: floorplan 51.99%, routed 55.44%
``scan-shift``      PASS    chains of 3,504 and 3,504 flip-flops, 7,072 shifts without cell
                            delays and with the delays of slow (maximum) and fast (minimum),
                            no timing check violated, 84 wire delays left out
==================  ======  ==================================================================

In each timed run the simulator matched all 47,846 cells of the SDF and
applied every cell delay and timing check. The 84 wire delays that it left
lead to the 55 bond pads of the signal ports and to 29 antenna diodes, none
of which the netlist holds. Each of the three checks failed on its planted
faults (section 3). The host insertion check on the same layout gave
3.547 ns at slow and fails, as it does in run r09 (3.690 ns).

4.3 Closing run
---------------

In run r17 the checks ran on the build of ``make signoff`` from a clean
clone, with the timing checks on the hand-off parasitics. The table below
gives the figures. ``make test-own-checks`` ran on the same build, and its
results are given in the run record of r17.

==================  ======  ==================================================================
Target              Result  Figure
==================  ======  ==================================================================
``scan-shift``      PASS    chains of 3,504 and 3,504 flip-flops, without delays and with the
                            slow and fast routed delays, no timing check violated, 66 wire
                            delays to bond pads and antenna diodes and 21 into output ports
                            left out
``x-reset``         PASS    control outputs known for 4,000 ns after a 200 ns reset from an
                            all-X start, ID read answered
``bank-distance``   PASS    1,387 um (``u_bank2``) to 2,071 um (``u_bank4``), worst setup
                            slack 0.424 ns, worst hold slack 0.114 ns
``host-insertion``  PASS    1.512 ns at slow, 1.988 ns to spare at every corner
``utilization``     PASS    floorplan 51.99%, routed 55.44% (not a limit)
``tm2-spacing``     PASS    smallest gap 5.000 um over 336 pairs
``clock-slew``      PASS    worst 0.204 ns against 0.25 ns (``func``, slow)
==================  ======  ==================================================================

4.4 Timing with metal fill
--------------------------

``make fill-timing``, ``make fill-timing-eco`` and ``make fill-timing-110``
ran in run r29 at commit ceb3175 on the layouts of releases 1.0, 1.1 and
2.0 rebuilt from clean clones, whose DEFs are those that the sign-off
tables name. Each took about 190 s: 38 s for the added shapes, 113 s for
both extractions and 40 s for the eight timing sessions. The sign-off
tables agree with the release records of runs r17, r19 and r24 to the
three decimals that those give. Without fill, the worst setup and hold
slack of every mode and corner equalled sign-off's to the last digit of its
report (0.00 ps). The table below gives the fill, the capacitance and the
main slacks in ns, as sign-off's figure against the figure with fill (for
hold, the lower of both extractions).

==========================================  ==================  ==================  ==================
Figure                                      1.0                 1.1                 2.0
==========================================  ==================  ==================  ==================
Fill shapes of the DEF                      541,540             541,474             554,034
Shapes added by the GDS step                538,813             538,755             538,714
Wire capacitance without / with fill (pF)   536.3 / 589.3       537.0 / 589.9       524.9 / 575.6
Ground / coupling capacitance change        +14.52% / -0.31%    +14.52% / -0.31%    +14.82% / -0.37%
Setup, ``func``, slow                       +0.382 / +0.239     +0.382 / +0.239     +0.273 / +0.168
Setup, ``shift``, slow                      +10.442 / +9.957    +10.442 / +9.957    +9.832 / +9.489
Hold, ``func``, fast                        +0.087 / +0.084     +0.087 / +0.084     +0.104 / +0.104
Hold from ``host_rx_data[7]``, ``shift``,   +0.126 / +0.054     +0.126 / +0.054     +0.049 / -0.001
slow
Bank reads, setup, ``func``, slow           +0.423 / +0.239     +0.424 / +0.239     +0.731 / +0.719
Result                                      PASS                PASS                FAIL
==========================================  ==================  ==================  ==================

The grounded fill adds about 14.5% to the capacitance to ground of the
signal wires and leaves their coupling within 0.4%. In 1.0 and 1.1, whose
read registers lie up to 500 um from their macro pins, the bank reads lose
up to 0.188 ns, and a bank read (``bank1_rdata_q[42]``) takes the place of
the drift estimator's path as the worst functional setup path. The grade's
read registers sit at their pins and lose at most 0.013 ns.

Release 2.0 fails on the shift-mode hold from ``host_rx_data[7]`` at slow,
at -0.001 ns (+0.049 ns without fill). The capture clock of
``rx_byte_q[7]`` runs through 15 stages of the ``core_clk`` tree and the host
clock multiplexer, and arrives 0.217 ns later with fill, while the data from
the pad arrives 0.105 ns later and the register's hold time falls by
0.062 ns. Grounded fill overstates the added capacitance on both paths,
so the clock's share, and with it this miss, is likely smaller with
floating fill, by an amount that the check does not measure. The miss
stays open for release 2.0 with this figure, and the released layout is
not changed.

4.5 Checks of release 2.1 on the layout of 2.0
----------------------------------------------

The clock wiring check, the input hold bar and the build's own sign-off
table were run with the scripts of commit 662d575 on the final DEF of run r29
(``78ced07f``), with its GDS and the GDS step's input rebuilt from that
DEF, and on the report of ``signoff run --only slack`` on that DEF. The
table below gives the results.

=============================================  ======  ==============================================================
Target and setting                             Result  Figure
=============================================  ======  ==============================================================
``clock-wiring``, the DEF against itself       PASS    1,671 clock nets (3 special), all 1,671 of the timer's among
                                                       them, 53,832 wiring segments and the rule ``CTS_NDR_0``
                                                       equal, in 10 s
``test-clock-wiring``                          PASS    the check failed on ``_00773_`` (the host clock multiplexer's
                                                       output) alone, with 1 of its 17 segments moved
``fill-reference`` from the report             PASS    25 lines, the DEF's checksum ``78ced07f``
``fill-timing``, bar 0.10 ns, that table       FAIL    shift-mode input hold -0.001 ns at slow (``host_rx_data[7]``)
                                                       fails as a negative slack and not on the bar, the copy
                                                       without fill within 0.00 ps of sign-off, in 228 s
``test-fill-input-hold``, bar 0.10 ns          PASS    minimum input delays 2.0510 ns, planted hold +0.050 ns with
                                                       fill and +0.100 ns without, failed on the bar and on the
                                                       copy without fill against sign-off, in 184 s
``test-fill-timing``, bar 0.10 ns              PASS    all three faults failed with their whole messages
``test-utilization``                           PASS    floorplan 103.70% with the whole message
``test-tm2-spacing``                           PASS    smallest gap 3.000 um with the whole message
``test-fill-judge``                            PASS    1.0 passed, all seven planted cases failed as required
=============================================  ======  ==============================================================

The clock wiring of the routed DEF of run r29 (``5_route.def``) also
equalled that of its final DEF, so the router's fill leaves the clock nets
as routed. Further faults were planted once by hand in copies of the final
DEF, and each failed with its own message: the mark of ``_00773_`` changed to
``USE SIGNAL``, one pin removed from it, the net removed with the count
kept and with the count lowered, a spacing of ``CTS_NDR_0`` changed, an
unknown word in its wiring, and an unmarked net added to a timer list.

4.6 Release 2.1
---------------

Every check ran on the layout of release 2.1 in its release run r34, and
every failing test on a working build with the same final DEF
(``8b25919d…``). The table gives the results.

=============================  ======  ==========================================================
Check                          Result  Figure
=============================  ======  ==========================================================
``scan-shift``                 PASS    two chains of 3,506 flip-flops, with and without the
                                       routed delays of slow and fast
``x-reset``                    PASS    control outputs known after a reset from all X
``bank-distance``              PASS    1,431 to 2,038 um, worst setup +0.731 ns, hold +0.117 ns
``host-insertion``             PASS    1.350 ns at slow against 3.5 ns
``utilization``                PASS    floorplan 51.93%, routed 55.37%
``tm2-spacing``                PASS    smallest gap 5.000 um
``clock-slew``                 PASS    0.218 ns against 0.250 ns at the ``adc_clk`` pad
``clock-wiring-110-eco``       PASS    1,671 clock nets and 53,832 segments equal to 2.0
``fill-timing-110-eco``        PASS    shift-mode input hold +0.176 ns at slow against the bar
                                       of +0.10 ns, every slack positive with fill
``port-paths-110-eco``         PASS    least hold with fill +0.176 ns, least setup +7.746 ns
``check-floorplan-110-eco``    PASS    7,012 of 7,012 flip-flops stitched
=============================  ======  ==========================================================

Each of those checks failed on its planted input with its whole message,
as did the start check of the ECO stage on a routed DEF of 2.0 with one
wire point moved.

4.7 Clock gate enable timing of release 1.2
-------------------------------------------

``make gate-timing-lp`` and ``make test-gate-timing-lp`` were run with the
scripts of commit bdf4f49 on a trial layout of release 1.2 (final DEF
``d9aab9a3…``), not on a release run. The check passed in 20 s with its
parasitics already extracted (the extraction took 20 s more), and all five
failing tests passed in 59 s. The table gives the worst slack in ns of each
mode, corner and pin, with the gate that sets it.

=====  ======  ====  ===================================  ==========================================
Mode   Corner  Pin   Worst setup                          Worst hold
=====  ======  ====  ===================================  ==========================================
func   slow    GATE  +3.469 ``u_dump.u_cell_gate``        +1.416 ``u_host.u_tx_fifo.g_word[1]``
func   slow    SCE   +3.807 ``u_accum_gate``              +3.619 ``u_host.u_tx_fifo.g_word[8]``
func   fast    GATE  +7.276 ``u_dump.u_cell_gate``        +0.508 ``u_host.u_tx_fifo.g_word[1]``
func   fast    SCE   +7.193 ``u_accum_gate``              +1.357 ``u_host.u_tx_fifo.g_word[8]``
shift  slow    GATE  +32.860 ``u_dump.u_cell_gate``       +1.416 ``u_host.u_tx_fifo.g_word[1]``
shift  slow    SCE   held at 1                            held at 1
shift  fast    GATE  +36.667 ``u_dump.u_cell_gate``       +0.508 ``u_host.u_tx_fifo.g_word[1]``
shift  fast    SCE   held at 1                            held at 1
=====  ======  ====  ===================================  ==========================================

All 22 gates were timed in every session, with 183 drivers without
parasitics and none of them on a routed net. The gates range from 16
registers (each outbound FIFO word) to 2,774 (``u_accum_gate``, where the
power breakdown of 1.1 counts 2,766).

4.8 Release 1.2
---------------

Run r37, the release run of 1.2 at commit 7a6c657, ran every own check of
1.1 and the checks of 1.2 on the release layout (final DEF
``d76048eb…``), and the guard beside it. The table gives their results.

====================  ==========================================================================
Check                 Result in run r37
====================  ==========================================================================
scan-shift            chains of 3,506 and 3,506 flip-flops, without and with routed delays
x-reset               control outputs known 4,000 ns after a 200 ns reset from an all-X start
bank-distance         1,387 to 1,998 um, worst setup +1.288 ns, worst hold +0.122 ns
host-insertion        1.579 ns at slow against 3.5 ns
utilization           51.99% on the floorplan, 55.55% routed
tm2-spacing           smallest gap 5.000 um over 336 pairs
clock-slew            0.225 ns at ``u_pad_adc_clk/p2c`` (func, slow) against 0.25 ns
check-floorplan       passed on the placed layout with the settings of 1.0
drop-in               12 macros, 478 pad ring cells, 59 pins, the die and 1,579 rows equal to 1.0
fill-timing-lp        shift-mode input hold +0.153 ns (bar +0.10 ns), setup +1.081 ns, hold
                      +0.064 ns, wire capacitance +10.00% with fill
port-paths-lp         25 ports, least shift-mode hold with fill +0.153 ns (``adc_data[6]``)
gate-timing-lp        22 gates, enable setup at least +3.653 ns, hold at least +0.512 ns
handoff-check         13 views read back, 55 signal ports in every view
lp-guard              the six DEFs of releases 1.0, 1.1, 2.0 and 2.1 equal to their runs
====================  ==========================================================================

4.9 Checks of release 1.3 on the layout of 1.2
----------------------------------------------

No layout of 1.3 existed when its checks were written, so both ran with the
scripts of commit 5091a76 on the release layout of 1.2: the final DEF
``d76048eb…``, equal to that of run r37, and the GDS of the same build
folder (``697df4a0…``, a checksum that no run records). The 1.2 layout holds
no spares, so the spare check must fail on the count, and the rest of its
reading was exercised on the ordinary flip-flops.

``make check-spares`` failed in 5 s with one count violation for each of the
12 roles (none found, 44 planned). Its reading of the DEF gave the figures
in the table below.

=============================  ================================================================
Item                           Result
=============================  ================================================================
scan chains                    ``scan_in[0]`` to ``scan_out[0]`` and ``scan_in[1]`` to
                               ``scan_out[1]``, 3,506 flip-flops each, in the order of the
                               build's stitching record
ordinary flip-flops            7,012, every one on a clock tree leaf and on a chain
scan enable source             ``u_pad_scan_en/p2c``
reset synchronizer stages      15 (two in each of the six synchronizers and the three soft reset
                               bits that feed them)
resets of the core domain      the bypass outputs of the datapath (5,893 flip-flops), link (527),
                               core (144) and ADC FIFO (35) resets
resets of the host domain      the host reset's bypass output (234)
resets of the ADC domain       the ADC reset's bypass output (164)
macros                         12, with the 10 um halo
standard cells                 51,437 cells of 867,240 um2, without fill, decap and antenna cells
=============================  ================================================================

At 226.80 um2 a group, the 44 groups that the settings named then would
add 528 cells and 9,979 um2, 1.03% of those cells and 1.15% of their area.
The plan now has 42 groups (section 4.10).

``make check-masks`` with the 1.2 GDS as both files passed with 57 layers
equal in 239 s (4 threads given, the XOR of each layer running on about one
core). ``make test-check-masks-gds`` on the same GDS passed: the copy with
one Metal2 route segment of the top cell moved by 0.1 um passed with
``Metal2.drawing`` as the only layer that differs (219 s), and the copy with
the gate poly of ``sg13g2_and4_2``, a cell placed once, moved by 0.1 um
failed on ``GatPoly.drawing 5/0`` alone, with 4 shapes in its XOR (208 s).

4.10 Checks of release 1.3 on its layouts
-----------------------------------------

The first base layout of 1.3 (final DEF ``6e1c8e9a…``, GDS ``5655f4fc…``)
and its metal-only ECO (final DEF ``a7575d2b…``, GDS ``4156ef2e…``) were
built in run r40, and both checks ran on them with the scripts of commit
0e5281a. The release run r41 built the same DEFs from a clean clone and ran
both checks in its sign-off targets. The table gives the results.

===============================  ===================================================================
Check                            Result
===============================  ===================================================================
``check-spares``, base, r40      fail: 42 groups against the 44 that the settings then named (12
                                 count violations), and 56 of the 84 spare flip-flops on 43 leaf
                                 buffers that clock no ordinary flip-flop, which the first rule
                                 asked for. Ties, open outputs, resets, scan enable, chains (3,548
                                 and 3,548 flip-flops with 36 and 48 spares) and halos pass
``check-spares``, base, r41      pass: 504 spare cells in 42 groups, 9,525.60 um2, 84 spare
                                 flip-flops on the chains, none used, after the plan's count was
                                 set to 42 and the clock rule to a leaf of the tree (section 2.16)
``check-spares``, 1.3, r41       pass with the stage's list of used spares: 13 logic spares used,
                                 each with an input off its ties and a load
``check-masks``, r41             pass in 281 s: 57 layers, 41 equal, 16 differ on Metal1 to
                                 Metal5, Via1 to Via4 and the metal fill of every metal layer, none
                                 elsewhere (``Activ.filler`` and ``GatPoly.filler`` equal)
===============================  ===================================================================

4.11 Stuck-at patterns of the release 1.3 layouts
-------------------------------------------------

The generator ran on the final layouts of run r41, the base of 1.3 (final
DEF ``6e1c8e9a…``, netlist ``988b9bb7…``) and 1.3 (final DEF ``a7575d2b…``,
netlist ``45fd7105…``), read from a working build, with ``make atpg-chip``
at commit 15ce625 on four threads and seed 1. The machine ran other jobs
at the same time, so the run times are upper figures. The table below gives
the classes and the figures of both.

================================  ===================  ===================
Figure                            Base                 1.3
================================  ===================  ===================
faults on cell pins               350,230              350,230
collapsed faults                  257,627              257,605
detected by capture               190,065 / 266,045    190,109 / 266,129
detected by the chain test        43,467 / 45,815      43,467 / 45,815
tied by the test mode             9,785 / 11,956       9,786 / 11,957
tied by tie cells                 3,502 / 3,727        3,465 / 3,693
blocked by a black box            6,524 / 17,792       6,524 / 17,792
masked                            0                    0
proven redundant                  2,522 / 2,621        2,523 / 2,617
unobservable by structure         756 / 1,008          726 / 962
aborted                           15 / 43              14 / 42
undetected                        991 / 1,223          991 / 1,223
test coverage                     96.88% / 94.24%      96.88% / 94.24%
fault coverage                    90.65% / 89.04%      90.67% / 89.07%
patterns                          1,014                1,038
tester time at 25 MHz             144.37 ms            147.78 ms
generator run time                253 s                250 s
================================  ===================  ===================

Each class gives collapsed and then uncollapsed faults. Both chains hold
3,548 flip-flops with three lockup latches each. Random patterns found
184,653 collapsed faults in 1,408 patterns of the base, the search settled
12,187 faults (2,499 tests, 4,471 untestable, 13 aborted, 5,204 out of reach
of a flip-flop or output) in 195 s, and the chain test's simulation showed
6,521 of 8,627 scan enable faults in 40 s. The four checks passed on both
layouts, as the table below gives for the base.

==================  ===========================================================================
Check               Result on the base
==================  ===========================================================================
``atpg-patterns``   pass: patterns 0 to 7, 72, 128, 145, 269, 590, 790, 829 and 875, 103,600
                    bits compared, no mismatch
``atpg-forced``     pass: ``_38980_/Y`` stuck at 1 on net ``_06851_`` failed pattern 11 in 2 of
                    6,475 compared bits
``atpg-verdicts``   pass: 200 faults (100 detected by capture, 46 by the chain test, 27 tied by
                    the test mode, 9 by tie cells, 7 blocked, 6 redundant, 3 undetected, 2
                    unobservable) in 683 runs, every point agreeing, 168 runs with differences
                    and 515 without
``atpg-chain``      pass: 8 faults (6 credited by rule, 2 scan enable pins by simulation), each
                    gave a wrong bit, and the chain test without a fault passed in 7,096 bits
==================  ===========================================================================

``make test-atpg-checks`` on the base passed at the same commit: each of the
five planted inputs of section 3 failed with its message, the planted
unload bit as 1 of 103,600 compared bits and the quiet run as 1 of 683 runs.

The coverage is limited by the SRAMs. Of the 17,792 uncollapsed faults
blocked by them, 13,463 lie on the buffers and logic that drive the macro
inputs, 1,709 on the read data registers, whose data input takes an
unknown macro output, 2,560 on the tie cells of the macros' BIST, delay and
mask pins, and 60 on clock buffers that reach only macro clock pins. They
are 5.1% of all faults, and with every one of them detected the
uncollapsed test coverage of the base would be 99.6%. The 1,223 undetected
faults are scan enable faults for which the chain test's simulation gave no
known wrong bit. Why each one stays hidden has not been analysed. Clock
gates, synchronizers, lockup latches and pads cost little, since their
faults that are not detected are tied or redundant: at the clock gates 22
collapsed faults tied by the test mode and 16 redundant, in the
synchronizers 60 redundant scan enable faults of stages whose data and scan
inputs share a net, at the lockup latches 6 redundant and 6 tied by their
tie cells, and at the pads 5 tied by the test mode. The reset network is
tied by the test mode: the 7,094 clear pins stuck at 1, and 3,445
uncollapsed faults stuck at 1 on buffers of nets that the test mode holds
at 1, most of them reset nets, are not tested and count against the fault
coverage only.

4.12 Stuck-at patterns of release 1.4
-------------------------------------

From commit 43ada29 the generator models the scan enable pin of each
flip-flop in the capture cycle: stuck at 1 it loads the scan input, which a
pattern finds where the scan input and the data input differ, and stuck at
0 it is left to the chain test, whose simulation credits it only where it
shows a wrong bit. From commit e96bfae an SRAM port's BIST inputs are
observed only while its ``BIST_EN`` is 1 and its other inputs only while it
is 0, as the kit's models select them, and a fault whose effect no constant
lets pass on any path is classed without a search: proven redundant where
it reaches no observed point even without constants, tied by tie cells or
by the test mode otherwise. ``make patterns-test`` (commit 9d12f49) loads
the memory test's capture hold flip-flop with 1 wherever a test allows it,
so that the read registers behind the SRAMs hold through the capture.

The generator ran at commit c6b68bb on the final layout of release 1.4
(run r49, final DEF ``fdcabba9…``) on four threads in 323 s. The table
gives the classes.

================================  ===========  =============
Class                             Collapsed    Uncollapsed
================================  ===========  =============
detected by capture               194,679      274,032
detected by the chain test        43,820       46,169
tied by the test mode             9,655        11,633
tied by tie cells                 5,246        6,229
blocked by a black box            5,566        19,179
masked                            0            0
proven redundant                  3,336        4,364
aborted                           1            27
undetected                        1            1
all                               262,304      361,634
test coverage                     97.72%       94.34%
fault coverage                    90.92%       88.54%
================================  ===========  =============

The set has 2,265 patterns and takes 324.96 ms at 25 MHz shift with the
chain test. No flip-flop is masked. The one undetected fault is a scan
enable fault that acts in shift alone and that the chain test does not
show. The four checks passed: 16 patterns loaded, captured once and
unloaded with 114,880 bits compared and no mismatch, the fault
``_40067_/X`` stuck at 0 failing pattern 2, 200 faults agreeing with
forced-fault simulation in 683 runs, and 8 faults credited to the chain
test each giving a wrong bit. The planted failures of the checks on the
whole chip (``make test-patterns-test``) each failed as they must on this
layout. The 1.3 figures of section 4.11 come from the generator of commit
15ce625 and were not run again with these changes. Tie cell faults at their
own value are counted as tied, since no input can excite them.

5. Limits of the checks
=======================

The following are not covered:

* The scan shift's timed runs take the delays of two corners as the router's
  timing engine computes them, not the cells' behaviour between the corners.
  The timing engine writes the arcs that it does not time with zero delay,
  8,376 of them on the layout of commit 0cb5a05: the reset arcs of the
  flip-flops and arcs from inputs that the shift mode holds constant. Both
  stay constant while the chains shift, so the zero delays change no result.
* In the slow corner's run on the layout of commit 0cb5a05 the simulator
  reported five timing checks whose negative limits it could not model
  together, and none in the fast corner's run. Which registers they belong
  to has not been looked at.
* The reset check runs on the RTL, not on the netlist.
* The TopMetal2 check reads drawn shapes only (134/0), as the kit's rule
  does, and leaves out the metal fill layer (134/22). One run on the same
  copy with the fill merged in found the same smallest gap of 5.000 um.
* The clock wiring check compares the clock nets alone, not the signal nets
  beside them or the places of the clock cells, which sign-off's frozen
  table holds. It names the kit's vias without reading their LEF, and it
  does not check the start DEF's checksum, which the ECO stage does. Equal
  geometry split into other segments counts as a difference.
* The timer lists of the clock wiring check are read with the slow corner's
  libraries alone, since the clock networks do not depend on the corner.
* The clock gate check times slow and fast, not typical, without
  crosstalk and without metal fill, as sign-off's extraction gives the
  parasitics. It counts register clock pins below each gate and no other
  sinks. The test enable is not timed in the shift mode, which holds it at 1.
* The input hold bar is judged at slow and fast, not at typical. Its planted
  case moves the minimum delay of every input, so it also fails the copy
  without fill against sign-off's shift-mode hold.
* The spare and mask checks of release 1.3 have run on the layout of 1.2,
  on their small cases and on the first layouts of 1.3 (section 4.10), not
  on a signed-off release of 1.3.
* The pattern generator models one capture cycle without delays. It
  targets stuck-at faults alone, not transition or path delay faults, and
  the capture constraints of release 1.4, not the generator, must make the
  capture cycle's timing hold (or ``ATPG_MASKS`` mask the receivers of the
  crossings). An SRAM is a black box whose outputs are unknown in every
  pattern, although it is clocked through every load.
* The chain test's credit for the shift path and the clocks is a rule, and
  ``atpg-chain`` simulates it in the simulator for a sample of eight faults
  on the chip and twenty on the small case, not for every credited fault.
  The generator's own simulation of the scan enable faults holds the other
  inputs at 0 and uses only the chain test, not the shifts of the patterns,
  which would show more of them.
* ``atpg-verdicts`` compares the capture of a sample of faults in the
  pattern that finds each first and in three others, not in every pattern,
  so a fault that the generator leaves undetected is compared in four
  patterns only. It loads the flip-flops through forced scan inputs, so the
  shift itself is judged by ``atpg-patterns`` alone, in sixteen patterns.
* Collapsing uses equivalence only, not dominance. A clear that captured
  values raise is modelled once, not as a chain of clears.
* A fault whose first search is unsatisfiable but whose classing search
  reaches the conflict limit is counted as aborted, and so against the test
  coverage.

6. Start values in synthesis
============================

Synthesis warns that a register has a start value, which cells do not hold,
for the flag ``reset_seen`` that arms the assertions in five
modules: ``fft_engine``, ``drift_estimator``, ``drift_loop``,
``correction_lane`` and ``accum_crossbar``. The synthesis log of run r17
gives the five warnings. The flag drives only the assertions, which synthesis
leaves out, so no cell holds it and the netlist does not depend on its start
value. The released RTL keeps the flag as it is.

The patched sources of release 1.1 enclose the flag and the assertions in
```ifndef SYNTHESIS``, which synthesis defines and the simulator does not.
Synthesis of the patched sources at commit c18b830 gave no such warning and a
netlist identical byte for byte to the one synthesized from the same sources
without the guard (39,256 cells, 7,012 registers).
