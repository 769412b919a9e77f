import math

import numpy as np
import pytest

import fft
import power

BIN_ERROR_LIMIT = 24
RMS_ERROR_LIMIT = 6
MITCHELL_LIMIT = 90


def frame_of(values):
    return [int(value) for value in values]


def tone(amplitude, frequency_bins, phase=0.0):
    n = np.arange(fft.FRAME_SAMPLES)
    return frame_of(np.round(amplitude * np.cos(2 * np.pi * frequency_bins * n / fft.FRAME_SAMPLES + phase)))


def assert_close_to_reference(samples, result):
    """Bins times 2^exponent against numpy's real FFT, in units of 2^exponent."""
    reference = np.fft.rfft(np.array(samples, dtype=float))[: fft.BINS]
    error = np.abs(np.array(fft.scaled_bins(result)) - reference) / float(1 << result.exponent)
    assert error.max() <= BIN_ERROR_LIMIT, f"worst bin error {error.max():.2f} x 2^E"
    assert math.sqrt(float(np.mean(error**2))) <= RMS_ERROR_LIMIT, "rms bin error too large"


def test_cos_table():
    assert fft.COS[0] == 32768
    assert fft.COS[128] == 23170
    assert fft.COS[256] == 0
    assert all(0 <= value < (1 << 16) for value in fft.COS)
    assert all(fft.COS[k] >= fft.COS[k + 1] for k in range(256))


def test_butterfly_pairs_sit_in_opposite_banks():
    places = {(fft.bank_of(address), fft.row_of(address)) for address in range(fft.POINTS)}
    assert len(places) == fft.POINTS
    for stage in range(fft.STAGES):
        pairs = set()
        for index in range(fft.BUTTERFLIES):
            top, bottom, twiddle = fft.butterfly_schedule(stage, index)
            assert fft.bank_of(top) != fft.bank_of(bottom)
            assert twiddle % 2 == 0 and 0 <= twiddle < 512
            pairs.update((top, bottom))
        assert len(pairs) == fft.POINTS


def test_matches_numpy_fft():
    generator = np.random.default_rng(11)
    n = np.arange(fft.FRAME_SAMPLES)
    frames = [
        frame_of(generator.integers(-32768, 32768, fft.FRAME_SAMPLES)),
        frame_of(generator.integers(-40, 41, fft.FRAME_SAMPLES)),
        tone(32767, 37),
        tone(12000, 20.3, 0.7),
        frame_of(np.clip(np.round(9000 * np.sin(2 * np.pi * 5.5 * n / 1024) + generator.normal(0, 900, 1024)), -32768, 32767)),
    ]
    for samples in frames:
        assert_close_to_reference(samples, fft.fft_frame(samples))


def test_reference_check_catches_a_wrong_split_factor(monkeypatch):
    samples = tone(12000, 20.3, 0.7)
    monkeypatch.setattr(fft, "split_twiddle", lambda k: (fft.COS[256 - k], -fft.COS[k]))
    with pytest.raises(AssertionError):
        assert_close_to_reference(samples, fft.fft_frame(samples))


def test_capture_rejects_a_sample_outside_16_bits():
    samples = [0] * fft.FRAME_SAMPLES
    samples[100] = 40000
    with pytest.raises(ValueError):
        fft.capture_words(samples)


def test_capture_packs_two_samples_a_word():
    samples = list(range(-512, 512))
    words = fft.capture_words(samples)
    assert fft.unpack_word(words[0]) == (-512, -511)
    assert fft.unpack_word(words[511]) == (510, 511)


@pytest.mark.parametrize("bin_index", [2, 37, 100, 126])
def test_tone_lands_in_its_bin(bin_index):
    result = fft.fft_frame(tone(20000, bin_index, 0.4))
    magnitudes = [abs(complex(re, im)) for re, im in zip(result.re, result.im)]
    assert int(np.argmax(magnitudes)) == bin_index
    levels = [power.power_level(re, im, result.exponent) for re, im in zip(result.re, result.im)]
    assert int(np.argmax(levels)) == bin_index
    expected = 1024 * math.log2((20000 * 512) ** 2)
    assert abs(levels[bin_index] - expected) <= MITCHELL_LIMIT + 16


