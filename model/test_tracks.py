import math
import random

import pytest

import fft
import peak
import power
import track
from peak import Peak
from track import TrackUnit, TrackWord

BIN_HZ = 100_000 / 1024


def parabola_spectrum(vertex, height=60000, curvature=2000, floor=100):
    power = []
    for k in range(peak.BIN_COUNT):
        value = height - curvature * (k - vertex) ** 2
        power.append(max(floor, int(round(value))))
    return power


def tone_levels(position, rng, amplitude=8000, noise=20):
    """Power levels of one frame of a noisy tone, through the FFT and power models."""
    phase = rng.uniform(0, 2 * math.pi)
    samples = []
    for n in range(1024):
        value = amplitude * math.cos(2 * math.pi * position * n / 1024 + phase) + rng.gauss(0, noise)
        samples.append(int(round(value)))
    result = fft.fft_frame(samples)
    return [power.power_level(re, im, result.exponent) for re, im in zip(result.re, result.im)]


def vertex_errors(interpolate, vertices):
    """Largest error in bins between a parabola's vertex and the interpolated peak."""
    worst = 0.0
    for vertex in vertices:
        power = parabola_spectrum(vertex)
        k = max(range(peak.FIRST_BIN, peak.LAST_BIN + 1), key=lambda n: (power[n], -n))
        frac = interpolate(power[k - 1], power[k], power[k + 1])
        worst = max(worst, abs(k + frac / (1 << peak.FRACTION_BITS) - vertex))
    return worst


VERTICES = [40 + step / 64 for step in range(-32, 33)] + [2.6, 3.4, 64.5, 125.5, 126.2]

# one LSB of the offset: half from the quotient's rounding, the rest from the power samples' rounding
VERTEX_TOLERANCE = 1 / (1 << peak.FRACTION_BITS)


def test_parabola_vertex_recovered():
    assert vertex_errors(peak.interpolate, VERTICES) <= VERTEX_TOLERANCE


def test_vertex_check_rejects_bad_interpolator():
    def missing_factor_two(a, b, c):
        return round((c - a) / (2 * b - a - c) * (1 << peak.FRACTION_BITS))

    assert vertex_errors(missing_factor_two, VERTICES) > VERTEX_TOLERANCE


def test_offset_is_symmetric_and_bounded():
    rng = random.Random(7)
    for _ in range(5000):
        b = rng.randrange(1, 1 << 16)
        a = rng.randrange(0, b)
        c = rng.randrange(0, b + 1)
        frac = peak.interpolate(a, b, c)
        assert -128 <= frac <= 128
        if c < b:
            assert peak.interpolate(c, b, a) == -frac


def test_divider_matches_exact_quotient():
    rng = random.Random(3)
    for _ in range(2000):
        denominator = rng.randrange(2, 1 << 18)
        numerator = rng.randrange(0, denominator)
        assert peak.divide(numerator, denominator, 9) == (numerator << 9) // denominator


def test_flat_top_gives_half_bin_without_division_by_zero():
    assert peak.interpolate(100, 500, 500) == 128
    power = [10] * 128
    power[50] = 900
    power[51] = 900
    peaks = peak.search(power, threshold=0)
    assert [(p.bin, p.frac) for p in peaks] == [(50, 128)]


def test_plateau_and_flat_spectrum_give_no_division_by_zero():
    assert peak.search([1234] * 128, threshold=0) == []
    power = [10] * 128
    for k in range(30, 34):
        power[k] = 700
    assert [(p.bin, p.frac) for p in peak.search(power, threshold=0)] == [(30, 128)]
    assert peak.interpolate(0, 1, 1) == 128
    assert peak.interpolate(0, 1, 0) == 0


def test_edge_bins_never_reported():
    power = [10] * 128
    power[0] = 9000
    power[1] = 8000
    power[127] = 9000
    assert peak.search(power, threshold=0) == []

    power = [10] * 128
    power[1] = 9000
    assert peak.search(power, threshold=0) == []

    power = [10] * 128
    power[2] = 9000
    power[126] = 9000
    power[127] = 9000
    assert sorted((p.bin, p.frac) for p in peak.search(power, threshold=0)) == [(2, 0), (126, 128)]


