..
   -----------------------------------------------------------------------------
   design_review.rst : review findings on the plan and their cover
   -----------------------------------------------------------------------------

=============================
Badlands-CSP design review
=============================

1. Plan review
==============

The plan was reviewed before design work by reviewers who were given only the
requirements and the plan, and who worked concrete cases through it. The table
below lists each finding with its failing case, the fix that the plan and this
specification adopted, and the test or run that covers it. Testbench runs are
named by their ``+test`` argument and are described in the Badlands-CSP
verification plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-1
     - The crossbar gate closed outside accumulation, while dumps were only
       allowed outside it, so a dump after ``irq`` never returned. Gating the
       engine between blocks also stopped the fill and lost about 130 samples
       of each block.
     - serious
     - The crossbar gate is open during accumulation and while a dump or load
       is pending or in flight. The FIFO reader, the fill writer and the
       transform RAM input registers are never gated.
     - ``gating`` (dump after ``irq`` and between blocks), RTL assertion that
       every block holds 512 consecutive samples
   * - DR-2
     - Rotating by ``+phi`` doubled the drift, so an echo drifting 11.25
       degrees per sweep summed to about zero over 16 sweeps.
     - serious
     - The lanes rotate by ``-(phi + rho * t)``.
     - model case and ``drift``
   * - DR-3
     - "The first sweep writes" let block 1 overwrite block 0 in one row with
       ``n`` = 1, and kept 1 block in 16 with ``n`` = 4.
     - serious
     - Only block ``b`` with ``b mod 2^n = 0`` of sweep 0 writes. Every other
       block adds.
     - ``rows`` (``n`` = 1 with one and two sweeps, ``n`` = 4)
   * - DR-4
     - With an odd kept start both lanes read port A of one transform RAM, in
       43 of 64 read cycles.
     - serious
     - Lane 0 reads on port A and lane 1 on port B.
     - ``starts`` (starts 1, 129, 383), RTL assertion of one access per RAM
       port per cycle
   * - DR-5
     - A free ``test_mode`` in the flow SDC timed ``core_clk`` into the ADC and
       host registers through the clock multiplexers, with a 0.1 ns
       requirement on host inputs.
     - serious
     - The flow SDC holds ``test_mode`` at 0 and leaves ``scan_en`` free. Hold
       on shift-only paths is repaired with the shift SDC.
     - placed timing report of the trial netlist, sign-off in both modes
   * - DR-6
     - The whole-bin shift wrapped around the kept window, so kept bins 0 to 2
       appeared as false echoes at plane bins 125 to 127.
     - serious
     - Target ``t`` takes source ``k0 + t - s`` from the full buffer, and a
       source outside 0 to 511 adds nothing. Shift and ramp are set before the
       block.
     - ``starts`` (positive and negative shifts at both window ends, an echo
       just outside the window)
   * - DR-7
     - A 250 um spine with the lanes above it needed about 965 vertical wires
       in its upper half against 1,040 to 1,190 tracks.
     - serious
     - The spine is about 400 um, with the lanes and dump tap at corridor
       level.
     - global-route overflow and congestion map at placement, in the run
       records
   * - DR-8
     - The die size left out the bond pads, giving 58% utilization against
       52%.
     - minor
     - The die is derived from the ring's own dimensions in the floorplan
       script.
     - floorplan check at the trial netlist and at RTL freeze
   * - DR-9
     - Host output registers for the east pads could not sit beside their pads
       next to the bank quad.
     - minor
     - A cell strip of about 60 um is kept along the east and south core
       edges.
     - output delay report at every host output, register-to-pad wire length
   * - DR-10
     - A gated FIFO reader between sweeps left 8 stale samples at the start of
       each sweep.
     - minor
     - The FIFO is read continuously. The trigger is synchronized in the ADC
       domain and marks the first sample, so block 0 starts at a fixed
       latency.
     - ``gating`` (trigger after a long and a short gap)
   * - DR-11
     - The first lane read could meet the last butterfly's write of the same
       word at edge 2.
     - minor
     - Lane reads start at edge 3.
     - ``starts`` (first source at bin 255 or 511), port assertion of DR-4

2. Second review
================

A second reading of the plan raised the cases below. Each held for the plan,
and each is answered in this specification.

