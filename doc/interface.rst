..
   -----------------------------------------------------------------------------
   interface.rst : ports, host link packets and registers
   -----------------------------------------------------------------------------

=======================================
Badlands-CSP interface specification
=======================================

1. Ports
========

The chip has 55 signal pads and 20 supply pads. Inputs are sampled and outputs
driven on rising clock edges. The table below lists the signal ports.

=====================  =====  ===========  =============  ==========================================
Port                   Dir    Width        Clock          Function
=====================  =====  ===========  =============  ==========================================
``adc_clk``            in     1            -              forwarded ADC clock, 64 MHz
``adc_data``           in     14           ``adc_clk``    ADC sample, two's complement
``adc_ovr``            in     1            ``adc_clk``    ADC overrange flag of the same sample
``host_clk``           in     1            -              host link clock, 25 MHz
``host_rx_data``       in     8            ``host_clk``   inbound byte
``host_rx_valid``      in     1            ``host_clk``   inbound byte valid
``host_rx_ready``      out    1            ``host_clk``   chip accepts an inbound byte
``host_tx_data``       out    16           ``host_clk``   outbound word
``host_tx_valid``      out    1            ``host_clk``   outbound word valid
``host_tx_ready``      in     1            ``host_clk``   host accepts an outbound word
``core_clk``           in     1            -              core clock, 103 MHz (25 MHz in shift mode)
``rst_n``              in     1            async          chip reset, active low
``sweep_trig``         in     1            async          GPS sweep trigger, rising edge
``irq``                out    1            ``core_clk``   interrupt, active high (section 3.1)
``scan_en``            in     1            static         scan shift enable
``test_mode``          in     1            static         test mode (scan clocking, reset bypass)
``scan_in``            in     2            ``core_clk``   scan chain inputs
``scan_out``           out    2            ``core_clk``   scan chain outputs
=====================  =====  ===========  =============  ==========================================

2. Host link
============

2.1 Transfers
-------------

A transfer takes place on a rising edge of ``host_clk`` at which valid and
ready are both high. Inbound transfers carry bytes on ``host_rx_data`` with
``host_rx_valid`` from the host and ``host_rx_ready`` from the chip. Outbound
transfers carry 16-bit words on ``host_tx_data`` with ``host_tx_valid`` from
the chip and ``host_tx_ready`` from the host. A valid, once raised, is held
with its data until the transfer. Ready may change at any edge. Either side
may hold back for any number of cycles. The chip buffers 16 inbound bytes and
16 outbound words.

2.2 Packets
-----------

Inbound packets begin with a command byte. Multi-byte fields are sent least
significant byte first. The packets are listed below.

=========  ==========  ============================================  ==============================================
Command    Bytes       Fields after the command byte                 Response words
=========  ==========  ============================================  ==============================================
``0x57``   6           address, data[7:0] .. data[31:24]             none
(write)
``0x52``   2           address                                       ``0x5200 | address``, data[15:0], data[31:16]
(read)
``0x44``   5           first cell[7:0], first cell[12:8],            ``0x4400``, then four words for each cell:
(dump)                 count[7:0], count[15:8]                       I[15:0], I[31:16], Q[15:0], Q[31:16]
``0x4C``   11          cell[7:0], cell[12:8], I[7:0] .. I[31:24],    none
(load)                 Q[7:0] .. Q[31:24]
=========  ==========  ============================================  ==============================================

A cell number is 128 * f + d for frequency cell f and delay bin d. A dump
returns ``count`` cells (0 to 8192) from ``first``, in increasing order,
wrapping from 8191 to 0. The upper bits of the cell byte above bit 12 are
ignored. A load writes one plane cell. A command byte that is not listed is
dropped alone and sets ``PACKET_ERROR``, and parsing resumes with the next
byte.

2.3 Ordering
------------

Packets are executed in the order received. A write or load takes effect when
its last byte has been received. A read or dump is executed only when all
earlier responses have been placed in the outbound FIFO, and its own response
is placed there completely before the next packet is executed. Responses
therefore leave in packet order and never interleave. A register read returns
the register's value at the time it is executed.

