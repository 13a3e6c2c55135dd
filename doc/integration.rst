..
   -----------------------------------------------------------------------------
   integration.rst : hand-off views, package, supplies and board timing
   -----------------------------------------------------------------------------

================================
Badlands-CSP integration notes
================================

1. Design
=========

Badlands-CSP is a complete chip in IHP SG13G2, bonded in an 80-lead QFN. It
takes a 14-bit ADC stream at 64 Msps on a forwarded clock, runs its core at
103 MHz from its own clock pad, and talks to a host FPGA over a 25 MHz
parallel link. The function, ports and registers are given in the
specification (Badlands-CSP coherent chirp integrator) and the Badlands-CSP
interface specification. The floorplan, clocks and power grid are described
in the Badlands-CSP physical design description, and the pads and leads in
Badlands-CSP pads and bonding.

The design is signed off by run r17, the whole sign-off of commit b2083d7
from a clean clone, which passed every check of the sign-off command and the
project's seven own checks. Release 1.0 is that run. The views and most
figures below were first taken from run r16, the whole sign-off of commit
779b66d, whose cells and wires r17 repeats exactly. The two differ only in
the pad straps, which r16 drew up to 40 um wide and r17 holds to 30 um, the
kit's limit for a TopMetal line without slits (Slt.c.TM1 and Slt.c.TM2, the
only markers of r16). The hand-off views of r17, built by ``make handoff`` on
its build, passed the read-back check, and its board timing sheet equals
that of r16 byte for byte. Its static IR drop is 0.198% on VDD and 0.248% on
VSS. Each figure names the run that gave it, and figures that rest on a
typical-only analysis or on the SRAMs' abstract views are marked as
estimates.

2. Hand-off views
=================

2.1 Views
---------

``make handoff`` builds every view into ``build/handoff`` from the routed
and filled layout in ``build/flow/results``, which ``make signoff`` leaves.
It does not remake the layout, and it fails if an input is missing. The table
below lists the views. None of them is committed.

================  =================================  ==================================================  ================  ============================
View              File in ``build/handoff``          How it is built                                     Corners, modes    State
================  =================================  ==================================================  ================  ============================
GDS               ``gds/badlands.gds``               the merged GDS of ``make gds``, with the kit's      all               built from r16, which fails
                                                     seal ring, metal fill and front-end fill                              DRC at seven pad straps
LEF abstract      ``lef/badlands.lef``               ``scripts/handoff/abstract.tcl``: the die           none              built from r16, read back
                                                     outline, every port as its bond pads on
                                                     TopMetal2, obstructions on Metal1 to TopMetal2
Liberty           ``liberty/badlands_*.lib``         ``scripts/handoff/timing_model.tcl``, one session   slow, typical,    built from r16, read back
                                                     a corner on the routed layout with that corner's    fast; ``func``
                                                     SPEF and libraries, from the functional
                                                     constraints without their board drivers
netlist           ``netlist/badlands.v``             ``scripts/handoff/netlist.tcl``, without fill,      none              built from r16, linked
                                                     decap, tap, antenna, I/O filler and corner cells
netlist with      ``netlist/badlands_physical.v``    the same script, every placed cell                  none              built from r16, linked
physical cells
SPEF              ``spef/badlands_*.spef``           ``scripts/handoff/extract.tcl`` on the final DEF,   slow, typical,    built from r16, equal to
                                                     the extraction that sign-off runs                   fast              sign-off's own, read back
SDC               ``sdc/badlands_func.sdc``,         the mode constraints, copied                        ``func``,         read on the netlist
                  ``sdc/badlands_shift.sdc``                                                             ``shift``
board timing      ``board_timing.txt``               ``make board-timing``, section 6                    slow, fast;       r16 figures in section 6
                                                                                                         both modes
manifest          ``MANIFEST.txt``                   ``make handoff``                                    none              lists the 13 views of r16
================  =================================  ==================================================  ================  ============================

The views of run r16 were built from that run's layout and passed
``make handoff-check`` (section 2.3). Their manifest names commit a1a343a,
at which they were built, and the final DEF digest that sign-off recorded
for r16. That commit differs from 779b66d only in the pad strap script, the
scan shift check and the documents.

The netlist without physical cells keeps every signal and supply pad and its
bond pad. The models and the board timing read the kit's SRAM views of each
corner, the fast one at -55 C standing in for -40 C. The models are written
with the functional constraints, so ``test_mode`` and ``scan_en`` are held at
0 and carry no arcs. The session holds the 5% OCV derates of the
constraints. It was not established how the model writer applies them. This
was tried only on the slow model of run r09, where the input checks changed
when the derates were set to 1, while the clock-to-output tables of
``host_tx_data[0]`` stayed the same.
The writer leaves out path exceptions that name an end point (``-to``), which
in the functional constraints are the bounds between clock domains, so the
models may be tighter than the constraints there. Each model gives the early
times of an arc in a second timing group with the condition ``1'b1``, as the
comment at the head of the file states.

2.2 Parasitics
--------------