.. list-table::
   :header-rows: 1
   :widths: 6 38 32 24

   * - Case
     - Failing case
     - Fix
     - Cover
   * - R2-1
     - The loop locked ``phi`` to the peak's whole phase, and the lane then
       left the peak at ``-rho * t``. With ``rho`` = 256 an echo at target 64
       summed to 1.41 times its amplitude over two sweeps.
     - The ramp at the peak's target, ``rho * (m + s)``, is removed from the
       measured phase before the error, alongside the vectoring.
     - model case ``drift``, ``drift``
   * - R2-2
     - The start-time loop followed the real change of delay with frequency
       and moved every row's echo.
     - Start time is measured only in a reference row against its sweep-0
       peak, and the shift is held for a whole sweep.
     - model case ``drift``, ``drift``
   * - R2-3
     - A trigger renumbered the block still in transform, which then
       accumulated into row 0.
     - Each block carries a descriptor latched at its swap and retires under
       it. The integration ends only after that block retires.
     - ``errors`` (trigger in mid-block)
   * - R2-4
     - Phase prediction ran across the sweep boundary, where the echo phase
       restarts with the chirp, and row 0 of the next sweep was added 135
       degrees out.
     - Block 0 of every sweep loads ``phi`` from its measurement and keeps
       ``omega``.
     - model case ``drift``, ``drift``
   * - R2-5
     - The link reset left the packet parser and plane dump in mid-packet, so
       the next response began with words of an old cell.
     - The link reset is self-timed and also clears the parser, the pending
       responses and the plane dump. Packets execute in order, so no dump is
       in progress when a datapath reset is written.
     - ``resets``
   * - R2-6
     - Stepping the lane angle by ``-LANES * rho`` gave inverted phases after
       the cyclic target order wrapped from 127 to 0.
     - Each lane starts from ``rho`` times its first target and reloads
       ``rho * t`` at the wrap.
     - model case ``starts``, ``starts``

3. Routed design review
=======================

