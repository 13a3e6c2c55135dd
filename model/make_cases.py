#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# make_cases.py : writes the model's test cases into tests/cases
# -----------------------------------------------------------------------------
import argparse
import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import badlands_model as model  # noqa: E402

GENERATOR = "model/make_cases.py"
LEAD_IN = 32
END_MARGIN = 40
TAIL = 8
WAIT_CYCLES = 4000
FULL_SCALE = 8191

# -----------------------------------------------------------------------------
# Stimulus
# -----------------------------------------------------------------------------


@dataclass
class Echo:
    """Beat tone at a (fractional) bin after the dechirp, sweep-relative samples."""
    bin: float
    amplitude: float
    phase: float = 0.0          # turns at k = 0
    start: int = 0
    stop: int = None


@dataclass
class Sweep:
    blocks: int
    echoes: list
    writes: list = field(default_factory=list)    # (address, data) before this sweep's trigger
    extra: int = END_MARGIN                       # samples after the last block


@dataclass
class Case:
    name: str
    title: str
    seed: int
    setup: list                 # (address, data) of sweep 0, before the arm
    control: int
    sweeps: list
    end_trigger: bool = True
    noise: int = 40
    preloads: list = field(default_factory=list)


def beat_frequency(bin_position):
    """Cycles per ADC sample of a tone that lands on the given bin."""
    signed = bin_position if bin_position < 256 else bin_position - 512
    return signed / (model.POINTS * model.CIC_RATIO)


def sweep_signal(count, chirp_start, chirp_rate, echoes):
    """Real echo signal whose dechirped form is a sum of beat tones."""
    k = np.arange(count, dtype=np.float64)
    theta = model.chirp_phase(count, chirp_start, chirp_rate).astype(np.float64) / 2.0 ** 32
    signal = np.zeros(count)
    for echo in echoes:
        stop = count if echo.stop is None else min(echo.stop, count)
        if stop <= echo.start:
            continue
        part = slice(echo.start, stop)
        turns = theta[part] + beat_frequency(echo.bin) * k[part] + echo.phase
        signal[part] += echo.amplitude * np.cos(2 * math.pi * turns)
    return signal


def build(case):
    """Stimulus, triggers and register writes of a case."""
    rng = np.random.default_rng(case.seed)
    writes = [(0, address, data) for address, data in case.setup]
    writes.append((0, model.REG_CONTROL, case.control))

    registers = model.Configuration()
    for _, address, data in writes:
        registers.write(address, data)

    triggers = []
    position = LEAD_IN
    pieces = [np.zeros(LEAD_IN)]
    for number, sweep in enumerate(case.sweeps):
        if number > 0:
            for address, data in sweep.writes:
                writes.append((number, address, data))
                registers.write(address, data)
        triggers.append(position)
        count = sweep.blocks * model.BLOCK_SAMPLES + sweep.extra
        pieces.append(sweep_signal(count, registers.chirp_start, registers.chirp_rate, sweep.echoes))
        position += count
    if case.end_trigger:
        triggers.append(position)
        pieces.append(np.zeros(TAIL))

    signal = np.concatenate(pieces)
    noise = rng.integers(-case.noise, case.noise + 1, size=len(signal))
    adc = np.rint(signal).astype(np.int64) + noise
    ovr = (adc > FULL_SCALE) | (adc < -FULL_SCALE - 1)
    adc = np.clip(adc, -FULL_SCALE - 1, FULL_SCALE)
    return adc, ovr.astype(np.int64), triggers, writes


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

CHIRP_UP = 0x3E000000       # 15.5 MHz at 64 Msps, image near the CIC null at 32 MHz
CHIRP_DOWN = 0x41000000


def setup(chirp_start, chirp_rate, kept_start, row_shift, sweep_count, kp, ki, kt, reference_row, ramp_gain):
    return [(model.REG_CHIRP_START, chirp_start & 0xFFFFFFFF),
            (model.REG_CHIRP_RATE, chirp_rate & 0xFFFFFFFF),
            (model.REG_KEPT_START, kept_start),
            (model.REG_ROW_SHIFT, row_shift),
            (model.REG_SWEEP_COUNT, sweep_count),
            (model.REG_LOOP_CONFIG, model.loop_config(kp, ki, kt, reference_row)),
            (model.REG_RAMP_GAIN, ramp_gain & 0xFFFF)]