The kit's extraction rules hold one nominal model. As in sign-off, the slow
corner's file is the nominal extraction with its capacitance times 1.12, the
fast corner's times 0.88, and the typical one is the nominal extraction. The
cut resistances are those of sign-off's extraction. The files of r16 equal
sign-off's own of that run but for their date line. The short nets between
each port, its bond pad and its pad cell are not annotated, as in sign-off.
Read back into the netlist with physical cells of r16, which has 51,702
nets, each file left 217 drivers without parasitics.

2.3 Checks
----------

``make handoff`` ends with ``make handoff-check``, which reads every view
back with the tool that would use it. The LEF is read with the kit's
technology LEF, each model by the timer, both netlists are linked against
the kit's views, the SPEF files are read into the netlist with physical
cells, each mode's constraints are read alone on the netlist, and the GDS is
opened by KLayout. Every signal port must appear in the netlists, the LEF
and each model, every LEF pin must lie on TopMetal2, and the first delay of
the models must fall from the slow corner to the fast one, which a model
written with several corners loaded would not do. The check then writes the
manifest, which gives each view's size and SHA-256 digest, the commit, and
the digest of the final DEF that sign-off's report records among its inputs.
``make test-handoff-check`` plants a missing LEF, an empty SPEF and a slow
model renamed as the fast one, and requires the check to fail on each.

3. Package
==========

The die is square, 3,225 um a side in run r16, and carries the kit's seal
ring and fill. It holds 75 pads in one ring, each with a 70 x 70 um bond pad
outside its pad cell, and each signal port is one bond pad. The pads are
bonded to 75 of the 80 leads of a QFN-80 with 20 leads a side, and five leads
are not connected. Each pad is centred on the slot of its lead. The host
link takes 16 pads of the north side, from ``host_clk`` at lead 61, and
``host_tx_data[12:0]`` are bonded to leads 48 to 60 of the east side. The
pad order and the lead of each pad are given in Badlands-CSP pads and
bonding, which is generated from the pad placement.

4. Supplies and power-up
========================

4.1 Supplies
------------

The chip has one core supply and one I/O supply. The timed range of each is
that of the kit's slow and fast corners, as listed below.

=========  ========  ===================  ====  =========================================
Net        Nominal   Timed range          Pads  Feeds
=========  ========  ===================  ====  =========================================
VDD        1.2 V     1.08 V to 1.32 V     6     core cells, SRAMs, core side of the pads
VSS        0 V                            6     as VDD
IOVDD      3.3 V     3.0 V to 3.6 V       4     pad drivers and receivers
IOVSS      0 V                            4     as IOVDD
=========  ========  ===================  ====  =========================================

Each of the six VDD and six VSS pads joins the core supply ring through one
strap of its own, and the feed points of the static drop analysis lie on
these twelve straps (section 4.2). The leads of the supply pads are given in
Badlands-CSP pads and bonding.

The specification sets no order in which VDD and IOVDD come up. ``rst_n`` is
held low until both supplies are stable and all three clocks run
(section 7).

4.2 Power and static drop at the workload
-----------------------------------------

Sign-off's power check in run r16 ran the testbench's workload test in the
functional mode at the typical corner, with the activity of a simulation
without cell delays, so glitch power is left out. These figures are
estimates, because they rest on the typical corner alone. The table below
gives its result.

========================  ===========
Part                      r16
========================  ===========
internal                  25.17 mW
switching                 8.69 mW
leakage                   0.02 mW
total                     33.87 mW
of which the clock tree   6.17 mW
of which the SRAMs        5.25 mW
of which the pads         2.84 mW
========================  ===========

The total is 28 mA on VDD at 1.2 V. The grid is sized for 100 mW (physical
design description, section 6.3). The board load of the outputs is not in
these figures. If all 18 host outputs switched every ``host_clk`` cycle into
10 pF at 3.3 V, they would draw 10 pF x 3.3 V x 3.3 V x 12.5 MHz, 1.4 mW a
pin or 24.5 mW in all, from IOVDD (estimate, worst data pattern).

Sign-off found a worst static drop of 2.35 mV (0.20% of 1.2 V) on VDD and
2.91 mV (0.24%) on VSS in run r16, against 3% on each rail, with the grid fed
at twelve points, one at the middle of the strap of each supply pad. The
SRAMs enter this analysis by their abstract views, their own current at
their pins, so the drop inside them is not included and the figures are
estimates. The pads' own current and the I/O supplies were not analysed.

5. Clocks
=========

The three clocks are mutually asynchronous and enter on their own pads. The
table below gives what the board must supply.

============  ==========  ======================  ===========================================
Clock         Pad side    Frequency               Notes
============  ==========  ======================  ===========================================
``core_clk``  south       103 MHz (9.7 ns)        25 MHz (40 ns) in shift mode
``adc_clk``   west        64 MHz (15.625 ns)      forwarded by the ADC with its data
``host_clk``  north       25 MHz (40 ns)          from the host FPGA
============  ==========  ======================  ===========================================

The constraints reserve 3% of each period as setup uncertainty (0.291,
0.469 and 1.2 ns) and 50 ps for hold, and the clocks' jitter must fit inside
that. They are timed with a 50% duty cycle. Each input pad loads the board
with 0.22 pF. Inside the chip every clock-path pin is held to a transition
of 0.25 ns in both modes, and run r16 reached at most 0.204 ns, at the slow
corner. The insertion of each clock from its pin is given with the board
timing in section 6.

