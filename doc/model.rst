..
   -----------------------------------------------------------------------------
   model.rst : reference model and generated test cases
   -----------------------------------------------------------------------------

=========================================
Badlands-CSP reference model
=========================================

1. Model
========

The reference model is a bit-exact, sequential description of the Badlands-CSP
data path in Python with NumPy. It turns an ADC sample stream, the indices of
the marked samples, the register writes of each sweep and the plane loads into
the sequence of transformed blocks, with their descriptors and loop state, and
into the final contents of the integration plane. All values that reach an
output are computed in integer arithmetic. The CORDIC arc tangents and the
transform twiddles are computed once from their formulas with the rounding
that the specification states, and the arc tangents are checked against its
table.

The model follows the Badlands-CSP functional and timing specification
section by section. The table below lists its functions, which can be imported
to produce vectors for a single unit.

=======================  ==============================================================  ==============
Function                 Computes                                                        Section
=======================  ==============================================================  ==============
``chirp_phase``          theta(k) of the ramped 32-bit phase accumulator                 3.2
``dechirp``              rotation by -(theta(k)[31:16]), outputs x14 >>> 1, y14 >>> 1    3.2
``cordic_rotate``        rotation CORDIC with quadrant fold, 18-bit x and y              3.3
``cordic_vector``        vectoring CORDIC, magnitude x14 and phase z14                   3.3
``cic``                  four-stage CIC, R = 4, 24-bit wrap, output >>> 8                3.4
``fill_order``           block samples at their bit-reversed addresses                   3.5
``fft512``               nine passes with 33-bit products, >>> 15, >>> 1 and sat16       3.5
``pass_addresses``       operand addresses and twiddle index of each butterfly           3.5
``estimator``            kept-bin vectoring, ramp-corrected phase, first largest peak    3.6
``TrackingLoop.step``    phi, omega, mref and tau after one block                        3.7
``shift_ramp``           s and rho from tau and the ramp gain                            3.7
``lane``                 source selection and rotation by -(phi + rho * t)               3.8
``run``                  sweeps, descriptors, first writes, sat32 adds, integration end  3.1, 3.9, 4
=======================  ==============================================================  ==============

A unit testbench can import the model from ``model/`` and call these functions
directly. For example, ``fft512(real, imag, trace=True)`` returns the buffer
contents after the fill and after each of the nine passes, and ``ram_location``
gives the RAM and word address of a buffer address.

``run`` starts a sweep at every marked sample while the integration is armed
and not ended. The working configuration is copied at the arm and again at
each sweep start, so a write tagged for sweep k takes effect from sweep k.
Each complete block of 2,048 samples after a sweep start is transformed in
order, and the estimator, the loop and the lanes are evaluated before the next
block. A partly filled block at the next trigger is dropped. This order is
exact, because every block retires before the next swap. The integration ends
at the marked sample that would start sweep ``SWEEP_COUNT``, or after block
(64 << n) - 1 of the last sweep.

The model does not describe cycle timing, the ADC FIFO and its overflow, clock
gating, the resets (apart from ``status_after_reset``, which gives ``STATUS``
after the soft resets and ``rst_n``), the host link and its packets, plane
dumps, an arm during an integration, or the measurement registers
``BLOCK_CYCLES``, ``ACC_LATENCY`` and ``BANK_LATENCY``. Of the status bits it
gives ``DONE``, ``SATURATED``, ``OVERRANGE`` (any sample with ``adc_ovr``) and
``irq``, which is ``DONE`` with ``IRQ_ENABLE``. From release 1.1 ``irq`` also
follows the enabled error bits, as section 5 gives.

2. Test cases
=============

``model/make_cases.py`` writes every case folder under ``tests/cases`` in the
file format that the testbench reads. Each file begins with a comment line
that names the generator. The stimulus is deterministic, with one fixed seed
per case, and a test checks that the committed folders equal a fresh run.

2.1 Stimulus
------------