A review of the routed design of run r09, its run records, constraints, flow
scripts and the pad and check documents raised the cases below. Each row
gives the fix adopted, or the reason for none, and the check or run that
covers it. The figures of the cover come from the closing run named in the
run table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - LR-1
     - The core supply entered the core grid only on the west and east
       sides. The IR sources were six VDD and five distinct VSS points (one
       listed twice), so the 0.23% drop assumed feeds that the north and
       south supply pads did not have.
     - serious
     - The grid tool's pad connection drew straps on the west and east sides
       only. The ring is now drawn without it, and a hook draws one strap
       from the core ring to each of the twelve core supply pads. The source
       script lists one feed point per pad and fails on a pad without a
       strap, a shared point or a count other than six per net.
     - sign-off ``ir`` per rail with the twelve sources,
       ``test-power-sources`` (one pad's strap removed)
   * - LR-2
     - Host clock insertion read 3.690 ns at the slow corner against 3.5 ns,
       with the host registers spread over the east half of the core.
     - serious
     - The host clock domain is held in one placement region beside the
       ``host_clk`` pad, and the far output pads are driven through
       buffered wires. The 3.690 ns also rested on the router's extraction,
       which put 1.88 pF on the pad net of ``host_clk``. With sign-off's
       parasitics r09 gives 1.789 ns, and the own timing checks now read
       those parasitics.
     - own check ``host-insertion`` at three corners, host output budgets in
       sign-off ``slack``
   * - LR-3
     - Host pads covered the whole east side among supply pads, packed at
       100 um from the north end, and the pad document contradicted its own
       table.
     - moderate
     - North carries 16 host signals with one core and one I/O supply pair.
       ``host_tx_data[12:0]`` lie on the 13 east leads at the north end,
       with the east I/O pair next to them and the core pairs and the
       no-connect to the south. Every pad sits at its lead slot (129.25 um
       pitch). The pad list and bonding map are generated from the
       floorplan.
     - floorplan check of every pad's side and lead,
       ``test-check-floorplan-pads`` (two east pads swapped)
   * - LR-4
     - DRC failed on fill density (M1Fil.h and M2Fil.h in 8 windows of
       800 um, global Metal2 M2.j at 31.31%).
     - serious
     - The router's fill saw only cell abstracts and drew nothing over
       filler cells or between the rails. Metal1 to Metal5 are now filled
       in the GDS from the drawn shapes, over filler cells and between
       routes. The Activ fill box is widened, since run r11 left the global
       Activ density at 34.99%.
     - sign-off ``drc`` with density
   * - LR-5
     - Mutants: 25 of 30 caught against a bar of 26. No run observed
       whether a clock gate was closed.
     - serious
     - A monitor on each clock gate requires it closed in the idle windows
       of the specification and open where activity is required. It is
       bound into the kit's gate cell, which the chip bench may not do, so
       it stands in a second bench that sign-off counts for mutants but not
       at a release. The two registers without reset (survivors 8 and 20)
       and the bank read timer (survivor 24, which one lane cannot reach)
       are argued as unobservable in the verification plan. The design and
       the draw are unchanged.
     - sign-off ``mutants``. The chip bench alone catches 25 of 30, which
       binds at a release.
   * - LR-6
     - The specification did not say whether 52% binds the floorplan or
       the routed layout.
     - decision
     - 52% binds the floorplan: synthesized cells and macros over the core
       that the floorplan stage makes. The routed figure is printed beside
       it and is not a limit.
     - own check ``utilization``
   * - LR-7
     - No mode limited the slew on clock paths, so the own ``clock-slew``
       check had nothing to judge.
     - moderate
     - 0.25 ns on every clock path in both modes, derived in the physical
       design description. The trees are built to 0.15 ns, which leaves room
       for extraction.
     - own check ``clock-slew`` at three corners in both modes
   * - LR-8
     - The farthest bank connection spread from 1,375 um (``u_bank6``) to
       1,782 um (``u_bank0``), and ``u_bank0``'s mean was 1,122 um.
     - minor
     - The scan chains were stitched on unplaced flip-flops in name order,
       which tied bank 0's write registers to other banks' registers. They
       are now stitched after global placement, band by band (run r10).
     - own check ``bank-distance``, run record r10
   * - LR-9
     - The README picture showed mainly the TopMetal grid.
     - minor
     - The picture shows cell density with the macros outlined and named,
       without wires or grid. The pictures target also draws a placement
       picture and a congestion map.
     - README picture and the pictures of the closing run in ``runs/``
   * - LR-10
     - Open points of the specification: STATUS bits at a link reset, soft
       resets in test mode, the sweep field of POSITION at a trigger.
     - minor
     - Settled as the frozen RTL behaves: the link reset keeps STATUS and
       ``irq``, soft resets do nothing in test mode, and the sweep field
       advances at the marked sample.
     - ``workload``, ``testmode`` and ``limits`` runs, model tests
   * - LR-11
     - The scan shift check ran without cell delays, and every
       reset-guarded assertion could fire at the first edge from an all-ones
       start.
     - minor
     - The scan shift also runs with the routed delays of the slow and fast
       corners from an SDF. The assertions are armed at the first reset.
     - own check ``scan-shift``, four-state runs of the reset start bench
       from all ones and random starts

4. ECO review, release 1.1
==========================

Release 1.1 adds the per-source error interrupt enables of the architecture
by a functional ECO on the routed database of release 1.0. The plan's
review raised the cases E-1 to E-4, the ECO's own planning and first runs
found E-5 to E-8, and the review of release 1.0 left R3-1 to R3-3. The
table gives each fix and the check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - E-1
     - ``ADC_OVERFLOW`` falls only with the ADC reset, and an overdriven ADC
       sets ``OVERRANGE`` again within about two cycles of its clear. With
       one shared enable ``irq`` stayed high, and the end of an integration
       no longer showed as a rising edge.
     - serious
     - One enable per source, ``CONTROL[6:3]`` in the bit positions of
       ``STATUS``, so that a persistent source is masked by its own enable
       while the others and ``DONE`` still interrupt.
     - patched chip bench, ``host``, ``errors``, ``resets`` and
       ``testmode`` runs
   * - E-2
     - A new flip-flop on a full clock leaf breaks the Liberty fanout limit
       of 8, and a new leaf buffer would change the frozen clock tree.
     - serious
     - Each new register joins the nearest leaf of the command processor
       that has fewer than eight sinks, and the ECO report names it. In run
       r18 they joined three leaves, which then held 6 to 8 sinks, and no
       leaf buffer was added.
     - sign-off ``electrical`` and ``frozen`` (``clock_tree``) on the ECO
       layout
   * - E-3
     - Frozen placement fails on start gates that a new synthesis of the
       fan-in cones would replace and sweep.
     - serious
     - The new terms are inserted behind the start gates: the next states
       of ``irq_q`` and of ``read_data_q[6:3]`` pass through an OR gate that
       adds the new term, and every start cell stays. No start cell is
       removed, so ``[frozen]`` lists only the new clock sinks.
     - sign-off ``frozen`` and the goals on cells removed and moved (0)
   * - E-4
     - A flip-flop taken from synthesis is not a scan flip-flop, and an
       unstitched one fails full scan and the chain counts.
     - serious
     - The four registers are scan flip-flops on ``scan_en``, two in each
       chain between core-clock neighbours. The chain record is rewritten,
       and the shift-mode hold of each new scan link is checked and a delay
       cell added where it is under 0.1 ns (none was needed in r18).
     - floorplan check on the ECO layout (``check-floorplan-eco`` and its
       cut-chain test), own check ``scan-shift`` on the ECO layout
   * - E-5
     - The floorplan check stopped with a script error on a broken chain,
       instead of failing with the break, as a planted cut showed.
     - moderate
     - The parity of the next element is counted only once one is found.
     - ``test-check-floorplan-eco``
   * - E-6
     - The floorplan check reads placed DEFs, and took the route points of a
       final DEF for pins.
     - minor
     - The ECO layout is checked from its final DEF with the signal wiring
       removed.
     - ``check-floorplan-eco``
   * - E-7
     - A new cell and a new net of the same name made sign-off's netlist
       reader refuse the final netlist.
     - minor
     - New nets carry names of their own.
     - sign-off ``frozen``, ``equiv`` and ``rtl`` on the ECO layout
   * - E-8
     - The detailed router moves wires of neighbouring nets to make way for
       the new ones, so the rerouted nets outnumber those the change touches
       (84 against 41 in r18).
     - note
     - The goal on rerouted nets allows for that, with its reason in the
       ECO configuration.
     - sign-off ``goals`` (``nets_rerouted``)
   * - R3-1
     - The Makefile named the equivalence tool in its variables.
     - minor
     - The Makefile uses neutral names, defined with the tool's command line
       in the tools folder.
     - CI ``equivalence`` step
   * - R3-2
     - Synthesis reads the assertion arming flag ``reset_seen``, which has a
       start value, and warns of it. The review named three RTL modules, and
       the synthesis log of run r17 shows five.
     - minor
     - The released RTL stays as it is. The patched copy of 1.1 keeps the
       flag and its assertions out of synthesis, which leaves the netlist
       unchanged, and the checks document notes the warning.
     - checks document, section 6
   * - R3-3
     - The bank read registers of the upper pairs lie at corridor level, up
       to 500 um from their pins.
     - note
     - Open for a later layout, since the ECO moves no start cell.
     - own check ``bank-distance``

5. Speed grade review, release 2.0
==================================

Release 2.0 is the function of release 1.1 on a new layout with
``core_clk`` at 9.09 ns. The review of its plan raised S-1 and S-2, and the
review of release 1.1 raised R4-1 to R4-3. The table gives each fix and the
check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S-1
     - The floorplan step makes a square core at 52% and stops when core
       and pad ring exceed the die. The patched netlist of 1.1 needs 652
       rows, and the die leaves 651 inside the ring, so the grade's layout
       could not start, and a faster synthesis would only add area.
     - serious
     - Synthesis keeps the released settings, so the grade's netlist equals
       that of 1.1. The grade's floorplan takes the widest core of 651 rows
       that the die allows (2,464.32 x 2,460.78 um) and stops with an error
       above 52% before any later stage. The 0.23 ns that the paths of 1.1
       lack at 9.09 ns are won after placement, by repair against 9.09 ns
       and by moving the bank read registers to their pins.
     - own check ``utilization`` on the grade's layout (floorplan 51.93%),
       the grade's floorplan log, and the floorplan step in CI
   * - S-2
     - The flow configuration, hooks, tree, routing and finishing steps and
       the functional constraints are read by ``make signoff`` and by the
       ECO flow. A change there for the grade would alter the routed
       database of 1.0, against which the ECO stage, its frozen start, its
       goals and the ``record`` check are written.
     - serious
     - The grade has its own settings file, which includes that of 1.0 and
       replaces three values, its own hooks in ``flow/grade_110``, its own
       constraint pair at 9.09 ns, its own design description, sign-off
       configuration and build folder, and its own make targets. The
       Makefile gains one include line, and the own checks and hand-off
       take each mode's constraints from names that only the grade's make
       sets, which leaves what 1.0 and 1.1 read unchanged.
     - runs r21 and r26, clean ``make signoff-eco`` runs after the grade's
       files landed (r26 with the whole grade in, ``SIGNOFF PASS``), whose
       routed and final DEFs of 1.0 equal those of run r17 byte for byte
   * - R4-1
     - Survivor 30 of the mutant draw of 1.1 (``next_in_plane`` of the
       sweep control never reset) had neither a test nor a finding.
     - moderate
     - The mutant differs only while the datapath reset holds and until the
       first core edge after its release, when ``swap_pending`` is still 0
       and both designs load the same value. Its only reader,
       ``blk_accumulate``, is in reset until then and at that edge takes
       ``next_in_plane & live`` with ``live`` still 0, so no port can
       change. No fix is needed, and the survivor stays with its reason.
     - verification document, section 6.3
   * - R4-2
     - The run records gave verdicts and worst slacks but not the paths, so
       the limiting path classes could not be read without a rebuild.
     - minor
     - ``scripts/path_excerpt.py`` cuts the worst setup path of each clock
       at the slow corner and the worst hold path of each mode at the fast
       corner, and the least hold slack of any mode and corner, from
       sign-off's timing reports. The release records of 1.1 and 2.0 carry
       the excerpt.
     - run records r21 and r24
   * - R4-3
     - ``signoff run --release`` had been run for no release.
     - note
     - It was run once for release 1.1 (run r21) and once for release 2.0
       (run r25), and the releases document gives what each said in
       section 6.
     - run records r21 and r25

The grade also closes R3-3 of release 1.1: every bank read register lies
within 43 um of the pin it samples, in its bank's channel.

6. Review of release 2.0 and of the open items
==============================================

The review of release 2.0 raised R5-1 and R5-2, and the review of the plan
for the items that stay open in every release (timing with metal fill and
the release bars) raised O-1 to O-4. The table gives each fix and the check
or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R5-1
     - The DRC of run r25 at the release bars noted that the kit's extra
       rules were not run for a release of over 10,000 cells, while the
       README said that every other check passed.
     - minor
     - Every place that gives a result at the release bars states that the
       DRC there ran without the kit's extra rules.
     - README, the releases document, sections 2.2, 3.2, 4.2 and 8, run
       records r25 and r30
   * - R5-2
     - In the grade the bank read registers are clocked about 0.32 ns
       before their macros (bank 4: register 2.523 ns, ``A_CLK`` 2.841 ns
       in the stage report of the final database), so the read path gives
       up skew that the plan allowed to be useful. It does not limit, at
       +0.73 ns.
     - note
     - Listed as a weakness of the grade's clock tree, for a later layout.
     - the releases document, section 11; ``make stage-report-110`` on the
       final database rebuilt in run r29 gives the same two arrivals
   * - O-1
     - All three configurations already set ``patience = 3``, and the
       release runs r21 and r25 still proved no survivor equivalent. The
       proof's limit does not follow ``patience``, so three more clean
       release runs would only repeat the failure.
     - moderate
     - No ``patience`` step. After a bench change the mutant check runs on
       all three configurations, and ``--release`` runs for 1.1 and 2.0 only
       once the chip bench's own figure reaches 26 of 30. Release 1.0 runs
       at the release bars once in any case, since it never had.
     - mutant runs r27 and r28, release run r30
   * - O-2
     - Every release has the router's fill in its final DEF and the denser
       fill of the GDS step in its GDS only (9 to 11 points of density on
       every signal layer). Joining only one of them, or reading the whole
       GDS fill back beside the DEF fill, under- or double-counts it.
     - serious
     - The fill timing check joins the DEF's fill and only the shapes that
       the GDS step added (its output less its input) to VSS, and extracts
       in the same run a copy without fill, whose slacks must reproduce
       sign-off's.
     - own check ``fill-timing``, whose report first shows that the fill
       changes the parasitics, run r29
   * - O-3
     - A stand-in check that only reported a violation as a finding for a
       later layout could not fail, so the likeliest miss, the shift-mode
       input hold of 2.0 at ``host_rx_data[7]`` (+0.049 ns at slow), could
       go negative while the README still called 2.0 signed off.
     - serious
     - ``fill-timing`` fails on any negative slack in any mode and corner,
       takes hold as the lower of the figures with and without fill, and
       is seen to fail on a planted case. A miss is listed as open for its
       release, with its figure and the model's bias.
     - ``fill-timing`` and ``test-fill-timing``, run r29, in which 2.0
       misses the shift-mode hold at ``host_rx_data[7]`` by 1 ps with fill
       and is listed open
   * - O-4
     - The survivor list was that of 1.1 for every release, while 1.0 has
       its own draw (survivors 8, 20 and 24, with 19 and 23). Mutant 19
       differs beyond extra clock pulses only while ``scan_en`` is high, and
       a functional run with ``scan_en`` high would shift the scan
       flip-flops of the released netlists, which the RTL lacks, and fail
       the gate-level runs of every release.
     - serious
     - The survivors of 1.0 are decided from its own draw. Only sequences
       with ``scan_en`` low in the functional runs and within the reset
       rules of the specification count, and a changed bench must pass the
       gate-level runs of all three configurations. No survivor had such a
       sequence, so the bench is unchanged and the bar stays open.
     - mutant runs r27 and r28, verification document section 4.3

7. Review of the open items work and of release 2.1
===================================================

The review of the open items work (runs r27 to r30) raised R6-1 and R6-2,
and the review of the plan for release 2.1 raised H-1 to H-3. The table
gives each fix and the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R6-1
     - The README ran to 25,000 characters with two pictures, three
       release tables and long paragraphs, so the targets table was hard to
       find and the front page read as a run log.
     - serious
     - The README keeps what the design is, one small layout picture, one
       table of the targets against measured results with a column for
       each release and the run of each figure, and a short list of what is
       closed and open. The per-release detail moved to the releases
       document.
     - the README as it lands, the releases document
   * - R6-2
     - The side-by-side comparison behind the survivor decisions of run r28
       was not committed, so the decisions that keep the mutant bar open
       could not be repeated from a checkout.
     - minor
     - ``make survivor-compare`` runs the comparison on a sign-off mutants
       folder, with ``make test-survivor-compare`` as its failing test.
     - run r31: mutant 0 differs in the limits run on both draws, and no
       survivor differs in any of its runs; verification document section
       4.3
   * - H-1
     - In the shift mode the ADC input registers are also clocked through
       the core tree and a clock multiplexer, so the selection reaches the
       ADC inputs as well as the host's, on two edges, and bounds sized for
       the host's eight inputs and a host-only board sheet would not hold.
     - serious
     - The selection runs first as its own make step on 2.0, with a
       committed report, and the goals are set from its count. The ADC
       inputs are expected, and the board timing sheet is rewritten for
       both interfaces.
     - ``make eco-110-selection`` and its report (ten ports: three host and
       seven ADC inputs, five of them found only with fill, run r32),
       sign-off ``goals`` of release 2.1, integration document section 11
   * - H-2
     - ``fill-timing`` failed only below zero, so a 2.1 layout at +0.02 ns
       with fill would pass, and its judge stopped on any new DEF because
       the sign-off table named the DEF of 2.0.
     - serious
     - A bar of +0.10 ns on shift-mode input hold for 2.1, with a planted
       case between 0 and the bar that must fail, and the 2.1 table written
       in the same build from that build's sign-off report, the release
       run's committed with its DEF checksum.
     - ``fill-timing-110-eco``, ``test-fill-timing-110-eco`` (planted input
       hold at half the bar), ``make fill-reference``
   * - H-3
     - An ordinary ECO round moves neighbour and clock wires, which
       ``[frozen]`` does not see, beside the chip's least margins (clock
       slew 0.218 ns at the ``adc_clk`` pad, shift hold +0.103 ns in the
       host FIFO).
     - serious
     - Every net but the split nets is held as special wiring while they
       are routed, their wiring is spliced into the patched DEF, the goal on
       rerouted nets is the split nets alone, and an own check compares the
       wiring of every clock net with the DEF of 2.0.
     - sign-off ``goals`` (``nets_rerouted`` at most the 20 split nets and
       the redone fill, which sign-off counts as one net, run r32), the
       stage's check that every other net of the final DEF equals that of
       2.0, ``make clock-wiring-110-eco`` and
       ``test-clock-wiring-110-eco``