6. Board timing sheet
=====================

6.1 Method
----------

``make board-timing`` times the routed layout with the hand-off SPEF and the
mode constraints, in a session for each mode at the slow and the fast
corner, and writes ``build/handoff/board_timing.txt``. Every window counts
from the rising edge of its clock at the clock pin. The figures include the
clock uncertainty of the constraints, the 5% OCV derates and the board
driver that the constraints put on every input, and every output drives
10 pF. The margin of a row is the worst slack of its pins over both corners,
so it is also the margin against the budget of the specification that the
constraints carry. The figures are defined as follows:

- setup before the next edge: the clock period less the latest input delay
  that the chip accepts, so the limit is the period less the budget,
- hold after the edge: the least input delay that the chip accepts, so the
  limit is the minimum input delay of the budget,
- output valid after the edge: the time from the edge to the last change at
  the output pin, which must not pass the period less the output budget,
- output held after the edge: the time from the edge to the first change at
  the output pin, which must not be negative,
- insertion: the earliest and latest arrival of the rising edge at the
  register, latch and SRAM clock pins of the clock, from the clock pin.

6.2 Figures of run r16
----------------------

The table below gives the figures measured on the routed layout of run r16.
All times are in ns. The interfaces of the functional mode come first, then
those of the shift mode at 25 MHz, then the asynchronous inputs with their
bound, and last the clock insertion. The shift constraints of release 1.4
give ``rst_n`` the tester's input delays (section 8), so its sheet gives the
recovery and removal of ``rst_n`` in two ``Reset (shift)`` rows instead of
the bounded one, and counts ``sweep_trig`` among the other shift inputs.

======================== ============================== =========== =========== ========== ========  ==================
Interface                Figure                                Slow        Fast      Limit   Margin  Worst pin
======================== ============================== =========== =========== ========== ========  ==================
ADC                      setup before the next edge            1.24        0.77    <= 9.43     8.19  adc_data[9]
ADC                      hold after the edge                   0.52        0.25    <= 1.00     0.48  adc_data[11]
Host link in             setup before the next edge            3.66        2.17   <= 14.00    10.34  host_tx_ready
Host link in             hold after the edge                   0.57        0.27    <= 2.00     1.43  host_rx_data[7]
Host link out            output valid after the edge           8.25        4.12   <= 14.00     5.75  host_tx_data[4]
Host link out            output held after the edge            5.44        2.05    >= 0.00     2.05  host_tx_data[10]
Interrupt                output valid after the edge           8.61        3.76    <= 9.70     1.09  irq
Interrupt                output held after the edge            7.12        2.73    >= 0.00     2.73  irq
Scan in (shift)          setup before the next edge            3.18        1.92   <= 20.00    16.82  scan_in[0]
Scan in (shift)          hold after the edge                   0.08        0.24    <= 2.00     1.76  scan_in[1]
Scan out (shift)         output valid after the edge           9.24        4.60   <= 20.00    10.76  scan_out[0]
Scan out (shift)         output held after the edge            6.80        2.63    >= 0.00     2.63  scan_out[1]
Other in (shift)         setup before the next edge            2.49        1.66   <= 20.00    17.51  host_tx_ready
Other in (shift)         hold after the edge                   1.86        0.84    <= 2.00     0.14  host_rx_data[7]
Other out (shift)        output valid after the edge           9.54        4.69   <= 20.00    10.46  host_tx_data[4]
Other out (shift)        output held after the edge            6.61        2.56    >= 0.00     2.56  host_tx_data[10]
Reset                    delay from the pin, bounded           4.25        1.73    <= 9.70     5.45  rst_n
Trigger                  delay from the pin, bounded           1.70        0.67   <= 15.17    13.46  sweep_trig
Reset (shift)            delay from the pin, bounded           8.20        3.22   <= 39.68    31.47  rst_n
Clock core_clk           insertion from the pin           2.12-2.70   0.90-1.15                      6624 clock pins, driver 0.30 and 0.12
Clock adc_clk            insertion from the pin           1.03-1.33   0.42-0.54                      168 clock pins, driver 0.30 and 0.12
Clock host_clk           insertion from the pin           1.11-1.51   0.45-0.60    <= 3.50     1.99  238 clock pins, driver 0.30 and 0.12
Clock core_clk (shift)   insertion from the pin           2.11-2.80   0.90-1.17                      7030 clock pins, driver 0.30 and 0.12
======================== ============================== =========== =========== ========== ========  ==================

Against the budgets of the specification, the host link inputs keep 10.34 ns
of setup margin against their 26.0 ns input delay and 1.43 ns of hold margin
against the 2 ns minimum, the host outputs 5.75 ns against their 26.0 ns
output delay, and the ADC inputs 8.19 ns against 6.2 ns and 0.48 ns against
1.0 ns. The host clock insertion is at most 1.51 ns from its pin, 1.99 ns
below the 3.5 ns limit. Every limit of the table is met at both corners.

6.3 Notes
---------