Each echo is a beat tone after the dechirp. The ADC sample of sweep sample k
is the real part of A exp(j 2 pi (theta(k) / 2^32 + f k + phase)), where
theta(k) is the case's own chirp accumulator and f = d / 2048 cycles per
sample for an echo at bin d (d - 512 for bins from 256). After the dechirp the
echo is a tone at bin d, and the image at minus twice the chirp frequency
falls near the CIC null at 32 MHz, because every case chirps near 16 MHz. A
fractional bin d advances the echo phase by 2 pi frac(d) per block. Uniform
integer noise of +/-40 LSB is added. The echoes of a case add up to less than
full scale, so no sample clips and ``adc_ovr`` is never set.

A case starts 32 samples of noise before the first trigger. A sweep runs for
its blocks plus 40 samples, so the next trigger arrives while the sweep's last
block is in transform. The trigger that ends the integration follows the last
sweep in the same way, and 8 more samples close the stream. The testbench
waits 4,000 core cycles after the last sample, which covers the 3,000-cycle
bound on the last block.

2.2 Cases
---------

The table below lists the cases. Loop settings are kp, ki, kt and the
reference row r. Every case sets ``IRQ_ENABLE`` and no error enable of
release 1.1.

=============  ======  ======  ===  ===========  ===========  ======  ===========  =====  ======
Case           Sweeps  Blocks  n    Kept start   Loop         Ramp    ADC samples  Cells  Blocks
=============  ======  ======  ===  ===========  ===========  ======  ===========  =====  ======
workload       1       12      0    128          1, 2, 1, 0   0       24,656       1,536  12
drift          4       3       0    383, 384     1, 2, 1, 0   -512    25,036       384    12
rows_n1        2       4       1    3            2, 2, 1, 0   0       16,504       256    8
rows_n1_one    1       4       1    3            2, 2, 1, 0   0       8,272        256    4
rows_n4        1       16      4    255          1, 1, 1, 0   0       32,848       128    16
starts         3       2       0    1, 129, 383  1, 2, 1, 1   -512    12,448       256    6
saturate       1       1       0    65           1, 1, 1, 0   0       2,128        128    1
=============  ======  ======  ===  ===========  ===========  ======  ===========  =====  ======

Blocks are per sweep in the third column and in total in the last.

``workload`` carries a strong echo at bin 150.0625 (22.5 degrees per block)
and a weak one at bin 130.5, with a chirp that starts at ``0x3E000000`` and
rises by ``0x0C00`` per sample.

``drift`` carries one echo at kept bin 64.0625, which moves up by one whole
kept bin in sweep 1 and by a further quarter kept bin in sweep 3. Its carrier phase
turns by a different amount in each sweep (0, 0.31, 0.58 and 0.93 turns).
Sweep 1 runs 300 samples into a fourth block, which the next trigger drops.
Sweep 3 moves the kept window to 384. Weak echoes lie at bin 384 and at bin
511, just above the first window.

``rows_n1`` carries an echo at bin 20.25, which advances by 90 degrees per
block, and a weak echo at bin 90. Its carrier phase differs between the two
sweeps. ``rows_n1_one`` is its first sweep alone, to show the first-write rule
of row shift 1 in an integration of one sweep.

``rows_n4`` puts sixteen blocks of an echo at bin 355.125 (45 degrees per
block) into one row, with a second echo on bin 255, the first source.

``starts`` uses reference row 1. Block 0 of every sweep carries a transient
echo that is stronger than the echo in block 1, so the two blocks report
different peaks. The echo of block 1 lies at kept bin 100 in sweep 0 and at
kept bin 79 in sweep 1, which gives tau = -2,688, s = 10 and rho = 256 in
sweep 2. Echoes sit on the bins just below and just above each window, in the
lowest kept bins and, in sweep 2, at kept bin 122.

``saturate`` loads all 128 cells of row 0 and sets ``CONTINUE``. The loads put
the two strongest targets half their increment inside opposite 32-bit limits,
the third exactly its increment inside its limit, and the fourth at a limit
that its increment moves away from. Two targets are loaded close to a limit
in Q.

3. Predicted figures
====================

