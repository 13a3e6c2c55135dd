..
   -----------------------------------------------------------------------------
   specification.rst : Badlands-CSP functional and timing specification
   -----------------------------------------------------------------------------

=========================================
Badlands-CSP coherent chirp integrator
=========================================

1. Design
=========

Badlands-CSP integrates the echoes of an HF oblique chirp sounder coherently over
many sweeps. Real 14-bit samples from an external ADC arrive at 64 Msps on a
forwarded clock and cross into the 103 MHz core clock through an asynchronous
FIFO. The dechirp unit rotates each sample by the negative of a binary phase
accumulator whose increment ramps at the programmed chirp rate, and a
four-stage CIC filter decimates the result by four to 16-bit complex samples at
16 Msps. Blocks of 512 samples are transformed in place by a radix-2 engine.
During the last pass a drift estimator finds the strongest of the 128 kept
delay bins and measures its phase, and a tracking loop follows the phase and
start-time drift. The correction lanes (one or two, set by ``LANES``)
rotate each kept bin by the tracked
phase plus a delay-proportional ramp, shift it by whole bins and add it into
one row of the integration plane. The plane holds 64 frequency cells by 128
delay bins of 32-bit I and Q in eight single-port banks. A host link at 25 MHz
carries configuration packets in and plane dumps out. Ports, packets and
registers are given in the Badlands-CSP interface specification.

The chip is one flat level, ``badlands``, in IHP SG13G2 with a 75-pad ring.
The physical plan (floorplan, pad ring, power grid and clock trees) is given
in the Badlands-CSP physical design description.

2. Clocks, modes and resets
===========================

2.1 Clocks
----------

The three clocks below are mutually asynchronous.

=============  ==========  ===========  ==================================================
Clock          Pad side    Period       Domain
=============  ==========  ===========  ==================================================
``core_clk``   south       9.7 ns       everything except the two domains below
``adc_clk``    west        15.625 ns    ADC input registers, trigger synchronizer, FIFO write side
``host_clk``   north       40 ns        host link registers, host side of both link FIFOs
=============  ==========  ===========  ==================================================

Every crossing goes through a synchronizer wrapper (``sync_cell``,
``reset_sync``) or an asynchronous FIFO (``async_fifo``) with Gray-coded
pointers.

The table below gives the timing that each clock and interface must meet at
the slow corner (1.08 V, 125 C) and, for hold, at the fast corner as well.
Setup uncertainty is 3% of each period and hold uncertainty 50 ps. Port delays
count from the clock at its pad, and board loads are at most 10 pF.

==================  ===================================================================
Item                Limit
==================  ===================================================================
host link inputs    26.0 ns maximum and 2.0 ns minimum input delay against ``host_clk``
host link outputs   26.0 ns maximum output delay against ``host_clk``, which leaves
                    14 ns from the clock pad to an output pad with 10 pF
host clock tree     at most 3.5 ns of insertion from the ``host_clk`` pad
ADC inputs          6.2 ns maximum and 1.0 ns minimum input delay against ``adc_clk``
accumulation        at most 24 core cycles from the last butterfly to the first plane
                    write, the same for every bank
block retirement    at most 3,000 core cycles from a block's swap
==================  ===================================================================

2.2 Modes
---------

In ``func`` the clocks run as above with ``test_mode`` and ``scan_en`` at 0.
In ``shift`` both are 1, and the clock multiplexers (``clock_mux``) put the
``adc_clk`` and ``host_clk`` domains on the ``core_clk`` pad, which then runs
at 25 MHz. The reset synchronizers are bypassed by ``test_mode``, so ``rst_n``
acts directly. The clock gates are opened by ``scan_en`` through their test
enable.

2.3 Resets
----------

Every flip-flop with a reset has an asynchronous reset that is released
synchronously in its own domain through ``reset_sync``. The reset sources are
the pad ``rst_n`` and three soft resets written over the host link. A soft
reset is self-timed: writing 1 to a bit of ``SOFT_RESET`` holds that reset for
exactly 32 core cycles, after which it is released in each affected domain
within three cycles of that domain's clock.

The table below gives the effect of each reset.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n``
     - everything
     - plane contents (not cleared)
   * - ADC
     - ADC input registers, trigger synchronizer, both sides of the ADC FIFO,
       ``ADC_OVERFLOW``
     - all else
   * - Link
     - host-domain logic, both sides of both link FIFOs, the packet parser,
       pending responses and the plane dump (bank reads in flight are dropped)
     - configuration registers, every ``STATUS`` bit, ``irq``, the integration
       in progress, plane
   * - Datapath
     - sample reader state, dechirp, decimator, transform engine, estimator,
       loop state, lanes, crossbar pipelines, sweep and block counters, armed
       and running state
     - configuration registers, plane contents, status bits

Minimum lengths. ``rst_n`` must be held low for at least 200 ns with all three
clocks running, which covers three cycles of the slowest clock (``host_clk``)
and the two-stage reset synchronizers. The soft resets need no outside timing
because they are self-timed at 32 core cycles (310 ns), which covers the
three-cycle release in the ``host_clk`` domain and the flush of both pointers
of each FIFO concerned. A port never accepts a transfer while the logic behind
it is in reset: ``host_rx_ready`` and ``host_tx_valid`` are low while the link
reset or ``rst_n`` holds the host domain, and ADC samples are not written to
the FIFO while the ADC reset is active.

Bytes that the host sends after the last byte of a packet that sets
``SOFT_RESET.LINK`` can be lost. The host waits 1 us after such a packet.