8. Review of the 2.1 hand-off and of the power recovery plan
============================================================

The landed release 2.1 was read as a hand-off, which raised R7-1 and R7-2,
and the plan for release 1.2 was reviewed before its work, which raised P-1
to P-5. The table gives each fix and the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R7-1
     - The README's picture caption spoke of a bank quad in the south-east,
       while the picture shows the banks in two columns in the centre and
       east of the core with the crossbar between them and the transform
       RAMs along the north edge.
     - minor
     - The caption states what is drawn, and the caption of 1.0 in the
       releases document says the same.
     - the README as it lands
   * - R7-2
     - Run r28 gave 6,200 differing samples for mutant 0 of the 1.0 draw,
       a figure that run r31 found equal to mutant 0 of the 1.1 draw, so a
       record named a figure that no run was known to have made.
     - minor
     - ``make survivor-compare`` on the mutants folder of the 1.0 draw for
       mutant 0 and its survivors, and run r28's record names the draw of
       each figure.
     - run r35 (6,200 samples for mutant 0 of the 1.0 draw at 9.7 ns, no
       survivor differs), run r28's corrected record
   * - P-1
     - The released synthesis bars the clock gate cell, naming a barred
       cell as the gate is an error, and under the register policy that
       the RTL check needs, synthesis keeps the enable multiplexer of a kept
       register, so inference may gate nothing.
     - serious
     - Release 1.2 has its own synthesis script and barred-cell list. A
       trial with inference reports the gated bits, and the groups that the
       breakdown ranks highest are gated in the RTL by ``clock_gate``
       instances in the 1.2 patch set.
     - ``make synth-lp-trial`` (no bit gated) and its count in the power
       breakdown of 1.1, ``eco_lp/``
   * - P-2
     - A gate with ``scan_en`` alone as its test enable keeps its registers
       from a clock edge while the reset is held from power-up, so a gated
       register keeps a random value through reset in a random-start
       gate-level run, and inferred gates have their test pin tied.
     - serious
     - Every new gate takes the test enable of the three existing gates,
       ``scan_en`` or the datapath reset.
     - sign-off's gate-level simulation of the 1.2 netlists from random
       starts, the scan shift check, ``make reset-start-lp``
   * - P-3
     - A tree built to 0.25 ns let the extracted trunk reach 0.252 ns and
       put 4.560 ns of insertion on the ``host_clk`` branch.
     - serious
     - The trees keep the build slew of 0.15 ns. The savings come from
       gating, the gates' local subtrees and clock trunks on Metal4 and
       Metal5, and the slew and host insertion checks run on each trial.
     - the clock-slew and host-insertion checks of each 1.2 layout
   * - P-4
     - The plan named sign-off's equivalence and RTL checks as the early
       proof of inferred gates, but both compare the final netlist, so
       before layout they cannot run.
     - serious
     - With gates in the RTL, an assertion beside each new gate requires
       it to be open whenever a register behind it loads in 1.1, and
       sign-off proves the final netlist against the 1.2 RTL.
     - the assertions in every bench run, ``make test-gate-assertions-lp``
       (one planted enable per gated module), sign-off ``equiv`` and ``rtl``
       of release 1.2
   * - P-5
     - The byte-for-byte guard left out release 1.1, whose ECO layout is
       built through the released synthesis script, and the plan counted
       four gates where the RTL has three.
     - serious
     - The release run of 1.2 rebuilds the 1.0, 1.1, 2.0 and 2.1 layouts in
       the same clone and compares their DEFs with those of runs r17, r19
       (as checksummed in run r29), r29 and r34. The breakdown names the
       three gates.
     - ``make lp-guard`` in the 1.2 release run, the power breakdown of 1.1