The figures in this section come from ``python3 model/make_cases.py
--figures`` at the commit that adds this document. The amplitude of a row is
the mean magnitude that the estimator measured at the peaks of the blocks that
fed it. It is on the scale of the lane output, since both CORDICs have the
same gain. The gain is the magnitude of the plane cell divided by that
amplitude, so N coherent blocks give N.

3.1 Coherent gain
-----------------

The table below gives the strongest cell of each row that the integration
first wrote.

=============  ===  ======  ======  =========  ======  =====  ==========================
Case           Row  Target  Blocks  Amplitude  Cell    Gain   Phase of the cell (deg)
=============  ===  ======  ======  =========  ======  =====  ==========================
drift          0    64      4       5,169      15,615  3.02   0.0
drift          1    64      4       5,182      14,866  2.87   17.9
drift          2    64      4       5,184      14,446  2.79   22.2
rows_n1        0    17      4       4,835      16,956  3.51   15.2
rows_n1        1    17      4       4,838      12,293  2.54   50.6
rows_n1_one    0    17      2       4,832      8,039   1.66   33.7
rows_n1_one    1    17      2       4,834      9,656   2.00   101.2
rows_n4        0    100     16      2,902      45,954  15.84  2.7
=============  ===  ======  ======  =========  ======  =====  ==========================

In ``drift`` row 0 the blocks of sweeps 0, 2 and 3 land on target 64 within
1 degree of phase 0, while the block of sweep 1 lands on target 65. The
start-time estimate of sweep 1 only sets the shift of sweep 2, so a delay move
costs the sweep in which it happens, and row 0 reaches 3.02 rather than 4.
Rows 1 and 2 lose a little more in sweep 3, where the quarter-bin move changes
the phase advance from 22.5 to 112.5 degrees per block and the loop lands
these blocks at 46 and 57 degrees. In ``rows_n4`` the sixteen blocks add to
15.84 of 16. In ``workload`` each row holds one block, and the phase of the
strong echo settles from 14 degrees in row 2 to within 1.5 degrees from row 6.

3.2 Loop corrections
--------------------

The table below gives the case and the figure that shows each loop rule.

=======================================  ===========  ============================================================
Rule                                     Case         Figure
=======================================  ===========  ============================================================
ramp removed before the phase error      drift        sweep 2 has s = -1, rho = 256 and its peak on target 64.
                                                      Its block 0 lands there at -0.0 degrees, and row 0 sums to
                                                      phase 0.0. With p in place of p' the block lands at -90
                                                      degrees (self-check).
tau from the reference row only, held    starts       the block-0 peaks (kept bins 39, 21, 37) never move tau. tau
for a sweep                                           becomes -2,688 at block 1 of sweep 1, and all of sweep 2
                                                      uses s = 10 and rho = 256 although tau changes to -7,232
                                                      at its block 1.
                                         drift        tau = 128, 192, 224 after sweeps 1 to 3 give rho = 256 in
                                                      sweep 2 and 128 in sweep 3.
a trigger in mid-transform keeps the     starts       every trigger comes 40 samples after the last swap. The last
old block's descriptor                                blocks of sweeps 0 and 1 keep kept starts 1 and 129 while
                                                      the next sweep already uses 129 and 383.
phi loaded at block 0 of every sweep     rows_n1      bin 20.25, 90 degrees per block, kp = 2. Both blocks of row 0
                                                      in sweep 1 land at 0 degrees. Without the load block 0 of
                                                      sweep 1 lands more than 20 degrees off (self-check).
lane ramp reloaded at the target wrap    starts       sweep 2 has s = 10 and rho = 256, so targets are issued from
                                                      10 and wrap after 118 slots. The echo on bin 382 enters at
                                                      target 9 with magnitude 1,803 against 1,809 at its bin in
                                                      block 1. A ramp that ran on across the wrap would turn it
                                                      by 180 degrees.
=======================================  ===========  ============================================================

3.3 Window edges and starts
---------------------------

The table below gives the cases for the kept-start, shift and first-source
rules.