ARM = model.CONTROL_ARM | model.CONTROL_IRQ_ENABLE


def workload():
    echoes = [Echo(150 + 1 / 16, 2400, 0.10), Echo(130.5, 900, 0.30)]
    return Case("workload", "twelve blocks, a strong and a weak echo", 11,
                setup(CHIRP_UP, 0x0C00, 128, 0, 1, 1, 2, 1, 0, 0), ARM,
                [Sweep(12, echoes)])


def drift():
    # The delay moves one whole bin up in sweep 1 and a quarter bin more in
    # sweep 3, where the kept window also moves up one bin, and the carrier
    # phase turns by a different amount every sweep. Two weak echoes sit at
    # the window edges (kept bin 1 and just above the window).
    base = 383 + 64 + 1 / 16

    def echoes(offset, phase):
        return [Echo(base + offset, 2200, phase), Echo(384, 600, 0.6 - phase), Echo(511, 600, 0.2 + phase)]

    sweeps = [Sweep(3, echoes(0, 0.00)),
              Sweep(3, echoes(1, 0.31), extra=300),
              Sweep(3, echoes(1, 0.58)),
              Sweep(3, echoes(2.25, 0.93), writes=[(model.REG_KEPT_START, 384)])]
    return Case("drift", "four sweeps, phase drift and delay moves", 12,
                setup(CHIRP_UP, 0x0800, 383, 0, 4, 1, 2, 1, 0, -512), ARM, sweeps)


def rows_n1(sweeps):
    echo = 20.25
    plan = [Sweep(4, [Echo(echo, 2000, 0.20), Echo(90, 400, 0.7)]),
            Sweep(4, [Echo(echo, 2000, 0.57), Echo(90, 400, 0.1)])][:sweeps]
    name = "rows_n1" if sweeps == 2 else "rows_n1_one"
    return Case(name, f"row shift 1, {sweeps} sweep(s) of four blocks", 13 + sweeps,
                setup(CHIRP_DOWN, -0x0800, 3, 1, sweeps, 2, 2, 1, 0, 0), ARM, plan)


def rows_n4():
    echoes = [Echo(355 + 1 / 8, 2000, 0.33), Echo(255, 1500, 0.8)]
    return Case("rows_n4", "row shift 4, sixteen blocks into one row", 17,
                setup(CHIRP_UP, 0x0400, 255, 4, 1, 1, 1, 1, 0, 0), ARM, [Sweep(16, echoes)])


def starts():
    # Block 0 of every sweep carries a transient that outshines the echo the
    # reference row (block 1) measures, so tau must come from block 1 alone.
    transient_end = model.BLOCK_SAMPLES - 24
    sweeps = [
        Sweep(2, [Echo(101, 1600, 0.05), Echo(40, 2200, 0.4, stop=transient_end),
                  Echo(0, 1000, 0.2), Echo(129, 1000, 0.7), Echo(2, 600, 0.9)]),
        Sweep(2, [Echo(208, 1600, 0.45), Echo(150, 2200, 0.1, stop=transient_end),
                  Echo(128, 1000, 0.3), Echo(257, 1000, 0.6), Echo(131, 600, 0.2)],
              writes=[(model.REG_KEPT_START, 129)]),
        Sweep(2, [Echo(437, 1600, 0.75), Echo(420, 2200, 0.25, stop=transient_end),
                  Echo(382, 1000, 0.15), Echo(511, 1000, 0.85), Echo(505, 600, 0.5),
                  Echo(385, 600, 0.35)],
              writes=[(model.REG_KEPT_START, 383)]),
    ]
    return Case("starts", "kept starts 1, 129, 383 and shifts", 18,
                setup(CHIRP_UP, 0x0A00, 1, 0, 3, 1, 2, 1, 1, -512), ARM, sweeps)