The insertion counts the board driver of the constraints (``sg13g2_buf_4``),
whose delay into the pad is given in the last column at the slow and the fast
corner. The project's own host clock insertion check agrees with the table.
It reads the hand-off SPEF since run r11 and gave 1.512 ns at the slow
corner in run r16 (Badlands-CSP project sign-off checks, section 1). Up to
run r09 it used the layout tool's own extractor, which put 1.88 pF on the
net from the ``host_clk`` port to its pad, so the board driver took 2.16 ns
into the pin at the slow corner and the check reported 3.690 ns. With
sign-off's parasitics, which leave that net unannotated, run r09 gives
1.789 ns. The discrepancy noted for run r09 is therefore resolved.

The capture cycle (``test_mode`` 1, ``scan_en`` 0) runs on ``core_clk`` like
``shift``. Up to release 1.3 its timing is not checked, since sign-off and
this sheet time only the ``func`` and ``shift`` modes. Release 1.4 signs off
the capture mode and hands off its constraints, and its sheet has capture
rows (section 15). In the functional mode ``scan_in`` carries no data and
``scan_out`` is held to one core cycle, like ``irq``.

7. Reset and start-up
=====================

7.1 Resets
----------

``rst_n`` resets all three domains. It asserts at once and is released in
each domain through a two-stage reset synchronizer, so each domain leaves
reset within three cycles of its own clock after ``rst_n`` rises. The host
can also reset one domain alone through the register ``SOFT_RESET`` (bits
ADC, DATAPATH and LINK). Each reset and its minimum length are listed below.

==============  =================================  =================================================
Reset           Length                             Domains cleared
==============  =================================  =================================================
``rst_n``       low for at least 200 ns with all   every domain, the configuration registers too,
                three clocks running               not the plane contents
ADC             self-timed, 32 core cycles         ADC input registers, trigger synchronizer, both
                (310 ns)                           sides of the ADC FIFO, ``ADC_OVERFLOW``
DATAPATH        self-timed, 32 core cycles         core datapath from the FIFO read side to the
                                                   crossbar, sweep state
LINK            self-timed, 32 core cycles         host-domain logic, both sides of both link FIFOs,
                                                   the packet parser and the plane dump
==============  =================================  =================================================

The 200 ns of ``rst_n`` cover three ``host_clk`` cycles (120 ns) and the
synchronizers. A soft reset is released in each domain within three cycles of
that domain's clock after its 32 core cycles. After a packet that sets the
LINK bit, the host waits 1 us before it sends again, because bytes that
follow can be lost. ``rst_n`` overrides any soft reset in progress. No port
accepts a transfer while the logic behind it is in reset.

7.2 Start-up
------------

A board brings the chip up in the order below.

1. Apply VDD and IOVDD and start ``core_clk``, ``adc_clk`` and ``host_clk``,
   with ``rst_n``, ``test_mode`` and ``scan_en`` low.
2. Hold ``rst_n`` low for at least 200 ns after the last clock is running,
   then release it.
3. Wait for ``host_rx_ready`` to rise. While the host domain is in reset it
   stays low, and no byte is taken.
4. Read ``ID`` (0xBADC5001, or 0xBADC5002 in release 1.3) to check the
   link, write the chirp, kept start, row shift, sweep count, loop and ramp
   registers, then write ``CONTROL`` with ARM (and IRQ_ENABLE). Before
   release 1.3 the host also writes 1 to ``DONE`` before the arm, since only
   from 1.3 does the arm clear it.
5. Drive ``sweep_trig``. Each rising edge starts a sweep. ``irq`` rises when
   the integration is done, and the plane is read with dump packets.

``sweep_trig`` must stay high and low for at least two ``adc_clk`` periods
(31.25 ns) each.

8. Modes and scan
=================

The chip has two timed modes, set by two static pins, as listed below.
Release 1.4 times the capture cycle as a third mode.

===========  =============  ===========  =================================================================
Mode         ``test_mode``  ``scan_en``  Clocking
===========  =============  ===========  =================================================================
``func``     0              0            three clocks as in section 5, resets released through their
                                         synchronizers, clock gates under their enables
``shift``    1              1            ``adc_clk`` and ``host_clk`` domains taken from the ``core_clk``
                                         pad at 25 MHz, reset synchronizers bypassed, soft resets
                                         blocked, clock gates held open
``capture``  1              0            as ``shift``, with the scan flip-flops on their functional inputs
                                         and the clock gates under their enables (release 1.4)
===========  =============  ===========  =================================================================

In ``shift`` the two scan chains run from ``scan_in[0]`` to ``scan_out[0]``
and from ``scan_in[1]`` to ``scan_out[1]``, with 3,504 flip-flops each in
run r16 and six lockup latches where the chains pass between domains. The
project's scan shift check shifted a pattern through both chains of the r16
netlist without cell delays and with the routed delays of the slow and the
fast corner, and no timing check was violated. The check still failed in
r16, on its own count of the wire delays from the 21 output pads into their
ports, which the simulator does not annotate. That count was corrected after
the run. ``rst_n`` acts directly on every flip-flop in ``test_mode``. The
chain test of the pattern set (section 14) holds it low for one cycle with
``scan_en`` at 1, and the tester releases it at a falling edge of
``core_clk``, so the release has half a period, less the flip-flops'
recovery time, before the next shifting edge. The shift and capture
constraints of release 1.4 therefore give ``rst_n`` the input delays of
every other tester pin, and sign-off times its recovery and removal at each
flip-flop in both modes. The shift constraints of 1.0 to 1.3, with which
their layouts were built and signed off, bound ``rst_n`` at one period with
hold not timed, as if it were held high while shifting. The pattern sets of
the 1.3 layouts open with the same chain test, so that bound does not
describe their test, and it is kept only so that those layouts rebuild as
they were signed off. One load of the chains takes 3,504 cycles, or
140.16 us at 25 MHz, and both chains shift together. The shift timing at the
pins is given in section 6.2. ``adc_clk`` and ``host_clk`` are not used while
``test_mode`` is 1.

