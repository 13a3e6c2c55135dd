# -----------------------------------------------------------------------------
# test_model.py : self-checks of the reference model and case generator
# -----------------------------------------------------------------------------
import filecmp
import math
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import badlands_model as model  # noqa: E402
import make_cases  # noqa: E402

GAIN = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(model.ITERATIONS))
REPOSITORY = Path(__file__).resolve().parent.parent

# bounds of the quantized units against floating point
ROTATE_ERROR = 32           # LSB on x14, y14 at any input of 18-bit range
VECTOR_MAGNITUDE_ERROR = 12 # LSB
VECTOR_PHASE_ERROR = 28     # angle units, for magnitudes above 1000
TRANSFORM_ERROR = 12.0      # LSB of X against numpy.fft / 512


def turns_to_radians(value):
    return 2 * math.pi * np.asarray(value, dtype=np.float64) / 65536


def run_case(case):
    adc, ovr, triggers, writes = make_cases.build(case)
    return model.run(adc, triggers, writes, preloads=case.preloads, ovr=ovr)


@pytest.fixture(scope="module")
def drift_result():
    return run_case(make_cases.drift())


@pytest.fixture(scope="module")
def starts_result():
    return run_case(make_cases.starts())


@pytest.fixture(scope="module")
def rows_n1_result():
    return run_case(make_cases.rows_n1(2))


# -----------------------------------------------------------------------------
# CORDIC
# -----------------------------------------------------------------------------


def test_atan_table_matches_specification():
    assert model.ATAN == [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]


def test_rotation_against_math():
    rng = np.random.default_rng(1)
    x = rng.integers(-32768, 32768, 50000)
    y = rng.integers(-32768, 32768, 50000)
    rotation = rng.integers(0, 65536, 50000)
    x14, y14 = model.cordic_rotate(x, y, rotation)
    angle = turns_to_radians(rotation)
    expect_x = GAIN * (x * np.cos(angle) - y * np.sin(angle))
    expect_y = GAIN * (x * np.sin(angle) + y * np.cos(angle))
    assert np.max(np.abs(x14 - expect_x)) <= ROTATE_ERROR
    assert np.max(np.abs(y14 - expect_y)) <= ROTATE_ERROR


def test_rotation_corners_stay_inside_18_bits():
    rotation = np.arange(65536)
    for x, y in [(-32768, -32768), (32767, 32767), (-32768, 32767)]:
        x14, y14 = model.cordic_rotate(np.full(65536, x), np.full(65536, y), rotation)
        angle = turns_to_radians(rotation)
        assert np.max(np.abs(x14 - GAIN * (x * np.cos(angle) - y * np.sin(angle)))) <= ROTATE_ERROR
        assert np.max(np.abs(x14)) < 2 ** 17 and np.max(np.abs(y14)) < 2 ** 17


def test_vectoring_against_math():
    rng = np.random.default_rng(2)
    x = rng.integers(-32768, 32768, 50000)
    y = rng.integers(-32768, 32768, 50000)
    magnitude, phase = model.cordic_vector(x, y)
    radius = np.hypot(x, y)
    assert np.max(np.abs(magnitude - GAIN * radius)) <= VECTOR_MAGNITUDE_ERROR
    error = (phase - np.arctan2(y, x) * 65536 / (2 * math.pi) + 32768) % 65536 - 32768
    assert np.max(np.abs(error[radius > 1000])) <= VECTOR_PHASE_ERROR
    assert np.max(magnitude) <= 76324


def test_dechirp_rotates_by_the_accumulator():
    samples = np.full(4096, 5000)
    i_value, q_value = model.dechirp(samples, 0x3E000000, 0x0C00)
    theta = model.chirp_phase(4096, 0x3E000000, 0x0C00)
    expected = GAIN * 5000 * 4 / 2 * np.exp(-1j * 2 * math.pi * (theta >> np.uint64(16)).astype(np.float64) / 65536)
    assert np.max(np.abs((i_value + 1j * q_value) - expected)) <= ROTATE_ERROR / 2 + 1