The sticky ``STATUS`` bits (``DONE``, ``SATURATED``, ``OVERRANGE`` and
``PACKET_ERROR``) are held in the core clock domain and are cleared only by
``rst_n`` and by writing 1, and in release 1.0 ``irq`` follows ``DONE``.
From release 1.3 arming also clears ``DONE``.
``ADC_OVERFLOW`` is cleared only by ``rst_n`` and the ADC reset, and ``ARMED``
and ``RUNNING`` follow the integration, which the datapath reset ends. A link
reset therefore leaves ``STATUS`` and ``irq`` as they were.

From release 1.1 ``irq`` also follows the error bits whose enables are set
(section 4). The enables are configuration bits, kept through the soft resets
and cleared by ``rst_n``. The datapath and link resets therefore still leave
``irq`` as it was. The ADC reset clears ``ADC_OVERFLOW`` as it starts, and
where that bit was enabled ``irq`` falls one core cycle later unless another
source holds it. The outcome of each reset is given in the interface
specification, section 4.

In test mode (``test_mode`` at 1) the soft resets are blocked before the reset
synchronizers, because the synchronizers are bypassed and a shifting soft
reset register would otherwise reset its domain. A write to ``SOFT_RESET``
then resets no domain and changes no register, ``STATUS`` bit or plane cell.
The parser still waits for the soft reset count to end before it takes the
next packet, as in function.

3. Data path
============

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right
(rounding towards minus infinity), ``sat16`` and ``sat32`` clamp to the signed
16-bit and 32-bit ranges, and angles are 16-bit binary angles in which 65536
is a full turn and wrap-around is the natural overflow of the adder, as in the
phase accumulator of "FPGA: Waves 6: Reconstruction Filter" (section Phase
Accumulator).

3.1 Sample capture and sweep start
----------------------------------

