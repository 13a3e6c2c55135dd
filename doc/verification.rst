..
   -----------------------------------------------------------------------------
   verification.rst : chip testbench and its runs
   -----------------------------------------------------------------------------

=========================================
Badlands-CSP verification plan
=========================================

1. Testbench
============

The self-checking testbench ``badlands_tb`` (``tb/badlands_tb.sv``) drives the
chip top ``badlands``, instantiated as ``dut``, through its ports alone. It is
written from the Badlands-CSP functional and timing specification and the
Badlands-CSP interface specification, and it takes expected plane contents and
loop values from the cases that the reference model generates. Each run is
selected by ``+test=NAME`` and ends with ``BENCH PASS`` as its last line only
when no check failed. Every failed check prints a line that begins with
``BENCH FAIL`` and gives the reason. A run stops at once after four failures,
when a response word is awaited for more than 5,000 host cycles (20,000 in the
backpressure run), or at its watchdog.

The bench runs in Verilator (``--binary --timing``) and in the team's
four-state simulator. It uses no DPI, writes no file and overrides no
parameter, and it reaches into the design only through its ports. The clock
gate monitor of section 1.5, which is bound into the kit's clock gate cell,
stands in a second bench of the same chip (``tb/gate_watch.sv`` beside the
chip bench), which the sign-off configuration lists as an extra bench. The
sign-off command runs the extra bench for coverage and mutants only, and
does not count it at a release.

1.1 Clocks
----------

The three clocks run at their specified periods from fixed start offsets. The
periods are not multiples of one another, so the edges of each clock sweep
through every phase of the others during a run. The core clock period is taken
from ``+period_ns``, which is 9.7 ns. The core clock can be stopped at a low
phase, and the ADC clock is stopped between model cases.

=============  ============  ================  ==========================================
Clock          Period        First rise        Inputs change
=============  ============  ================  ==========================================
``core_clk``   9.7 ns        6.15 ns           (no inputs)
``adc_clk``    15.625 ns     11.9 ns           3 ns after each rising edge (section 1.3)
``host_clk``   40 ns         37.9 ns           12 ns after each rising edge
=============  ============  ================  ==========================================

A run with ``+seed=N`` moves the three start offsets. The ``testmode`` run
instead runs all three clocks at 40 ns on the same edges.

1.2 Host link driver
--------------------

The driver follows section 2.1 of the interface specification. Outputs are
read 1 ps before each rising edge of ``host_clk``, which gives the values that
the edge samples whatever order a simulator gives the events of that time
step, and a transfer is counted at the edge when valid and ready were both
high. Inputs change 12 ns after the edge. A byte, once offered on
``host_rx_data`` with ``host_rx_valid``, is held until its transfer. Between
bytes the driver can leave gaps at random, and ``host_tx_ready`` can be
lowered at random or held low. While ``host_rx_valid`` is low the data lines
carry random values. Response words are collected in order and compared with
what each packet must return.

A monitor checks on every edge, once the first reset has acted:

* ``host_rx_ready`` and ``host_tx_valid`` are never unknown (data words are
  not judged here, because a dump of a cell that was never written returns
  unknown data in a four-state simulator);
* an outbound word that was not taken is offered again unchanged at the next
  edge, except across a reset;
* ``host_rx_ready`` and ``host_tx_valid`` are low at every edge while
  ``rst_n`` is low.

1.3 ADC driver
--------------

One sample is applied per ``adc_clk`` edge from the case's sample list. For a
trigger at sample index i, ``sweep_trig`` rises after the edge that captures
sample i - 2 and stays high for four ADC periods, so that the sample captured
at index i carries the sweep-start mark (specification section 3.1). The
register writes of sweep k are sent once 64 samples of sweep k - 1 have
passed, and the driver fails the run if they have not all been taken when
trigger k rises.

The triggers of a case take both halves of the ADC period in turn. Triggers
0, 2 and so on rise and fall 3 ns after the rising edge, with the samples,
and triggers 1, 3 and so on 3 ns after the falling edge that follows it,
4.8 ns before the next rising edge. The same rising edge captures either, so
the mark falls on sample i in both. A trigger synchronizer clocked on the
falling edge of ``adc_clk`` marks sample i + 1 for the late triggers, which
the model's checks of the case then see (run r39).

1.4 Model cases
---------------

A model case is run in the following order:

1. ``STATUS`` sticky bits are cleared and the case's plane loads are sent.
2. The writes of sweep 0 are sent, the arming write of ``CONTROL`` last, and a
   read of ``STATUS`` confirms ``ARMED``.
3. The samples are streamed with their triggers, and the writes of later
   sweeps are sent as described in section 1.3.
4. After the last sample the bench waits the case's settling time in core
   cycles, and the ADC clock stops 16 samples later.
5. The checks of the table below are made over the host link.

The table below lists the checks made after every model case.

=====================  ====================================================================
Item                   Check
=====================  ====================================================================
``STATUS``             ``DONE`` set and ``ARMED`` and ``RUNNING`` clear when the case has
                       more triggers than ``SWEEP_COUNT``, else ``ARMED`` set.
                       ``SATURATED`` only in the saturation case, ``OVERRANGE`` as the
                       samples' ``adc_ovr``, ``ADC_OVERFLOW`` and ``PACKET_ERROR`` clear
``irq``                equal to ``DONE`` and ``IRQ_ENABLE`` (from release 1.1, the rule
                       of interface specification section 3.1, see section 6)
``BLOCK_CYCLES``       maximum from 1 to 3,000, last from 1 to the maximum
``ACC_LATENCY``        last and maximum exactly 20
``POSITION``           sweep and block of the model's last block
``PEAK``               index m and phase p' of the model's last block
``LOOP_PHASE``         phi and omega after the model's last block
``LOOP_DELAY``         tau after the model's last block, and rho of the last sweep from
                       tau at its block 0 and ``RAMP_GAIN`` (specification section 3.7)
``BANK_LATENCY``       each bank 4 before the plane dump once a block has added to the
                       plane (0 is allowed for a bank not yet read otherwise), and each
                       bank exactly 4 after the dump
plane                  every cell that the model wrote or loaded, dumped in runs of
                       consecutive cells and compared in I and Q
=====================  ====================================================================

1.5 Clock gate monitor
----------------------

In the gate monitor bench, a monitor is bound into every instance of the
kit's clock gate cell (``sg13g2_slgcp_1``) and counts the pulses of its gated
clock. That bench runs ``workload``, ``gating`` and ``backpressure`` (seed 2).
The chip bench has no monitor, so its runs print that the gate windows are
not judged. It finds the
three gates by the names of their ``clock_gate`` instances
(``u_frontend_gate``, ``u_butterfly_gate`` and ``u_accum_gate``), which the
RTL and the flattened mutant netlists keep on the cell. A run of that bench
fails unless each name is found in exactly one cell. At each
falling edge of ``core_clk`` a gate counts as open when it pulsed in that core
cycle.

Where no gate cell is found at all, in the chip bench and in the gate-level
runs, which flatten the netlist into the logic of its cells, the run prints
that the gate windows are not judged and goes on with its other checks. The
monitor bench's RTL runs and mutant runs find all three gates.

The windows in the table below are judged against specification section 6.
The transform takes about 2,400 of the 3,299 core cycles of a block period
(2,048 samples at 64 Msps), and the crossbar gate is open from pass 9 until
the block retires at 2,516 cycles after its swap.

================================  ============  =============  ======================  ======================
Window                            Run           Front end      Butterfly               Crossbar
================================  ============  =============  ======================  ======================
2,000 cycles, armed, before the   gating        closed         closed                  closed
first trigger
one block period from 100         gating        open in every  open 2,000 to 2,800     open 128 to 1,000
samples after block 0's last                    cycle          cycles, closed at       cycles, in one stretch
sample                                                         least 400 in a row
500 cycles of a running sweep     backpressure  open in every  closed                  closed
after the last block, with                      cycle
``adc_clk`` stopped
1,000 cycles after the            workload      closed         closed                  closed
integration ended and the plane
was dumped
================================  ============  =============  ======================  ======================

In the gating run of section 4 the block period window found the front-end
gate open in all 3,299 cycles, the butterfly gate in 2,369 with 930 closed
cycles in a row, and the crossbar gate in 411 cycles in one stretch.

1.6 Assertions
--------------

The RTL's assertions are armed by the first reset of their unit, through a
flag that is set while the unit's reset is low and read by the assertions
alone. ``tb/reset_start_tb.sv`` lets the chip run for about 30 core cycles
from its start state before ``rst_n`` falls. From a two-state start of all
ones and of random seeds 2 and 4, the RTL before the guard failed 9, 3 and 7
assertions at the first edge. With the guard no assertion failed from all
zeros, all ones or random seeds 1 to 4, and ``+plant``, which forces the drift
loop's shift out of its 8-bit range for one cycle after reset, made its range
assertion fail once from all ones and from seed 2. ``make reset-start`` runs the bench
from all ones and from random seeds 2 and 4, ``make test-reset-start`` runs
it with ``+plant`` and requires the failure, and CI runs both.

2. Runs
=======

The runs are listed below with the rules and review findings that each
covers. Review findings are named by their identifiers in the design review.

===================  ========================  ==================================================
Run                  Plusargs                  Covers
===================  ========================  ==================================================
workload             ``+test=workload``        throughput, latency, bank latency, section 5,
                                               section 6 after the end, ``STATUS`` through
                                               the link reset
drift                ``+test=drift``           DR-2, sections 3.6 to 3.8, short trigger gap
rows                 ``+test=rows``            DR-3, section 4 (first writes)
starts               ``+test=starts``          DR-4, DR-6, DR-11, writes between sweeps,
                                               the first kept bin at start 383
host                 ``+test=host``            interface sections 2 and 3
errors               ``+test=errors``          interface section 4, specification section 4
resets               ``+test=resets``          specification section 2.3, both link FIFOs, ADC FIFO
resets, second seed  ``+test=resets +seed=2``  the same at other clock phases
gating               ``+test=gating``          DR-1, DR-10, section 6, interface section 2.3
limits               ``+test=limits``          section 4 (end, rows past 63, ``POSITION`` at a
                                               trigger), section 3.6
backpressure         ``+test=backpressure``    the workload under host back-pressure and gaps,
                     ``+seed=2``               writes during a sweep, a stream cut by adc_clk,
                                               the front-end gate of a running sweep
testmode             ``+test=testmode``        section 2.2 (domains on ``core_clk``, reset bypass),
                                               the soft resets in test mode
===================  ========================  ==================================================

2.1 workload
------------

The ``workload`` case transforms twelve blocks of one sweep with two echoes,
ends with a trigger and raises ``irq``. While blocks 1 to 9 are in transform,
``host_tx_ready`` is held low from 300 to 1,800 samples after each block's
last sample, and a read of ``LOOP_PHASE`` is sent behind 12 to 20 response
words (reads of ``ID`` and dumps of 0 cells), one more word for each block.
The loop update of the block falls inside the hold, so for some length of the
prefix the read executes before the update while part of its response waits.
Each ``LOOP_PHASE`` response must equal the model's loop state after block
b - 1 or after block b, never a mix of the two. All 1,536 written cells are compared
with the model after ``irq``. ``BLOCK_CYCLES`` and ``ACC_LATENCY`` give the
figures of section 3, and ``BANK_LATENCY`` after the dump shows that each of
the eight banks answers a read 4 cycles after the crossbar output register.
All three clock gates must then stay closed for 1,000 cycles. An unlisted
command byte sets ``PACKET_ERROR``, and a link reset must leave ``STATUS``
(with ``DONE`` and ``PACKET_ERROR`` set) and ``irq`` as they were. Writing 1
to ``DONE`` then clears it and ``irq`` falls.

2.2 drift
---------

The ``drift`` case runs four sweeps of three blocks at n = 0 with a single
echo whose phase and delay move between blocks and sweeps (DR-2), with kp, ki,
kt and ``RAMP_GAIN`` nonzero. A write of ``KEPT_START`` is sent between
sweeps 2 and 3. Each trigger follows the previous sweep's last block after 40
samples, while that block is still in transform, so the fixed trigger latency
after a short gap (DR-10) shows in the plane and loop values matching the
model.