def test_chirp_phase_recurrence():
    start, rate = 0x12345678, 0xFFFFF123
    theta, delta = 0, start
    expected = []
    for _ in range(3000):
        expected.append(theta)
        theta = (theta + delta) & 0xFFFFFFFF
        delta = (delta + rate) & 0xFFFFFFFF
    assert [int(t) for t in model.chirp_phase(3000, start, rate)] == expected


# -----------------------------------------------------------------------------
# Decimator
# -----------------------------------------------------------------------------


def direct_form_cic(u):
    """FIR form of the same filter: four boxcars of length 4, every fourth output."""
    response = np.array([1])
    for _ in range(4):
        response = np.convolve(response, np.ones(4, dtype=np.int64))
    full = np.convolve(np.asarray(u, dtype=np.int64), response)[:len(u)]
    return full[3::4] >> 8


def test_cic_against_direct_form():
    rng = np.random.default_rng(3)
    u = rng.integers(-26981, 26982, 8192)
    assert np.array_equal(model.cic(u), direct_form_cic(u))


def test_cic_full_scale_step_wraps_correctly():
    u = np.concatenate((np.full(400, 26981), np.full(400, -26981)))
    assert np.array_equal(model.cic(u), direct_form_cic(u))
    assert np.max(np.abs(model.cic(u))) < 32768


def test_cic_reference_detects_a_missing_stage():
    rng = np.random.default_rng(4)
    u = rng.integers(-20000, 20000, 1024)
    value = np.asarray(u, dtype=np.int64)
    for _ in range(3):
        value = np.cumsum(value)
    value = value[3::4]
    for _ in range(3):
        value = value - np.concatenate(([0], value[:-1]))
    assert not np.array_equal(value >> 8, direct_form_cic(u))


# -----------------------------------------------------------------------------
# Transform
# -----------------------------------------------------------------------------


def transform_error(twiddle_imag, real, imag):
    saved = model.TWIDDLE_IMAG
    model.TWIDDLE_IMAG = twiddle_imag
    try:
        x_real, x_imag = model.fft512(real, imag)
    finally:
        model.TWIDDLE_IMAG = saved
    reference = np.fft.fft(np.asarray(real) + 1j * np.asarray(imag)) / model.POINTS
    return np.max(np.abs((x_real + 1j * x_imag) - reference))


def random_block(seed, amplitude):
    rng = np.random.default_rng(seed)
    return rng.integers(-amplitude, amplitude, 512), rng.integers(-amplitude, amplitude, 512)


@pytest.mark.parametrize("seed", range(5))
def test_transform_against_numpy(seed):
    real, imag = random_block(seed, 16000)
    assert transform_error(model.TWIDDLE_IMAG, real, imag) <= TRANSFORM_ERROR


def test_transform_of_tones_against_numpy():
    n = np.arange(512)
    for bin_position in (0, 1, 37.5, 255, 256, 300.25, 511):
        tone = 20000 * np.exp(2j * math.pi * bin_position * n / 512)
        real, imag = np.rint(tone.real).astype(np.int64), np.rint(tone.imag).astype(np.int64)
        assert transform_error(model.TWIDDLE_IMAG, real, imag) <= TRANSFORM_ERROR


def test_transform_check_detects_a_wrong_twiddle_sign():
    real, imag = random_block(7, 16000)
    assert transform_error(-model.TWIDDLE_IMAG, real, imag) > 100 * TRANSFORM_ERROR


def test_twiddles_are_clear_of_rounding_ties():
    for w in range(256):
        for value in (32767 * math.cos(2 * math.pi * w / 512), -32767 * math.sin(2 * math.pi * w / 512)):
            assert abs(value % 1 - 0.5) > 1e-3