def test_threshold_is_strict():
    power = [10] * 128
    power[60] = 500
    assert peak.search(power, threshold=500) == []
    assert [p.bin for p in peak.search(power, threshold=499)] == [60]


def test_largest_eight_kept_in_descending_order():
    power = [10] * 128
    heights = {}
    for index, k in enumerate(range(5, 125, 10)):
        heights[k] = 1000 + 37 * ((index * 5) % 12)
        power[k] = heights[k]
    power[95] = power[15]
    heights[95] = power[15]
    peaks = peak.search(power, threshold=0)
    expected = sorted(heights, key=lambda k: (-heights[k], k))[:8]
    assert [p.bin for p in peaks] == expected
    assert [p.power for p in peaks] == sorted((p.power for p in peaks), reverse=True)


def test_seed_arithmetic_close_to_exact_cosine():
    table = fft.COS
    worst = 0.0
    for position in range(track.POSITION_MIN, track.POSITION_MAX + 1, 7):
        k0, _ = track.seed_k0(position, table)
        assert -(1 << 23) <= k0 < (1 << 23)
        worst = max(worst, abs(track.k0_to_position(k0) - position / 256))
    assert worst < 0.02


def test_seed_clamped_to_bins_2_and_126():
    table = fft.COS
    assert track.seed_k0(384, table)[0] == track.seed_k0(512, table)[0]
    assert track.seed_k0(32384, table)[0] == track.seed_k0(32256, table)[0]
    assert track.seed_k0(540, table)[0] > track.seed_k0(512, table)[0]


# the parabola through three log-power levels of the unwindowed FFT leaves up to 0.19 bin (about 0.17 above
# bin 10), and the seed arithmetic adds under 0.01 bin
SEED_TOLERANCE_BINS = 0.2

# 4,096 levels are 12 dB of power
THRESHOLD_BELOW_TONE = 4096


def test_seeds_within_stated_error_of_the_tone():
    rng = random.Random(1)
    worst = 0.0
    tones = [2.6 + 1.23 * step for step in range(100)]
    for tone in tones:
        levels = tone_levels(tone, rng)
        peaks = peak.search(levels, threshold=max(levels) - THRESHOLD_BELOW_TONE, axis=5)
        assert len(peaks) == 1
        unit = TrackUnit()
        unit.frame(5, peaks)
        assert len(unit.requests) == 1
        request = unit.requests[0]
        assert (request.lane, request.slot, request.section, request.retire) == (0, 5, 0, 0)
        worst = max(worst, abs(track.k0_to_position(request.k0) - tone))
    assert worst <= SEED_TOLERANCE_BINS
    assert worst * BIN_HZ < 49 / 2


def single_peak(position, axis=3, power=4000):
    bin_index = (position + 128) >> 8
    return Peak(bin_index, position - (bin_index << 8), power, axis)


def test_retire_after_retire_frames_misses():
    unit = TrackUnit(retire_frames=3)
    unit.frame(3, [single_peak(40 * 256 + 30)])
    assert unit.word(3, 0).valid == 1
    for missed in range(1, 3):
        assert unit.frame(3, []) == []
        assert unit.word(3, 0).miss == missed
        assert unit.word(3, 0).valid == 1
    assert unit.frame(3, []) == [0]
    assert unit.word(3, 0) == TrackWord()
    assert [(r.section, r.retire) for r in unit.requests] == [(0, 0), (0, 1)]
    assert unit.events == 2


def test_match_resets_misses_and_other_axes_untouched():
    unit = TrackUnit(retire_frames=2)
    unit.frame(3, [single_peak(40 * 256)])
    unit.frame(3, [])
    unit.frame(4, [])
    assert unit.word(3, 0).miss == 1
    unit.frame(3, [single_peak(40 * 256 + 100)])
    word = unit.word(3, 0)
    assert (word.miss, word.hits, word.position) == (0, 2, 40 * 256 + 100)
    unit.frame(3, [])
    assert unit.word(3, 0).valid == 1
    assert len(unit.requests) == 1


