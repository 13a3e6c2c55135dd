# -----------------------------------------------------------------------------
# badlands_model.py : bit-exact sequential model of the integrator
# -----------------------------------------------------------------------------
import math
from dataclasses import dataclass, field

import numpy as np

# -----------------------------------------------------------------------------
# Word helpers
# -----------------------------------------------------------------------------


def wrap(value, bits):
    """Two's complement wrap of an integer or int64 array to a signed width."""
    half = 1 << (bits - 1)
    if isinstance(value, np.ndarray):
        return ((value + half) & ((1 << bits) - 1)) - half
    return ((int(value) + half) & ((1 << bits) - 1)) - half


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(int(value), low), high)


def angle(value):
    return int(value) & 0xFFFF


def bitrev9(index):
    result = 0
    for bit in range(9):
        result |= ((index >> bit) & 1) << (8 - bit)
    return result


# -----------------------------------------------------------------------------
# CORDIC
# -----------------------------------------------------------------------------

ATAN = [round(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(14)]
ITERATIONS = 14
CORDIC_WIDTH = 18


def cordic_rotate(x, y, rotation):
    """Rotation mode: turn (x, y) by the 16-bit angle, 18-bit datapath.

    Scalars or int64 arrays. Returns (x14, y14), scaled by the CORDIC gain."""
    x = np.asarray(x, dtype=np.int64)
    y = np.asarray(y, dtype=np.int64)
    rotation = np.asarray(rotation, dtype=np.int64) & 0xFFFF
    z = wrap(rotation, 16)

    # quadrant fold
    fold = (z > 16384) | (z < -16384)
    x = wrap(np.where(fold, -x, x), CORDIC_WIDTH)
    y = wrap(np.where(fold, -y, y), CORDIC_WIDTH)
    z = np.where(fold, wrap((rotation + 32768) & 0xFFFF, 16), z)

    for i in range(ITERATIONS):
        up = z >= 0
        x_shift = x >> i
        y_shift = y >> i
        x_next = np.where(up, x - y_shift, x + y_shift)
        y_next = np.where(up, y + x_shift, y - x_shift)
        z = np.where(up, z - ATAN[i], z + ATAN[i])
        x = wrap(x_next, CORDIC_WIDTH)
        y = wrap(y_next, CORDIC_WIDTH)
    return x, y


def cordic_vector(i_value, q_value):
    """Vectoring mode: returns (magnitude x14, phase z14 as a 16-bit angle)."""
    x = np.asarray(i_value, dtype=np.int64)
    y = np.asarray(q_value, dtype=np.int64)

    # left half plane
    negative = x < 0
    x = np.where(negative, -x, x)
    y = np.where(negative, -y, y)
    z = np.where(negative, 32768, 0).astype(np.int64)

    for i in range(ITERATIONS):
        up = y >= 0
        x_shift = x >> i
        y_shift = y >> i
        x_next = np.where(up, x + y_shift, x - y_shift)
        y_next = np.where(up, y - x_shift, y + x_shift)
        z = np.where(up, z + ATAN[i], z - ATAN[i])
        x = wrap(x_next, CORDIC_WIDTH)
        y = wrap(y_next, CORDIC_WIDTH)
    return x, z & 0xFFFF


# -----------------------------------------------------------------------------
# Dechirp
# -----------------------------------------------------------------------------


def chirp_phase(count, chirp_start, chirp_rate):
    """theta(k) for k = 0 .. count-1, 32 bits modulo 2^32 (uint64 array)."""
    k = np.arange(count, dtype=np.uint64)
    increment = (np.uint64(chirp_start & 0xFFFFFFFF) + np.uint64(chirp_rate & 0xFFFFFFFF) * k) & np.uint64(0xFFFFFFFF)
    theta = np.zeros(count, dtype=np.uint64)
    if count > 1:
        theta[1:] = np.cumsum(increment[:-1]) & np.uint64(0xFFFFFFFF)
    return theta


def dechirp(samples, chirp_start, chirp_rate):
    """Samples k = 0.. of one sweep (signed 14-bit) to (I, Q), 16 bits each."""
    samples = np.asarray(samples, dtype=np.int64)
    theta = chirp_phase(len(samples), chirp_start, chirp_rate)
    rotation = (-(theta >> np.uint64(16)).astype(np.int64)) & 0xFFFF
    x, y = cordic_rotate(samples << 2, np.zeros_like(samples), rotation)
    return x >> 1, y >> 1


# -----------------------------------------------------------------------------
# Decimator
# -----------------------------------------------------------------------------

CIC_WIDTH = 24
CIC_STAGES = 4
CIC_RATIO = 4


def cic(u):
    """Four-stage CIC, R = 4, M = 1, state cleared at u[0]. Returns y(m)."""
    value = np.asarray(u, dtype=np.int64)
    mask = (1 << CIC_WIDTH) - 1

    # integrators
    for _ in range(CIC_STAGES):
        value = np.cumsum(value) & mask

    # decimation and combs
    value = value[CIC_RATIO - 1::CIC_RATIO]
    for _ in range(CIC_STAGES):
        previous = np.concatenate(([0], value[:-1]))
        value = (value - previous) & mask

    return wrap(value, CIC_WIDTH) >> 8


# -----------------------------------------------------------------------------
# Transform
# -----------------------------------------------------------------------------

POINTS = 512
PASSES = 9

TWIDDLE_REAL = np.array([math.floor(32767 * math.cos(2 * math.pi * w / POINTS) + 0.5) for w in range(POINTS // 2)],
                        dtype=np.int64)
TWIDDLE_IMAG = np.array([math.floor(-32767 * math.sin(2 * math.pi * w / POINTS) + 0.5) for w in range(POINTS // 2)],
                        dtype=np.int64)


def pass_addresses(stage):
    """Operand addresses A, B and twiddle index w of the 256 butterflies of pass s."""
    j = np.arange(POINTS // 2, dtype=np.int64)
    half = 1 << (stage - 1)
    group = j >> (stage - 1)
    offset = j & (half - 1)
    a = 2 * half * group + offset
    return a, a + half, offset << (PASSES - stage)


def butterfly(a_real, a_imag, b_real, b_imag, w_real, w_imag):
    t_real = (b_real * w_real - b_imag * w_imag) >> 15
    t_imag = (b_real * w_imag + b_imag * w_real) >> 15
    return (saturate((a_real + t_real) >> 1, 16), saturate((a_imag + t_imag) >> 1, 16),
            saturate((a_real - t_real) >> 1, 16), saturate((a_imag - t_imag) >> 1, 16))


def fill_order(real, imag):
    """Block samples i = 0..511 in natural order to buffer contents by address."""
    buffer_real = np.zeros(POINTS, dtype=np.int64)
    buffer_imag = np.zeros(POINTS, dtype=np.int64)
    for i in range(POINTS):
        buffer_real[bitrev9(i)] = real[i]
        buffer_imag[bitrev9(i)] = imag[i]
    return buffer_real, buffer_imag


def fft512(real, imag, trace=False):
    """Nine decimation-in-time passes over one block in natural sample order.

    Returns (X real, X imag) by bin, or with trace=True the list of buffer
    contents after the fill and after each pass."""
    buffer_real, buffer_imag = fill_order(np.asarray(real, dtype=np.int64), np.asarray(imag, dtype=np.int64))
    states = [(buffer_real.copy(), buffer_imag.copy())]
    for stage in range(1, PASSES + 1):
        a, b, w = pass_addresses(stage)
        results = butterfly(buffer_real[a], buffer_imag[a], buffer_real[b], buffer_imag[b],
                            TWIDDLE_REAL[w], TWIDDLE_IMAG[w])
        buffer_real[a], buffer_imag[a], buffer_real[b], buffer_imag[b] = results
        states.append((buffer_real.copy(), buffer_imag.copy()))
    if trace:
        return states
    return buffer_real, buffer_imag


def ram_location(address):
    """(RAM within a buffer by parity, word address) of a buffer address."""
    return bin(address).count("1") & 1, address >> 1


# -----------------------------------------------------------------------------
# Drift estimator
# -----------------------------------------------------------------------------

KEPT = 128


def emission_order(kept_start):
    """Kept bins in the order pass 9 emits them (butterfly j gives j, j + 256)."""
    order = []
    for j in range(POINTS // 2):
        for bin_index in (j, j + POINTS // 2):
            if kept_start <= bin_index < kept_start + KEPT:
                order.append(bin_index)
    return order


@dataclass
class Estimate:
    index: int            # peak m
    phase: int            # peak p' (ramp-corrected)
    raw_phase: int        # peak p
    magnitude: int
    magnitudes: np.ndarray = field(repr=False)   # by kept index m
    phases: np.ndarray = field(repr=False)


def estimator(x_real, x_imag, kept_start, shift, ramp):
    kept = np.arange(kept_start, kept_start + KEPT)
    magnitudes, phases = cordic_vector(np.asarray(x_real)[kept], np.asarray(x_imag)[kept])
    best = None
    for bin_index in emission_order(kept_start):
        m = bin_index - kept_start
        if best is None or magnitudes[m] > magnitudes[best]:
            best = m
    p = int(phases[best])
    corrected = angle(p - ramp * (best + shift))
    return Estimate(best, corrected, p, int(magnitudes[best]), magnitudes, phases)


# -----------------------------------------------------------------------------
# Tracking loop
# -----------------------------------------------------------------------------


class TrackingLoop:
    def __init__(self):
        self.clear()

    def clear(self):
        self.phi = 0
        self.omega = 0
        self.tau = 0
        self.mref = 0

    def step(self, index, phase, first_block, reference, sweep0, kp, ki, kt):
        """Update after the estimate of one block (index m, phase p')."""
        if first_block:
            self.phi = angle(phase)
        else:
            error = wrap(phase - self.phi - self.omega, 16)
            self.phi = angle(self.phi + self.omega + (error >> kp))
            self.omega = angle(self.omega + (error >> ki))

        if reference:
            if sweep0:
                self.mref = index & 0x7F
            else:
                target = (index - self.mref) * 256
                self.tau = saturate(self.tau + ((target - self.tau) >> kt), 16)

    def shift_ramp(self, ramp_gain):
        return shift_ramp(self.tau, ramp_gain)


def shift_ramp(tau, ramp_gain):
    """Whole-bin shift s and ramp rho (16-bit angle per bin) from tau."""
    shift = -((tau + 128) >> 8)
    fraction = tau + 256 * shift
    return shift, angle((fraction * wrap(ramp_gain, 16)) >> 8)


# -----------------------------------------------------------------------------
# Correction lanes
# -----------------------------------------------------------------------------


def issue_order(shift):
    """Targets in issue order t(i) = (s0 + i) mod 128."""
    start = shift % KEPT
    return [(start + i) % KEPT for i in range(KEPT)]


def lane(x_real, x_imag, kept_start, shift, ramp, phi):
    """Corrected value r(t) for targets t = 0..127 as (I, Q) int64 arrays."""
    target = np.arange(KEPT, dtype=np.int64)
    source = kept_start + target - shift
    valid = (source >= 0) & (source < POINTS)
    clipped = np.clip(source, 0, POINTS - 1)
    i_value = np.where(valid, np.asarray(x_real)[clipped], 0)
    q_value = np.where(valid, np.asarray(x_imag)[clipped], 0)
    rotation = (-(phi + ramp * target)) & 0xFFFF
    return cordic_rotate(i_value, q_value, rotation)


# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

REG_CONTROL = 0x01
REG_CHIRP_START = 0x04
REG_CHIRP_RATE = 0x05
REG_KEPT_START = 0x06
REG_ROW_SHIFT = 0x07
REG_SWEEP_COUNT = 0x08
REG_LOOP_CONFIG = 0x09
REG_RAMP_GAIN = 0x0A

CONTROL_ARM = 1
CONTROL_IRQ_ENABLE = 2
CONTROL_CONTINUE = 4

BLOCK_SAMPLES = POINTS * CIC_RATIO


def loop_config(kp, ki, kt, reference_row):
    return (kp & 15) | (ki & 15) << 4 | (kt & 15) << 8 | (reference_row & 63) << 12


@dataclass
class Configuration:
    chirp_start: int = 0
    chirp_rate: int = 0
    kept_start: int = 0
    row_shift: int = 0
    sweep_count: int = 1
    loop_config: int = 0
    ramp_gain: int = 0
    irq_enable: bool = False
    continue_mode: bool = False

    def write(self, address, data):
        """Returns True for a write of CONTROL with ARM set."""
        data &= 0xFFFFFFFF
        if address == REG_CONTROL:
            self.irq_enable = bool(data & CONTROL_IRQ_ENABLE)
            self.continue_mode = bool(data & CONTROL_CONTINUE)
            return bool(data & CONTROL_ARM)
        if address == REG_CHIRP_START:
            self.chirp_start = data
        elif address == REG_CHIRP_RATE:
            self.chirp_rate = data
        elif address == REG_KEPT_START:
            self.kept_start = min(data & 0x1FF, 384)
        elif address == REG_ROW_SHIFT:
            self.row_shift = min(data & 7, 4)
        elif address == REG_SWEEP_COUNT:
            self.sweep_count = (data & 0xFFFF) or 1
        elif address == REG_LOOP_CONFIG:
            self.loop_config = data & 0x3FFFF
        elif address == REG_RAMP_GAIN:
            self.ramp_gain = data & 0xFFFF
        return False

    @property
    def kp(self):
        return self.loop_config & 15

    @property
    def ki(self):
        return (self.loop_config >> 4) & 15

    @property
    def kt(self):
        return (self.loop_config >> 8) & 15

    @property
    def reference_row(self):
        return (self.loop_config >> 12) & 63


# -----------------------------------------------------------------------------
# Sweeps, blocks and the plane
# -----------------------------------------------------------------------------


@dataclass
class Block:
    sweep: int
    block: int
    row: int
    accumulate: bool
    first_write: bool
    first_block: bool
    reference: bool
    kept_start: int
    shift: int
    ramp: int
    peak_index: int
    peak_phase: int
    peak_magnitude: int
    phi: int
    omega: int
    tau: int
    x_real: np.ndarray = field(repr=False)
    x_imag: np.ndarray = field(repr=False)
    lane_real: np.ndarray = field(repr=False)
    lane_imag: np.ndarray = field(repr=False)

    @property
    def flags(self):
        return (int(self.accumulate) << 3 | int(self.first_write) << 2
                | int(self.first_block) << 1 | int(self.reference))


@dataclass
class Result:
    blocks: list
    plane: dict             # cell -> (I, Q)
    written: set            # cells written by the integration
    done: bool
    irq: bool
    saturated: bool
    overrange: bool
    sweeps_started: int


def cell_number(row, target):
    return KEPT * row + target


def run(adc, triggers, writes, preloads=(), ovr=None):
    """Run one integration.

    adc: signed 14-bit samples; triggers: indices of marked samples;
    writes: (sweep, address, data) in issue order, sweep 0's before the arm;
    preloads: (cell, I, Q) loaded before the arm."""
    adc = np.asarray(adc, dtype=np.int64)
    triggers = sorted(int(t) for t in triggers)
    registers = Configuration()
    plane = {int(cell): (wrap(i, 32), wrap(q, 32)) for cell, i, q in preloads}
    written = set()
    loop = TrackingLoop()
    blocks = []
    saturated = False
    overrange = bool(ovr is not None and np.any(np.asarray(ovr) != 0))

    # sweep 0's writes, ending with the arm
    armed = False
    for sweep, address, data in writes:
        if sweep == 0 and registers.write(address, data):
            armed = True
            loop.clear()
            sweep_count = registers.sweep_count
    if not armed:
        return Result([], plane, written, False, False, False, overrange, 0)

    ended = False
    sweep = -1
    for position, start in enumerate(triggers):
        if ended:
            break
        if sweep + 1 >= sweep_count:
            ended = True
            break
        sweep += 1
        for tagged, address, data in writes:
            if tagged == sweep and sweep > 0:
                registers.write(address, data)
        working = Configuration(**registers.__dict__)

        stop = triggers[position + 1] if position + 1 < len(triggers) else len(adc)
        samples = adc[start:stop]
        i_value, q_value = dechirp(samples, working.chirp_start, working.chirp_rate)
        y_real = cic(i_value)
        y_imag = cic(q_value)
        block_count = len(y_real) // POINTS

        n = working.row_shift
        shift, ramp = 0, 0
        for b in range(block_count):
            # descriptor at the swap
            row = b >> n
            if b == 0:
                shift, ramp = loop.shift_ramp(working.ramp_gain)
            accumulate = row <= 63
            first_write = sweep == 0 and b % (1 << n) == 0 and not registers.continue_mode
            reference = b == working.reference_row << n

            segment = slice(POINTS * b, POINTS * (b + 1))
            x_real, x_imag = fft512(y_real[segment], y_imag[segment])
            estimate = estimator(x_real, x_imag, working.kept_start, shift, ramp)
            loop.step(estimate.index, estimate.phase, b == 0, reference, sweep == 0,
                      working.kp, working.ki, working.kt)
            lane_real, lane_imag = lane(x_real, x_imag, working.kept_start, shift, ramp, loop.phi)

            if accumulate:
                for t in range(KEPT):
                    cell = cell_number(row, t)
                    r_i = int(lane_real[t])
                    r_q = int(lane_imag[t])
                    if first_write:
                        plane[cell] = (r_i, r_q)
                    else:
                        if cell not in plane:
                            raise ValueError(f"cell {cell} is added to before any write or load")
                        old_i, old_q = plane[cell]
                        sum_i = old_i + r_i
                        sum_q = old_q + r_q
                        if saturate(sum_i, 32) != sum_i or saturate(sum_q, 32) != sum_q:
                            saturated = True
                        plane[cell] = (saturate(sum_i, 32), saturate(sum_q, 32))
                    written.add(cell)

            blocks.append(Block(sweep, b, row, accumulate, first_write, b == 0, reference,
                                working.kept_start, shift, ramp, estimate.index, estimate.phase,
                                estimate.magnitude, loop.phi, loop.omega, loop.tau,
                                x_real, x_imag, lane_real, lane_imag))

            if sweep == sweep_count - 1 and b == (64 << n) - 1:
                ended = True
                break

    done = ended
    return Result(blocks, plane, written, done, done and registers.irq_enable, saturated, overrange, sweep + 1)


# -----------------------------------------------------------------------------
# POSITION and the resets
# -----------------------------------------------------------------------------

STATUS_ARMED = 1 << 0
STATUS_RUNNING = 1 << 1
STATUS_DONE = 1 << 2
STATUS_SATURATED = 1 << 3
STATUS_OVERRANGE = 1 << 4
STATUS_ADC_OVERFLOW = 1 << 5
STATUS_PACKET_ERROR = 1 << 6

# STATUS bits that each soft reset clears, in function
RESET_CLEARS = {
    "adc": STATUS_ADC_OVERFLOW,
    "datapath": STATUS_ARMED | STATUS_RUNNING,
    "link": 0,
}


def status_after_reset(status, resets, test_mode=False):
    """STATUS after the soft resets named in resets, or after rst_n.

    The soft resets are blocked in test mode."""
    if "rst_n" in resets:
        return 0
    if test_mode:
        return status
    for reset in resets:
        status &= ~RESET_CLEARS[reset]
    return status


def position(sweep, block):
    return (block & 0xFFFF) << 16 | (sweep & 0xFFFF)


def position_after_trigger(result, sweep):
    """POSITION once the trigger of sweep (1 or later) has started it and
    every block of the previous sweep has swapped, before block 0 of the new
    sweep swaps: the new sweep with the last block swapped so far."""
    if not 0 < sweep < result.sweeps_started:
        raise ValueError(f"sweep {sweep} was not started by a trigger")
    earlier = [block for block in result.blocks if block.sweep < sweep]
    return position(sweep, earlier[-1].block if earlier else 0)