def test_butterfly_operands_differ_in_one_bit_and_parity():
    for stage in range(1, 10):
        a, b, w = model.pass_addresses(stage)
        assert sorted(np.concatenate((a, b))) == list(range(512))
        for left, right in zip(a, b):
            assert bin(int(left) ^ int(right)).count("1") == 1
            assert model.ram_location(int(left))[0] != model.ram_location(int(right))[0]


def test_butterfly_saturates():
    w_real, w_imag = model.TWIDDLE_REAL[64], model.TWIDDLE_IMAG[64]
    assert model.butterfly(32767, 0, 32767, 32767, w_real, w_imag)[0] == 32767
    assert model.butterfly(-32768, 0, 32767, 32767, w_real, w_imag)[2] == -32768
    assert model.butterfly(32767, 0, 32767, 0, 32767, 0)[0] == 32766


# -----------------------------------------------------------------------------
# Estimator and lanes
# -----------------------------------------------------------------------------


def test_emission_order_and_first_strict_peak():
    assert model.emission_order(200)[:3] == [256, 257, 258]
    assert model.emission_order(200)[-1] == 255
    x_real = np.zeros(512, dtype=np.int64)
    x_imag = np.zeros(512, dtype=np.int64)
    x_real[[210, 300]] = 1000
    estimate = model.estimator(x_real, x_imag, 200, 0, 0)
    assert estimate.index == 100       # bin 300 is emitted by butterfly 44, before bin 210


def test_lane_incremental_ramp_reloads_at_the_wrap():
    shift, ramp = 10, 256
    exact = [(ramp * t) & 0xFFFF for t in range(128)]
    for lane_number in (0, 1):
        targets = [t for t in model.issue_order(shift) if t % 2 == lane_number]
        value = (ramp * targets[0]) & 0xFFFF
        reloaded, free_running = [], []
        running = value
        for index, t in enumerate(targets):
            if index > 0 and t < targets[index - 1]:
                value = (ramp * t) & 0xFFFF
            reloaded.append(value)
            free_running.append(running)
            value = (value + 2 * ramp) & 0xFFFF
            running = (running + 2 * ramp) & 0xFFFF
        assert reloaded == [exact[t] for t in targets]
        assert free_running != [exact[t] for t in targets]


def test_lane_sources_outside_the_buffer_add_zero():
    x_real = np.full(512, 1000, dtype=np.int64)
    x_imag = np.zeros(512, dtype=np.int64)
    lane_real, lane_imag = model.lane(x_real, x_imag, 383, -10, 0, 0)
    assert np.all(lane_real[118:] [1:] == 0) and lane_real[118] != 0
    lane_real, _ = model.lane(x_real, x_imag, 1, 10, 0, 0)
    assert np.all(lane_real[:9] == 0) and lane_real[9] != 0


def test_shift_and_ramp_from_tau():
    assert model.shift_ramp(128, -512) == (-1, 256)
    assert model.shift_ramp(-2688, -512) == (10, 256)
    assert model.shift_ramp(-129, 0)[0] == 1 and model.shift_ramp(-128, 0)[0] == 0


# -----------------------------------------------------------------------------
# Loop behaviour on the cases
# -----------------------------------------------------------------------------


def lane_phase(block, target):
    return math.degrees(math.atan2(int(block.lane_imag[target]), int(block.lane_real[target])))


def test_ramp_removed_before_phase_error(drift_result):
    sweep2 = [b for b in drift_result.blocks if b.sweep == 2 and b.block == 0][0]
    assert (sweep2.shift, sweep2.ramp, sweep2.peak_index + sweep2.shift) == (-1, 256, 64)
    for block in drift_result.blocks:
        if block.block == 0:
            assert abs(lane_phase(block, block.peak_index + block.shift)) < 1.0


def test_phase_error_without_ramp_removal_is_detected(monkeypatch):
    original = model.estimator

    def raw_phase(*arguments):
        estimate = original(*arguments)
        estimate.phase = estimate.raw_phase
        return estimate

    monkeypatch.setattr(model, "estimator", raw_phase)
    result = run_case(make_cases.drift())
    block = [b for b in result.blocks if b.sweep == 2 and b.block == 0][0]
    assert abs(lane_phase(block, 64) + 90) < 2.0