A second pass re-arms and runs the same case with the samples between each
sweep's last block and the next trigger removed, so that every marked sample
directly follows the last sample of a block, which is then still in the front
end. Each sweep's own samples are unchanged, so the model's blocks and plane
still apply. Each such block, including the one before the trigger that ends
the integration, must be transformed and accumulated, as the model does.

2.3 rows
--------

The run takes three cases in turn, re-arming between them: ``rows_n1_one``
(n = 1, one sweep of four blocks), ``rows_n1`` (n = 1, two sweeps) and
``rows_n4`` (n = 4, sixteen blocks into one row). Only the first block of each
row in sweep 0 writes, and every other block adds (DR-3).

2.4 starts
----------

The ``starts`` case runs three sweeps with ``KEPT_START`` 1, 129 and 383,
changed between sweeps, with shifts of both signs at both ends of the window,
an echo just outside the window and a first source of bin 255 or 511 (DR-4,
DR-6, DR-11). With two lanes, the odd starts put both lanes' reads on RAMs of
one parity.

The run then takes the ``last_bin`` case, one sweep of two blocks with
``KEPT_START`` 383. At that start pass 9 emits 127 bins outside the window
before its first kept bin. Block 0 carries a strong echo at bin 510, the last
kept bin in the order of emission, and block 1 only a weaker one at bin 437,
so ``PEAK`` of block 1 (m = 54), the loop registers and the plane show any
candidate that block 0 left behind.

2.5 host
--------

Without model data, the run checks:

* the reset value of every register, and 0 from unlisted addresses;
* read back of every read-write register, the clamps of ``KEPT_START``
  (above 384), ``ROW_SHIFT`` (above 4) and ``SWEEP_COUNT`` (0), with bits
  above each field ignored;
* that writes to read-only registers, unlisted addresses, ``STATUS`` (with
  nothing set) and ``SOFT_RESET`` with 0 change nothing, and that the last
  does not disturb the link;
* a read that follows a write with no gap, which returns the new value;
* unlisted command bytes, each dropped alone with ``PACKET_ERROR`` set, and
  the next packet parsed correctly, with ``PACKET_ERROR`` cleared by writing 1;
* 32 plane loads over all banks, read back singly and as a run, with the bits
  above bit 12 of the cell number set in loads and dumps;
* a dump that wraps from cell 8191 to 0, a dump of all 8,192 cells, and a dump
  of 0 cells, which returns the header alone;
* a held ``host_tx_ready`` for 300 host cycles during a dump, in which the
  outbound word is held, at least 16 inbound bytes are buffered and then
  ``host_rx_ready`` falls, and every response arrives afterwards in order;
* 16 writes and reads and a dump with gaps on ``host_rx_valid`` and stalls on
  ``host_tx_ready`` on 60 % of the cycles.

2.6 errors
----------

The run covers the error cases of the requests table:

* ADC FIFO overflow. The core clock stops for 2 us while samples arrive.
  ``ADC_OVERFLOW`` is then set, and stays set through a write of 1, a datapath
  reset and a link reset, until the ADC reset clears it.
* Overrange. One sample with ``adc_ovr`` while no sweep runs sets
  ``OVERRANGE``, which the ADC reset keeps and a write of 1 clears.
* Saturation. The ``saturate`` case preloads a row near the 32-bit limits and
  integrates with ``CONTINUE``. The clamped values must match the model and
  ``SATURATED`` must be set.
* Trigger in the middle of a block. The workload stream is cut halfway through
  block 5 by a trigger that starts sweep 1 of zero samples (``SWEEP_COUNT`` 2),
  and a third trigger ends the integration. From the ordering rules, block 4,
  in transform at the cut, retires under its own descriptor as a first write,
  block 5 is discarded and sweep 1 adds zero. Rows 0 to 4 must equal the
  model's rows, preloaded cells of row 4 must be overwritten, cells of rows 5
  and 6 must keep their preloads, and ``POSITION`` must show block 1 of
  sweep 1.
* Arm during an integration. The workload stream is cut halfway through block
  5 by a write of ``CONTROL`` with ``ARM`` and ``CONTINUE``, and the next
  trigger comes 400 samples after block 5 would have been complete. Rows 0 to
  3 must equal the model's rows, and block 4, in transform at the arm, must
  still write row 4 over its preloads. Its values are not compared, because
  the specification does not say whether its phase update uses the loop state
  from before the arm or the state that the arm clears. Block 5 must never
  complete, so row 5 keeps its preloads. The new integration adds a block of
  zeros and ends at its next trigger, and a further trigger after the end
  starts nothing (``POSITION`` 0).

2.7 resets
----------

The run applies each reset alone in the middle of traffic and checks the state
that the reset table of the specification gives:

* Datapath reset during a running integration. The read that follows in the
  same stream runs after the reset and finds ``ARMED`` and ``RUNNING`` clear,
  ``PACKET_ERROR`` kept, every measurement register 0 and the configuration
  kept.
* ADC reset after an overflow. ``ADC_OVERFLOW`` clears, other status and the
  configuration are kept.
* Link reset while dumps are held by back-pressure. Words that arrive before
  the reset must be an exact prefix of the dumps. ``host_rx_ready`` stays low
  for at least 7 host cycles (32 core cycles), with ``host_tx_valid`` low as
  well. The
  next packet is offered from the start of the reset and must be taken in the
  first ready cycle after it and answered without any stale word. The
  configuration is kept.
* The three soft resets written together during an integration with an
  overflow. The link behaves as above, ``ADC_OVERFLOW``, ``ARMED`` and
  ``RUNNING`` clear, the measurements read 0 and the configuration is kept.
* ``rst_n`` for 200 ns during an integration, a held dump and a stream of
  samples marked with ``adc_ovr``. The read offered during the reset is taken
  in the first ready cycle and must find ``STATUS`` 0, so no sample captured
  in or before the reset reached the core afterwards. Every register then
  reads its reset value and plane cells loaded before keep their values.
* ``rst_n`` for 200 ns in 48 passes, each falling after a different number of
  inbound bytes of a write, a read and a dump, and at a different phase of
  ``host_clk``, while the ADC and core clocks drift against it. Even passes
  mark every sample up to the release with ``adc_ovr`` and expect
  ``OVERRANGE`` clear afterwards. Odd passes mark only the sample captured at
  the fifth ``adc_clk`` edge after the release and expect ``OVERRANGE`` set.
  Each pass then checks the link with reads, and that the write before the
  reset was cleared.
* ``rst_n`` in 10 passes during the 32 cycles of a joint soft reset. Once the
  link is up after ``rst_n`` it must stay up, because ``rst_n`` clears the
  soft reset counter.
* The link reset at six more phases with dumps under back-pressure.
* Finally the ``saturate`` case, which must match the model after all of the
  above.

2.8 gating
----------

The run covers DR-1 and DR-10 with the ``workload`` case. After the arm the
ADC stream stays idle for about 60 us before the first trigger (a long gap),
while the FIFO reader discards samples. In 2,000 cycles of that gap every
clock gate must be closed, and one block period after block 0 is judged as
section 1.5 gives. During the integration
row 0, final once block 0 has retired, is dumped again and again, and eight
cells of row 6, one per bank, preloaded with random values, are dumped each
time. Every dump must complete, row 0 must always equal the model, and each
row 6 cell must read either its preload or the model's value, never a mix,
with both seen. The full plane check after ``irq`` is the dump after the end.

2.9 limits
----------

Sweep 0 runs 66 blocks at n = 0 with ``SWEEP_COUNT`` 2. Blocks 0 to 63 of zero
samples write rows 0 to 63, and blocks 64 and 65 carry a square wave but lie
past row 63. Sweep 1 adds 64 blocks of zeros, and the retirement of its block
63 ends the integration without a trigger. A square wave then follows, and a
trigger after the end. The run checks ``POSITION`` at the end of sweep 0
(block 65), 200 samples after the trigger of sweep 1, where it must read
0x0041_0001 (sweep 1 with block 65 of sweep 0), ``DONE`` alone and ``irq`` at the end, ``POSITION`` at block 63 of
sweep 1 after the trigger, the measurements over 130 blocks, and that rows 0,
1, 62 and 63 hold zero, including cells loaded with other values before.

A datapath reset follows, which must keep ``DONE`` and clear the
measurements. Then one block of two real tones is integrated without dechirp:
a strong tone at bin 200, whose image falls at bin 312, both outside the kept
bins 0 to 127, and a weak tone at bin 40. Without the model, the run checks
that ``PEAK`` gives m = 40 and that row 0, preloaded with other values, holds
the weak tone in cell 40 with every other cell below an eighth of it, so
neither the strong tone nor its image enters the estimate or the plane.

2.10 backpressure
-----------------

The ``workload`` case runs at other clock phases with gaps on
``host_rx_valid`` and stalls on ``host_tx_ready`` on about half of the cycles.
Once the sweep has started, the chirp, kept start, row shift, loop and ramp
registers are written with other values, which must wait for a sweep start
that never comes (interface section 3). The end trigger is left out, and
``adc_clk`` stops 8 samples after block 11, so the last block must drain
through the front end without further samples. ``RUNNING`` must then still
be set, and for 500 cycles the front-end clock gate must be open in every
cycle while the butterfly and crossbar gates stay closed. The plane, ``PEAK``
and the loop registers must match the model, the integration must still be
armed, and the registers must read back the values written during the sweep.

2.11 testmode
-------------

With ``test_mode`` high and ``scan_en`` low, every domain runs from
``core_clk`` at 25 MHz and ``rst_n`` bypasses the reset synchronizers. The run
checks the reset values, writes with clamps, 16 plane loads read back by
dumps, ``OVERRANGE`` from one sample through the ADC FIFO, ``PACKET_ERROR``
from an unlisted command byte, and ``rst_n`` with a first access, after which
the registers read their reset values and the plane is kept. Before the
``rst_n``, an arming write is followed by a write of all three soft resets.
``STATUS`` must still show ``ARMED``, ``OVERRANGE`` and ``PACKET_ERROR``, the
next read must be taken without a link reset, and the configuration and a
loaded plane cell must be kept. ``scan_en`` stays
low, so the run applies equally to a netlist with scan flip-flops.

3. Figures
==========

The runs print the figures below. The workload run's figures are the
project's.

===================================  =================================================
Line                                 Meaning
===================================  =================================================
``FIGURE block_cycles_max N``        maximum of ``BLOCK_CYCLES`` since the arm
``FIGURE accumulate_latency_max N``  maximum of ``ACC_LATENCY`` since the arm
``FIGURE bank_latency_max N``        largest ``BANK_LATENCY`` field after the dump
===================================  =================================================

4. Results
==========

The table below gives the result of each run on the RTL with the assertion
guard of section 1.6, in Verilator 5.046 through the sign-off bench check
(``signoff run signoff/badlands.toml --only bench,coverage,mutants``) and in
the four-state simulator (timing checks off). The twelve runs took 17.1 s of
simulation together in the sign-off bench check.

===================  ==========  ==========  =====================================================
Run                  Verilator   Four-state  Note
===================  ==========  ==========  =====================================================
workload             pass        pass        block cycles 2,516 at most, latency 20, banks 4
drift                pass        pass        both passes
rows                 pass        pass
starts               pass        pass
host                 pass        pass
errors               pass        pass
resets               pass        pass
resets, second seed  pass        pass
gating               pass        pass        10 dumps during the integration, gates 3,299, 2,369
                                             and 411 cycles open in the block period
limits               pass        pass        130 blocks, block cycles 2,516 at most
backpressure         pass        pass
testmode             pass        pass
===================  ==========  ==========  =====================================================

The sign-off gate-level check (``--only gatesim``) passed all twelve runs on
the synthesized and the final netlist of run r09, each from three random
starts and from all ones. Those runs flatten the gate cells away, so they
print that the gate windows were not judged (section 1.5).

4.1 Coverage and mutants
------------------------

The same sign-off run measured 99.26 % of lines (1,745 of 1,758) and 98.69 %
of branches (755 of 765). Its mutant check drew the mutants of the whole run
r09, as the RTL reader sees the guarded RTL as it saw the frozen one. The
table below gives the mutant results of this bench.