9. Review of the 1.2 hand-off and of the spare cell plan
========================================================

The landed release 1.2 was read as a hand-off, which raised R8-1 and R8-2,
and the plan for release 1.3 (spare cells and a change by metal-only ECO)
was reviewed before its work, which raised M-1 to M-3. The table gives each
fix and the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - M-1
     - Spare scan flip-flops left out of the chains fail the own scan
       check, which counts every scan flip-flop of the final netlist
       against the chains' total, and spares inserted before stitching
       stop the stitch on a flip-flop that no listed clock reaches.
     - high
     - Spare flip-flops are ordinary sinks: on a clock leaf, reset from
       their domain's synchronized reset, stitched into the chains by place
       with every other register, D tied.
     - the base's scan check and scan-shift simulation with the 84 spares
       in the chains, ``make check-spares`` and its planted failures
   * - M-2
     - ``ARM`` written in the cycle of the old integration's last retire:
       ``done_set`` arrives a cycle later, an end by mark two cycles later,
       and ``arm_q`` a cycle after the write, so with the set winning
       ``DONE`` is set again and ``irq`` rises, and the host dumps a plane
       that the new integration overwrites.
     - high
     - The arm wins over any ``DONE`` set that the ending integration has
       on its way. The interface specification gives the outcome for both
       kinds of end and for a write of 1 to ``DONE`` beside the arm.
     - the 1.3 bench case that arms in every cycle from three before to
       three after each kind of end, on RTL and in sign-off's gate-level
       simulation of the 1.3 netlists
   * - M-3
     - A later change that needs state cannot use a spare flip-flop with a
       tied clock: joining a leaf adds a tree sink, which the frozen clock
       tree fails, a full leaf takes no ninth sink, and the flip-flop would
       be off the chains.
     - high
     - As M-1, spare flip-flops are built as clocked, reset and scanned
       sinks, so a later change moves only data wiring, and their clock
       power is counted in the power goal.
     - sign-off ``frozen`` of 1.3 keeping the clock tree, the base's power
       run with the spares counted
   * - R8-1
     - Survivor 20 of the 1.2 draw changes ``irq`` in nine of twelve chip
       bench runs and the dump words in the gating run (run r38), yet the
       chip bench passes it, and the mechanism was not traced.
     - medium
     - The ``irq`` and dump differences of run r38 are timing shifts that
       the specifications leave free, since the mutant runs the ADC domain
       half a period early (run r39). The marked sample of a trigger in the
       second half of an ADC period is fixed, and the mutant marks the next
       one, so the chip bench raises every odd-numbered trigger there.
     - ``make survivor-compare`` before and after, sign-off's mutant check of
       ``badlands_lp`` on its own output folder (run r39: 26 of 30 by the
       chip bench alone), ``signoff run --release`` of 1.2 (run r42,
       ``SIGNOFF PASS``)
   * - R8-2
     - The 1.2 drop-in check read the placed DEF, so a macro, pin or row
       moved after placement would pass it.
     - low
     - The drop-in checks of the base and of 1.3 read their final DEFs.
     - ``make drop-in-spare`` and ``drop-in-metal`` and their planted
       failures on a copy of each final DEF