def test_tau_from_reference_row_only_and_held(starts_result):
    blocks = starts_result.blocks
    assert [b.reference for b in blocks] == [False, True] * 3
    assert blocks[2].tau == 0 and blocks[3].tau == -2688
    for sweep in range(3):
        descriptors = {(b.shift, b.ramp) for b in blocks if b.sweep == sweep}
        assert len(descriptors) == 1
    assert (blocks[4].shift, blocks[4].ramp) == (10, 256)
    assert blocks[5].tau != blocks[4].tau and blocks[5].shift == 10


def test_descriptor_kept_across_the_next_trigger(starts_result):
    assert [b.kept_start for b in starts_result.blocks] == [1, 1, 129, 129, 383, 383]


def test_partly_filled_block_is_discarded(drift_result):
    assert [(b.sweep, b.block) for b in drift_result.blocks] == [(s, b) for s in range(4) for b in range(3)]


def test_phi_loaded_in_block_zero(rows_n1_result):
    for block in rows_n1_result.blocks:
        if block.block == 0:
            assert block.phi == block.peak_phase
    row0_sweep1 = [b for b in rows_n1_result.blocks if b.sweep == 1 and b.row == 0]
    assert all(abs(lane_phase(b, 17)) < 5.0 for b in row0_sweep1)


def test_missing_phi_load_is_detected(monkeypatch):
    original = model.TrackingLoop.step

    def predicted(self, index, phase, first_block, reference, sweep0, kp, ki, kt):
        original(self, index, phase, first_block and sweep0, reference, sweep0, kp, ki, kt)

    monkeypatch.setattr(model.TrackingLoop, "step", predicted)
    result = run_case(make_cases.rows_n1(2))
    block = [b for b in result.blocks if b.sweep == 1 and b.block == 0][0]
    assert abs(lane_phase(block, 17)) > 20.0


# -----------------------------------------------------------------------------
# Coherent gain and rows
# -----------------------------------------------------------------------------


def test_drift_integrates_coherently(drift_result):
    figures = make_cases.row_figures(drift_result, 0, 64)
    assert figures["gain"] > 2.9
    assert abs(figures["phase"]) < 1.0


def test_rows_n4_integrates_sixteen_blocks():
    result = run_case(make_cases.rows_n4())
    figures = make_cases.row_figures(result, 0, 100)
    assert figures["blocks"] == 16 and figures["gain"] > 15.5


def test_first_write_rule_row_shift_one():
    result = run_case(make_cases.rows_n1(1))
    assert [b.first_write for b in result.blocks] == [True, False, True, False]
    for row in (0, 1):
        pair = [b for b in result.blocks if b.row == row]
        for t in range(128):
            expected = (int(pair[0].lane_real[t] + pair[1].lane_real[t]), int(pair[0].lane_imag[t] + pair[1].lane_imag[t]))
            assert result.plane[model.cell_number(row, t)] == expected


def test_saturation_clamps():
    case = make_cases.saturate()
    adc, ovr, triggers, writes = make_cases.build(case)
    dry = model.run(adc, triggers, writes, preloads=[(t, 0, 0) for t in range(128)], ovr=ovr)
    result = model.run(adc, triggers, writes, preloads=make_cases.saturate_preloads(case, dry), ovr=ovr)
    values = [v for pair in result.plane.values() for v in pair]
    assert result.saturated
    assert 2 ** 31 - 1 in values and -2 ** 31 in values


# -----------------------------------------------------------------------------
# Generator
# -----------------------------------------------------------------------------