=====================================  ===================  ==================  ==========
RTL and bench                          All modules          Control logic       Bars
=====================================  ===================  ==================  ==========
frozen RTL, bench before held reads    27 of 30 (90.0 %)    16 of 20 (80 %)     26 and 14
and ``last_bin``
guarded RTL, this bench                27 of 30 (90.0 %)    17 of 20 (85 %)     26 and 14
guarded RTL, chip bench and gate       27 of 30 (90.0 %),   18 of 20 (90 %)     26 and 14
monitor bench                          25 (83.3 %) by the
                                       chip bench alone
=====================================  ===================  ==================  ==========

The first row is a sign-off run with ``--only mutants`` on a copy of the
project with the frozen RTL files. In the second, the ``last_bin`` case of
the starts run catches mutant 103 of the control draw, which takes every
valid result of pass 9 as a kept candidate. The crossbar gate's test enable inverted
(mutant 19) is caught by the closed-gate windows, in the gating run on the
frozen RTL and in the workload run on the guarded one, and the front-end
enable without its ``running`` term (mutant 23) by the running-sweep window
of the backpressure run. In run r09 mutant 98 of the control draw was proved
equivalent and redrawn, while here its proof did not finish in time, so it
counts as a survivor. The third row is ``signoff run --only
mutants,coverage`` on the layout build of run r11, after the monitor moved
into its own bench. Mutants 19 and 23 are then caught only by the monitor
bench, so the chip bench alone catches 25 of 30 in the draw over all
modules, which is what binds at a release.

4.2 Survivors
-------------

The survivors are listed in the table below with the reason why no run
catches them.

======  ========  ===================================================  =======================================
Number  Draw      Change                                               Finding
======  ========  ===================================================  =======================================
8       all       ``u_loop.phase_update`` never reset                  no input sequence exposes it
20      all       ``u_adc.u_overflow_sync.chain`` never reset          no sequence that keeps the reset rules
                                                                       of specification section 2.3 exposes it
24      all       bank read timer also restarted by a write            no input sequence exposes it with
                                                                       ``LANES`` = 1
91      control   ``u_fft.bin_valid`` never reset                      no sequence that keeps the reset rules
                                                                       of specification section 2.3 exposes it
98      control   ``u_dechirp.g_stage[5].first_q`` never reset         equivalent by proof in run r09
108     control   ``u_lane0.plane_write`` never reset                  no sequence that keeps the reset rules
                                                                       of specification section 2.3 exposes it
======  ========  ===================================================  =======================================

A mutant that loses its reset keeps clocking its input while the reset is
low. Mutant 8 (``rtl/drift_loop.v`` lines 45 to 70) therefore takes
``clear ? 0 : peak_valid`` at each core edge in reset, and both come from
registers of the same datapath reset, so it holds 0 after the first edge.
Its value is read only at lines 95 to 100, by ``phi_valid`` and by the
updates of ``phi`` and ``omega``, whose registers are held in reset. Even with
no edge inside the reset, a stale 1 at the first edge after release loads
``phi`` with ``phase_predicted + (phase_error >>> kp)`` and ``omega`` with
``omega + (phase_error >>> ki)``, all of which are 0 after the reset, so both
keep their reset values. ``phi_valid`` goes only to the lanes, where line 443
of ``rtl/correction_lane.v`` reads it in an assertion alone.

Mutant 20 (``rtl/sync_cell.v`` lines 18 to 27, instance at lines 114 to 122
of ``rtl/adc_capture.v``) shifts ``overflow_adc`` at each ``core_clk`` edge
while the ADC reset holds the FIFO's read side. ``overflow_adc`` (lines 71 to
76) is cleared at once by the asynchronous assertion of the ADC domain's
reset, and set again only by a word that meets a full FIFO, which takes at
least eight ADC cycles after that reset ends. In function ``reset_sync``
holds the core-domain reset for two ``core_clk`` edges after its source
rises, and in test mode ``rst_n`` lasts at least 200 ns with the clocks
running, while the soft resets are blocked. Both stages therefore hold 0 when
the reset ends, as they do with the reset. Only an ``rst_n`` pulse in test
mode too short to contain a core edge could leave a stale 1 for two cycles,
and the first register read after such a pulse executes later than that.

Mutants 91 and 108 follow the same pattern. ``bin_valid`` (line 348 of
``rtl/fft_engine.v``) takes ``tag7`` and ``plane_write`` (line 404 of
``rtl/correction_lane.v``) takes ``active[16]``, both from registers of the
same datapath reset, and their gated clocks run while that reset is low
because the reset opens every clock gate. Both hold 0 after the first edge
in reset, which ``reset_sync`` and the 200 ns of ``rst_n`` provide.

Mutant 24 restarts a bank's read timer (``rtl/accum_crossbar.v`` lines 544
to 547) also when a write enters the crossbar output register. It changes
``BANK_LATENCY`` only if a write reaches the same bank between a read's
output register edge and the edge that takes its latency four cycles later.
With ``LANES`` = 1 a lane addresses bank ``target[2:0]`` (line 402 of
``rtl/correction_lane.v``) and its target advances by one per slot, so a
bank's reads come 8 cycles apart, and the write of a target reaches the
output register 6 cycles after its read (specification section 5.1), that
is 2 cycles after the read's latency was taken and 2 cycles before the
bank's next read. The dump port has at most one access in flight, because
``plane_dump`` waits for the read data before its next request and issues a
load only from its idle state (``rtl/plane_dump.v`` lines 59 to 89), and it
is granted only outside the accumulation window (line 76 of
``rtl/accum_crossbar.v``), in which all lane accesses lie. A write inside a
bank read therefore never occurs. With ``LANES`` = 2 the same bank is read
again 4 cycles later, the write of the earlier target falls 2 cycles into
that read, and the mutant would show, but the bench does not override
``LANES``.

4.3 Survivors at the release bars
---------------------------------

At a release, ``signoff run --release`` counts only the chip bench on the
mutants drawn over all modules, against a bar of 26 of 30. Release 1.0 has
its own draw over the released RTL. Releases 1.1 and 2.0 draw over the
patched copy of section 6, so they share one draw, and their mutated designs
were identical. The table below gives the mutant runs of the three sign-off
configurations.

=======  ==========  ===================  ============  ===========================
Release  Mutant run  Chip bench alone     Survivors     Caught by the gate monitor
                                                        bench alone
=======  ==========  ===================  ============  ===========================
1.0      r27         25 of 30 (83.3 %)    8, 20, 24     19, 23
1.1      r28         25 of 30 (83.3 %)    8, 24, 30     19, 23
2.0      r28         25 of 30 (83.3 %)    8, 24, 30     19, 23
=======  ==========  ===================  ============  ===========================

Run r27 set aside mutants 3 and 31 by the rule for RAM pins and proved
mutant 29 equivalent, which is the change of survivor 30 of the later draw.
Run r28 set aside mutant 4 in both configurations. In the control draw the
chip bench alone catches 18 of 20 in all three, above the bar of 14.

Each survivor was decided once more under the rules of a release run. A
sequence counts only if it keeps ``scan_en`` low in the functional runs and
keeps the reset rules of specification section 2.3, because every run must
also pass on the synthesized and final netlists, whose scan flip-flops the
RTL does not have. The table below gives the outcome for each change.

======  ===========  ===============================================  ========  ==============================
Number  Draws        Change                                           Attempts  Outcome
======  ===========  ===============================================  ========  ==============================
8       all three    ``u_loop.phase_update`` never reset              2         no input sequence exposes it
19      all three    crossbar clock gate's test enable inverted       4         no sequence with ``scan_en``
                                                                                low exposes it
20      1.0          ``u_adc.u_overflow_sync.chain`` never reset      2         no sequence within the reset
                                                                                rules exposes it
23      all three    front-end clock gate enable without ``running``  3         no input sequence exposes it
24      all three    bank read timer also restarted by a write        3         no input sequence exposes it
                                                                                with ``LANES`` = 1
30      1.1, 2.0     ``u_sweep.next_in_plane`` never reset            2         no input sequence exposes it
======  ===========  ===============================================  ========  ==============================

The first attempt for every survivor was a reading of the RTL, given below
for mutants 19 and 23 and in sections 4.2 and 6.3 for the others. The second
was run r28. In it the mutated design of each draw ran beside the unmutated
design of the same draw under the twelve runs of its bench, from a start
state of zeros, and ``host_rx_ready``, ``host_tx_data``, ``host_tx_valid``,
``irq`` and ``scan_out`` were compared at every falling edge of all three
clocks, data lines included while their valid was low. No survivor changed
any output in any cycle of the 180 runs, which took the five mutants of each
draw that the chip bench misses, with the draw of 1.1 at 9.7 ns and at
9.09 ns. Mutant 0 of the 1.0 draw, which the limits run catches, differed
in 6,200 samples at 9.7 ns. Run r28 did not keep its harness, and mutant 0
of the 1.1 draw gives the same count at 9.7 ns (run r31), so the count was
settled for the 1.0 draw only by run r35, which found it on that draw's own
mutants folder. The further attempts were these:

* Mutant 23, the same comparison in the workload, drift and rows runs with
  ``adc_clk`` stopped 40 to 150 times in each run, for 30 ns to 4 us at
  random places in the decimation groups. The bench still passed,
  because the stream is only delayed, and no output differed.
* Mutants 19 and 23, the comparison with ``scan_en`` raised after the first
  reset in the workload, gating, host, resets and errors runs. No output
  differed in the RTL. A netlist cannot run this sequence, because its scan
  flip-flops would shift.
* Mutant 19, the gating run of the chip bench on the 1.1 draw from eight more
  random start states (simulator seeds 2 to 9). All passed.
* Mutant 24, a probe in a copy of the crossbar that counts every write
  entering a bank's output register within three cycles of a read of the same
  bank. It counted none in the twelve runs with ``LANES`` = 1, and 480, 2,160
  and 2,760 in the errors, drift and rows runs of a copy with ``LANES`` = 2,
  where each write falls 2 cycles into the next read of its bank.

The comparison of run r28 is now ``make survivor-compare``, with
``MUTANTS`` naming a mutants folder of sign-off's mutant check,
``MUTANT_IDS`` the mutants (``none`` for the mutated design with no mutant)
and ``RUNS`` an optional subset of the twelve runs. The chip bench drives the
chip's RTL, the mutated design of the folder's draw runs beside it on the
same inputs from a start state of zeros, the outputs are compared as above,
and the report gives the samples that differed for each mutant and run. Run
r31 ran it on the draws of 1.1 at 9.7 ns and 2.0 at 9.09 ns. Without a
mutant no output differed in any of the 24 runs, mutant 0 differed in the
limits run alone (6,200 samples in the 1.1 draw, 6,423 in the 2.0 draw), and
mutants 8, 24, 30, 19 and 23 differed in none of their 120 runs. Run r35 ran
it on the draw of 1.0 at 9.7 ns. Without a mutant no output differed in its
12 runs, mutant 0 differed in the limits run alone (6,200 samples), and
mutants 8, 20, 24, 19 and 23 differed in none of their 60 runs.

Mutant 23 holds the front-end clock gate's enable (``rtl/badlands_core.v``
lines 253 to 258) at ``dechirp_valid | dechirp_busy | cic_busy`` during a
running sweep, because ``running`` is taken out of ``frontend_enable``
(``rtl/sweep_control.v`` line 239). The two busy terms are the OR of every
valid flag of the dechirp pipeline (``rtl/dechirp.v`` line 275) and of the
decimator (``rtl/cic_decimator.v`` line 248), so the gate still opens at
every edge at which a sample is offered or in flight, and closes only while
the front end is empty. That happens in a running sweep only when
``adc_clk`` stops or pauses. At the edges that the mutant removes, the
phase accumulator, the decimation phase, the integrators and the combs keep
their values in both designs, since they load only with a valid flag
(``rtl/dechirp.v`` lines 100 to 113, ``rtl/cic_decimator.v`` lines 86 to 94,
122 to 134, 155 to 167, 189 to 205 and 227 to 243). The registers that the
extra edges do change are the dechirp stage data and the decimator's marks
(``int_last``, ``int_mark``, ``dec_mark``, ``comb_mark`` and
``out_first_q``), each of which moves beside a valid flag of 0. The marks
are read only beside their valid flags, in the comb updates and by the fill
writer, which takes ``fill_first`` only with ``fill_valid``
(``rtl/fft_engine.v`` lines 53 to 57). A new sample passes eight dechirp
edges, all clocked in both designs, before the decimator sees it, and its
marks settle within four of them from the same held state. The fill
therefore receives the same samples, data and marks in both designs, and
the front end has no other reader. The mutant only removes clock pulses,
which the gate monitor bench alone can see.

