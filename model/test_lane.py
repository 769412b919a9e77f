import cmath
import math

import numpy as np
import pytest

import lane
from lane import Context, Lane, Request

BIN_2_HZ = 2 * lane.BIN_HZ
WIDE_CODE = 0x60
TOLERANCE_HZ = 0.5

# limits stated in the specification's notch chapter
COEFFICIENT_RESOLUTION_HZ = {BIN_2_HZ: 0.01, 1000.0: 0.02}
SEED_PLACEMENT_HZ = {BIN_2_HZ: 0.08, 1000.0: 0.016}
CENTER_ATTENUATION_DB = 40.0
ADAPTED_ATTENUATION_DB = 30.0
NOISE_RMS_LSB = 1.0


def seed_coefficient(frequency):
    return lane.seed_to_coefficient(lane.seed_of_frequency(frequency))


def seed_coefficient_16bit(frequency):
    """The coarse variant: k0 = -cos(w0) in Q1.15, widened to the seed format by zero low bits."""
    k0 = -math.cos(2 * math.pi * frequency / lane.SAMPLE_RATE)
    seed = round(k0 * (1 << 15)) << 8
    return lane.seed_to_coefficient(seed & 0xFFFFFF)


def placement_error(place, frequency):
    exponent, mantissa = place(frequency)
    return abs(lane.frequency_of_coefficient(exponent, mantissa) - frequency)


def check_placement(place, limits, span_hz=3.0, points=61):
    """Worst placement error over frequencies around each target must stay within its limit."""
    for target, limit in limits.items():
        worst = max(placement_error(place, f) for f in np.linspace(target - span_hz, target + span_hz, points))
        assert worst <= limit, f"placement at {target:.1f} Hz is off by up to {worst:.3f} Hz (limit {limit} Hz)"


def tone(frequency, amplitude, count, phase=0.3):
    step = 2 * math.pi * frequency / lane.SAMPLE_RATE
    return [int(round(amplitude * math.cos(step * n + phase))) for n in range(count)]


def run_section(samples, context, code, step_shift=0, adapt=0):
    """One section over a sample list; returns outputs (signal grid) and the coefficient after each sample."""
    b = lane.bandwidth_code_to_b(code)
    dither = lane.DITHER_RESET
    outputs = []
    frequencies = []
    for sample in samples:
        y, context = lane.section_pass(lane.input_to_signal(sample), context, b, step_shift, adapt, dither)
        if adapt:
            dither = lane.dither_next(dither)
        outputs.append(y / (1 << lane.FRACTION_BITS))
        frequencies.append(context.frequency)
    return np.array(outputs), np.array(frequencies)


def attenuation_db(samples, outputs, start):
    return 20 * math.log10(np.std(samples[start:]) / max(np.std(outputs[start:]), 1e-9))


def center_attenuation(place, frequency, code=WIDE_CODE, count=12000):
    exponent, mantissa = place(frequency)
    samples = tone(frequency, 8000, count)
    outputs, _ = run_section(samples, Context(exponent, mantissa, 0, 0), code)
    return attenuation_db(np.array(samples, float), outputs, count - 4000)


def float_notch(samples, c, b):
    """The same lattice in floating point: inner stage of the previous sample, then the outer stage."""
    d = 0.0
    u0 = 0.0
    outputs = []
    for x in samples:
        u0 = u0 + c * d
        s = x + u0 - d
        q = b * s
        outputs.append(s - q / 2)
        d = q + d - 2 * u0
    return np.array(outputs)


def notch_response(frequency, c, b):
    """|H| of (1 + A(z))/2 with A the second-order allpass of k0 = c - 1 and k1 = 1 - b."""
    k0 = c - 1.0
    k1 = 1.0 - b
    z1 = cmath.exp(-2j * math.pi * frequency / lane.SAMPLE_RATE)
    numerator = k1 + k0 * (1 + k1) * z1 + z1 * z1
    denominator = 1 + k0 * (1 + k1) * z1 + k1 * z1 * z1
    return abs((1 + numerator / denominator) / 2)


def test_coefficient_resolution_at_bin_2_and_1khz():
    for frequency, limit in COEFFICIENT_RESOLUTION_HZ.items():
        exponent, mantissa = lane.coefficient_of_frequency(frequency)
        step = lane.frequency_of_coefficient(exponent, mantissa + 1) - lane.frequency_of_coefficient(exponent, mantissa)
        assert 0 < step <= limit


def test_seed_places_notch_within_stated_error():
    check_placement(seed_coefficient, SEED_PLACEMENT_HZ)


def test_placement_check_rejects_16bit_k0():
    # a plain Q1.15 k0 is tens of hertz off at bin 2, so the same check must fail on it
    with pytest.raises(AssertionError):
        check_placement(seed_coefficient_16bit, SEED_PLACEMENT_HZ)
    assert placement_error(seed_coefficient_16bit, 200.0) > 10.0


def test_center_attenuation_at_bin_2_and_1khz():
    for frequency in (BIN_2_HZ, 1000.0):
        assert center_attenuation(seed_coefficient, frequency) >= CENTER_ATTENUATION_DB


def test_center_attenuation_check_fails_with_16bit_k0():
    assert center_attenuation(seed_coefficient_16bit, 200.0) < CENTER_ATTENUATION_DB