def last_bin():
    # With kept start 383 pass 9 emits 127 bins outside the window before its
    # first kept bin. Block 0's last kept bin (510) is strong and block 1's
    # peak is weaker, so a candidate left over from block 0 would win.
    transient_end = model.BLOCK_SAMPLES - 24
    return Case("last_bin", "kept start 383, strong last bin in block 0 only", 20,
                setup(CHIRP_UP, 0x0A00, 383, 0, 1, 1, 2, 1, 0, 0), ARM,
                [Sweep(2, [Echo(510, 3000, 0.3, stop=transient_end), Echo(437, 1200, 0.6)])])


def saturate():
    return Case("saturate", "preloaded limits, continue mode, one block", 19,
                setup(CHIRP_DOWN, -0x0600, 65, 0, 1, 1, 1, 1, 0, 0),
                ARM | model.CONTROL_CONTINUE,
                [Sweep(1, [Echo(95.5, 6000, 0.3)])])


def saturate_preloads(case, result_dry):
    """Row 0 preloads: limits for the strongest targets, moderate values elsewhere."""
    rng = np.random.default_rng(case.seed + 1000)
    block = result_dry.blocks[0]
    r_i = block.lane_real.astype(np.int64)
    r_q = block.lane_imag.astype(np.int64)
    top = 2 ** 31 - 1
    bottom = -2 ** 31
    loads = {}
    for t in range(model.KEPT):
        loads[t] = [int(rng.integers(-2 ** 20, 2 ** 20)), int(rng.integers(-2 ** 20, 2 ** 20))]

    def clamping(value, share):
        return top - abs(value) // share if value > 0 else bottom + abs(value) // share

    order_i = [int(t) for t in np.argsort(-np.abs(r_i), kind="stable")]
    order_q = [int(t) for t in np.argsort(-np.abs(r_q), kind="stable")]

    # two strongest clamp, the next lands exactly on its limit, the fourth moves away
    for t in order_i[:2]:
        loads[t][0] = clamping(int(r_i[t]), 2)
    exact = order_i[2]
    loads[exact][0] = top - int(r_i[exact]) if r_i[exact] > 0 else bottom - int(r_i[exact])
    away = order_i[3]
    loads[away][0] = bottom + 5 if r_i[away] > 0 else top - 5
    for t in order_q[:2]:
        loads[t][1] = clamping(int(r_q[t]), 3)
    return [(model.cell_number(0, t), i, q) for t, (i, q) in sorted(loads.items())]


def all_cases():
    return [workload(), drift(), rows_n1(2), rows_n1(1), rows_n4(), starts(), last_bin(), saturate()]


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------


def write_hex(path, comment, words, digits):
    lines = [f"// generated by {GENERATOR}: {comment}"]
    lines += [f"{int(word) & ((1 << (4 * digits)) - 1):0{digits}x}" for word in words]
    path.write_text("\n".join(lines) + "\n")


def block_word(block):
    fields = [block.sweep, block.block, block.flags, block.peak_index, block.peak_phase,
              block.phi, block.omega, block.tau]
    word = 0
    for value in fields:
        word = (word << 16) | (int(value) & 0xFFFF)
    return word


def cell_word(cell, i_value, q_value):
    return (cell & 0xFFFF) << 64 | (i_value & 0xFFFFFFFF) << 32 | (q_value & 0xFFFFFFFF)


def make(case, folder):
    adc, ovr, triggers, writes = build(case)
    preloads = case.preloads
    if case.name == "saturate":
        dry = model.run(adc, triggers, writes, preloads=[(model.cell_number(0, t), 0, 0) for t in range(128)], ovr=ovr)
        preloads = saturate_preloads(case, dry)
    result = model.run(adc, triggers, writes, preloads=preloads, ovr=ovr)

    cells = sorted(result.written | {cell for cell, _, _ in preloads})
    folder.mkdir(parents=True, exist_ok=True)
    title = f"case {case.name}, {case.title}"
    meta = [len(adc), len(triggers), len(writes), len(cells), len(result.blocks), len(preloads), WAIT_CYCLES]
    write_hex(folder / "meta.hex", title + "; N S W C B L wait", meta, 8)
    write_hex(folder / "adc.hex", title + "; {ovr, data[13:0]}", [(o << 14) | (a & 0x3FFF) for a, o in zip(adc, ovr)], 4)
    write_hex(folder / "trig.hex", title + "; marked sample indices", triggers, 8)
    write_hex(folder / "regs.hex", title + "; {sweep, address, data}",
              [(s << 40) | (a << 32) | (d & 0xFFFFFFFF) for s, a, d in writes], 12)
    write_hex(folder / "preload.hex", title + "; {cell, I, Q}", [cell_word(c, i, q) for c, i, q in preloads], 20)
    write_hex(folder / "expect.hex", title + "; {cell, I, Q}",
              [cell_word(c, *result.plane[c]) for c in cells], 20)
    write_hex(folder / "blocks.hex", title + "; {sweep, block, flags, m, p', phi, omega, tau}",
              [block_word(b) for b in result.blocks], 32)
    return result, adc, triggers


# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------


def row_figures(result, row, target):
    """Coherent sum at one cell against the peak amplitude of the blocks that fed it."""
    feeding = [b for b in result.blocks if b.accumulate and b.row == row]
    contributions = [complex(int(b.lane_real[target]), int(b.lane_imag[target])) for b in feeding]
    total = complex(*result.plane[model.cell_number(row, target)])
    amplitude = sum(b.peak_magnitude for b in feeding) / len(feeding)
    return {"blocks": len(feeding), "amplitude": amplitude, "sum": abs(total),
            "gain": abs(total) / amplitude,
            "phase": math.degrees(math.atan2(total.imag, total.real)),
            "phases": [math.degrees(math.atan2(c.imag, c.real)) for c in contributions]}


def strongest_target(result, row):
    return max(range(model.KEPT), key=lambda t: abs(complex(*result.plane[model.cell_number(row, t)])))


def report(case, result):
    print(f"{case.name}: blocks {len(result.blocks)}, cells {len(result.written)}, "
          f"done {int(result.done)}, irq {int(result.irq)}, saturated {int(result.saturated)}")
    for b in result.blocks:
        print(f"  sweep {b.sweep} block {b.block:2d} row {b.row:2d} flags {b.flags:04b} k0 {b.kept_start:3d} "
              f"s {b.shift:4d} rho {b.ramp:5d} m {b.peak_index:3d} |X| {b.peak_magnitude:6d} p' {b.peak_phase:5d} "
              f"phi {b.phi:5d} omega {b.omega:5d} tau {b.tau:6d}")


def figures(case, result):
    """Coherent gain of every accumulated row and the window-edge magnitudes."""
    for row in sorted({b.row for b in result.blocks if b.accumulate and b.first_write}):
        target = strongest_target(result, row)
        f = row_figures(result, row, target)
        print(f"  {case.name:12s} row {row:2d} target {target:3d} blocks {f['blocks']:2d} "
              f"amplitude {f['amplitude']:7.0f} sum {f['sum']:9.0f} gain {f['gain']:6.2f} "
              f"phase {f['phase']:6.1f} block phases {' '.join(f'{p:.0f}' for p in f['phases'])}")
    for b in result.blocks:
        def lane_magnitude(t):
            return abs(complex(int(b.lane_real[t]), int(b.lane_imag[t])))

        def bin_magnitude(n):
            return model.cordic_vector(b.x_real[n], b.x_imag[n])[0] if 0 <= n < model.POINTS else 0

        print(f"  {case.name:12s} sweep {b.sweep} block {b.block} k0 {b.kept_start:3d} s {b.shift:3d} "
              f"rho {b.ramp:5d} edge bins {bin_magnitude(b.kept_start - 1):5d} {bin_magnitude(b.kept_start + 128):5d} "
              f"targets 0 1 126 127: {lane_magnitude(0):5.0f} {lane_magnitude(1):5.0f} "
              f"{lane_magnitude(126):5.0f} {lane_magnitude(127):5.0f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("--quiet", action="store_true")
    parser.add_argument("--figures", action="store_true", help="print coherent gains and window edges")
    arguments = parser.parse_args()
    for case in all_cases():
        result, _, _ = make(case, Path(arguments.out) / case.name)
        if arguments.figures:
            figures(case, result)
        elif not arguments.quiet:
            report(case, result)


if __name__ == "__main__":
    main()