9. Release 1.1
==============

Release 1.1 is the layout of release 1.0 with the error interrupt enables of
``CONTROL[6:3]`` added by a functional ECO (interface specification,
section 3.1). It is signed off by run r19, the whole sign-off of commit
b896d92 from a clean clone on the ECO configuration, which passed every check
of the sign-off command and the project's seven own checks. The ports, pins,
pin order, outline, placement and clock tree of 1.0 are unchanged, but for
the four new registers as sinks on existing clock leaves, so the package,
bonding, supplies and modes above hold for 1.1 as they are.

``make handoff-eco`` builds the same thirteen views as section 2 from the ECO
layout into ``build/eco/handoff``. In run r19 they passed the read-back check
(``handoff-check: PASS, 13 views read back, 55 signal ports in every view``).
The board timing sheet of 1.1 differs from that of 1.0 in two rows, listed
below, and in the count of ``core_clk`` pins, 6,628 against 6,624.

=====================================  ===============  ===============
Row of the board timing sheet          1.0 (r17)        1.1 (r19)
=====================================  ===============  ===============
``irq`` valid after the edge, slow     8.61 ns          8.62 ns
``irq`` valid, margin to 9.70 ns       1.09 ns          1.08 ns
``irq`` held after the edge, slow      7.12 ns          7.13 ns
=====================================  ===============  ===============

The static drop of run r19, 0.198% on VDD and 0.248% on VSS, and its worst
slacks in each mode and corner equal those of run r17 to the three decimals
that this document gives. The power at the workload is 33.89 mW against
33.87 mW.

In ``shift`` each chain holds 3,506 flip-flops in release 1.1, two more than
in 1.0, so one load of the chains takes 3,506 cycles, or 140.24 us at
25 MHz. The new registers sit in chain 0 between
``u_core.u_sweep.sample_phase[1]`` and ``u_core.u_xbar.bank0_rdata_q[46]``,
and in chain 1 between ``u_core.u_command.sweep_count_q[15]`` and
``u_core.u_command.sweep_count_q[11]``. The scan shift check passed on both
chains of the ECO netlist, without cell delays and with the routed delays of
the slow and fast corners.

10. Release 2.0
===============

Release 2.0 is a speed grade of release 1.1: the same function, ports,
pads, package, bonding, supplies and modes, on a new layout whose
``core_clk`` runs at 9.09 ns (110 MHz) in the functional mode. The
``adc_clk`` and ``host_clk`` periods, the shift mode at 25 MHz and every
port budget are those of section 6. Its sign-off configuration is
``signoff/badlands_110.toml``, and its views come from ``make handoff-110``
into ``build/grade_110/handoff``, with the functional constraints
``constraints/badlands_110_func.sdc`` as ``badlands_func.sdc``.

The board timing sheet of the grade is compared with that of release 1.1
below. Every row keeps its limit, but those that follow the core clock
period: the ``irq`` output, which the sheet holds to one core cycle, and the
reset release, bounded by one core period.

=====================================  ===============  ===============
Row of the board timing sheet          1.1 (r19)        2.0 (r24)
=====================================  ===============  ===============
ADC setup margin                       8.19 ns          7.81 ns
ADC hold margin                        0.48 ns          0.51 ns
Host link in, setup margin             10.34 ns         9.97 ns
Host link in, hold margin              1.43 ns          1.56 ns
Host link out, valid margin            5.75 ns          5.34 ns
``irq`` valid after the edge, slow     8.62 ns          8.43 ns
``irq`` valid, margin to the period    1.08 ns          0.66 ns
Reset release, margin to the period    5.45 ns          4.60 ns
Other inputs in shift, hold margin     0.14 ns          0.06 ns
``core_clk`` insertion, slow           2.12 to 2.70 ns  2.27 to 2.88 ns
``host_clk`` insertion, slow           1.11 to 1.51 ns  0.95 to 1.35 ns
=====================================  ===============  ===============

The shift mode's input hold at ``host_rx_data[7]`` has the smallest margin
of the sheet, 0.06 ns against the tester's 2.0 ns minimum input delay,
because the test-mode clock reaches the host input registers through the
whole ``core_clk`` tree. Sign-off gives that path +0.049 ns of hold slack at
the slow corner. A tester that holds its inputs for 2.1 ns after the
``core_clk`` edge leaves 0.16 ns.