def test_block_exponent_on_full_scale_input():
    result = fft.fft_frame([-32768] * fft.FRAME_SAMPLES)
    assert result.exponent == 11
    assert (result.re[0], result.im[0]) == (-16384, 0)
    assert all(re == 0 and im == 0 for re, im in zip(result.re[1:], result.im[1:]))

    result = fft.fft_frame(tone(32767, 37))
    assert result.exponent == 11
    assert result.shifts[0] == 2

    generator = np.random.default_rng(3)
    for _ in range(4):
        signs = generator.integers(0, 2, fft.FRAME_SAMPLES)
        samples = frame_of(np.where(signs == 1, 32767, -32768))
        result = fft.fft_frame(samples)
        assert max(max(map(abs, result.re)), max(map(abs, result.im))) < (1 << 15)


def test_block_exponent_on_small_input():
    generator = np.random.default_rng(5)
    samples = frame_of(generator.integers(-7, 8, fft.FRAME_SAMPLES))
    result = fft.fft_frame(samples)
    assert result.exponent == 0
    assert result.shifts == [0] * 10
    assert_close_to_reference(samples, result)

    exponents = [fft.fft_frame(tone(amplitude, 9)).exponent for amplitude in (100, 200, 400, 800, 1600, 3200)]
    assert exponents == sorted(exponents)
    assert exponents[-1] > exponents[0]


def test_power_level_values():
    assert power.power_level(0, 0, 5) == 0
    assert power.power_level(1, 0, 0) == 0
    assert power.power_level(16384, 0, 11) == 50 * 1024
    assert power.power_level(3, 0, 0) == 3 * 1024 + 128
    assert power.power_level(19000, 19000, 20) == power.LEVEL_MAX
    generator = np.random.default_rng(9)
    for _ in range(500):
        re, im = (int(value) for value in generator.integers(-20000, 20001, 2))
        exponent = int(generator.integers(0, 12))
        if re == 0 and im == 0:
            continue
        exact = 1024 * (math.log2(re * re + im * im) + 2 * exponent)
        assert exact - MITCHELL_LIMIT <= power.power_level(re, im, exponent) <= exact


def test_average_step_and_shift_range():
    assert power.effective_shift(0) == 1
    assert power.effective_shift(9) == 8
    assert power.average(0, 1000, 3) == 125
    assert power.average(1000, 0, 3) == 875
    assert power.average(100, 101, 1) == 101
    assert power.average(101, 100, 1) == 101


def test_averaging_converges():
    buffers = power.PowerBuffers()
    result = fft.fft_frame(tone(15000, 44, 1.1))
    levels = [power.power_level(re, im, result.exponent) for re, im in zip(result.re, result.im)]
    previous = [0] * fft.BINS
    for _ in range(80):
        stream = buffers.update_frame(5, result.re, result.im, result.exponent, 3)
        values = [value for _, value in stream]
        assert all(abs(level - new) <= abs(level - old) for level, new, old in zip(levels, values, previous))
        previous = values
    assert all(abs(value - level) <= 4 for value, level in zip(previous, levels))
    assert buffers.read(5 * 128 + 44) == previous[44]
    assert all(buffers.value(4, k) == 0 and buffers.value(6, k) == 0 for k in range(fft.BINS))

    stored = 0
    for _ in range(3000):
        stored = power.average(stored, 40000, 8)
    assert abs(stored - 40000) <= 128


def test_value_location():
    assert power.value_location(0, 0) == (0, 0, 0)
    assert power.value_location(9, 5) == (1, (1 << 6) | 2, 1)
    assert power.value_location(15, 127) == (1, 511, 1)