Mutant 19 inverts the test enable at the crossbar clock gate alone (the
``SCE`` pin of ``u_accum_gate``, ``rtl/badlands_core.v`` lines 249 and 260
to 265), which then reads ``~scan_en & datapath_rst_n``. The gate clocks the
lanes, the crossbar and the eight banks. With ``scan_en`` low and the
datapath reset released it is open in every cycle, where the design opens
it only for pass 9 up to the block's retirement and for dump and load
accesses. The extra edges reach registers that load without a request
(``rtl/accum_crossbar.v`` lines 54 to 59, 133 to 147, the bank pipelines,
483 to 488 and 506 to 521, and the lane transport and rotation registers),
which are read only beside their request flags. The bank read timer runs on
to 7 (lines 536 to 550), but a latency is taken only at a read's return,
four edges after that read restarted the timer, and the gate is open for
all of them in both designs. The lane's ramp angle steps towards the
block's first target however its edges are spread, because it is a function
of the target and the ramp in use (``rtl/correction_lane.v`` lines 214 to
249). The macros see ``A_MEN`` low at every extra edge. While the datapath
reset is asserted the mutant's gate follows its enable instead of being
forced open, but every register behind it has that reset as its
asynchronous reset and the bank enables are held low, so nothing changes.
Only with ``scan_en`` high does the gate follow its enable where the design
forces it open. The RTL shows no difference then either, but in the
netlists the scan flip-flops of the lanes and the crossbar would no longer
shift in every cycle. That shows only at ``scan_out`` in shift mode, which
no functional run may use.

The findings for mutants 8, 20, 24 and 30 stand as written. Mutant 8 changes
nothing at the ports even with a stale 1 at the first edge after the reset,
which the reset rules exclude. In release 1.0, ``ADC_OVERFLOW`` reaches the
ports only through a ``STATUS`` read, because ``irq`` follows ``DONE`` alone
(``rtl/command_processor.v`` line 331). After a write of ``SOFT_RESET`` the
parser takes no packet until the soft reset count has ended
(``rtl/command_processor.v`` lines 135 to 138 and 339 to 358), 36 core
cycles after the write and long after the two edges that clear the
mutant's stages, and ``rst_n`` resets the parser itself. Mutant 24 needs
two lanes, and the dump port cannot place a write inside a bank read.
Mutant 30 loads the same value as the design at the first edge after every
reset.

No survivor is exposed by a sequence that a release run may use, so the
chip bench is unchanged and its own figure stays at 25 of 30 in every draw.
The mutant bar of 26 of 30 therefore stays open in releases 1.0, 1.1 and
2.0, with the reasons above.

Release 1.0 was run at the release bars once, in run r30, on its layout
rebuilt in run r29. It ended ``SIGNOFF FAIL`` on the mutant check alone,
with 25 of 30, as releases 1.1 and 2.0 did in runs r21 and r25. Those two
were not run at the bars again, since their chip bench figure did not
change.

5. Limits of the bench
======================

The following are not checked by the bench:

* that the ADC soft reset alone drops samples during its 32 cycles (its end
  is not visible at the ports, so only ``rst_n`` is swept against the FIFO);
* that the outbound FIFO holds exactly 16 words;
* plane cells that no case writes or loads, whose contents are unknown;
* the transform RAM and bank port assertions and the 512 consecutive samples
  of each block, which the RTL's own assertions cover and the plane data
  reflect;
* ``LANES`` = 2 (the RTL sets 1) and the shift mode, which need a parameter
  override or the scan simulation;
* the clock gates outside the four windows of section 1.5, whose places are
  set from the bench's own sample counts for the fixed block schedule, and
  the clock gates in the gate-level runs, where no gate cell is left;
* a mixed ``LOOP_PHASE`` response from a read that waits with all or none of
  its data words in the outbound path, which the held reads of the workload
  run cannot tell from a read executed before or after the loop update.

6. Release 1.1
==============

The bench of release 1.1 is a patch that ``make eco-sources`` applies, with
the RTL and model patches, to a copy of the sources in ``build/eco/src``. It
checks the error interrupt against the interface specification, sections 3.1
and 4. The new cases are folded into the runs ``host``, ``errors``, ``resets``
and ``testmode``, so there are still twelve runs. Every check of release 1.0
is kept except one: the host run's read of ``CONTROL`` after a write of
0xFFFFFFF8 expects 0x78 instead of 0. After every model case ``irq`` is
compared with the 1.1 rule on the expected ``STATUS``, and the ``saturate``
case of the errors run is armed with the ``SATURATED`` enable set.

6.1 Cases
---------

The table below lists the cases that release 1.1 adds to each run.

============  ===================================================================
Run           Cases
============  ===================================================================
host          ``CONTROL[6:3]`` written and read back, all four bits and each
              alone. ``irq`` low with ``PACKET_ERROR`` set and its enable clear.
errors        each source with its enable set and clear, and an enable written
              while its source is active. ``irq`` held while an enabled source
              is left, and falling one cycle after the clear of the last one and
              not before. ``DONE`` with and without error enables. A persistent
              ``OVERRANGE`` and an ``ADC_OVERFLOW`` each masked by its own enable
              while the other sources and ``DONE`` still raise ``irq``. A set in
              the cycle of its clear. ``ADC_OVERFLOW`` and ``irq`` kept through
              the datapath and link resets and ended by the ADC reset.
resets        ``irq`` held by an enabled ``PACKET_ERROR`` up to ``rst_n`` in
              mid-traffic. The enables and ``irq`` kept through each soft reset,
              with the enables read back by the first access after it. ``irq``
              low during ``rst_n``, the first read after it finding ``CONTROL``
              at 0, and a ``CONTROL`` write sent during ``rst_n`` taking effect
              after the release.
testmode      two enables read back and ``irq`` kept through the blocked soft
              resets. The timing of section 6.2.
============  ===================================================================

The set in the cycle of its clear is made with ``adc_ovr`` on every ADC
word while ``OVERRANGE`` and its enable are set. The bench clears
``OVERRANGE`` 16 times. A clear that meets a set must leave ``irq`` high, and
one that does not must drop it for exactly one core cycle, as the interface
specification gives in section 4. At least one clear must meet a set.

6.2 Timing against release 1.0
------------------------------

The fall of ``irq`` after a write of 1 to ``DONE`` takes the path of release
1.0 and is the reference. Every rise and fall of ``irq`` after a write of
``CONTROL``, ``STATUS`` or ``SOFT_RESET`` must come as many core cycles after
the write's last byte as that fall does. In function each of these writes is
first aligned to ``core_clk``, so that its last byte is taken 2.0 to 3.5 ns
after a rising edge of ``core_clk`` and the link takes a fixed number of core
cycles. In test mode every domain runs on ``core_clk`` and no alignment is
needed.

This check catches a mutant that leaves the ADC overflow synchronizer
without reset, survivor 20 of an earlier mutant run and the same change as
survivor 20 of section 4.2. That section still holds for release 1.0, in which
``ADC_OVERFLOW`` is seen only through a register read.

6.3 Results
-----------

The figures below come from a run of the patched copy with ``signoff run
signoff/badlands_eco1.toml --only lock,design,bench,coverage,mutants``, in
which all five checks passed. The release run of 1.1 (run r19) gave the same
bench, coverage and mutant figures and the same survivors, and its
gate-level check ran every bench run on the patched synthesis and the ECO's
final netlist from three random starts and from all ones (24 of 24 items).

=======================================  ==================================================
Item                                     Result
=======================================  ==================================================
runs                                     12 of 12 pass
``irq`` after a write's last byte        14 core cycles in function (aligned writes), 8 in
                                         test mode, for every rise and fall
set in the cycle of its clear            10 of 16 clears met a set and left ``irq`` high,
                                         in the other 6 ``irq`` dropped for exactly one
                                         core cycle
line coverage                            99.261 % (1,747 of 1,760)
branch coverage                          98.693 % (755 of 765)
mutants, all modules                     27 of 30, one set aside
mutants, control logic                   18 of 20, three proved equivalent
=======================================  ==================================================

Mutant 3, the only one drawn in the new logic, was caught. The survivors are
listed below, all in logic of release 1.0, with the module and signal that
each changes.

======  ===================  =================  ==============
Number  Module               Signal             Change
======  ===================  =================  ==============
8       ``drift_loop``       ``phase_update``   never reset
24      ``accum_crossbar``   ``read_timer``     not recorded
30      ``sweep_control``    ``next_in_plane``  never reset
91      ``fft_engine``       ``bin_valid``      never reset
108     ``correction_lane``  ``plane_write``    never reset
======  ===================  =================  ==============

Survivors 8, 24, 91 and 108 match the numbers and signals of survivors of
release 1.0, whose findings in section 4.2 were written for that draw.
Survivor 30 is not among them. The draw of release 1.0 in run r20 holds the
same change as mutant 29, which its proof showed equivalent, while in run r19
the proof of survivor 30 did not finish in time.

No input sequence exposes survivor 30. ``u_sweep`` runs on the ungated
``core_clk`` and takes ``datapath_rst_n`` alone (``rtl/badlands_core.v``
lines 284 to 286), which ``rst_n`` and the datapath soft reset drive through
``reset_sync`` (lines 207 to 212) and which follows ``rst_n`` directly in
test mode, where the soft resets are blocked (lines 196 to 198). The link and
ADC resets do not reach it, and the patches do not touch
``rtl/sweep_control.v``. ``next_in_plane`` (lines 276 to 298 of that file)
loads ``row_full[15:6] == 0`` whenever ``swap_pending`` is low. While the
reset is low ``swap_pending``, ``block_number`` and ``row_shift_work`` are
held at 0 (lines 183, 211 and 250), so the mutant takes 1 at each core edge
in reset where the reset gives 0, or keeps its old value when no edge falls
in the reset. At the first edge after the release ``swap_pending`` is still
0, so both designs load the same value and agree from then on. The only
reader is line 319, where ``blk_accumulate`` is held in reset up to that edge
and then takes ``next_in_plane & live``. ``live`` (line 160) is
``running | draining``, and both are still at their reset value of 0 at that
edge (lines 131 and 164), so ``blk_accumulate`` is 0 in both designs whatever
the length of the reset, the phase of its release, the mode or the other
inputs. No test can catch the mutant, so it stays a survivor of the draw.
Section 4.3 gives the decision on every survivor of the release draws,
mutants 19 and 23 included.

6.4 Limits of the 1.1 bench
---------------------------

The following are not checked by the bench of release 1.1:

* the timing of ``irq`` on ``SATURATED``, whose enable is checked by the
  level of ``irq`` at register accesses only;
* a set in the cycle of its clear for ``SATURATED`` and ``PACKET_ERROR``,
  which is made only on ``OVERRANGE``.

7. Release 2.0
==============

Release 2.0 runs the locked bench of release 1.1 as it is, with its cases,
at ``core_clk`` of 9.09 ns. Sign-off hands the bench the design
description's period (``+period_ns=9.09``), and the bench takes the
``adc_clk`` and ``host_clk`` periods of the specification, which the grade
keeps. The cycle figures are the same as at 9.7 ns.

The figures below come from run r24, the whole sign-off of the grade.

=======================================  ==================================================
Item                                     Result
=======================================  ==================================================
runs                                     12 of 12 pass, every one at 9.09 ns
block retirement, latency                2,516 core cycles, 20 cycles, every bank at 4
gate-level runs                          24 of 24 (synthesis and final netlist, each from
                                         three random starts and from all ones)
line coverage                            99.261 % (1,747 of 1,760)
branch coverage                          98.693 % (755 of 765)
mutants, all modules                     27 of 30, one set aside (83.3% by the chip bench
                                         alone)
mutants, control logic                   18 of 20, three proved equivalent
=======================================  ==================================================