=======================================  ===========  ============================================================
Rule                                     Case         Figure
=======================================  ===========  ============================================================
odd starts 1, 129 and 383                starts       lane 0 and lane 1 read bins 1 and 2 (both of parity 1) in
                                                      the first slot of sweep 0.
echo just outside the window does not    starts       sweep 0 block 1 has 2,699 at bin 0 and 1,820 at bin 129,
appear                                                against 10 at target 0 and 3 at target 127.
positive shift                           starts       in sweep 2 (k0 = 383, s = 10) bin 382 appears at target 9
                                                      (1,803), targets 0 to 8 take bins 373 to 381 (at most 31),
                                                      and kept bin 122 leaves the plane.
negative shift                           drift        with s = -1 bin 511 enters at target 127
                                                      (1,612) in sweep 2, and kept bin 0 of sweep 3 is dropped.
source outside 0 to 511                  drift        in sweep 3 (k0 = 384, s = -1) target 127 takes source 512 and
                                                      is exactly 0.
first source 511                         drift        the first issued target of sweep 2 is 127, from bin 511.
first source 255                         rows_n4      with k0 = 255 and s = 0 target 0 takes bin 255 (about 750).
row shift 1, one and two sweeps          rows_n1,     only blocks 0 and 2 of sweep 0 write, every other block
                                         rows_n1_one  adds.
row shift 4                              rows_n4      sixteen blocks into row 0.
saturation                               saturate     two cells clamp in I (one at each limit), two in Q,
                                                      one I lands exactly on 2^31 - 1 without a clamp.
=======================================  ===========  ============================================================

No case has a source below 0, which would need a positive shift larger than
the kept start. Only sweeps from the third one on carry a shift, and the case
shapes above put kept start 383 in the third sweep of ``starts``.

4. Self-checks
==============

``python3 -m pytest model`` runs the model's self-checks, which need NumPy and
pytest (``model/requirements.txt``). The bounds below hold the quantized units
against floating point.

==================================  ===============================================  ==============
Check                               Reference                                        Bound
==================================  ===============================================  ==============
rotation CORDIC, 50,000 vectors     exact rotation times the CORDIC gain             32 LSB
vectoring CORDIC                    hypot and atan2 (phase above magnitude 1,000)    12 LSB, 28
transform, random and tone blocks   ``numpy.fft.fft`` / 512                          12 LSB
CIC                                 direct form, four boxcars of length 4            exact
chirp accumulator                   the recurrence of section 3.2                    exact
==================================  ===============================================  ==============

Other checks cover the arc tangent table, the twiddle rounding (no value lies
within 0.001 of a tie), butterfly saturation, the emission order and peak
rule, the lane ramp at the target wrap, the loop rules and window edges of
section 3 on the cases, and the generator's determinism and file widths. The
array code of the CORDICs, the dechirp and the transform is compared bit for
bit with scalar versions written line by line from the specification. Five
checks are shown to fail on a deliberately wrong model, namely a transform with
the sign of the twiddle's imaginary part inverted, a CIC with a stage missing,
a lane ramp that runs on across the target wrap, an estimator that passes p
instead of p', and a loop that predicts phi across a sweep start instead of
loading it.

5. Release 1.1
==============

The model of release 1.1 is a patch that ``make eco-sources`` applies, with
the RTL and bench patches, to a copy in ``build/eco/src/model``. The released
model stays as it is. The patch adds the error interrupt of the interface
specification, section 3.1, with the names in the table below.

==============================  ============================================================
Name                            Computes
==============================  ============================================================
``CONTROL_ERROR_IRQ_ENABLE``    the mask 0x78 of ``CONTROL[6:3]``, one enable per error bit
                                of ``STATUS`` at the same position
``Configuration.write``         also stores ``CONTROL[6:3]`` in ``error_irq_enable``
``Configuration.control``       ``CONTROL`` as read back, with ``ARM`` reading 0
``irq_level``                   ``irq`` one core cycle after ``STATUS`` and ``CONTROL`` hold
                                the given values