Sign-off's extraction does not see the metal fill. Timed with the fill
joined to ground (own check ``fill-timing-110``, run r29), the same path
has -0.001 ns at the slow corner, because the fill delays the long capture
clock more than the short data path from the pad. The tester should
therefore hold the shift-mode inputs for at least 2.1 ns after the
``core_clk`` edge, which leaves about 0.1 ns with fill. Every other port
path keeps a positive slack with fill in that run. The smallest is the
``irq`` output at the slow corner, +0.453 ns of its one-core-cycle bound
(+0.662 ns without fill).

11. Release 2.1
===============

Release 2.1 is the layout of release 2.0 with a delay cell on ten input
data paths that were short of hold in the shift mode with metal fill:
``host_rx_data[7:6]``, ``host_rx_valid``, ``adc_ovr`` and
``adc_data[13:11]``, ``adc_data[2:0]``. The function, ports, pads, package,
supplies, modes, constraints and the 9.09 ns period are those of release
2.0. Its sign-off configuration is ``signoff/badlands_110_eco.toml``, and
its views come from ``make handoff-110-eco`` into
``build/grade_110_eco/handoff``.

The rows of the board timing sheet that the change moves are compared with
those of release 2.0 below, from the hand-off sheets of runs r24 and r34.
Every other row, the setup rows of both interfaces and the clock insertion
included, keeps the margin of 2.0 to the hundredth of a nanosecond.

==================================  =============================  =============================
Row of the board timing sheet       2.0 (r24)                      2.1 (r34)
==================================  =============================  =============================
ADC hold margin                     0.51 ns (``adc_ovr``)          0.71 ns (``adc_ovr``)
ADC setup margin                    7.81 ns                        7.81 ns
Host link in, hold margin           1.56 ns (``host_rx_data[7]``)  1.86 ns (``host_rx_data[6]``)
Host link in, setup margin          9.97 ns                        9.97 ns
Other inputs in shift, hold margin  0.06 ns (``host_rx_data[7]``)  0.29 ns (``adc_ovr``)
==================================  =============================  =============================

The least shift-mode input hold margin is now 0.29 ns at ``adc_ovr``
against the tester's 2.0 ns minimum input delay, without fill. Timed with
the fill (``fill-timing-110-eco``), every shift-mode input keeps at least
+0.199 ns of hold slack at the slow corner, so the tester note of section 10
(hold the shift-mode inputs for 2.1 ns after the ``core_clk`` edge) is not
needed for 2.1. The changed paths keep at least 7.7 ns of setup in the
functional mode and 18.7 ns in the shift mode (``make port-paths-110-eco``).

12. Release 1.2
===============

Release 1.2 is a new layout of the function of release 1.1 on the floorplan
of release 1.0, with 19 more clock gates in the core. The die, pads, pad
order, bonding map, package, supplies, modes, port budgets and the 9.7 ns
period are those of 1.1, and the drop-in check holds the die, core rows,
macros, pad ring and pins of the placed layout to those of 1.0. Its sign-off
configuration is ``signoff/badlands_lp.toml``, and its views come from
``make handoff-lp`` into ``build/lp/handoff``, thirteen views as in
section 2.

Every row of the board timing sheet is measured anew, since the layout is
new. The table compares the margins of each interface with those of 1.1,
from the hand-off sheets of runs r19 and r37.

==================================  =============================  =============================
Row of the board timing sheet       1.1 (r19)                      1.2 (r37)
==================================  =============================  =============================
ADC setup margin                    8.19 ns (``adc_data[9]``)      8.33 ns (``adc_data[10]``)
ADC hold margin                     0.48 ns (``adc_data[11]``)     0.39 ns (``adc_data[6]``)
Host link in, setup margin          10.34 ns (``host_tx_ready``)   10.41 ns (``host_tx_ready``)
Host link in, hold margin           1.43 ns (``host_rx_data[7]``)  1.35 ns (``host_rx_data[6]``)
Host link out, valid margin         5.75 ns                        5.74 ns (``host_tx_data[1]``)
``irq`` valid, margin to 9.70 ns    1.08 ns                        1.48 ns
Other inputs in shift, hold margin  0.14 ns (``host_rx_data[7]``)  0.27 ns (``adc_data[6]``)
``host_clk`` insertion, slow        1.11-1.51 ns                   1.14-1.58 ns
``core_clk`` insertion, slow        2.12-2.70 ns                   2.04-2.60 ns
==================================  =============================  =============================

The shift-mode inputs were repaired with 0.20 ns more hold than the flow
keeps elsewhere, so the least shift-mode input hold margin is 0.27 ns at
``adc_data[6]`` without fill, and +0.153 ns of slack with the fill
(``fill-timing-lp``), above the bar of +0.10 ns. The tester note of section
10 is therefore not needed for 1.2. ``make port-paths-lp`` times every host
and ADC input to its registers in both modes with and without fill. In the
functional mode with sign-off's parasitics, the host inputs keep at least
+10.409 ns of setup and +1.333 ns of hold and the ADC inputs +8.328 ns and
+0.384 ns.

Power at the workload is 29.41 mW against 33.89 mW for 1.1, and the static
drop is 0.168% on VDD and 0.210% on VSS. The scan chains hold 3,506
flip-flops each, as in 1.1, so one load takes 140.24 us at 25 MHz, and the
new clock gates open on ``scan_en`` as the gates of 1.0 do.