The survivors are 8, 24 and 30 of the whole draw and 91 and 108 of the
control draw, the same changes as in release 1.1 (section 6.3), and the gate
monitor bench catches mutants 19 and 23 as before. The bench and its cases
were not changed for the grade. Run r28 repeated the mutant check of the
grade with the same draw and figures, and section 4.3 gives the decision on
each survivor.

8. Release 2.1
==============

Release 2.1 has the RTL, patches, bench, cases and design description of
release 2.0, so its function checks and its mutant draw are those of 2.0.
Only its gate-level runs see the change: the final netlist holds the ten
delay cells on the input paths, which the runs treat as buffers. Run r34,
the whole sign-off of 2.1, gave the figures of run r24 for every item of the
table in section 7: 12 of 12 runs, 2,516 cycles and 20 cycles of latency,
24 of 24 gate-level runs, 99.26% of lines and 98.69% of branches, and 27 of
30 and 18 of 20 mutants with the same survivors (8, 24, 30 and 91, 108).

The chip bench alone still catches 25 of 30 mutants of that draw (83.3%,
bar 85%), the figure on which run r25 failed the release bars for 2.0.
``signoff run --release`` was therefore not run on 2.1, since it would
repeat that failure on the same item.

9. Release 1.2
==============

Release 1.2 runs the RTL of release 1.1 with a second patch set,
``eco_lp/``, applied after the patches of ``eco/`` to the copies in
``build/lp/src`` (``make lp-sources``). The patch set changes RTL files
alone. It adds nineteen clock gates behind the ``clock_gate`` wrapper, each
with the test enable of the three existing gates (``scan_en`` or the
datapath reset), and an assertion beside each gate. The chip bench, the gate
monitor bench, the patches of 1.1 and the cases are locked and run
unchanged. The gate monitor bench finds the three existing gates by their
names and leaves the new gates alone. The physical design description,
section 13.1, gives the register bits behind each gate and its open share in
the workload.

9.1 Gates and assertions
------------------------

Each gate's enable is the OR of the load conditions of the registers behind
it, and every register keeps its own enable, so a gate that opens without a
load changes nothing. Registers that load in every cycle stay on the
ungated clock. The arm pulse of the command processor and the done flag of
the sweep control were therefore taken out of the gated blocks.

Beside each gate, an immediate assertion requires at every edge of the
gate's input clock that the gate is open (enable or test enable high) in
each cycle in which a register behind it loads under the load conditions of
release 1.1.
The conditions are written as in the register blocks of 1.1, one for each
register group. Each module's assertions are armed by its first reset,
through a flag set while the reset is low as in section 1.6, and are quiet
while that reset is asserted. Those of the packet gate are also quiet
during the link reset. The table lists the gates, below ``u_core``, with the
conditions asserted.

=======================================  ===============================  ========================================
Gate                                     Registers                        Load conditions of 1.1
=======================================  ===============================  ========================================
``u_command.u_packet_gate``              packet field                     a field byte taken
\                                        read value                       a read executed
\                                        ``CONTROL[6:1]``                 a write of ``CONTROL``
\                                        chirp start and rate, kept       a write to the register's address
                                         start, row shift, sweep count,
                                         loop configuration, ramp gain
``u_sweep.u_sweep_gate``                 sweep number and last sweep      an arm, or a sweep start while running
                                                                          and not at the integration's end
\                                        block number, working            an arm, a sweep start, or a swap that
                                         configuration                    counts a block
\                                        descriptor of the block in       a swap
                                         transform
\                                        position                         an arm, or a swap while live
\                                        block cycle figures              an arm, or a block measured
\                                        latency figures                  an arm, or a latency measured
``u_dump.u_cell_gate``                   cell, count and data             a load start, or a dump start of at
                                                                          least one cell, while idle, a read
                                                                          return, the fourth word of a cell
                                                                          pushed
``u_host.u_tx_fifo.g_word[N]``           word N of the outbound FIFO      a push to word N
                                         (gate ``g_gate.u_word_gate``,
                                         N = 0 to 15)
=======================================  ===============================  ========================================

In the patched RTL each enable is the OR of the same terms that its
assertions test, so an assertion fails where an enable loses a term, as in
the planted cases of section 9.2. No proof compares the 1.2 RTL with that
of 1.1. That the gated registers load as in 1.1 is shown by the assertions
and the bench runs, and sign-off proves the final netlist equal to the 1.2
RTL.

9.2 Bench and gate assertion runs
---------------------------------

``make bench-lp`` runs every run of the bench list of the 1.2 design
description, the twelve runs of section 2, on the patched copies in the
simulator at the first clock's period of 9.7 ns. Each run has its own folder
under ``build/lp/bench`` and a time-out of 300 s. A run passes when the
simulator exits with 0, its last line is ``BENCH PASS``, and its log holds no
``BENCH FAIL`` line and no error or failed assertion report, so every gate
assertion is judged in every run. Sign-off's bench check on the 1.2
configuration stays the judge of the bench, and its gate-level check runs
every run on the synthesized and final netlists of 1.2 from random start
states.

``make test-gate-assertions-lp`` plants a changed gate enable in each gated
module, and each must fail on that module's own assertion. The unplanted
copies first run ``workload`` and must pass with no assertion report, since
a planted run is judged by its assertions alone. Each case then replaces one
module by a copy in which exactly one line of the gate's enable differs, and
runs ``workload``, since the host run leaves the sweep gate's assertion
silent. The table lists the cases.

======  ===========================  ============================================
Case    Module                       Planted enable
======  ===========================  ============================================
packet  ``rtl/command_processor.v``  ``packet_enable`` without ``execute_read``
sweep   ``rtl/sweep_control.v``      ``sweep_enable`` without ``swap``
cell    ``rtl/plane_dump.v``         ``cell_enable`` without ``data_return``
word    ``rtl/async_fifo.v``         the enable of word 5 held low
======  ===========================  ============================================

A case fails the test when the edit changes other than one line, when the
run passes, and when it fails without a failed immediate assertion
reported in its planted file. CI runs both targets on every landing.

9.3 Reset from a random start
-----------------------------

``make reset-start-lp`` runs the reset start bench of section 1.6 on the
patched copies, from all ones and from random seeds 2 and 4, so that the
gated registers and the assertions beside the gates start from those states.
A run passes when it prints its end line and reports no error or failed
assertion. ``make test-reset-start-lp`` runs it from all ones with
``+plant`` and requires the drift loop's range assertion to fail. CI runs
both.

The bench reports only assertions and its end line, and compares no
register with its reset value. A gated register that misses its reset is
therefore seen only where an assertion reads it. In a probe at commit
324237c, copies of the command processor and the sweep control without the
resets of ``sweep_count_q`` (behind the packet gate, reset value 1) and of
``sweep_number`` (behind the sweep gate) passed from all three starts, and
``sweep_count_q`` kept its start value in each run. The cover that the
design review names for a gated register that misses its reset (finding
P-2) is sign-off's gate-level simulation of the 1.2 netlists from random
starts, in which the host and resets runs read the reset value of every
register of the register map.

9.4 Mutants
-----------

The patch set changes the RTL, so the mutant draw of 1.2 is new, and a
number of this draw need not name the change that it names in the draws of
sections 4.3 and 6.3. Run r36 ran the mutant check of the 1.2
configuration (``signoff run signoff/badlands_lp.toml --only mutants``). The
table gives its figures.

=======================================  ==================================================
Item                                     Result in run r36
=======================================  ==================================================
mutants, all modules, every bench        26 of 30 (86.7 %)
mutants, all modules, chip bench alone   25 of 30 (83.3 %), bar 26 of 30
mutants, control logic                   18 of 20
=======================================  ==================================================

The survivors are listed below.

======  ===================================================
Number  Change
======  ===================================================
8       ``u_loop.phase_update`` never reset
20      the ADC clock multiplexer's functional input inverted
24      bank read timer also restarted by a write
30      ``u_sweep.next_in_plane`` never reset
======  ===================================================

Survivors 8, 24 and 30 make the changes of the survivors of the same
numbers in the draw of 1.1, whose findings stand in sections 4.2, 4.3 and
6.3. Survivor 20 is new to this draw and is not the change of survivor 20
of the 1.0 draw. Run r38 compared the four with the chip under the twelve
runs of the chip bench (``make survivor-compare`` on the mutants folder of
run r37). Survivors 8, 24 and 30 change no output in any run. Survivor 20
changes ``irq`` in nine runs and the dump words in the gating run (133
samples), which the chip bench's checks do not judge.

Run r39 traced survivor 20. Its ADC domain runs on the falling edge of
``adc_clk``, half an ADC period early, and every difference of run r38 is an
event that moves by one core cycle or one host cycle with the same values,
which the interface specification leaves free. The outcome that the
specifications do fix, and that the bench never reached, is the marked
sample. A trigger that rises in the second half of an ADC period marks the
next sample in survivor 20. The bench now raises
every odd-numbered trigger of a case there (section 1.3), and survivor 20
fails the drift, rows and starts runs. The mutant check of the 1.2
configuration on the changed bench gives the figures below (run r39).

=======================================  ==================================================
Item                                     Result in run r39
=======================================  ==================================================
mutants, all modules, every bench        27 of 30 (90.0 %)
mutants, all modules, chip bench alone   26 of 30 (86.7 %), bar 26 of 30
mutants, control logic                   18 of 20 (90.0 %)
=======================================  ==================================================

The survivors are now 8, 24 and 30, and 91 and 107 of the control draw. The
chip bench alone reaches the 26 of 30 that ``signoff run --release`` needs,
and 1.2 then passed the release bars in run r42 (``SIGNOFF PASS``, 30
checks), as did 1.3 on its own draw.

In run r36 the whole sign-off of trial g2, which has the settings of the
release run, passed the gate-level check in 24 of 24 items. The release
run of 1.2, run r37, gave the same figures on the same final DEF: 17 of 17
bench items, 24 of 24 gate-level items from three random starts and all
ones, coverage of 99.30% of lines and 98.80% of branches, and 26 of 30
mutants (18 of 20 in control), 25 of 30 by the chip bench alone.

9.5 Limits of the 1.2 runs
--------------------------

The following are not checked by the runs of release 1.2:

* that a new gate closes, since the gate monitor bench judges the three
  existing gates alone, and the open shares of the new gates come from
  sign-off's activity;
* each load term of every gate, since one term is planted for each gated
  module, and word 5 stands for the sixteen word gates;
* the gates in the gate-level runs, whose netlists hold no assertion and
  are judged only by the bench's checks at the ports.

10. Release 1.3
===============

Release 1.3 runs the RTL of release 1.2 with a third patch set,
``eco_metal/``, which ``make metal-sources`` applies after the patches of
``eco/`` and ``eco_lp/`` to the copies in ``build/metal_eco/src``. It holds
an RTL, a model and a bench patch, as release 1.1 did. The RTL patch makes
the arm clear ``DONE`` and win over a ``DONE`` of the ending integration that
is still on its way (interface specification, sections 3.2 and 4), and
``ID`` read 0xBADC5002. The model patch is described in the model
description, section 6. The benches are not locked for this release. The
bench patch expects the new ``ID`` in every read of it, checks it with its
metal revision in the host run, and folds the new cases into the errors and
limits runs, so there are still twelve runs. Every other check of release
1.2 is kept.

10.1 An arm near an end
-----------------------

An ARM write reaches the core through the host link, and an end through the
ADC samples, so the two meet in a core cycle that depends on two clock
crossings. The bench therefore locks ``adc_clk`` to ``core_clk`` for the last
samples before each end. A locked ``adc_clk`` rises 3 ns after every second
rising edge of ``core_clk`` (19.4 ns, 51.5 Msps, within the specified
64 Msps), and a hold lengthens one of its low phases by whole core cycles,
which moves every later sample, and the end, by as many cycles. The rest of
each integration streams at the free-running clocks of section 1.1. Writes
are aligned to ``core_clk`` as in section 6.2, so that the link takes a fixed
number of core cycles. The cycles are counted from the edges of
``core_clk``, which the bench drives itself.