10. Review of the 1.3 hand-off and of the manufacturing test plan
=================================================================

The landed release 1.3 was read as a hand-off, which raised R9-1 and R9-2,
and the plan for release 1.4 (a memory test of the twelve SRAMs, a stuck-at
pattern set with its coverage, and timing of the capture cycle) was reviewed
before its work, which raised T-1 to T-5. The table gives each fix and the
check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - T-1
     - In a capture cycle every crossing of the function is a path on one
       clock, with the ADC and host registers clocked through the
       multiplexers later than the core's. The function's constraints
       hold ``test_mode`` at 0 and the shift constraints hold ``scan_en``
       at 1, so no repair sees these paths, and copying the function's
       crossing exceptions into capture would pass sign-off and fail good
       dies on the tester.
     - high
     - A third mode ``capture`` (``test_mode`` 1, ``scan_en`` 0, every
       domain on ``core_clk`` at 40 ns) copies none of the crossing
       exceptions. A layout step after the shift-mode hold step repairs
       hold under the capture constraints. No receiving flip-flop is masked
       in the patterns.
     - sign-off's hold in mode ``capture`` at the fast corner,
       ``make capture-crossings-test`` on sign-off's parasitics with its
       planted failure, the pattern generator's masked count (0)
   * - T-2
     - Releases 1.2 and 1.3 fill 51.99% of the core of 1.0, so the test
       logic fails the utilization check of every 1.4 landing, or 52% is
       given away unstated, and many of its cells land in the bank channels
       that overflowed in run r11.
     - high
     - The physical design document derives the test logic's area before
       the RTL, with a cell budget for each bank channel. The RTL enters the
       banks at the crossbar's plane port and compares by AND and OR
       reductions, which brings the logic from the estimated 34,600 um2 to
       13,637 um2. Three synthesis settings were tried for the rest.
     - the own utilization check on the floorplan of 1.4 (open: 52.25% in
       run r49, listed in the pending list), the bank channels' cells and
       overflow at global route (``make channel-report-test``)
   * - T-3
     - A dump or load packet during the memory test goes through the
       crossbar into the bank input registers that the test owns, so a
       load writes between march elements and a good bank fails, or a dump
       returns march words as plane cells.
     - high
     - ``ARM``, dump and load packets are refused while the test runs, and
       a start is refused while an integration is armed or a dump runs,
       each setting an error bit of ``TEST_STATUS``.
     - the rows, host, resets and testmode runs of the 1.4 bench, on RTL
       and on both netlists in sign-off's gate-level check
   * - T-4
     - The bench already has sign-off's twelve runs within 40 seconds and
       may not reach inside the design, so the fault-free test, four kinds
       of planted memory faults, the refusals and the reset would exceed
       the runs or could not reach the memories.
     - medium
     - The project's own SRAM models plant the faults on plusargs, six
       faults of the four kinds in six macros in one run, and the
       fault-free test and the edge rules join existing runs. The runs stay
       twelve.
     - sign-off's design and bench checks on ``badlands_test``, and the
       bench's planted misses (``make test-bench-test``)
   * - T-5
     - ``ID`` 0xBADC5101 fails the bring-up check of host software, which
       compares bits [31:8] with 0xBADC50, and its low byte reads like
       releases 1.0 to 1.2.
     - medium
     - ``ID`` reads 0xBADC5003. Bits [31:8] stay, the low byte counts the
       revision of either kind, and ``TEST_STATUS.PRESENT`` shows the
       memory test.
     - the reset check's ID read of 1.4 and its planted failure against
       0xBADC5002, the model tests and the host run of the 1.4 bench
   * - R9-1
     - After the release run r41, make rebuilt layouts in the same clone
       with no change of content, so a release run could redo work that its
       record does not name.
     - medium
     - The clone had moved to a commit that changed the bench, and every
       patched copy's description depended on the bench files, so a bench
       edit renewed the netlists of 1.2 and 1.3 and rebuilt 1.2, the base
       and 1.3 (run r43). Netlists now depend on the RTL and the patches
       that change it, with the copies order-only.
     - make's question mode after the release run
       (``make rebuild-question-test``, ``rebuild-question-metal``) with a
       planted changed prerequisite
   * - R9-2
     - The first route of the 1.3 ECO left three violations at the tie
       input of group 37's AND-OR spare, blocked by a held clock leaf, and
       the stage passes over that spare by a fixed list.
     - medium
     - The group's single tie net let the router reach that input through
       a neighbour's via and give its only Metal2 track to a leaf of the
       command unit (not to the spare flip-flops' own leaf). A trial rewire
       of one spare of every group fails in 13 of 42 groups of the 1.3 base
       (run r43). The 1.4 spare plan gives every spare input its own tie,
       keeps each group's logic spares and ties in one fixed block and
       Metal2 over open outputs free while the base is routed.
     - ``make trial-spares-test``: one logic spare of every group of the
       1.4 base rewired and routed with all else held, with no violation,
       and its planted failure