13. Release 1.3
===============

Release 1.3 has two layouts, both drop-in parts of 1.0 as 1.2 is: the base,
which is the netlist of 1.2 laid out anew with 42 groups of spare cells, and
1.3 itself, the base with the arm clearing ``DONE`` and ``ID`` reading
0xBADC5002, made in the metal and via layers alone. The die, pads, pad order,
bonding map, package, supplies, modes, port budgets and the 9.7 ns period
are those of 1.2, and the drop-in check holds the die, core rows, macros,
pad ring and pins of each final DEF to those of the placed layout of 1.0.
Their sign-off configurations are ``signoff/badlands_spare.toml`` and
``signoff/badlands_metal_eco.toml``, and their views come from ``make
handoff-spare`` into ``build/spare/handoff`` and ``make handoff-metal`` into
``build/metal_eco/handoff``, thirteen views each as in section 2.

The table compares the board timing sheets of both layouts with that of
1.2, from the hand-off sheets of runs r37 and r41. The change moves the
``irq`` path by 0.01 ns and nothing else at the ports.

==================================  =============================  =============================  =============================
Row of the board timing sheet       1.2 (r37)                      Base (r41)                     1.3 (r41)
==================================  =============================  =============================  =============================
ADC setup margin                    8.33 ns (``adc_data[10]``)     8.32 ns (``adc_data[0]``)      8.32 ns
ADC hold margin                     0.39 ns (``adc_data[6]``)      0.40 ns (``adc_data[7]``)      0.40 ns
Host link in, setup margin          10.41 ns (``host_tx_ready``)   10.45 ns (``host_tx_ready``)   10.45 ns
Host link in, hold margin           1.35 ns (``host_rx_data[6]``)  1.29 ns (``host_rx_data[7]``)  1.29 ns
Host link out, valid margin         5.74 ns (``host_tx_data[1]``)  5.24 ns (``host_tx_data[2]``)  5.24 ns
``irq`` valid, margin to 9.70 ns    1.48 ns                        1.50 ns                        1.49 ns
Other inputs in shift, hold margin  0.27 ns (``adc_data[6]``)      0.33 ns (``adc_data[7]``)      0.33 ns
``host_clk`` insertion, slow        1.14-1.58 ns                   1.21-1.57 ns                   1.21-1.57 ns
``core_clk`` insertion, slow        2.04-2.60 ns                   1.99-2.60 ns                   1.99-2.60 ns
==================================  =============================  =============================  =============================

Power at the workload is 29.42 mW for either layout, against 29.41 mW for
1.2, of which the spare cells draw 0.08 mW, nearly all in the clock pins of
their 84 flip-flops. The static drop is 0.19% on VDD and 0.23% (base) or
0.25% (1.3) on VSS. The scan chains hold 3,548 flip-flops each, 42 of them
spares, so one load takes 141.92 us at 25 MHz. A board that runs 1.0 to 1.2
software on 1.3 sees ``DONE`` cleared by the arm, which the earlier
releases' write of 1 to ``DONE`` before the arm does as well.

14. Stuck-at scan patterns
==========================

14.1 Test sequence
------------------

The stuck-at pattern set of a final netlist comes from ``make atpg``
(``scripts/atpg.mk``) as ``patterns.txt`` in ``build/atpg/NAME``. It is a
hand-off view of release 1.4, and the same generator gives the sets of the
release 1.3 layouts (``make atpg-spare``, ``make atpg-metal``). The
generator, its checks and the figures of the release 1.3 layouts are given
in the Badlands-CSP project sign-off checks, sections 2.22 and 4.11.

The tester holds ``test_mode`` and ``rst_n`` at 1 and ``adc_clk``,
``host_clk`` and both ``scan_in`` pins at 0 outside the shift, and clocks
``core_clk`` at 25 MHz (40 ns), which reaches every domain through the clock
multiplexers. The inputs change and ``scan_out`` is strobed at the falling
edge of ``core_clk``, half a period from the edge that shifts or captures.
The other outputs are strobed a quarter period before the capture edge. The
set runs in the order below.

1. The chain test. With ``scan_en`` at 1, ``rst_n`` is held at 0 for one
   cycle, which clears every flip-flop. Then the sequence 0011 repeated
   enters each ``scan_in`` for twice the longest chain's length in shifts.
   From the shift that equals its own length on, each ``scan_out`` must
   return the sequence, inverted where the chain's ``CHAIN`` line gives an
   inversion.
2. For each pattern, the load. With ``scan_en`` at 1, the longest chain's
   length in shifts puts every ``LOAD`` string into its chain, while the
   previous pattern's ``UNLOAD`` strings leave.
3. The capture. ``scan_en`` falls and the ``INPUT`` values are applied at one
   falling edge. The outputs are strobed against ``OUTPUT`` before the next
   rising edge, which is the single capture edge.
4. After the last pattern, one more load's length in shifts unloads it.

With ``P`` patterns and a longest chain of ``L`` flip-flops, the set takes
``(P + 1) x (L + 1) + 2 x L`` cycles of 40 ns.