For each kind of end the bench first streams one integration without an arm
near its end and measures the cycles from a reference edge of the locked
``adc_clk`` to the rise of ``irq`` on the end's ``DONE``. The latency from an
aligned write's last byte to its ``irq`` change is taken from a write of 1 to
``DONE``. In each trial the bench then picks, at the reference edge, the first
host edge at which an aligned ARM write can be queued late enough, and holds
``adc_clk`` so that the end comes exactly the wanted number of cycles before
the write executes. The specification gives the cycles between what is seen
at the ports and the events: the write executes two cycles before its
``irq`` fall, and the end comes three cycles before its ``irq`` rise (four
after an end mark with no block owed). Each kind of end is placed at seven
offsets, W - E from -3 to +3, where W is the cycle in which the write
executes and E the cycle of the end, as the table lists.

========================  ==================================================  ========================
End                       E and its stream                                    Reference edge
========================  ==================================================  ========================
last retire               retirement of block 63 of a sweep of 64 blocks      39 samples before the
                          of zeros, ``SWEEP_COUNT`` 1                         last sample of block 63
end mark                  the end mark 104 samples after the sweep's start,   32 samples before the
                          with no block                                       end mark
end mark settling at a    the cycle after the retirement of block 0, whose    33 samples before the
retirement                last sample directly precedes the end mark          last sample of block 0
========================  ==================================================  ========================

Every trial must give the outcome of the interface specification. Where the
end's ``DONE`` falls due no later than the write executes (offsets +2 and +3
at a retirement or settling, +3 at an end mark), ``irq`` must rise in the
predicted cycle and fall in the predicted cycle, one or two cycles later, and
otherwise it must not move. After the trial ``irq`` must be low and ``STATUS``
must read ``ARMED`` alone, or ``ARMED`` and ``RUNNING`` where the end mark
started the new integration's sweep (offsets -3 and -2). Where a pulse is due,
its cycles also show that the arm met the end in the cycle planned. The new
integration must then proceed: after an end mark it ends by its own triggers
and sets ``DONE`` and ``irq``. After a retirement it is the next trial's
integration, whose ``POSITION`` must read block 62 of sweep 0 while its block
63 fills, and the integration armed last must reach block 1.

10.2 Cases
----------

The table below lists the cases that release 1.3 adds to each run.

======  =========================================================================
Run     Cases
======  =========================================================================
host    ``ID`` reads 0xBADC5002, with 2 in its low byte.
errors  an aligned ARM write with ``DONE`` set after an end mark, whose ``irq``
        falls as many cycles after its last byte as after a write of 1 to
        ``DONE``, leaving ``ARMED`` alone. A write of 1 to ``DONE`` and an ARM
        write in adjacent packets, in both orders, the first aligned: ``irq``
        falls after the first of the two, once, and ``STATUS`` reads ``ARMED``
        alone. The arm at offsets -3 to +3 from an end mark and from an end mark
        that settles at a retirement, each kind calibrated first.
limits  a chain of nine integrations of 64 blocks, each armed near the end of
        the one before. The first has no arm near its end, gives the
        calibration, and is followed by the ARM write with ``DONE`` set. The
        next seven are armed at offsets -3 to +3 from their last retire, and the
        last runs two blocks.
======  =========================================================================

The RTL patch adds an assertion beside each part of the change, with its state
under ``ifndef SYNTHESIS``, armed by the first reset as in section 1.6. In the
command processor ``DONE`` must be clear in the two cycles after an ARM write
executes, and in the sweep control no ``DONE`` set may come in the two cycles
after the arm reaches it. The reset start bench of section 1.6 ran on the 1.3
copies from all ones and from random seeds 2 and 4 with no assertion report.

10.3 Planted misses
-------------------

``make test-bench-metal`` runs the 1.3 bench on four planted designs, with
the failure limit raised so that every case reports. A case taken from the
1.2 copies must fail, must show each of its messages in a ``BENCH FAIL``
line, and must fail on nothing outside its pattern where it has one, and its
clean runs must pass. An assertion case replaces one file by a copy in which
exactly one line differs, and must fail with a failed immediate assertion in
that file. The table gives the cases and what each gave at the commit that
adds this section.

==============  ==========================================  ================================================
Case            Design                                      Result
==============  ==========================================  ================================================
release12       the 1.2 RTL (command processor and sweep    65 failure lines in the host, errors and limits
                control of ``build/lp/src``)                runs: ``ID``, the ARM with ``DONE`` set (both
                                                            runs), the ARM before a write of 1, offsets 0 to
                                                            +3 at the end mark and the last retire, -1 to +3
                                                            at the settling end mark
command-only    the 1.3 command processor with the 1.2      6 failure lines, all at offset 0 from the end
                sweep control                               mark and -1 from the settling end mark, the
                                                            limits run passing
clear           ``DONE`` cleared by the ARM write alone     the command processor's assertion
                (without ``arm_q``)
settle          a settled end without the arm term          the sweep control's assertion
==============  ==========================================  ================================================

The command-only case is the fault of design review finding M-2 that
remained once the arm cleared ``DONE``: an end mark taken in the cycle of the
write settles in the cycle of ``arm_q`` and sets ``DONE`` two cycles after it.
At a retirement the command processor's part alone holds every offset.

10.4 Results
------------

The figures below come from ``make bench-metal``, ``make test-bench-metal``
and ``signoff run signoff/badlands_metal_eco.toml --only
lock,design,bench`` at the commit that adds this section.

=======================================  ==================================================
Item                                     Result
=======================================  ==================================================
model tests                              61 of 61 (``build/metal_eco/src/model``)
runs                                     12 of 12 pass in the simulator and in sign-off's
                                         bench check (17 of 17 items)
``irq`` after a write's last byte        14 core cycles, for the write of 1 to ``DONE``, the
                                         ARM write and the first of two adjacent writes
end to ``irq`` rise from the reference   76 cycles (end mark), 2,607 (settling end mark),
                                         2,618 (last retire)
holds of ``adc_clk``                     1 to 32 core cycles over the 21 trials
simulated time                           1.73 ms in the errors run (1.11 ms in 1.2), 21.2 ms
                                         in the limits run (4.56 ms)
sign-off's RTL simulation                26.4 s for the twelve runs (13.7 s for 1.2)
planted misses                           4 of 4 fail as section 10.3 gives
=======================================  ==================================================

When this section was added the 1.3 netlists did not exist, and the
gate-level behaviour of the new cases was tried once outside sign-off, on a
netlist of the 1.3 copies synthesized with the 1.2 synthesis script into a
scratch folder and simulated without delays from a random start (seed 1 for
the errors run, seed 2 for the limits run). Both runs passed, with the
cycles of the RTL runs, in about 6 minutes (errors) and 70 minutes (limits)
of the simulator on a loaded machine.

Sign-off then ran the 1.3 bench on the synthesized and final netlists of the
ECO layout from random starts, with coverage and the mutants of the 1.3
draw, twice: in the release run r41 at commit 63ee2f8, with the bench of
run r38, and in run r42 at commit b09ebeb, with the late triggers of run
r39. The table gives both.

=============================  ===================================  ===================================
Check                          r41 (bench of r38)                   r42 (late triggers)
=============================  ===================================  ===================================
gate-level simulation          24 of 24 items                       24 of 24 items
coverage                       99.3% of lines, 98.8% of branches    99.3%, 98.8%
mutants, chip bench alone      25 of 30 (survivors 8, 20, 24, 31)   26 of 30 (survivors 8, 24, 31)
mutants, control               17 of 20 (91, 98, 107)               17 of 20 (91, 98, 107)
=============================  ===================================  ===================================

Survivor 20 of the 1.3 draw is the ADC clock multiplexer's functional input
inverted, the same fault as survivor 20 of the 1.2 draw (section 9.4), and
the late triggers catch it in both draws. Survivors 8, 24 and 31 are the
faults of 1.2's survivors 8, 24 and 30.

10.5 Limits of the 1.3 bench
----------------------------

The following are not checked by the bench of release 1.3:

* the cycle of an end itself, which the ports do not show. The bench places
  each end from its ``irq`` rise and the delays that the specification gives,
  so a design whose ``DONE`` followed its end by another number of cycles
  would be tried at other offsets than those named, by as many cycles;
* an end mark with a block still owed but not yet swapped at the arm, and an
  arm during the settling of an end mark more than three cycles before it
  settles, where ``ending`` is cleared. The settling case covers the owed
  block that swaps after the mark;
* ends at a row shift above 0, on a later sweep than the first, or in test
  mode, and an arm that clears ``IRQ_ENABLE`` while ``DONE`` is set;
* a ``DONE`` set that meets a write of 1 to ``DONE`` followed by an arm,
  which the model's tests cover and the bench does not arrange.

11. Release 1.4
===============

Release 1.4 adds a memory test of the twelve SRAMs to the function of release
1.3 (functional specification, section 12, and interface specification,
sections 3.3 and 4). Its bench is the third patch of the patch set
``eco_test/``, which ``make test-sources`` applies with the RTL and model
patches, after the patches of ``eco/``, ``eco_lp/`` and ``eco_metal/``, to the
copies in ``build/test/src``. The bench patch changes the chip bench and adds
the list of its runs (``tb/badlands_tb.runs``), which replaces the bench's
plusargs in ``build/test/design.json``. The SRAM macros are simulated by the
project's own models (``tb/sram_models.v``, section 11.1), which the sign-off
configuration of 1.4 names as the macros' model and which plant faults on a
plusarg.

The bench expects ``ID`` 0xBADC5003, with 3 in its low byte, in every read of
it, and folds the memory test into the host, rows, resets and testmode runs,
so there are still twelve runs. The host run's entry carries the planted
faults, so its name is ``test=host`` followed by the six fault plusargs.
Every check of release 1.3 is kept, with two changes. The host run takes
0x17 as its unlisted address, since 0x12 is now ``TEST_CONTROL``, and its
loads of random plane cells skip the bank words that a planted fault
touches. The reset value check reads the five test registers as well, with
``TEST_STATUS`` at 0x4 (``PRESENT``).

11.1 SRAM models
----------------

The models have the ports of the kit's macros and the operations of the
kit's models: a write under the bit mask with ``MEN`` and ``WEN``, a read with
``MEN`` and ``REN``, a write-through that returns the written word where both
are set, read data registered at the clock edge and held between reads, and
the BIST pins in place of the functional ones while ``BIST_EN`` is high. The
two-port macro has one array behind both ports. A macro without a planted
fault takes a path with no fault logic, so the bench runs as fast as with
the kit's models.

A fault is planted by ``+sram_faultN=INSTANCE:KIND:FIELDS``, N from 1 to 8.
The instance is the wrapper that holds the macro (``u_bank0`` to ``u_bank7``,
``u_fft_ram0`` to ``u_fft_ram3``), and the fault goes to the model whose path
ends in ``INSTANCE.u_macro``, in the RTL and in the flattened netlists alike.
One macro can take several faults. A plusarg with an unknown kind, a field
that is not a number or a word or bit outside the macro stops the run. The
kinds are listed below.

=======================  ========================  ==============================================================
Kind                     Fields                    Effect
=======================  ========================  ==============================================================
``stuck``                word, bit, value          the cell holds the value and reads it
``rise``                 word, bit                 a write of 1 to the cell at 0 leaves it at 0
``fall``                 word, bit                 a write of 0 to the cell at 1 leaves it at 1
``address``              address, word             the address reaches the word on every port, and the word at
                                                   that address is never reached
``address_a``,           address, word             the same through the decoder of port A or port B alone
``address_b``
``coupling``             aggressor, victim, bit    a write that raises the bit of the aggressor word from 0 to 1
                                                   inverts the same bit of the victim word
=======================  ========================  ==============================================================

A cell whose value is unknown counts as neither 0 nor 1, so from an unknown
start a transition or coupling fault acts once its cell has been written.

Without a plusarg the models must behave as the kit's. With the models in
place of the kit's, the 1.3 bench passes all twelve runs on the 1.3 RTL, in
the four-state simulator (``make bench-metal-models``) and in sign-off's
bench check on a configuration of 1.3 that names the models. The models
were also compared once with the kit's functional models outside the
project, in 200,000 cycles of random accesses of each kind of macro with
random masks, write-through and both ports, with no difference.

11.2 A read in a chosen cycle
-----------------------------