Plane accesses. Dump reads and loads go to a bank only outside the
accumulation window (from the start of pass 9 until the block retires), so
they never meet an accumulation at a bank. Each cell is read or written in one
access of its 64-bit word. A cell dumped while an integration runs therefore
holds its value from before or after the block in progress, never a mix of
the two. A load during an integration is equally atomic, and the following
block adds to the loaded value (or overwrites it, for a first-write block).

3. Registers
============

Registers are 32 bits wide. Unlisted addresses read as 0 and ignore writes,
as do read-only fields. The configuration registers are kept through the soft
resets and cleared only by ``rst_n``. Writes that change the chirp, the loop,
the kept start, the row shift or the ramp gain take effect at the next sweep
start. Bits above a field are ignored. The field's value is then clamped as
the table gives (for example, a write of 0x400 to ``KEPT_START`` stores 0 and
one of 0x205 stores 5). The registers are listed below.

=======  ==================  ======  ===========  ==============================================================
Address  Name                Access  Reset        Fields
=======  ==================  ======  ===========  ==============================================================
0x00     ``ID``              R       0xBADC50nn   identification, [7:0] nn counts the revision of either kind,
                                                  metal or layout: 0x01 in releases 1.0 to 1.2, 0x02 in release
                                                  1.3, 0x03 in release 1.4
0x01     ``CONTROL``         RW      0            [0] ARM (write 1 to arm, reads 0, from release 1.3 also
                                                  clears ``DONE``), [1] IRQ_ENABLE,
                                                  [2] CONTINUE (no first writes), [6:3] ERROR_IRQ_ENABLE
                                                  (from release 1.1, one bit per ``STATUS`` bit [6:3])
0x02     ``SOFT_RESET``      W       0            [0] ADC, [1] DATAPATH, [2] LINK (write 1 to start; reads 0;
                                                  no effect in test mode)
0x03     ``STATUS``          R/W1C   0            [0] ARMED, [1] RUNNING, [2] DONE, [3] SATURATED,
                                                  [4] OVERRANGE, [5] ADC_OVERFLOW (cleared by the ADC reset),
                                                  [6] PACKET_ERROR
0x04     ``CHIRP_START``     RW      0            initial phase increment, 32 bits
0x05     ``CHIRP_RATE``      RW      0            increment step per sample, 32 bits
0x06     ``KEPT_START``      RW      0            [8:0] k0, a write above 384 is stored as 384
0x07     ``ROW_SHIFT``       RW      0            [2:0] n, a write above 4 is stored as 4
0x08     ``SWEEP_COUNT``     RW      1            [15:0] sweeps per integration, a write of 0 is stored as 1
0x09     ``LOOP_CONFIG``     RW      0            [3:0] kp, [7:4] ki, [11:8] kt, [17:12] reference row r
0x0A     ``RAMP_GAIN``       RW      0            [15:0] signed ramp gain
0x0B     ``LOOP_PHASE``      R       0            [15:0] phi, [31:16] omega
0x0C     ``LOOP_DELAY``      R       0            [15:0] tau, [31:16] rho of the current sweep
0x0D     ``POSITION``        R       0            [15:0] sweep number (advances at the trigger), [31:16] block
                                                  number of the last swap
0x0E     ``PEAK``            R       0            [6:0] peak index m, [31:16] peak phase p' of the last block
0x0F     ``BLOCK_CYCLES``    R       0            [15:0] last, [31:16] maximum since arm
0x10     ``ACC_LATENCY``     R       0            [7:0] last, [15:8] maximum since arm
0x11     ``BANK_LATENCY``    R       0            [4b+3:4b] last read latency of bank b
0x12     ``TEST_CONTROL``    W       0            [0] START (write 1 to start the memory test, reads 0), from
                                                  release 1.4
0x13     ``TEST_STATUS``     R/W1C   0x4          [0] BUSY, [1] DONE, [2] PRESENT (reads 1), [4] START_REFUSED,
                                                  [5] ARM_REFUSED, [6] PACKET_REFUSED, from release 1.4