``adc_data`` (two's complement) and ``adc_ovr`` are registered on every rising
edge of ``adc_clk``. ``sweep_trig`` passes through a two-stage synchronizer
and an edge detector in the ``adc_clk`` domain. Let E(j) be the first
``adc_clk`` edge at which ``sweep_trig`` is captured high after having been
captured low. The sample captured at E(j+1) is marked as the first sample of a
sweep. Every captured sample is written with its mark into the 8-entry ADC
FIFO as a 16-bit word {start, ovr, data[13:0]}. A word that meets a full FIFO
is dropped and sets ``ADC_OVERFLOW``. ``sweep_trig`` must stay high and low for
at least two ``adc_clk`` periods each. The value that the ADC reset or
``rst_n`` forces into the synchronizer is no capture of the pin, so a trigger
held high through either reset starts no sweep until it has been captured low.

The core reads the FIFO whenever it is not empty, including while no sweep
runs and during a datapath reset. A word with ``ovr`` set sets ``OVERRANGE``.
A marked word starts a sweep if an integration is armed and not ended
(section 4). Other words are used only while a sweep runs and are otherwise
discarded. The trigger therefore reaches block 0 at a fixed latency, within
one ADC cycle.

3.2 Dechirp
-----------

For sample k of a sweep (k = 0 for the marked sample) the phase accumulator
holds theta(k) and the increment delta(k), both 32 bits modulo 2^32:

* theta(0) = 0, delta(0) = ``CHIRP_START``
* theta(k+1) = theta(k) + delta(k)
* delta(k+1) = delta(k) + ``CHIRP_RATE``

The sample is rotated by the angle -(theta(k)[31:16]) with the rotation
CORDIC of section 3.3, starting from x0 = data << 2 and y0 = 0 in 18 bits. The
outputs are I = x14 >>> 1 and Q = y14 >>> 1, 16 bits each. With the CORDIC
gain K = 1.64676 the largest output magnitude is 26,982.

3.3 CORDIC definitions
----------------------

The table of arc tangents is atan(i) = round(atan(2^-i) * 65536 / (2 pi)):

==  =====  ==  =====  ==  =====  ==  =====  ==  =====
i   value  i   value  i   value  i   value  i   value
==  =====  ==  =====  ==  =====  ==  =====  ==  =====
0   8192   3   1297   6   163    9   20     12  3
1   4836   4   651    7   81     10  10     13  1
2   2555   5   326    8   41     11  5
==  =====  ==  =====  ==  =====  ==  =====  ==  =====

Rotation by angle a (16 bits). Let z0 = a read as a signed 16-bit number. If
z0 > 16384 or z0 < -16384, the input is negated (x0 = -x0, y0 = -y0) and z0 is
replaced by (a + 32768) modulo 2^16 read as signed. Then for i = 0 to 13, with
d = +1 when z >= 0 and d = -1 otherwise:

* x(i+1) = x(i) - d * (y(i) >>> i)
* y(i+1) = y(i) + d * (x(i) >>> i)
* z(i+1) = z(i) - d * atan(i)

x and y are 18-bit signed and z is wide enough never to wrap (17 bits). The
result is (x14, y14), the input turned by a and scaled by K.

Vectoring of (I, Q), 16 bits each, widened to 18 bits. If I < 0 the vector is
negated and z0 = 32768, otherwise z0 = 0. Then for i = 0 to 13:

* if y(i) >= 0: x(i+1) = x(i) + (y(i) >>> i), y(i+1) = y(i) - (x(i) >>> i),
  z(i+1) = z(i) + atan(i)
* otherwise: x(i+1) = x(i) - (y(i) >>> i), y(i+1) = y(i) + (x(i) >>> i),
  z(i+1) = z(i) - atan(i)

z is taken modulo 2^16. The magnitude is x14 (at most 76,324, unsigned 17
bits) and the phase is z14.

3.4 Decimator
-------------

The decimator is a four-stage CIC filter with R = 4 and a differential delay
of 1, one for I and one for Q, in 24-bit arithmetic modulo 2^24. All its state
is cleared at the first sample of each sweep. With u(k) the dechirp output for
sample k:

* integrators: I1(k) = I1(k-1) + u(k), and In(k) = In(k-1) + I(n-1)(k) for n = 2 to 4
* decimation: v(m) = I4(4m + 3)
* combs: C1(m) = v(m) - v(m-1), and Cn(m) = C(n-1)(m) - C(n-1)(m-1) for n = 2 to 4
* output: y(m) = C4(m) >>> 8, as 16 bits

Values before k = 0 or m = 0 are zero. The gain of R^4 = 256 is removed by the
shift, and the largest output magnitude stays below 32,768.

3.5 Transform
-------------

Decimator output m of a sweep belongs to block b = m >> 9 as sample
i = m mod 512. It is written to the fill buffer at address bitrev9(i), so the
buffer holds the block in bit-reversed order. A sample at address a is held in
the RAM of the buffer selected by the parity (XOR of all bits) of a, at word
address a[8:1], as the 32-bit word {Q, I} (I in bits 15 to 0). Buffer 0 is
``u_fft_ram0`` (parity 0) and ``u_fft_ram1`` (parity 1), and buffer 1 is
``u_fft_ram2`` and ``u_fft_ram3``. When sample 511 of a block has been
written, the buffers swap: the full buffer is transformed and the other one
fills. A trigger restarts the fill at sample 0 of block 0 and discards a
partly filled block.

The engine computes nine decimation-in-time passes s = 1 to 9. In pass s the
butterfly j (0 to 255) has the half-size h = 2^(s-1), the group g = j >> (s-1)
and the offset k = j mod h. Its operands are at A = 2hg + k and B = A + h,
which differ in bit s-1 alone and so lie in different RAMs. Its twiddle index
is w = k << (9 - s), with

* Wr(w) = floor(32767 * cos(2 pi w / 512) + 0.5)
* Wi(w) = floor(-32767 * sin(2 pi w / 512) + 0.5)

The butterfly computes, exactly in 33 bits before each shift:

* Tr = (Br * Wr - Bi * Wi) >>> 15, Ti = (Br * Wi + Bi * Wr) >>> 15
* A' = sat16((A + T) >>> 1) and B' = sat16((A - T) >>> 1) for each of the real and imaginary parts

and writes A' and B' back to the addresses it read. After pass 9 address n
holds bin n of the block, X(n), approximately the DFT divided by 512.
Butterflies are issued one per cycle in order of j. Both operands are read on
port A and both results written on port B, and the engine lets its pipeline
drain between passes so that every read of a pass follows the last write of
the previous pass.

3.6 Drift estimator
-------------------

The kept bins are X(k0 + m) for m = 0 to 127, where k0 is ``KEPT_START``
(0 to 384). In pass 9 butterfly j emits X(j) and X(j + 256), and at most one of
them is a kept bin. Each kept bin is vectored (section 3.3) to its magnitude
and phase p in the order of emission. Its ramp-corrected phase is

  p' = p - rho * (m + s)   (modulo 2^16)

where s and rho are the block's shift and ramp (section 3.7), so that p' is
the phase that the lane leaves on that bin's target t = m + s after its ramp.
The peak is the kept bin of largest magnitude, the first in order of emission
among equals. The estimator reports its index m and its p'.

3.7 Tracking loop
-----------------

The loop keeps the phase phi and the phase rate omega (16-bit angles), the
start-time estimate tau (signed 16 bits, in bins with 8 fraction bits), and
the reference index mref (7 bits). Arming an integration clears all four. kp,
ki and kt are right shifts from ``LOOP_CONFIG``. An estimate uses the working
loop settings in force when it is made, which are the next sweep's once its
marked sample has been taken.

After the estimate of every block of a running integration (accumulated or
not):

* block 0 of a sweep: phi = p'. omega is kept.
* any other block: e = p' - (phi + omega) as a signed 16-bit angle, then
  phi = phi + omega + (e >>> kp) and omega = omega + (e >>> ki).

The start time is measured only in the reference row r (``LOOP_CONFIG``), at
its first block b = r << n:

* in sweep 0: mref = m.
* in later sweeps: target = (m - mref) * 256, then
  tau = sat16(tau + ((target - tau) >>> kt)).

The shift and ramp of every block of a sweep are set once, at the buffer swap
of its block 0, from the value of tau at that moment:

* s = -((tau + 128) >>> 8), a whole number of bins
* f = tau + 256 * s, the signed fraction from -128 to 127
* rho = (f * ``RAMP_GAIN``) >>> 8, as a 16-bit angle per bin

All blocks of earlier sweeps have retired by then (section 5), so s and rho
follow from the sequence of blocks alone. Loading phi in block 0 keeps the
phase prediction from running across a sweep boundary, where the echo phase
restarts with the chirp. Removing the ramp before the error keeps the loop
locked to the phase that the lanes leave on the peak.

3.8 Correction lanes
--------------------

Plane bin t (0 to 127) of the block's row takes source bin n = k0 + t - s of
the transform buffer. A source outside 0 to 511 adds zero. The source is
rotated (section 3.3) by the angle

  a(t) = -(phi + rho * t)   (modulo 2^16)

with x0 = I and y0 = Q widened to 18 bits, where phi is the value updated by
this block. The result r(t) is (x14, y14), 18 bits each, sign-extended to 32
bits. Every target of an accumulated block is written exactly once:

* a first-write block writes P(row, t) = r(t), which is zero for a source
  outside 0 to 511.
* any other block writes P(row, t) = sat32(P(row, t) + r(t)) for I and Q,
  and a clamp sets ``SATURATED``.

Targets are issued in the cyclic order t(i) = (s0 + i) mod 128 for i = 0 to
127, where s0 = s mod 128. With ``LANES`` = 2, slot c (0 to 63) carries t(2c)
and t(2c + 1), and lane n takes the target with t mod 2 = n. Each lane keeps
its ramp rho * t by adding 2 * rho per slot. It starts from rho times its
first target, computed before the last pass ends, and reloads rho * t when its
target wraps from 126 or 127 to 0 or 1.

3.9 Integration plane
---------------------

Plane cell (f, d), with frequency cell f (0 to 63) and delay bin d (0 to 127),
is held in bank d[2:0] (``u_bank0`` to ``u_bank7``) at word address
{f[5:0], d[6:3]}, as the 64-bit word {Q[31:0], I[31:0]}. The plane is not
cleared by any reset. The first write of each row in an integration sets it
(section 4).

4. Sweeps and integration
=========================

Writing 1 to ``CONTROL.ARM`` clears the loop state, the sweep counter and the
measurement registers, copies the configuration into working registers and
arms an integration. The loop and the registers that follow it clear once the
earlier integration's last block has retired (the interface specification,
section 4, gives the cycles). The next marked sample starts sweep 0. Each later marked
sample starts the next sweep, restarts the chirp, the decimator and the fill,
and resets the block number b to 0. The working configuration (chirp, kept
start, row shift, loop settings, ramp gain) is copied again at every sweep
start, so register writes take effect at the next sweep. ``SWEEP_COUNT`` is
taken at the arm alone, and ``CONTINUE`` is read at each block's swap.