def test_generator_is_deterministic_and_matches_committed_cases(tmp_path):
    first, second = tmp_path / "first", tmp_path / "second"
    for folder in (first, second):
        for case in make_cases.all_cases():
            make_cases.make(case, folder / case.name)
    committed = REPOSITORY / "tests" / "cases"
    for case in make_cases.all_cases():
        for name in ("meta", "adc", "trig", "regs", "preload", "expect", "blocks"):
            produced = first / case.name / f"{name}.hex"
            assert filecmp.cmp(produced, second / case.name / f"{name}.hex", shallow=False)
            lines = produced.read_text().splitlines()
            assert lines[0].startswith("// generated by model/make_cases.py")
            assert filecmp.cmp(produced, committed / case.name / f"{name}.hex", shallow=False), produced


def test_case_files_are_consistent(tmp_path):
    widths = {"adc": 4, "trig": 8, "regs": 12, "preload": 20, "expect": 20, "blocks": 32}
    for case in make_cases.all_cases():
        folder = tmp_path / case.name
        make_cases.make(case, folder)
        words = {name: [line for line in (folder / f"{name}.hex").read_text().splitlines()[1:]]
                 for name in ["meta"] + list(widths)}
        meta = [int(word, 16) for word in words["meta"]]
        counts = dict(zip(["adc", "trig", "regs", "expect", "blocks", "preload"], meta[:6]))
        for name, count in counts.items():
            assert len(words[name]) == count, (case.name, name)
            assert all(len(word) == widths[name] for word in words[name])
        triggers = [int(word, 16) for word in words["trig"]]
        assert triggers == sorted(triggers) and 20 <= triggers[0] <= 50
        assert triggers[-1] < meta[0]
        cells = [int(word[:4], 16) for word in words["expect"]]
        assert cells == sorted(set(cells))


# -----------------------------------------------------------------------------
# Window edges
# -----------------------------------------------------------------------------


def lane_magnitude(block, target):
    return abs(complex(int(block.lane_real[target]), int(block.lane_imag[target])))


def test_negative_shift_at_both_ends(drift_result):
    sweep2 = [b for b in drift_result.blocks if b.sweep == 2][0]
    sweep3 = [b for b in drift_result.blocks if b.sweep == 3][0]
    first = model.issue_order(sweep2.shift)[0]
    assert sweep2.kept_start + first - sweep2.shift == 511
    assert lane_magnitude(sweep2, 127) > 1000      # echo above the window enters at the top
    assert lane_magnitude(sweep2, 0) > 1000        # kept bin 1 moves down to target 0
    assert sweep3.kept_start == 384 and sweep3.shift == -1
    assert int(sweep3.lane_real[127]) == 0 and int(sweep3.lane_imag[127]) == 0
    assert lane_magnitude(sweep3, 0) < 50          # kept bin 0 is dropped, not wrapped


def test_positive_shift_and_outside_echoes(starts_result):
    sweep0 = starts_result.blocks[1]
    for edge in (0, 129):
        assert model.cordic_vector(sweep0.x_real[edge], sweep0.x_imag[edge])[0] > 1500
    assert lane_magnitude(sweep0, 0) < 50 and lane_magnitude(sweep0, 127) < 50
    sweep2 = starts_result.blocks[5]
    assert (sweep2.kept_start, sweep2.shift) == (383, 10)
    assert lane_magnitude(sweep2, 9) > 1500         # bin 382, below the window, enters at target 9
    assert max(lane_magnitude(sweep2, t) for t in range(9)) < 50   # kept bin 122 (505) does not wrap


# -----------------------------------------------------------------------------
# Scalar forms of the units, written from the text line by line
# -----------------------------------------------------------------------------


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def scalar_rotate(x, y, rotation):
    z = signed(rotation, 16)
    if z > 16384 or z < -16384:
        x, y = -x, -y
        z = signed(rotation + 32768, 16)
    for i in range(14):
        d = 1 if z >= 0 else -1
        x, y, z = x - d * (y >> i), y + d * (x >> i), z - d * model.ATAN[i]
    return x, y


def scalar_vector(x, y):
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i in range(14):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + model.ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - model.ATAN[i]
    return x, z & 0xFFFF