14.2 Pattern file
-----------------

The file is plain text, one item a line, with a header ahead of the
patterns. The table below lists its lines in the order in which they stand.

============================================  ===========================================================================
Line                                          Content
============================================  ===========================================================================
``FORMAT scan-patterns 1``                    the format and its version
``DESIGN NAME``                               the top module of the netlist
``CLOCK core_clk``                            the test clock pin
``SCAN_ENABLE scan_en shift=1 capture=0``     the scan enable pin and its value in shift and in capture
``HOLD PIN=V ...``                            pins held at a constant through the whole set
``CHAIN N SCAN_IN SCAN_OUT L I``              one line a chain: its number, pins, length in flip-flops, and ``I`` = 1
                                              where its path from ``scan_in`` to ``scan_out`` inverts
``CHAIN_TEST 0011 rst_n=0``                   the sequence of the chain test, and the pin and value of its opening
                                              reset cycle
``INPUTS N PIN ...``                          the free inputs, in the order of every ``INPUT`` string
``OUTPUTS N PIN ...``                         the strobed outputs, in the order of every ``OUTPUT`` string
``PATTERNS P``                                the number of patterns
``PATTERN K``                                 the start of pattern ``K`` (0 upwards), followed by its five kinds of
                                              line below
``LOAD N BITS``                               the bits that chain ``N`` takes at ``scan_in``
``INPUT BITS``                                the free inputs in the capture cycle
``OUTPUT BITS``                               the expected outputs before the capture edge
``UNLOAD N BITS``                             the bits that chain ``N`` must give at ``scan_out`` after the capture
``END``                                       the end of the file
============================================  ===========================================================================

Character ``k`` of a ``LOAD`` or ``UNLOAD`` string belongs to chain
position ``k``, where position 0 is the flip-flop next to ``scan_in``. The
load is shifted in from its last character to its first, so the bit for the
last position enters first. The unload leaves in the same order: the last
position is at ``scan_out`` right after the capture edge, before the first
shift. Both strings hold the values at the pins, with every inversion along
the chain already applied. ``X`` in ``UNLOAD`` or ``OUTPUT`` is not
compared: it stands for a flip-flop masked by ``ATPG_MASKS`` or for a value
that the SRAMs leave unknown, since the patterns treat every macro output as
unknown. A chain shorter than the longest takes its load in the last of the
load shifts, after 0 in the earlier ones, and gives its unload in the first.
``build/atpg/NAME/chains.tsv`` names the flip-flop at each position, with
the inversion from ``scan_in`` to it and from it to ``scan_out``.

15. Release 1.4
===============

Release 1.4 is a drop-in part of 1.0 as 1.2 and 1.3 are: the die, pads, pad
order, bonding map, package, supplies, modes, port budgets and the 9.7 ns
period are those of 1.2, and the drop-in check holds its final DEF to the
placed layout of 1.0. Its sign-off configuration is
``signoff/badlands_test.toml`` and its views come from ``make handoff``
with the 1.4 variables (``make handoff-test``, which ``make signoff-test``
runs) into ``build/test/handoff``. They are the thirteen views of section 2
and the capture constraints ``sdc/badlands_capture.sdc``, fourteen in all,
and every mode's constraints are read back on the netlist. The view
``sdc/badlands_shift.sdc`` of 1.4 is a copy of its own shift constraints
(``constraints/badlands_test_shift.sdc``, section 8).

The board timing sheet of 1.4 times the ``func``, ``shift`` and ``capture``
modes at the slow and fast corners, with the method of section 6.1. The
table below lists the rows that the capture mode adds after those of shift.
The capture constraints give every pin the tester's port timing of the
shift mode, so the limits of these rows are those of the shift rows.

=========================  ==============================  ===========================================
Interface                  Figure                          Pins
=========================  ==============================  ===========================================
Inputs (capture)           setup before the next edge,     every input with an input delay but
                           hold after the edge             ``rst_n``
Outputs (capture)          output valid after the edge,    every output
                           output held after the edge
Reset (capture)            recovery before the next edge,  ``rst_n``
                           removal after the edge
Clock core_clk (capture)   insertion from the pin          every clock pin, through the multiplexers
=========================  ==============================  ===========================================

Software written for 1.0 to 1.3 runs unchanged: ``ID`` bits [31:8] still
read 0xBADC50, and the low byte reads 0x03. A host finds the memory test by
``TEST_STATUS.PRESENT``. The memory test's host sequence with the values of
a good part is a hand-off view for the test program and stands in the
functional and timing specification, section 12.7. The test takes 20,485
core cycles (198.7 us at 103 MHz), during which the part draws about
152.0 mW at typical against 29.7 mW on the functional workload (run r49),
so a board supply must carry the test's current for that time. A dump,
load or arm sent during the test is refused and sets its bit of
``TEST_STATUS``, so a test program reads that register before the plane is
used again.

The stuck-at pattern set (section 14) is made for the final netlist of
run r49 by ``make patterns-test`` into ``build/test/patterns/patterns.txt``.
Its chains hold 3,580 and 3,581 flip-flops, so one load takes 143.28 us at
25 MHz, and the 2,265 patterns with the chain test take 324.96 ms.