``status_next``                 ``STATUS`` one core cycle on, from the bits set in that
                                cycle and the data of a ``STATUS`` write executed in it. A
                                set wins over a clear, and a write never clears
                                ``ADC_OVERFLOW``
``run``                         ``irq`` at the end of an integration, from ``irq_level``
==============================  ============================================================

``run`` does not simulate ``ADC_OVERFLOW`` or ``PACKET_ERROR``, so its
``irq`` covers ``DONE``, ``SATURATED`` and ``OVERRANGE`` only. No case sets an
error enable, and the committed cases equal a fresh run of the patched model.

The patched tests add seven checks: the ``CONTROL`` field written and read
back, each error source with its enable set and clear, ``DONE`` with and
without error enables, ``irq`` falling one cycle after the last enabled source
clears, a set in the cycle of its clear, ``ADC_OVERFLOW`` cleared only by the
ADC reset and ``rst_n`` (``status_after_reset``), and the ``irq`` of the
``saturate`` integration under ``IRQ_ENABLE`` and the error enables. The copy
holds no case generator and no cases, so its tests take
``model/make_cases.py`` and ``tests/cases`` from the checkout in which they
run:

.. code-block:: text

   make eco-sources
   python3 -m pytest build/eco/src/model

At the commit that adds this section, the patched copy passed 48 tests and
the released model its 41. A copy in which a clear wins over a set in
``status_next`` failed the set-in-the-cycle check, and a copy whose
``irq_level`` ignored the error bits failed five of the seven new checks.

6. Release 1.3
==============

The model of release 1.3 is a patch in ``eco_metal/`` that ``make
metal-sources`` applies, after the patches of ``eco/`` and ``eco_lp/``, to a
copy in ``build/metal_eco/src/model``. The released model and that of
release 1.1 stay as they are. The patch adds the arm's clear of ``DONE``
from the interface specification, sections 3.2 and 4, with the names in the
table below.

==============================  ============================================================
Name                            Computes
==============================  ============================================================
``ID_VALUE``                    0xBADC5002
``METAL_REVISION``              the low byte of ``ID_VALUE``, the metal revision 2
``status_next``                 as in release 1.1, and with ``arm`` set (the cycle in which
                                an ARM write executes and the next) ``DONE`` clears and its
                                set in that cycle is dropped
``DONE_DELAY``                  cycles from each kind of end to the cycle in which its
                                ``DONE`` is set: 2 after the last retirement, 3 after an end
                                mark with no block owed, 2 after an end mark settles
``arm_near_end``                ``DONE`` and ``irq`` cycle by cycle around an ARM write that
                                executes a given number of cycles from an end of each kind,
                                and whether the ending integration ended or its end mark
                                started the new one
==============================  ============================================================

``arm_near_end`` states when each kind of end still reaches the arm in the
words of the specification: a last retirement or an end mark in the cycle
after the write is stopped, an end mark in that cycle is ignored, and an end
that settles in that cycle sets nothing. Its ``arm_cycles`` gives the number
of cycles in which the arm clears ``DONE``. ``run`` is unchanged, since every
case starts with an arm and ``DONE`` clear.

The patched tests add ten checks, 13 tests with their parameters: the
identification, the clear of ``DONE`` by the arm beside a write of 1, the arm
winning over a set where a write of 1 loses, the three kinds of end without an
arm, ``DONE`` and ``irq`` for an arm in every cycle from three before to three
after each kind of end, the outcome rows of the interface specification for
each kind, a write of 1 and an arm in adjacent packets in both orders, with
and without a set meeting the write of 1, and that a clear at the write alone
(``arm_cycles`` = 1) lets ``DONE`` through at a last retirement with the arm
in its cycle, an end mark one cycle before the arm and an end settling in the
cycle of the write.

.. code-block:: text

   make metal-sources
   python3 -m pytest build/metal_eco/src/model

At the commit that adds this section, the patched copy passed 61 tests. A copy
whose ``status_next`` ignored the arm failed 11 of the 13 new tests, and a
copy in which an end that settles in the cycle after the write still set
``DONE`` failed five.