0x14     ``TEST_PASS``       R       0            [11:0] one bit a macro, set at the end of a completed memory
                                                  test where the macro showed no mismatch, from release 1.4
0x15     ``TEST_FAIL``       R       0            [11:0] one bit a macro, set at its first mismatch, from
                                                  release 1.4
0x16     ``TEST_FIRST``      R       0            first mismatch: [9:0] word address, [13:10] macro, [14] port,
                                                  [15] background, [31] VALID, from release 1.4
=======  ==================  ======  ===========  ==============================================================

``STATUS`` bits [3], [4] and [6] and ``DONE`` are sticky and cleared by
writing 1. From release 1.3 arming also clears ``DONE`` (section 3.2). The
link reset keeps every ``STATUS`` bit. The measurement registers (0x0B to 0x11)
are cleared by the datapath reset and by arming, in the cycles that section 4
gives.

In releases 1.0 to 1.3 the addresses 0x12 to 0x16 are unlisted.

3.1 Interrupt
-------------

``irq`` is registered on ``core_clk``. In release 1.0 it is ``DONE`` and
``IRQ_ENABLE`` alone. From release 1.1 every error bit of ``STATUS`` also raises it
while its enable in ``CONTROL[6:3]`` (``ERROR_IRQ_ENABLE``) is set. Each enable
sits at the bit position of its source, so one mask selects the same bits in
both registers. At each rising edge of ``core_clk``, ``irq`` takes the value

.. code-block:: text

   (STATUS[2] & CONTROL[1]) | ((STATUS[6:3] & CONTROL[6:3]) != 0)

of the registers as they stood before that edge. It therefore rises one core
cycle after a source or its enable is set, and falls one core cycle after the
last source that holds it is cleared or has its enable cleared. While another
enabled source, or ``DONE`` with ``IRQ_ENABLE``, is still set, ``irq`` stays
high. The enables are configuration bits, kept through the soft resets and
cleared by ``rst_n``.

The sources of ``irq`` are listed below with what sets and clears them.

==========  ================  ============  ==================================  ======================
``STATUS``  Source            Enable        Set by                              Cleared by
==========  ================  ============  ==================================  ======================
[2]         ``DONE``          [1]           the end of an integration           writing 1, ``rst_n``,
                                                                                arming (1.3)
[3]         ``SATURATED``     [3] (1.1)     a plane add beyond 32 bits          writing 1, ``rst_n``
[4]         ``OVERRANGE``     [4] (1.1)     every ADC word with ``adc_ovr``     writing 1, ``rst_n``
[5]         ``ADC_OVERFLOW``  [5] (1.1)     an ADC word that meets a full FIFO  the ADC reset, ``rst_n``
[6]         ``PACKET_ERROR``  [6] (1.1)     an unlisted command byte            writing 1, ``rst_n``
==========  ================  ============  ==================================  ======================

A source that persists, such as ``OVERRANGE`` from an overdriven ADC or
``ADC_OVERFLOW`` until the ADC reset, is masked by clearing its own enable.
The other sources and ``DONE`` then still raise ``irq``. On an interrupt the
host reads ``STATUS``, and clears the bits it has handled by writing 1 or
masks those that persist.

3.2 Arming and DONE
-------------------

In releases 1.0 to 1.2 ``DONE`` stays set through an arm, so a host that arms
a new integration without writing 1 to ``DONE`` cannot tell its end from the
last one. From release 1.3 a write of ``CONTROL`` with ARM set also clears
``DONE`` at the end of the cycle in which the write executes, and ``irq``
falls one core cycle later unless an error source holds it.

The ending integration can still have a ``DONE`` on its way when the write
executes. ``DONE`` is set two core cycles after the integration's end, which
is the cycle in which its last block retires, or the cycle in which an end
mark settles. An end mark settles in the cycle after the marked sample is
taken where no block is owed or in transform, and otherwise in the cycle
after the last such block retires. The arm wins over every such set. With
the end's ``DONE`` due in cycle D and the ARM write executing in cycle W,
the ending integration's ``DONE`` reads as follows:

============  ===========================================================
Cycles        ``DONE`` of the ending integration
============  ===========================================================
D <= W        set in cycle D and clear from cycle W + 1. An enabled ``irq``
              is high from cycle D + 1 to cycle W + 1, which can be a single
              core cycle
D > W         never set, and ``irq`` does not rise for it
============  ===========================================================

Once the write has executed, ``DONE`` is therefore set only by the end of the
new integration, and a host that reads ``STATUS`` after its arm finds
``DONE`` clear. ``ARMED`` is set from the second cycle after the write in
every case. Section 4 gives the outcome for each kind of end in turn.

3.3 Memory test
---------------

From release 1.4 a write of ``TEST_CONTROL`` with START runs a March C- test
on every word of the twelve SRAMs, as the functional specification gives in
section 12. An accepted start clears ``DONE``, ``TEST_PASS``, ``TEST_FAIL``
and ``TEST_FIRST`` and sets ``BUSY`` in the next core cycle. Exactly 20,485
core cycles after the cycle in which the write executes, ``BUSY`` clears and
``DONE`` and ``TEST_PASS`` are set together. ``DONE`` is sticky and cleared
by writing 1. Writing 1 to bits [6:4] clears the refusal bits, which are
sticky like the ``STATUS`` error bits. The test raises no interrupt.

The macros of ``TEST_PASS``, ``TEST_FAIL`` and ``TEST_FIRST`` are numbered as
below.

==========  ==================================
Index       Macro
==========  ==================================
0 to 7      banks ``u_bank0`` to ``u_bank7``
8 to 11     transform RAMs ``u_fft_ram0`` to ``u_fft_ram3``
==========  ==================================

``TEST_FIRST`` holds the first compare cycle of the run that showed a
mismatch, and the lowest macro index where several macros mismatch in that
cycle. Its port bit is 0 for banks and, for a transform RAM, 0 in a port A
segment and 1 in a port B segment. Its background bit is 1 for the
checkerboard and 0 for the solid background. While ``BUSY`` is set,
``BANK_LATENCY`` follows the march's reads and is not a latency. It reads 2
for every bank through elements M1 to M4, whose reads come every two cycles,
and 1 through M5, which reads in every cycle. After a run every word of every
macro holds zero, and ``BANK_LATENCY`` reads 4 for every bank.

4. Requests that meet
=====================

The table below gives the outcome wherever two requests can meet on one
address or resource.

==================================================  ================================================================
Case                                                Outcome
==================================================  ================================================================
accumulation and dump or load at one bank           the dump or load waits until the block retires
two lanes on one transform RAM                      lane 0 uses port A and lane 1 port B
ADC FIFO full                                       the new word is dropped and ``ADC_OVERFLOW`` is set
ADC FIFO empty                                      no sample that cycle
inbound FIFO full                                   ``host_rx_ready`` is low
outbound FIFO empty                                 ``host_tx_valid`` is low
outbound FIFO full                                  the response waits, and so does the parser
register write during a sweep                       stored at once, used from the next sweep start
``ARM``, during an integration or after it          a new integration is armed. W is the cycle in which the ARM write
                                                    executes. A block swapped before W + 2 retires under its own
                                                    descriptor, and a block complete by W + 1 (all 2,048 of its
                                                    samples read) swaps and retires under its own descriptor. Neither
                                                    counts for the new integration's block numbers, end, ``POSITION``
                                                    or measurements. Such a block still updates the loop for its own
                                                    lanes. Where the last of them retires in cycle R', the loop clears
                                                    in cycle R' + 1, so the new integration starts from a clear loop.
                                                    ``POSITION``, ``BLOCK_CYCLES`` and ``ACC_LATENCY`` read 0 from
                                                    cycle W + 2. ``LOOP_PHASE``, ``LOOP_DELAY``, ``PEAK`` and
                                                    ``BANK_LATENCY`` read 0 from cycle R' + 2, or from W + 3 where no
                                                    block is in transform or complete at the arm