@pytest.mark.parametrize("seed_hz, tone_hz", [(BIN_2_HZ, BIN_2_HZ + 2.7), (1000.0, 996.0)])
def test_adaptation_converges_and_holds(seed_hz, tone_hz):
    count = 30000
    samples = tone(tone_hz, 4000, count)
    outputs, frequencies = run_section(samples, lane.seed_context(lane.seed_of_frequency(seed_hz)), WIDE_CODE, 11, 1)
    error = np.abs(frequencies - tone_hz)
    outside = np.nonzero(error > TOLERANCE_HZ)[0]
    settled = outside[-1] + 1 if len(outside) else 0
    assert settled < count // 2, f"still {error[-1]:.2f} Hz off after {count} samples"
    assert attenuation_db(np.array(samples, float), outputs, count // 2) >= ADAPTED_ATTENUATION_DB


def test_adaptation_off_keeps_coefficient():
    context = lane.seed_context(lane.seed_of_frequency(1000.0))
    _, frequencies = run_section(tone(1003.0, 4000, 2000), context, WIDE_CODE, 6, 0)
    assert np.all(frequencies == context.frequency)


def test_matches_transfer_function_and_float_lattice():
    exponent, mantissa = lane.coefficient_of_frequency(1000.0)
    context = Context(exponent, mantissa, 0, 0)
    c = context.c
    b = lane.bandwidth_code_to_b(WIDE_CODE) * 2.0**-lane.B_FRACTION_BITS
    for frequency in (700.0, 985.0, 1400.0):
        samples = tone(frequency, 8000, 8000)
        outputs, _ = run_section(samples, context, WIDE_CODE)
        reference = float_notch(samples, c, b)
        assert np.sqrt(np.mean((outputs - reference) ** 2)) < NOISE_RMS_LSB
        gain = np.std(reference[4000:]) / np.std(samples[4000:])
        assert gain == pytest.approx(notch_response(frequency, c, b), rel=0.01)


def test_seed_conversion_and_range():
    assert lane.seed_to_coefficient(0x800000) == (lane.EXPONENT_MAX, lane.MANTISSA_MIN)
    assert lane.seed_to_coefficient(0x000000) == (lane.EXPONENT_MIN, lane.MANTISSA_MAX)
    assert lane.seed_to_coefficient(0xA00000) == (1, 0x8000)
    # bin 2: c = 1 - cos(2 pi 2/1024) = 632 * 2^-23 after rounding, so X = 23 - 10 and M = 632 << 6
    assert lane.seed_to_coefficient(lane.seed_of_frequency(BIN_2_HZ)) == (13, 632 << 6)
    for bin_index in (1, 2, 10, 64, 126, 128):
        exponent, _ = seed_coefficient(bin_index * lane.BIN_HZ)
        assert lane.EXPONENT_MIN <= exponent <= lane.EXPONENT_MAX


def test_bandwidth_codes():
    assert lane.bandwidth_hz(0x00) == pytest.approx(0.49, abs=0.01)
    assert lane.bandwidth_hz(0x40) == pytest.approx(7.8, abs=0.1)
    assert lane.bandwidth_hz(0x80) == pytest.approx(124.8, abs=0.2)
    assert lane.bandwidth_code_to_b(0xAF) == 31 << 10
    assert lane.bandwidth_code_to_b(0xB0) == lane.B_MAX
    assert lane.bandwidth_code_to_b(0xFF) == lane.B_MAX
    widths = [lane.bandwidth_hz(code) for code in range(0xB0)]
    assert all(later > earlier for earlier, later in zip(widths, widths[1:]))


def test_context_words_round_trip():
    context = Context(13, 0xB123, -(1 << 22), (1 << 21) - 1)
    word_a, word_b = context.words()
    assert word_a >> 28 == 13
    assert Context.unpack((word_a << 32) | word_b) == context
    assert Context().words() == (0, 0)


def test_lane_clear_passes_input_unchanged():
    lanes = Lane(8)
    samples = [1000 * slot - 3000 for slot in range(8)]
    outputs = lanes.tick(samples, 0b10110111, 0xFF, [WIDE_CODE] * 8, [6] * 8)
    assert outputs == [sample if (0b10110111 >> slot) & 1 else None for slot, sample in enumerate(samples)]


def test_seed_retire_and_dither_order():
    lanes = Lane(8)
    writes = []
    lanes.apply(Request(3, 5, 0, lane.seed_of_frequency(1000.0)))
    lanes.apply(Request(3, 6, 0, lane.seed_of_frequency(2000.0)))
    lanes.apply(Request(3, 6, 1))
    lanes.tick([500] * 8, 0xFF, 0b1000, [WIDE_CODE] * 8, [6] * 8, writes)
    assert [write.address for write in writes] == [3 * 8 + 5]
    assert lanes.dither == lane.dither_next(lane.DITHER_RESET)

    # adaptation off on that slot: the dither register stays
    lanes.tick([500] * 8, 0xFF, 0b0000, [WIDE_CODE] * 8, [6] * 8)
    assert lanes.dither == lane.dither_next(lane.DITHER_RESET)
    lanes.clear()
    assert lanes.pass_through[3][5] == 1
    assert lanes.contexts[29] == Context()