def test_zero_retire_frames_never_retires():
    unit = TrackUnit(retire_frames=0)
    unit.frame(2, [single_peak(20 * 256, axis=2)])
    for _ in range(300):
        unit.frame(2, [])
    assert unit.word(2, 0).valid == 1
    assert unit.word(2, 0).miss == 255


def test_window_nearest_and_taken_tracks():
    unit = TrackUnit(match_window=0x30)
    unit.frame(1, [single_peak(30 * 256, 1), single_peak(36 * 256, 1)])
    assert [unit.word(1, t).valid for t in range(3)] == [1, 1, 0]

    # nearest wins, then a second peak near a taken track is dropped
    unit.frame(1, [single_peak(35 * 256, 1), single_peak(32 * 256 + 128, 1)])
    assert unit.word(1, 1).position == 35 * 256
    assert unit.word(1, 0).position == 32 * 256 + 128

    unit.frame(1, [single_peak(35 * 256, 1), single_peak(37 * 256, 1)])
    assert unit.dropped == 1
    assert len(unit.requests) == 2
    assert unit.word(1, 0).miss == 1


def test_peak_outside_window_seeds_next_free_track():
    unit = TrackUnit(match_window=0x10)
    unit.frame(9, [single_peak(30 * 256, 9)])
    unit.frame(9, [single_peak(31 * 256 + 1, 9)])
    assert [unit.word(9, t).valid for t in range(3)] == [1, 1, 0]
    lane_slots = {(r.lane, r.slot) for r in unit.requests}
    assert lane_slots == {(1, 1)}


def test_full_table_drops_peaks():
    unit = TrackUnit(match_window=0)
    positions = [(10 + 5 * t) * 256 for t in range(9)]
    unit.frame(0, [single_peak(p, 0) for p in positions])
    assert all(unit.word(0, t).valid for t in range(8))
    assert unit.dropped == 1
    assert len(unit.requests) == 8


def test_seed_enable_off_neither_seeds_nor_retires():
    unit = TrackUnit(retire_frames=1)
    unit.frame(6, [single_peak(50 * 256, 6)])
    unit.seed_enable = 0
    unit.frame(6, [single_peak(70 * 256, 6)])
    unit.frame(6, [])
    assert unit.word(6, 0).valid == 1
    assert unit.word(6, 1).valid == 0
    assert len(unit.requests) == 1


def test_spi_commands_own_sections_by_hand():
    unit = TrackUnit(retire_frames=1, n_lanes=1)
    unit.spi_command(12, 0, 0, -3000000)
    unit.frame(12, [single_peak(40 * 256, 12)])
    assert unit.word(12, 0).manual == 1
    assert unit.word(12, 1).valid == 1
    unit.frame(12, [])
    unit.frame(12, [])
    assert unit.word(12, 0).valid == 1
    unit.spi_command(12, 0, 1, 0)
    assert unit.word(12, 0) == TrackWord()
    assert [(r.lane, r.slot, r.section, r.retire) for r in unit.requests] == [
        (0, 12, 0, 0),
        (0, 12, 1, 0),
        (0, 12, 1, 1),
        (0, 12, 0, 1),
    ]


def test_register_slices_of_a_track_word():
    unit = TrackUnit()
    word = TrackWord(valid=1, manual=0, position=0x5A5A, miss=0x81, hits=0x33, power=0xBEEF)
    unit.table[5 * 8 + 2] = word.pack()
    base = (5 * 8 + 2) * 4
    assert unit.read(base) == 0xBEEF
    assert unit.read(base + 1) == (0x81 << 7) | 0x33
    assert unit.read(base + 2) == 0x8000 | 0x5A5A
    assert unit.read(base + 3) == 0
    assert TrackWord.unpack(word.pack()) == word


def test_lanes_of_requests():
    unit = TrackUnit(n_lanes=2)
    unit.frame(15, [single_peak(40 * 256, axis=15)])
    unit.frame(7, [single_peak(40 * 256, axis=7)])
    assert [(r.lane, r.slot) for r in unit.requests] == [(1, 7), (0, 7)]


def test_bad_input_is_rejected():
    with pytest.raises(ValueError):
        peak.interpolate(500, 500, 100)
    with pytest.raises(ValueError):
        peak.search([70000] + [0] * 127, threshold=0)