``POSITION`` gives the sweep number in its low half and the block number of
the last block swapped in the integration in its high half. Arming clears
both. The sweep field advances at the marked sample that starts the next
sweep, while the block field changes only at the next swap, so from a trigger
until the new sweep's block 0 swaps ``POSITION`` shows the new sweep with the
last block of the previous one (for example 0x0041_0001 after the trigger of
sweep 1 when sweep 0 swapped blocks 0 to 65). A block owed by the previous
sweep that swaps after the trigger sets the block field to its own number. A
marked sample that ends the integration does not advance the sweep field.

Block b of a sweep belongs to row b >> n, where n is ``ROW_SHIFT`` (0 to 4).
At its buffer swap each block gets a descriptor, which it keeps until it
retires whatever triggers follow:

=================  ======================================================================
Field              Value at the swap
=================  ======================================================================
row                b >> n
accumulate         row <= 63 and the block was complete before its integration ended
first write        sweep 0, b mod 2^n = 0, and ``CONTROL.CONTINUE`` is 0
kept start, s,     the sweep's working values
rho
first block        b = 0
reference          b = r << n
=================  ======================================================================

Blocks past row 63 are transformed and feed the loop, but are not
accumulated. The integration ends at the earlier of:

* the retirement of block (64 << n) - 1 of sweep ``SWEEP_COUNT`` - 1, or
* a marked sample that would start sweep ``SWEEP_COUNT``. A block already
  swapped then still retires under its descriptor.

A block is complete once all of its 2,048 ADC samples have been read, and a
complete block is transformed even when its last decimated sample reaches the
fill after a marked sample. This holds for a marked sample that starts a sweep
and for one that ends the integration. A partly filled block is discarded. A
block complete when an arm takes effect belongs to the earlier integration. It
swaps and retires under its own descriptor and counts neither for the new
integration's blocks, end and measurements nor for its loop (the interface
specification, section 4).

No fill starts after the last accumulated block's swap. ``ARMED`` and
``RUNNING`` clear in the cycle after the integration ends, which is the cycle
of the end mark or of the last retirement. ``DONE`` is set two cycles after
the end settles, once every block owed or in transform has retired, and
``irq`` rises if ``CONTROL.IRQ_ENABLE`` is set. Marked samples are ignored
until the next arm.

From release 1.3 the arm also clears ``DONE``, so that the host cannot take
the end of the last integration for that of the new one. The arm wins over a
``DONE`` that the ending integration still has on its way, whether from its
last retirement or from an end mark. The interface specification gives the
timing in section 3.2 and the outcome for each kind of end in section 4.

From release 1.1 ``CONTROL[6:3]`` (``ERROR_IRQ_ENABLE``) holds one enable for
each error bit of ``STATUS``, at the bit position of its source: [3]
``SATURATED``, [4] ``OVERRANGE``, [5] ``ADC_OVERFLOW`` and [6]
``PACKET_ERROR``. ``irq`` then rises one core cycle after an error bit and
its enable are both set, as it does for ``DONE`` with ``IRQ_ENABLE``. It falls
one core cycle after the last source that holds it is cleared or loses its
enable. The interface specification gives the rule in section 3.1 and the
outcome where it meets other requests, a clear among them, in section 4.

5. Block schedule
=================

A block of 512 decimated samples spans 3,296 core cycles at 64 Msps. While one
buffer fills, the other is transformed. Each of the nine passes issues 256
butterflies and drains the pipeline, so the transform takes about 2,400
cycles. The accumulation of a block then takes 20 cycles of latency and 64
slots with two lanes (128 with one). A block retires at its last plane write, which comes within 3,000
cycles of the swap that started its transform. The next swap follows at least
3,296 cycles after the previous one, so at most one block is in transform at
any time.

5.1 Accumulation schedule
-------------------------

Edge 0 is the clock edge that registers the results of the last butterfly of
pass 9. The design uses the worst case (kept start 384, with the last
butterfly emitting the peak) for every block, so the latency is fixed. The
steps of slot c are:

==============================================================  =================
Step                                                            Edge
==============================================================  =================
last butterfly results registered                               0
last butterfly results written to the transform RAM             2
lane source request registered                                  1 + c
source read by the transform RAM                                3 + c
source data registered beside the RAM                           4 + c
source data at the lane (through transport registers)           9 + c
vectoring of the last kept bin done                             6
peak compared and p' selected                                   7
loop phase error registered                                     8
loop phase phi registered                                       9
rotation done                                                   16 + c
plane read request registered in the lane                       11 + c
crossbar output register                                        12 + c
bank input register                                             13 + c
plane read by the bank                                          14 + c
bank read register                                              15 + c
crossbar return register                                        16 + c
accumulate add registered in the lane                           17 + c
crossbar output register                                        18 + c
bank input register                                             19 + c
plane write by the bank                                         20 + c
==============================================================  =================

The first plane write comes at edge 20 against the bound of 24, and the block
retires at edge 83 with ``LANES`` = 2 (147 with ``LANES`` = 1). Every bank has
the same number of registers on its read, write and address paths, so every
bank answers a read 4 cycles after the crossbar output register and takes a
write 2 cycles after it. A plane read at edge 14 + c is the read of the
target written at edge 20 + c, so no address is written between its read and
its write. A first-write block issues no plane read, and its writes keep the
edges of the table.

5.2 Freedom from collisions
---------------------------

Transform RAMs. During the transform every RAM sees at most one read on port A
and one write on port B per cycle. Lane reads start at edge 3, after the last
butterfly's write has reached its RAM at edge 2, and lane 0 reads on port A
while lane 1 reads on port B, so two lane reads never meet on one port
whatever the parity of their addresses.

Banks. In slot c lane 0 and lane 1 address the banks of t(2c) and t(2c + 1),
which are consecutive targets and so different banks. From one slot to the
next each lane's bank advances by 2 (mod 8) with ``LANES`` = 2, and by 1 with
``LANES`` = 1, so a lane returns to a bank every 4 (or 8) cycles. The target
cycle has length 128, a multiple of 8, so this holds across the wrap. At any
edge a bank can see a read for slot c and a write for slot c - 6. Lane n's
bank in slot c - 6 differs from lane n's bank in slot c by 12 (mod 8) = 4 with
``LANES`` = 2 and by 6 with ``LANES`` = 1, never 0, and the other lane's bank
differs from it by an odd number. A read and a write therefore never meet on
one single-port bank. Dump reads and plane loads are not issued from the
start of pass 9 until the block retires, and in-flight dump reads leave the
pipeline within 5 cycles.

6. Clock gating
===============

Clock gates with a test enable (``clock_gate``) stop the dechirp and the
decimator while no sweep runs, the engine's butterfly and address logic
between transforms, and the lanes and the crossbar when neither an
accumulation nor a dump or load access is in progress. The crossbar gate is
open from the start of pass 9 until the block retires, and while a dump read
or a plane load is pending or in flight, until its data has left the pipeline.
The FIFO read side, the fill writer and the transform RAMs' input registers are
never gated.

7. Memories
===========

Twelve kit SRAMs are used, each behind a wrapper. The wrappers tie ``*_DLY`` to
1, the BIST enables to 0 and the bit masks to all ones. Every SRAM input is
driven from a register beside the macro, and read data is captured in a
register beside it.

=========================  ======================================  ====================  =================
Instances                  Macro                                   Wrapper               Use
=========================  ======================================  ====================  =================
``u_fft_ram0`` to ``3``    ``RM_IHPSG13_2P_256x32_c2_bm_bist``     ``sram_2p_256x32``    transform buffers
``u_bank0`` to ``7``       ``RM_IHPSG13_1P_1024x64_c2_bm_bist``    ``sram_1p_1024x64``   integration plane
=========================  ======================================  ====================  =================

8. Units
========

Each unit is one module in one file. ``LANES`` is a parameter of
``badlands_core`` (1 or 2) and is set to 1. The table below gives each unit's
function and its cells in the first synthesis, which kept the units as modules
and had two lanes (run r05 of the run records).

==================  ==============================================================  ========
Module              Function                                                        Cells
==================  ==============================================================  ========
badlands            pads and the core instance                                      76
badlands_core       unit instances, clock, reset and gate wrappers                  483
adc_capture         ADC input registers, trigger synchronizer, ADC FIFO             683
sweep_control       sample reader, sweep and block counters, descriptors,           1,604
                    measurements
dechirp             ramped phase accumulator and rotation CORDIC                    3,810
cic_decimator       four-stage CIC decimator for I and Q                            3,488
fft_engine          fill writer, buffers, nine passes, twiddles, butterfly, lane    8,626
                    read ports
drift_estimator     vectoring CORDIC, ramp removal, peak search                     4,721
drift_loop          phase, phase rate and start-time loop, shift and ramp           1,773
correction_lane     source reads, ramp, rotation CORDIC, accumulate add             5,304 each
accum_crossbar      lane to bank routing, bank pipelines, banks, dump port          5,786
host_link           host-domain registers and both link FIFOs                       2,136
command_processor   packet parser, registers, responses, soft resets                1,439
plane_dump          plane read-out and load through the dump port                   660
==================  ==============================================================  ========

The flat synthesis gave 45,235 cells with two lanes and 39,115 with one,
against the planned 31,000. ``LANES`` is set to 1 because that comes nearest
the plan. With one lane a lane returns to a bank every 8 cycles, the latency
stays at 20 cycles, and a block retires at edge 147, 2,516 cycles after its
swap.