trigger in the middle of a block                    the partly filled block is discarded and block 0 starts. The block
                                                    in transform finishes under its descriptor
trigger while not armed or after the end            ignored
``sweep_trig`` high through the ADC reset or        no sweep starts. The next sweep starts at the first capture high
``rst_n``                                           after the pin has been captured low (section 3.1 of the functional
                                                    specification)
dump or register read during an integration         served between blocks, values as in section 2.3
plane add beyond the 32-bit range                   clamped, ``SATURATED`` set
write to ``SOFT_RESET`` and a read in the same      the read executes after the write's reset has ended
packet stream
``rst_n`` with a soft reset                         ``rst_n`` wins. The soft reset counter is cleared
soft resets written together                        all start together and end together after 32 cycles
==================================================  ================================================================

Where the error interrupt of release 1.1 meets another request, the outcome
is as given below.

==================================================  ================================================================
Case                                                Outcome
==================================================  ================================================================
error bit set in the cycle of its clear             the set wins where the write of 1 executes in the cycle before
                                                    the bit first reads 1. The bit stays set, and so does ``irq`` if
                                                    the bit is enabled. A write of 1 in the first cycle in which the
                                                    bit reads 1 clears it. The same holds for every bit that is
                                                    cleared by writing 1, ``DONE`` and ``TEST_STATUS.DONE``
                                                    included, and a set is named by the first cycle in which the
                                                    bit reads 1
enable written while its source is set              ``irq`` rises one core cycle after the write executes
enable cleared while its source is set              ``irq`` falls one core cycle later, unless another enabled
                                                    source or ``DONE`` with ``IRQ_ENABLE`` holds it
``OVERRANGE`` with ``adc_ovr`` on every word        each word sets the bit again, so a clear is undone. At the
                                                    specified clocks a clear that meets no word leaves the bit and
                                                    an enabled ``irq`` low for one core cycle. The host masks the
                                                    source with ``CONTROL[4]``
``ADC_OVERFLOW`` and a write of 1                   no effect. The bit, and an enabled ``irq``, stay set until the
                                                    ADC reset or ``rst_n``
ADC reset with ``ADC_OVERFLOW`` enabled             the bit clears as the reset starts, and ``irq`` falls one core
                                                    cycle later unless another source holds it
datapath reset or link reset                        the enables, ``DONE``, the error bits and ``irq`` are kept
``rst_n``                                           enables, ``STATUS`` and ``irq`` are cleared at once, and ``irq``
                                                    stays low until the release
write to ``SOFT_RESET`` in test mode                no domain is reset, so enables, ``STATUS`` and ``irq`` are kept.
                                                    ``ADC_OVERFLOW`` is then cleared only by ``rst_n``. The ``irq``
                                                    rule and its timing are as in function
==================================================  ================================================================

Where the arm of release 1.3 meets the end of an integration or a write of 1
to ``DONE``, the outcome is as given below. W is the cycle in which the ARM
write executes, R the cycle in which the integration's last block retires,
M the cycle in which a marked sample is taken, and S the cycle in which an end
mark settles (section 3.2).

==================================================  ================================================================
Case                                                Outcome
==================================================  ================================================================
ARM with ``DONE`` set and no end on its way         ``DONE`` clears in cycle W + 1 and ``irq`` falls in cycle W + 2,
                                                    the cycles of a write of 1 to ``DONE``
ARM before the last retirement (W <= R - 1)         the integration does not end and its ``DONE`` is never set. The
                                                    block retires under its descriptor
ARM in the cycle of the last retirement or the      the integration ends, but its ``DONE`` is dropped. ``DONE`` and
next (W = R or R + 1)                               ``irq`` stay low
ARM two or more cycles after the last retirement    ``DONE`` is set in cycle R + 2 and clears in cycle W + 1, and an
(W >= R + 2)                                        enabled ``irq`` is high from cycle R + 3 to W + 1
ARM two or more cycles before a marked sample       the marked sample starts sweep 0 of the new integration. This
(W <= M - 2)                                        row and the next hold for every marked sample, including the
                                                    first after an arm and one that would start the next sweep