The specification fixes the run at 20,485 core cycles from the cycle S in
which the start executes, with ``BUSY`` set from S + 1 to S + 20,484. The
bench checks this, and the ``TEST_FAIL`` bits while the test runs, with
register reads that execute in a chosen cycle after S. The start is a write
whose last byte the link takes 2.0 to 3.5 ns after a rising edge of
``core_clk``, as in section 6.2, and the bench counts the rising edges of
``core_clk`` up to that byte. With no response waiting, a read executes as
many cycles after its last byte as a write does, so a read whose last byte
is taken at the same phase, D rising edges after that of the start, executes
in cycle S + D.

For a wanted D the bench takes the first aligned ``host_clk`` edge at which
the read's last byte comes D or more edges after the start's. Before it
queues the read it stops ``core_clk`` at a low phase for as many whole periods
as that edge is late, while ``host_clk`` runs on, so the read lands exactly D
edges after the start, which the bench confirms from its count. The memory
test and the rest of the core only wait through the stop. ``adc_clk`` is
stopped before each timed test, because samples that arrive while
``core_clk`` stops would fill the ADC FIFO.

A read at D = 20,484 must find ``BUSY`` without ``DONE`` (rows run), and one
at D = 20,485 ``DONE`` without ``BUSY`` (host run), so a run of any other
length fails one of them.

11.3 Expected first mismatches
------------------------------

The bench reads the same plusargs as the models and runs the march of the
functional specification, section 12.1, on a copy of each faulty macro with
the same fault behaviour: a bank in the checkerboard and then the solid
background, and a transform RAM in the segments port A checkerboard, port B
checkerboard, port A solid and port B solid, where a port B segment writes on
port B and reads on port A. For each macro it records the cycle of the first
read that differs from the expected word, counted from the march's first
access, with its address, port and background. The copy runs from unknown
words, from zeros and from ones, and with the elements M0 and M5 going up
and going down, and a fault set whose first mismatch differs between these
runs stops the bench, so that no prediction rests on the start state or on
the direction of those two elements.

From these cycles the bench derives the ``TEST_FAIL`` bits expected at any
cycle, the final ``TEST_FAIL`` and ``TEST_PASS``, and ``TEST_FIRST``: the
earliest first mismatch, and the lowest macro among those of that cycle. A
bank read is compared four cycles and a transform RAM read three cycles after
it is issued, so the bench also stops where the earliest first mismatch of a
bank and that of a transform RAM lie less than 16 cycles apart.

11.4 Planted faults
-------------------

The host run plants the faults below. Each is found in the checkerboard
background, in the element and cycle given, counted from the march's first
access.

==============  ==================================  ==================================================  ======
Macro           Plusarg fields                      First mismatch                                      Cycle
==============  ==================================  ==================================================  ======
``u_fft_ram1``  ``address_b:48:16``                 port B segment, M2 read of word 48 (on port A),     3,424
                                                    which still holds its 0 because port B wrote
                                                    word 16 in its place
``u_fft_ram3``  ``address_b:48:16``                 the same, in the same cycle                         3,424
``u_bank6``     ``coupling:900:350:41``             M2 read of word 350, whose bit 41 the M1 write of   3,772
                                                    1 to word 900 inverted back to 0
``u_bank1``     ``fall:533:21``                     M2 read of word 533, whose bit 21 kept the 1 of     4,138
                                                    its 0 word through the M1 write of 0
``u_bank5``     ``stuck:700:9:0``                   M2 read of word 700, where bit 9 of the 1 word      4,472
                                                    reads 0 (the 0 word has 0 there, so M1 passes)
``u_bank3``     ``rise:1001:10``                    M2 read of word 1001, whose bit 10 kept its 0       5,074
                                                    through the M1 write of 1
==============  ==================================  ==================================================  ======

The expected results follow. The two transform RAMs mismatch in the same
cycle, so ``TEST_FIRST`` names the lower one, ``u_fft_ram1``.

================================  ==========================================================================
Register                          Expected
================================  ==========================================================================
``TEST_FAIL`` while running       0 at cycle 1,712, 0xA00 at 3,598, 0xA40 at 3,955, 0xA42 at 4,305, 0xA62
                                  at 4,773 (the middle of each stretch of at least 200 cycles between first
                                  mismatches)
``TEST_STATUS`` at S + 20,485     0x6 (``DONE``, ``PRESENT``)
``TEST_FAIL``                     0xA6A (macros 1, 3, 5, 6, 9 and 11)
``TEST_PASS``                     0x595
``TEST_FIRST``                    0x8000E430: valid, checkerboard, port B, macro 9, word 48, before cycle
                                  3,424 all zero
================================  ==========================================================================

A read at cycle c executes in cycle S + c, while the march's cycle c is
issued in cycle S + 1 + c and compared three or four cycles later, which the
margins of at least 100 cycles around every such read cover.

11.5 Cases
----------

The table below lists the memory test cases of each run.

========  ============================================================================================
Run       Cases
========  ============================================================================================
host      ``ID`` 0xBADC5003 with 3 in its low byte. The reset values of the test registers, and writes
          of ``TEST_CONTROL`` without START, of all ones to ``TEST_STATUS`` and to ``TEST_PASS``,
          ``TEST_FAIL`` and ``TEST_FIRST`` that change nothing. The test with the faults of section
          11.4, with every interrupt enable set and ``irq`` low throughout. A write of 1 to ``DONE``
          clears it and keeps the results. A second start clears them, a START in the next packet is
          refused while the test goes on, ``TEST_FAIL`` at cycle 3,598 of the second test equals that
          of the first, and the datapath reset ends it with the results cleared and ``START_REFUSED``
          kept.
rows      A START in the packet after an ARM is refused and changes nothing else. After an integration
          has ended with ``DONE`` and ``IRQ_ENABLE``, a test of good memories from an aligned start. An
          ARM while it runs is refused, writes ``IRQ_ENABLE`` and ``CONTINUE``, and leaves ``DONE`` and
          ``irq`` set. With ``DONE`` cleared and every enable set, ``irq`` stays low to the end. A dump
          and a load are dropped: the next response is that of a read, ``PACKET_REFUSED`` is set and
          ``PACKET_ERROR`` is not. The ADC and link resets leave the test running. ``BUSY`` at
          S + 20,484, then ``DONE``, ``TEST_PASS`` 0xFFF, ``TEST_FAIL`` and ``TEST_FIRST`` 0, and zeros
          in the dumped and loaded cells. A datapath reset with the test idle clears ``DONE`` and the
          results and keeps the refusal bits. The three rows cases then arm without ``CONTINUE`` on the
          plane that the test left and must match the model.
resets    A START behind a dump held by back-pressure executes after the dump, which returns the eight
          loaded cells. An ARM is refused. The datapath reset 3,000 cycles into the test ends it:
          ``BUSY``, ``DONE`` and the results read 0, ``ARM_REFUSED`` stays, and a load and dump of one
          cell in each bank works. A new start is accepted, and ``rst_n`` 5,000 cycles into it returns
          every test register to its reset value, with the plane port working. The cases of release
          1.3 follow, whose integrations and saturation case show the macros back on the function. The
          same runs at the second seed.
testmode  A START in test mode sets ``START_REFUSED`` alone, which a write of 1 clears. The test
          registers read their reset values after ``rst_n``.
========  ============================================================================================

11.6 Planted misses
-------------------

``make test-bench-test`` runs seven planted cases of the 1.4 bench with the
failure limit raised. The first takes the RTL of release 1.3, and the second
the 1.4 sources without the mend of section 11.10. The next four
take a copy of the memory test controller in which exactly one line differs,
a weaker or a wrong march that still runs to its end. The last takes a copy
of the bench with a wrong start of its failure count (section 11.7). Each
case must fail in every run that it takes and show each of its messages in a
``BENCH FAIL`` line, and each failed run ends with one more such line, its
verdict. The table gives what each gave at commit 2d41579, and the unmended
case at commit cc94297.

=============  ==================================================  ==================================================
Case           Design                                              Result
=============  ==================================================  ==================================================
release13      the RTL of 1.3, runs host, rows and testmode        64 failure lines, among them ``ID`` 0xBADC5002, the
                                                                   reset value of ``TEST_STATUS``, no ``BUSY`` after
                                                                   the start, no ``START_REFUSED`` in test mode
unmended       the 1.4 sources without the mend of section         41 failure lines, among them the eleven messages
               11.10, runs drift, errors and resets at both        of section 11.10
               seeds
element        the banks' reads of element M2 not compared, host   4 failure lines: ``TEST_FAIL`` 0xA00 at cycles
               run                                                 3,955, 4,305 and 4,773. The faults are still found
                                                                   by M3 and M4, so the final results agree
port           the port B segments written on port A, host run     13 failure lines: the transform RAMs' bits missing
                                                                   from ``TEST_FAIL`` and ``TEST_FIRST`` on
                                                                   ``u_bank6``
background     the port B checkerboard segment compared against    18 failure lines, in both runs: every transform RAM
               the solid background, host and rows runs            fails, good memories too
order          the highest macro kept of those mismatching in one  6 failure lines: ``TEST_FIRST`` 0x8000EC30
               cycle, host run                                     (``u_fft_ram3``) at every read from cycle 3,598
verdict        a bench whose failure count starts at -2, with one  3 failure lines: both planted failures, and the
               failure planted at the end of the sequence and one  verdict with the count back at 0
               raised by a monitor in the time step after the
               last case, testmode run
=============  ==================================================  ==================================================

The element case is the weakened march that only the reads while the test
runs expose, since March C- still finds every planted fault by its end.

11.7 Verdict
------------

A run passes when its sequence ends with no failure. Each failure is
counted and also sets a flag that nothing clears, so a count that starts
away from zero cannot turn failures into a pass. The verdict is given 1 ns
after the last case, because the four-state simulator ends the run at
``$finish`` before a monitor that is due in the same time step. A passed run
ends with ``BENCH PASS``, and a failed run with ``$fatal`` and the line
``BENCH FAIL run ended after failures``, so that its exit status is an error
in both simulators.

Up to commit b9c59a0 the bench printed ``BENCH PASS`` where its count read
zero and stopped at once, and a failed run below the failure limit exited
with 0. Two copies of that bench were run once on the 1.4 netlist in the
four-state simulator from random start 1 (testmode run, 4 s each). The copy
whose count started at -1, with one failure planted at the end of the
sequence, ended in ``BENCH PASS`` after its failure line. The copy with a
failure raised by a monitor in the time step of the verdict ended in
``BENCH PASS`` with no failure line at all. The same two changes to the bench
of commit 2d41579 end in the verdict's failure line with an error exit, and
the bench itself passes the testmode run from random start 1 and from all
ones. Sign-off's bench check shows the planted case of section 11.6 failing
in Verilator with the same three lines.

Both simulators keep the declared zero of the two-state count from a random
and from an all-ones start, tried on small benches, so a count away from
zero was not seen outside the planted copies. The flag covers it all the
same.

11.8 Run time
-------------

The twelve runs simulate 31.3 ms of chip time, given below for each run.
The limits run takes 21.2 ms, and within it the arm at the last retirement
of release 1.3 takes 16.7 ms. That case runs eight integrations of 64 blocks
of zeros at 2.07 ms each, because an integration ends by retirement only
with block 63 of its last sweep (functional specification, section 4), and
the arm near each end starts the integration whose end the next arm needs.
No run ends on the watchdog, no wait outside the sample streams is longer
than 5,000 core cycles (49 us), and the memory test cases take 0.55 ms in
all, so neither sharing a window nor a shorter wait would gain much.

The time went instead to Verilator's handling of the bench's waits. It
evaluates every distinct wait expression in every time step, waited on or
not, and keeps a queue for each. Up to commit da50376 the bench had 35 of
them, most of them inlined copies of the waits on ``adc_index`` with the
locals of their tasks. From commit b9c59a0 the sequence waits on the sample
count through one event that the ADC driver raises at a set goal, and the
other waits compare against module-level goals, which leaves ten queues. The
late trigger drive wakes at a falling edge of ``adc_clk`` only while a late
trigger is in play. At commit b9c59a0 every run's log was the same as before
line for line, with each time stamp and figure, and sign-off's clock and
reset probes gave the same counts. The verdict of commit 2d41579 ends each
run 1 ns later. The instructions that callgrind counts, which the machine's
load does not move, fell from 4.95 to 3.00 billion in the workload run and
from 161.1 to 96.3 billion in the limits run (commits da50376 and 2d41579).