def scalar_dechirp(samples, chirp_start, chirp_rate):
    theta, delta, result = 0, chirp_start, []
    for data in samples:
        x, y = scalar_rotate(data << 2, 0, -(theta >> 16))
        result.append((x >> 1, y >> 1))
        theta = (theta + delta) & 0xFFFFFFFF
        delta = (delta + chirp_rate) & 0xFFFFFFFF
    return result


def scalar_fft(real, imag):
    memory = [(0, 0)] * 512
    for i in range(512):
        memory[model.bitrev9(i)] = (int(real[i]), int(imag[i]))
    for stage in range(1, 10):
        half = 1 << (stage - 1)
        for j in range(256):
            a = 2 * half * (j >> (stage - 1)) + j % half
            b = a + half
            w = (j % half) << (9 - stage)
            w_real = math.floor(32767 * math.cos(2 * math.pi * w / 512) + 0.5)
            w_imag = math.floor(-32767 * math.sin(2 * math.pi * w / 512) + 0.5)
            (a_real, a_imag), (b_real, b_imag) = memory[a], memory[b]
            t_real = (b_real * w_real - b_imag * w_imag) >> 15
            t_imag = (b_real * w_imag + b_imag * w_real) >> 15
            memory[a] = (max(min((a_real + t_real) >> 1, 32767), -32768), max(min((a_imag + t_imag) >> 1, 32767), -32768))
            memory[b] = (max(min((a_real - t_real) >> 1, 32767), -32768), max(min((a_imag - t_imag) >> 1, 32767), -32768))
    return memory


def test_array_units_equal_their_scalar_forms():
    rng = np.random.default_rng(9)
    x = rng.integers(-32768, 32768, 3000)
    y = rng.integers(-32768, 32768, 3000)
    rotation = rng.integers(0, 65536, 3000)
    x14, y14 = model.cordic_rotate(x, y, rotation)
    magnitude, phase = model.cordic_vector(x, y)
    for n in range(3000):
        assert scalar_rotate(int(x[n]), int(y[n]), int(rotation[n])) == (int(x14[n]), int(y14[n]))
        assert scalar_vector(int(x[n]), int(y[n])) == (int(magnitude[n]), int(phase[n]))

    samples = rng.integers(-8192, 8192, 3000)
    i_value, q_value = model.dechirp(samples, 0x3E000123, 0xFFFFF400)
    assert scalar_dechirp([int(s) for s in samples], 0x3E000123, 0xFFFFF400) == list(zip(i_value.tolist(), q_value.tolist()))

    real, imag = random_block(10, 30000)
    x_real, x_imag = model.fft512(real, imag)
    assert scalar_fft(real, imag) == list(zip(x_real.tolist(), x_imag.tolist()))


def test_status_after_resets():
    sticky = (model.STATUS_DONE | model.STATUS_SATURATED | model.STATUS_OVERRANGE
              | model.STATUS_PACKET_ERROR)
    everything = sticky | model.STATUS_ARMED | model.STATUS_RUNNING | model.STATUS_ADC_OVERFLOW
    assert model.status_after_reset(everything, ["link"]) == everything
    assert model.status_after_reset(everything, ["adc"]) == everything & ~model.STATUS_ADC_OVERFLOW
    assert model.status_after_reset(everything, ["datapath"]) == (
        everything & ~(model.STATUS_ARMED | model.STATUS_RUNNING))
    assert model.status_after_reset(everything, ["adc", "datapath", "link"]) == sticky
    assert model.status_after_reset(everything, ["adc", "datapath", "link"], test_mode=True) == everything
    assert model.status_after_reset(everything, ["rst_n"], test_mode=True) == 0


def test_position_after_trigger(drift_result):
    later = [block for block in drift_result.blocks if block.sweep == 1]
    assert later, "the drift case has a second sweep"
    last_of_sweep0 = [block.block for block in drift_result.blocks if block.sweep == 0][-1]
    assert model.position_after_trigger(drift_result, 1) == (last_of_sweep0 << 16) | 1
    with pytest.raises(ValueError):
        model.position_after_trigger(drift_result, 0)