9. Unit interfaces
==================

The signals below connect the units. All are in the ``core_clk`` domain and
registered at their source unless stated.

=============================  ==================  =================================================================
Signal                         From, to            Meaning
=============================  ==================  =================================================================
sample_valid, sample_word      adc_capture,        FIFO word {start, ovr, data} popped this cycle
[15:0]                         sweep_control
dechirp_valid, _data[13:0],    sweep_control,      sample k of a running sweep; first marks k = 0
dechirp_first                  dechirp
chirp_start, chirp_rate        sweep_control       working chirp registers of the sweep
cic_in_valid, _i, _q,          dechirp,            dechirp output u(k), first marks k = 0
_first                         cic_decimator
fill_valid, fill_data[31:0]    cic_decimator,      decimator output y(m) as {Q, I}
fill_first                     fft_engine          restart the fill at block 0 (first output of a sweep)
swap                           fft_engine,         one-cycle pulse: a block is complete and its transform starts
                               sweep_control
fill_enable                    sweep_control,      outputs are accepted for the fill (cleared after the last
                               fft_engine          accumulated block's swap and while no sweep runs)
blk_*                          sweep_control       the descriptor of the block in transform, held from its swap
last_pass                      fft_engine          high from the first issue of pass 9 until the block retires
bin_valid, bin_index[8:0],     fft_engine,         a kept candidate of pass 9 (the engine emits only bins in the
bin_data[31:0]                 drift_estimator     kept window), registered at its result edge
last_butterfly                 fft_engine          one-cycle pulse in the cycle after edge 0
peak_valid, peak_index[6:0]    drift_estimator,    after edge 7
peak_phase[15:0]               drift_loop
phi_valid, phi[15:0]           drift_loop, lanes   after edge 9
src_request[n], src_addr       correction_lane,    lane n source read (lane 0 on port A, lane 1 on port B);
[n][8:0], src_data[n][31:0]    fft_engine          data registered beside the RAM 3 edges after the request edge
plane_* requests               lanes, crossbar     bank read or write of one target: bank, word address, data
dump_*                         plane_dump,         read or load of one cell, granted only outside the window
                               accum_crossbar
block_retired                  lanes,              one-cycle pulse after the block's last plane write edge
                               sweep_control
=============================  ==================  =================================================================

10. Measurements
================

The chip measures its own schedule in core cycles. These values are read over
the host link and are used by the testbench:

* ``BLOCK_CYCLES``: from the swap that starts a block's transform to the edge
  of its last plane write (last value and maximum since arm).
* ``ACC_LATENCY``: from edge 0 to the first plane write edge (last value and
  maximum since arm), 20 by design.
* ``BANK_LATENCY``: for each bank, the cycles from the crossbar output
  register of its most recent read request to the crossbar return register of
  that read, 4 by design. A first-write block issues no plane read, so
  ``BANK_LATENCY`` keeps its value through it.

11. RTL freeze
==============

The RTL is frozen at commit eaf00f5. The floorplan of that RTL, from the flow
run r09 (``make signoff`` at commit d2b3139), is given in the table below.

==============================  ===========================================
Figure                          Value at freeze
==============================  ===========================================
standard cells after synthesis  651,992 um2 (39,083 cells)
macros                          2,496,636 um2 (12 SRAMs)
core                            2,460.96 x 2,460.78 um
utilization                     52.0% (cells and macros over the core)
die                             3,225 x 3,225 um
==============================  ===========================================

The utilization of 52% at RTL freeze is a limit on this floorplan figure,
the synthesized standard cells and the macros over the core that the
floorplan stage sizes. Scan, the clock trees and repair raise the
routed figure to 55.4% (run r09), which is reported beside it and is not a
limit. Later RTL changes need a reason from a sign-off report, a review
finding or a failing test, named in their commit.

Release 1.1 leaves the frozen RTL as it is. Its error interrupt (section 4) is
a patch applied to a copy of the RTL and built as an ECO on the routed
database of release 1.0, as the physical design description gives in
section 10.

12. Memory test
===============

From release 1.4 a controller (``memory_test``) runs a March C- test on every
word of the twelve SRAMs at the core clock. The host starts it with a write of
``TEST_CONTROL`` and reads the outcome from ``TEST_STATUS``, ``TEST_PASS``,
``TEST_FAIL`` and ``TEST_FIRST`` (interface specification, section 3.3). The
test reaches each macro through the registers that already drive its pins and
compares at the registers that already capture its read data, so the macro
pins, their wires and the tied BIST pins are those of release 1.3. The write
masks stay tied to ones, so a mask pin that does not enable its bit fails the
march. With the test idle the function is that of release 1.3.

12.1 Algorithm
--------------

The elements below run on every word in the order given, one access a cycle
on each port under test. A read and the write that follows it take two
cycles, so an element of two operations spans twice the words.

=======  =========  ===========  ===========  ====================
Element  Order      Operations   Bank cycles  Transform RAM port
                                              cycles
=======  =========  ===========  ===========  ====================
M0       up         w0           1,024        256
M1       up         r0, w1       2,048        512
M2       up         r1, w0       2,048        512
M3       down       r0, w1       2,048        512
M4       down       r1, w0       2,048        512
M5       up         r0           1,024        256
total                            10,240       2,560
=======  =========  ===========  ===========  ====================

The march runs twice, first on a checkerboard and then on a solid background.
The words written as 0 and 1 are given below. In the checkerboard, bit i of
the 0 word at word address a is 1 where i and a have the same parity, and the
1 word is its complement.

==============  ===========================  ===========================  ==================
Background      0 at an even address         0 at an odd address          1
==============  ===========================  ===========================  ==================
checkerboard    0x5555...5                   0xAAAA...A                   complement of 0
solid           all zeros                    all zeros                    all ones
==============  ===========================  ===========================  ==================

The eight banks run in lockstep on one address counter. The four transform
RAMs run together in four segments of 2,560 cycles (port A checkerboard, port
B checkerboard, port A solid, port B solid), alongside the banks'
checkerboard background. In a port A segment every access uses port A. In a
port B segment the writes use port B and the reads port A, because with
``LANES`` = 1 the function reads only on port A and writes on both, and the
port B read registers carry no load and are removed by synthesis. Comparing
on port B would bring back 128 flip-flops (about 6,700 um2) for a path that
the function never uses. The last element
of the solid background leaves every word of every macro at zero, so after a
test the plane holds no integration and the next arm starts without
``CONTINUE``.

12.2 Run length
---------------

Cycle S is the core cycle in which the write of ``TEST_CONTROL`` with START
executes. A bank read reaches its read register four edges after it is issued
(crossbar output register, bank input register, macro, read register) and is
compared in that cycle. A transform RAM read takes three edges (RAM input
register, macro, read register). The table below gives the schedule.

====================================================  ==============
Event                                                 Core cycle
====================================================  ==============
write of ``TEST_CONTROL`` with START executes          S
``BUSY`` reads 1, first access issued                  S + 1
last transform RAM access issued                      S + 10,240
last bank access issued                               S + 20,480
last bank read compared                               S + 20,484
``BUSY`` reads 0, ``DONE`` 1, ``TEST_PASS`` valid     S + 20,485
====================================================  ==============

The run length from the accepted start to ``DONE`` is therefore 20,485 core
cycles, 198.7 us at 103 MHz. ``BUSY`` is 1 for the 20,484 cycles between.

12.3 Access and compare points
------------------------------

The test is one more source at each multiplexer in front of the registers that
drive the macros, placed where one source already serves every macro of a
kind. The table below gives the points.

==================  ====================================================  ========================================
Macros              Test source                                           Compare
==================  ====================================================  ========================================
``u_bank0`` to      the plane port term of the crossbar's AND-OR          ``bankN_rdata_q``: AND and OR of its 32
``u_bank7``         routing, requested at all eight banks at once. Its    even and its 32 odd bits
                    write flag, address and data replace the dump port's
                    once, in front of the crossbar output registers
                    (``output_enable``, ``output_write``,
                    ``output_address``, ``output_wdata``), which load
                    the bank input registers (``bankN_enable_q``,
                    ``bankN_write_q``, ``bankN_address_q``,
                    ``bankN_wdata_q``)
``u_fft_ram0`` to   the lane request terms of the RAM input registers     ``ramN_a_rdata_q``: AND and OR of its 16
``u_fft_ram3``      (``ramN_a_*_q``, ``ramN_b_*_q``) of all four RAMs on  even and its 16 odd bits
                    the port in use. Its address replaces the lane's
                    word address and its data the fill data (port A) or
                    the butterfly results (port B), which all RAMs of a
                    port share
==================  ====================================================  ========================================

A test word holds one value on its even bits and one on its odd bits, so a
compare is an AND of each half where the expected value is 1 and an OR where
it is 0. A macro's ``TEST_FAIL`` bit is set at the edge after its first
mismatch. ``TEST_FIRST`` records the first compare cycle that shows a
mismatch, with the lowest macro index where several mismatch in that cycle. A
bank read and a transform RAM read issued one cycle apart are compared in the
same cycle.

The controller's ports are listed below. All are in the ``core_clk`` domain.

=========================================  ===========  =====================================================
Signal                                     From, to     Meaning
=========================================  ===========  =====================================================
start, done_clear                          command      accepted start, write of 1 to ``TEST_STATUS.DONE``
                                           processor
busy, done, pass[11:0], fail[11:0],        command      register fields of section 3.3 of the interface
first[31:0]                                processor    specification
bank_access, bank_write, bank_address      crossbar     bank access of the current cycle, all banks
[9:0], bank_data_even, bank_data_odd
bank_expect_even, bank_expect_odd,         crossbar     expected word of the read compared this cycle, and
bank_mismatch[7:0]                                      each bank's mismatch
ram_access, ram_port, ram_write,           transform    transform RAM access of the current cycle, one port
ram_address[7:0], ram_data_even,           engine       of all four RAMs
ram_data_odd
ram_expect_even, ram_expect_odd,           transform    expected word of the read compared this cycle, and
ram_mismatch[3:0]                          engine       each RAM's mismatch
capture_hold                               crossbar,    hold of the read registers in a scan capture
                                           engine       (section 12.6)
=========================================  ===========  =====================================================

12.4 Clock gates
----------------

The banks, their registers and the crossbar are clocked through the
accumulation gate (``u_accum_gate``), whose enable also takes ``BUSY``. It is
open from cycle S + 1, a cycle before the first access reaches the crossbar
output registers, to cycle S + 20,484, which covers the capture of the last
read and the latency measurement behind it. The transform RAMs and their
input and read registers are on the ungated clock. The controller's counters
and results sit behind a gate of their own (``u_test_gate``), open in the
cycle of the start and while ``BUSY`` is set. Like the earlier gates, every
new gate takes ``scan_en`` or the datapath reset as its test enable.

After a test ``BANK_LATENCY`` reads 4 for every bank, because the last reads
of the march are timed like any other plane read.

12.5 Starting, refusals and resets
----------------------------------

A start is accepted only while the test is idle, ``test_mode`` is low, no
integration is armed or running, no block of an integration is owed, in
transform or being accumulated, and no dump or load is in progress. Any other
start only sets ``START_REFUSED``. While ``BUSY`` is set, an arm is refused
and sets ``ARM_REFUSED``, and a dump or load packet is consumed and dropped
and sets ``PACKET_REFUSED``. The test owns the bank input registers, and a
dump's fixed read pipeline would otherwise return march words as plane cells.
The datapath reset and ``rst_n`` end a running test at once and clear
``BUSY``, ``DONE``, ``TEST_PASS``, ``TEST_FAIL`` and ``TEST_FIRST`` in any
state, with every macro register back on the function. The refusal bits are
kept through the soft resets like the ``STATUS`` error bits. The link and ADC
resets do not affect the test, and the test raises no interrupt. The outcome
of each case is given in the interface specification, section 4.

12.6 Test mode
--------------

A start is refused in test mode, so the test never runs there. For the scan
patterns, the read registers of each macro sit behind a clock gate of their
own (``u_bankN_read_gate`` and ``read_gate[N].u_read_gate``, twelve in all)
whose enable is low only while ``test_mode`` and the controller's
``capture_hold_q`` are both 1. That register is reset to 0 and loaded only
by scan, so in function, and in test mode after ``rst_n`` (where the plane
port must work as in function), the read registers load as in release 1.3. A
pattern that shifts ``capture_hold_q`` to 1 keeps the shifted values of the
768 read registers through the capture cycle, where they would otherwise
capture the black-boxed macro outputs and have to be masked. The macro input
registers are scan cells, so a capture observes what would enter each macro.
Faults between a macro's outputs and the D pins of its read registers remain
unobservable with the macros as black boxes.

A gate enabled by ``test_mode`` alone is not used, because the chip bench
runs the function with ``test_mode`` high and ``scan_en`` low, which is also
the capture state, and the plane port must then work. The cost is twelve clock gates, one flip-flop and one NAND gate. In
timing, each read register's clock passes one more gate, whose insertion the
tree builder balances against the macro clock pins. In capture ``test_mode``
and ``capture_hold_q`` are static, so the gates' enables have a full period.

12.7 Host sequence
------------------

The sequence below runs a memory test and gives the values read on a good
part. It is a hand-off view for the test program.

====  ============================================  ===========================================
Step  Packet                                        Expected
====  ============================================  ===========================================
1     read ``ID`` (0x00)                            0xBADC5003
2     read ``STATUS`` (0x03)                        bits [1:0] (ARMED, RUNNING) are 0
3     read ``TEST_STATUS`` (0x13)                   0x00000004 (PRESENT)
4     write ``TEST_CONTROL`` (0x12) = 0x00000001    none
5     read ``TEST_STATUS``                          0x00000005 (BUSY, PRESENT)
6     wait at least 199 us, then read               0x00000006 (DONE, PRESENT); repeat while
      ``TEST_STATUS``                               BUSY reads 1
7     read ``TEST_PASS`` (0x14)                     0x00000FFF
8     read ``TEST_FAIL`` (0x15)                     0x00000000
9     read ``TEST_FIRST`` (0x16)                    0x00000000
10    write ``TEST_STATUS`` = 0x00000072            none
11    read ``TEST_STATUS``                          0x00000004
====  ============================================  ===========================================

A part with a failing macro reads that macro's bit set in ``TEST_FAIL`` and
clear in ``TEST_PASS``, and ``TEST_FIRST`` with bit 31 set and the macro,
port, background and word of the first mismatch. A set refusal bit in step 6
shows that a start, arm or plane packet met the test.

12.8 Cells and area
-------------------

The test logic is kept small by sharing one address and one two-bit data
pattern between all macros of a kind, by entering where one source serves
every macro, and by comparing with AND and OR reductions. The table below
gives it by unit. The estimate is from bit counts before synthesis. The
synthesized figures come from a synthesis of the 1.3 and 1.4 RTL with the
settings of release 1.2 and each unit kept as a level, and are the
differences between the two, so they also hold the small changes that the
new logic causes around it. Area is of standard cells in um2.

=====================  ===============================================  ========  ========  ==========  ==========
Unit                   Test logic                                       Estimate  Synth.    Estimate    Synth.
                                                                        cells     cells     area        area
=====================  ===============================================  ========  ========  ==========  ==========
memory_test            55 flip-flops (counters, results), step decode,  250       517       4,000       6,940
                       compare decode, clock gate
accum_crossbar         75 shared source multiplexers, 8 compares of     450       540       5,000       5,681
                       64 bits, 8 read register gates
fft_engine             112 shared source multiplexers, 4 compares of    205       152       2,300       1,833
                       32 bits, 4 read register gates
command_processor      3 flip-flops, start and refusal decode,          80        97        900         1,012
                       5 read values
sweep_control          the integration's busy term                      5         1         50          -51
total                                                                   990       1,307     12,250      15,415
=====================  ===============================================  ========  ========  ==========  ==========

The flat synthesis of the whole chip (``make synth-test``) gives 40,397 cells,
7,070 of them registers, against 39,290 and 7,012 for the 1.3 netlist of
``make synth-metal``, both with the settings of release 1.2. That is 1,107
cells, 58 registers and 13,633 um2 more. The synthesized cells and the
2,496,636 um2 of macros cover 52.00% of the 1.0 core of 2,460.96 x 2,460.78 um
in 1.3 and 52.23% in 1.4, so about 13,600 um2 must be recovered elsewhere to
keep the 52% limit. The synthesis's layout estimate meets 9.70 ns with 0.16 ns to
spare (0.26 ns for 1.3), on a path of the dechirp unit, and no path of the
test logic is among its 20 worst.