The table gives the simulated time of each run and its time in sign-off's
bench check on the bench of commit da50376 and on that of commit 2d41579,
run alternately twice under a machine load of 7.5 to 9.8 on 15 cores, which
moves single runs by up to a third.

=======================  =========  ===============  ===============
Run                      Simulated  da50376 (s)      2d41579 (s)
=======================  =========  ===============  ===============
limits                   21.23 ms   23.7, 28.1       15.5, 18.2
errors                   1.73 ms    3.0, 2.9         1.2, 1.3
host                     1.70 ms    3.0, 1.9         1.2, 1.5
rows                     1.36 ms    2.8, 1.6         1.4, 0.9
drift                    0.99 ms    1.4, 1.2         1.5, 0.9
backpressure, seed 2     0.94 ms    1.0, 1.0         1.2, 0.8
gating                   0.74 ms    0.7, 0.8         0.5, 0.7
resets                   0.70 ms    1.1, 1.0         0.5, 0.8
resets, seed 2           0.70 ms    1.0, 0.8         0.6, 0.5
workload                 0.69 ms    0.7, 1.1         0.6, 0.5
starts                   0.44 ms    1.0, 0.6         0.5, 0.4
testmode                 0.11 ms    0.0, 0.0         0.0, 0.0
twelve runs              31.34 ms   39.5, 40.9       24.7, 26.6
=======================  =========  ===============  ===============

11.9 Results
------------

The figures below come from ``make bench-test`` and ``make test-bench-test``
at commit 2d41579, ``make bench-metal-models`` at commit da9e536, and
sign-off's bench check (``--only design,bench``) on the sign-off
configuration of release 1.4 before it entered the project, with
``tb/sram_models.v`` named as the ``[[macro]]`` model of both SRAMs. The
figures of the kit's models and of the 1.3 RTL in the same check are those
of commit da9e536. The machine carried other work throughout (load 7 to 10
on 15 cores).

=======================================  ==================================================================
Item                                     Result
=======================================  ==================================================================
1.4 bench, four-state simulator          12 of 12 runs pass, 50 s for the twelve (27 s in limits), against
                                         63 s (33 s) at commit da9e536
1.4 bench, sign-off's bench check        12 of 12 runs pass (17 of 17 items), 24.7 and 26.6 s of RTL
                                         simulation, against 39.5 and 40.9 s at commit da50376
1.3 bench on the kit's models, same      12 of 12 runs pass, 32.3 s of RTL simulation
check
1.3 bench on the project's models        12 of 12 runs pass in the four-state simulator and in sign-off's
                                         bench check
limits run at commit da9e536,            21.2 and 21.4 s (1.3 RTL, kit's models), 20.3 and 19.7 s (1.3 RTL,
alternated twice                         project's models), 23.1 and 24.4 s (1.4 RTL)
planted misses                           6 of 6 fail as section 11.6 gives
=======================================  ==================================================================

The limits run takes most of the time, on the 1.4 RTL about 12% more than
on the 1.3 RTL, while the project's models cost nothing against the kit's.
The twelve runs now lie about 14 s under the bar of 40 s of sign-off's bench
rule on this loaded machine.

The gate-level behaviour was tried once outside sign-off, on the netlist of
the 1.4 copies from synthesis with the settings of release 1.2
(functional specification, section 12.8), in the four-state simulator
without delays, each run from a
two-state start of the chip. The testmode run (random start 1, 4 s), the
host run with its planted faults (random start 2, 306 s) and the rows run
(random start 3, 462 s) passed with the figures of the RTL runs. The resets
run passed its memory test cases and then failed three checks of release
1.3 ("host link handshake active while rst_n is low") from all ones and
from random start 4. The 1.3 bench on the 1.3 netlist fails the same three
checks in the same simulator from the same starts, so they come from the
1.3 cases and that way of running, not from release 1.4. From commit
2d41579 the resets run from random start 4 ends with the verdict's failure
line after the same three and exits with an error, where it exited with 0
before. Sign-off's gate-level check of 1.4 passed 24 of 24 items on the
layout of run r49.

11.10 Arms, triggers and clears
-------------------------------

Three faults of the 1.4 RTL are mended by the fourth patch of ``eco_test/``,
and the fifth patch adds cases for them to the drift, errors and resets
runs. A new run is not added, because sign-off's design check accepts at
most twelve. The faults are:

* a block that is complete when an ARM write executes but has not yet
  swapped is lost, or is written as the first row of the new integration and
  moves the new blocks one row down, instead of retiring under its own
  descriptor;
* an ADC reset while ``sweep_trig`` is high marks a sample once the ADC
  domain leaves reset, since the edge detector takes the synchronizer's
  reset value as a low of the trigger;
* an arm leaves ``PEAK``, ``BANK_LATENCY`` and the ramp half of
  ``LOOP_DELAY`` as they were.

The cases of owed blocks place the ARM write as section 10.1 does. ``adc_clk``
is locked for the last 104 samples before the mark, or before the end of
block 63, and held at a reference edge 64 samples before it. M is the cycle in which the marked sample is
taken. The end mark of the 1.3 cases in the same run raises ``irq`` four
cycles after M, which places every sample 8 core cycles after the locked
edge that drives it. W is the cycle in which the write executes (interface
specification, section 3.2). A stray command byte sets ``PACKET_ERROR``
before each arm, and the arming write also sets its enable, so ``irq`` rises
in the cycle in which a ``DONE`` clear by the same write would let it fall.
A rise in any other cycle fails the case. Every row that a case judges is
loaded with random values first, and is then dumped and compared with the
model's cells of the workload case, with zero, or with the loaded values.

The table below lists the cases and what the mend must give.

=======  ==========================================  ==========================================================
Run      Case                                        Expected
=======  ==========================================  ==========================================================
drift    ARM at the end of the second drift case,    0 in ``LOOP_PHASE`` to ``BANK_LATENCY``. Before the arm
         with ``DONE`` set                           ``PEAK`` and the ramp must be nonzero and ``BANK_LATENCY``
                                                     0x44444444
drift    ARM 300 samples after the swap of block 4   ``POSITION``, ``BLOCK_CYCLES`` and ``ACC_LATENCY`` 0 at
         of the workload, which is in transform      once, ``PEAK`` and ``LOOP_PHASE`` of the model's block 3,
                                                     and all seven registers 0 after block 4 has retired
errors   the workload's sweep ended by a mark at     rows 0 and 1 as the model's, ``STATUS`` 0x01 and
         sample 4,096, so block 1 is owed. W = M,    ``POSITION``, ``BLOCK_CYCLES``, ``ACC_LATENCY`` 0 after
         M + 5, M + 10 and M + 11                    block 1 has retired, and the other measurements 0
errors   the workload's sweep, with a mark 6         row 1 as the model's after block 1 has retired, or with
         samples after the last sample of block 1    its loaded values where block 1 was still filling. At the
         that starts a new integration of three      end of the new integration rows 0 to 2 as the model's,
         blocks of the same samples.                 row 3 loaded, ``POSITION`` 0x00020000, ``DONE``,
         W = M - 40, M - 5 and M - 2                 ``ACC_LATENCY`` 0x1414
errors   a sweep of zeros past block 63 with         rows 62 and 63 zero, ``STATUS`` 0x01, ``POSITION``,
         ``SWEEP_COUNT`` 1. W 7 cycles after the     ``BLOCK_CYCLES`` and ``ACC_LATENCY`` 0
         last sample of block 63 is taken
resets   ``sweep_trig`` raised once and held high.   ``POSITION`` 0, then 0x00000001 after a low and a rise
         ADC reset in sweep 0 of three
resets   ``sweep_trig`` held high, datapath reset,   ``STATUS`` 0x01, then 0x03 and ``POSITION`` 0 after a low
         ARM, then ADC reset                         and a rise
=======  ==========================================  ==========================================================

Without the mend the end mark case loses block 1 for W = M to M + 10 (W =
M, M + 5, M + 9 and M + 10 were run and lost it, M + 11 and M + 12 kept it).
With W = M + 11 the arm reaches the sweep control in the cycle of the swap,
which already takes the block, so that offset passes with and without the
mend.

The planted case ``unmended`` of ``make test-bench-test`` applies every patch
except the RTL mend to copies below its own folder, takes the RTL files that
the mend changes from there and runs drift, errors and resets at both seeds.
Each run must fail, with eleven messages among the failure lines: the three
registers left by the arm at ``DONE``, ``PEAK`` after the block in transform,
row 1 kept at W = M and W = M + 10, row 1 kept after the start mark at
W = M - 5, ``POSITION`` 0x00030000 at W = M - 2, row 63 kept, ``POSITION``
0x00000001 after the ADC reset in sweep 0, and ``STATUS`` 0x03 after the ADC
reset while armed. A missing mend patch fails the case.

The cases add 0.21 ms of simulated time to the drift run, 4.88 ms to the
errors run and 0.02 ms to each resets run. Of the errors run's share,
2.25 ms go to the sweep past block 63, which no shorter sweep can stand
for, since block 63 must be the last block of the final sweep. The twelve
runs then simulate 36.5 ms.

The table below gives the results of ``make bench-test`` and ``make
test-bench-test`` at commit cc94297, with the RTL mend in place, on the
four-state simulator with three threads, and of the same bench built by
Verilator (``--binary --timing``) outside sign-off and run on one thread
under a machine load of 14 on 15 cores. Sign-off's bench check passed on
this bench in run r49 (17 of 17 items, twelve runs in 25.7 s of RTL
simulation).

====================================  ================================================================
Item                                  Result
====================================  ================================================================
1.4 bench with the mend               12 of 12 runs pass, 57 s for the twelve: drift 2 s (1.20 ms),
                                      errors 10 s (6.61 ms), resets 1 s and 2 s (0.71 ms each)
1.4 bench with the mend, Verilator    12 of 12 runs pass, 31.9 s for the twelve: drift 1.1 s, errors
                                      5.1 s, resets 0.6 s and 0.7 s, limits 19.7 s
the four runs without the mend        every run fails, 41 failure lines with all eleven messages
planted misses                        7 of 7 fail as they must
====================================  ================================================================

11.11 Limits of the 1.4 bench
-----------------------------

The following are not checked by the bench of release 1.4:

* a coupling between two cells of one word, which March C- can miss because
  every access writes the aggressor and the victim together. The models
  plant inter-word coupling alone;
* the port B read path of the transform RAMs, which the test does not read
  (functional specification, section 12.1);
* ``TEST_FIRST`` with the solid background or with port A of a transform
  RAM as its first mismatch. Every planted fault is found first in the
  checkerboard background, so its background bit is checked only at 1, and
  a transform RAM's port bit only at 1;
* the edge at which each ``TEST_FAIL`` bit sets. The reads while the test
  runs lie at least 100 cycles from every first mismatch;
* a start while a dump or load executes, which the ports cannot present,
  because a packet after a dump executes only once the dump has ended
  (interface specification, section 2.3). The bench shows instead that a
  start behind a held dump is accepted after it;
* a start refused while a block of an ended integration is owed, in
  transform or accumulated, and a write of 1 to ``DONE`` in the cycle that
  sets it;
* functional cases on the words of a planted fault. The faults act from the
  start of the run, so the host run's loads avoid those words and its
  transform RAMs stay idle until the test;
* the cycle in which each measurement register reads 0 after an arm. The
  bench reads them only later. A probe of the registers' sources outside
  the bench, in the drift and errors runs with the mend, gave ``POSITION``,
  ``BLOCK_CYCLES`` and ``ACC_LATENCY`` at 0 from W + 2, and ``LOOP_PHASE``,
  ``LOOP_DELAY``, ``PEAK`` and ``BANK_LATENCY`` from W + 3, or from R + 2
  where a block of the earlier integration was in transform or owed at the
  arm and retired in cycle R;
* an arm in the cycle before an end mark with a block owed (W = M - 1), and
  the sweep past block 63 at other offsets than one;
* the ADC reset with ``sweep_trig`` high at other clock phases than those of
  the two resets runs.