ARM in the cycle before a marked sample             the marked sample meets the arm and is ignored, so the new
(W = M - 1)                                         integration waits for the next one
ARM from the end mark until the end settles         the integration ends without ``DONE``. The blocks owed or in
(M <= W <= S - 1)                                   transform retire under their descriptors
ARM in the cycle in which the end settles or the    the end's ``DONE`` is dropped. ``DONE`` and ``irq`` stay low
next (W = S or S + 1)
ARM two or more cycles after the end settles        ``DONE`` is set in cycle S + 2 and clears in cycle W + 1, and an
(W >= S + 2)                                        enabled ``irq`` is high from cycle S + 3 to W + 1
write of 1 to ``DONE``, then ARM in the next        both clear. A ``DONE`` set in the cycle after the write of 1
packet                                              wins over it and is cleared by the ARM. ``DONE`` reads 0 after
                                                    both writes, and an enabled ``irq`` falls one core cycle after
                                                    the first write that clears ``DONE``
ARM, then a write of 1 to ``DONE`` in the next      both clear. ``DONE`` clears in cycle W + 1 and ``irq`` falls in
packet                                              cycle W + 2, and the write of 1 finds ``DONE`` clear. ``DONE``
                                                    reads 0 after both writes
==================================================  ================================================================

Where the memory test of release 1.4 meets another request, the outcome is as
given below.

==================================================  ================================================================
Case                                                Outcome
==================================================  ================================================================
START while ``BUSY`` is set                         refused: ``START_REFUSED`` is set and the running test goes on
                                                    unchanged
START with ``ARMED`` or ``RUNNING`` set             refused: ``START_REFUSED`` is set and nothing else changes
START after an integration's end while a block is   refused: ``START_REFUSED`` is set. A start is taken again once
owed, in transform or being accumulated             the last block has retired, from cycle R + 2 (R as for the arm
                                                    above). A START that executes in cycle R or R + 1 is refused
START in the packet after an ARM                    refused, because ``ARMED`` is set from the second cycle after
                                                    the arm
START in the packet after a dump or load            executes after the dump or load has ended and is accepted
START in test mode                                  refused: ``START_REFUSED`` is set and the test does not run
START in the packet after a datapath reset          executes after the reset has ended and is accepted
``TEST_CONTROL`` written with START at 0            no effect
START after a completed test                        accepted. ``DONE``, ``TEST_PASS``, ``TEST_FAIL`` and
                                                    ``TEST_FIRST`` clear and ``BUSY`` is set in the next cycle
``CONTROL`` with ARM while ``BUSY`` is set          no arm, and ``STATUS.DONE`` is not cleared by it.
                                                    ``ARM_REFUSED`` is set and the other ``CONTROL`` fields are
                                                    written as usual
dump (0x44) or load (0x4C) while ``BUSY`` is set    consumed whole and dropped: no plane access and no response
                                                    word. ``PACKET_REFUSED`` is set and parsing resumes with the
                                                    next packet
register read or write while ``BUSY`` is set        served as usual
datapath reset while ``BUSY`` is set                the test ends at once. ``BUSY`` clears, ``DONE`` stays clear,
                                                    ``TEST_PASS``, ``TEST_FAIL`` and ``TEST_FIRST`` clear, every
                                                    macro register is back on the function and the macros hold
                                                    what the march had written. The refusal bits are kept
datapath reset with the test idle                   ``DONE``, ``TEST_PASS``, ``TEST_FAIL`` and ``TEST_FIRST`` clear,
                                                    the refusal bits are kept
``rst_n``                                           every field of the test registers returns to its reset value
link reset or ADC reset                             no effect on the test or its registers. A packet cut off by the
                                                    link reset is lost as in section 2.3
write of 1 to ``DONE`` in the cycle before it is    the set wins and ``DONE`` stays set. A write of 1 in the cycle
set                                                 in which ``DONE`` is set clears it
write of 1 to ``DONE`` while ``BUSY`` is set        no effect, since ``DONE`` is clear
==================================================  ================================================================
