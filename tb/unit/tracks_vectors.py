"""Stimulus, expected results and file list of the peak and track unit testbench, from the bit-exact models."""

import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fft
import peak
import power
from track import TrackUnit

KIND_FRAME = 1
KIND_COMMAND = 2
KIND_END = 15


def tone_levels(tones, rng, amplitude=8000, noise=20):
    phases = [rng.uniform(0, 2 * math.pi) for _ in tones]
    samples = []
    for n in range(1024):
        value = sum(amplitude * math.cos(2 * math.pi * t * n / 1024 + p) for t, p in zip(tones, phases))
        samples.append(max(-32768, min(32767, int(round(value / len(tones) + rng.gauss(0, noise))))))
    result = fft.fft_frame(samples)
    return [power.power_level(re, im, result.exponent) for re, im in zip(result.re, result.im)]


def many_peaks(rng):
    levels = [rng.randrange(1000, 1200) for _ in range(128)]
    for k in range(4, 124, 9):
        levels[k] = rng.choice([30000, 30000, 31000, 28000, 40000, 35000, 33000])
        levels[k - 1] = levels[k] - rng.randrange(100, 3000)
        levels[k + 1] = levels[k] - rng.randrange(0, 3000)
    return levels


def edge_cases():
    levels = [500] * 128
    levels[0] = 60000
    levels[1] = 59000
    levels[2] = 59500
    levels[3] = 20000
    levels[60] = 40000
    levels[61] = 40000
    levels[80] = 30000
    levels[81] = 30000
    levels[82] = 30000
    levels[100] = 2000
    levels[110] = 2001
    levels[125] = 50000
    levels[126] = 51000
    levels[127] = 65535
    return levels


def bumps(centres, low=800, high=30000):
    levels = [low] * 128
    for k in centres:
        levels[k - 1] = high - 5000
        levels[k] = high
        levels[k + 1] = high - 5000
    return levels


def low_edge():
    levels = [600] * 128
    levels[0] = 100
    levels[1] = 9000
    levels[2] = 500
    levels[125] = 2000
    levels[126] = 50000
    levels[127] = 49000
    return levels


def write_file_list(path):
    macros = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    files = [
        "rtl/avs_pkg.sv",
        "rtl/sram_1p_256x48.sv",
        os.path.join(macros, "RM_IHPSG13_1P_256x48_c2_bm_bist.v"),
        os.path.join(macros, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
        "rtl/peak_divider.sv",
        "rtl/peak_search.sv",
        "rtl/k0_seed.sv",
        "rtl/track_assoc.sv",
        "tb/unit/tracks_tb.sv",
    ]
    with open(os.path.join(path, "files.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")


def main(path, lanes):
    rng = random.Random(11)
    unit = TrackUnit(n_lanes=lanes, match_window=0x18, retire_frames=2, seed_enable=1)
    stimulus = []
    expected = []

    def table_image():
        words = []
        for address in range(128 * 4):
            if address & 3 != 3:
                words.append(unit.read(address))
        return words

    def frame(axis, levels, threshold, window, retire, seed_enable, gaps):
        unit.match_window = window
        unit.retire_frames = retire
        unit.seed_enable = seed_enable
        stimulus.extend([KIND_FRAME, axis, threshold, window, retire, seed_enable, gaps])
        stimulus.extend(levels)
        before_requests = len(unit.requests)
        before_events = unit.events
        peaks = peak.search(levels, threshold, axis)
        unit.frame(axis, peaks)
        expected.append(len(peaks))
        for p in peaks:
            expected.extend([p.bin, p.frac & 0x1FF, p.power])
        requests = unit.requests[before_requests:]
        expected.append(len(requests))
        for r in requests:
            expected.extend([r.lane, r.slot, r.section, r.retire, r.k0 & 0xFFFFFF])
        expected.append(unit.events - before_events)
        expected.extend(table_image())
        print(f"frame axis {axis}: {len(peaks)} peaks, {len(requests)} requests", file=sys.stderr)

    def command(axis, section, retire, k0):
        stimulus.extend([KIND_COMMAND, axis, section, retire, k0 & 0xFFFFFF])
        before_requests = len(unit.requests)
        unit.spi_command(axis, section, retire, k0)
        r = unit.requests[before_requests]
        expected.extend([r.lane, r.slot, r.section, r.retire, r.k0 & 0xFFFFFF])
        expected.extend(table_image())

    frame(3, tone_levels([20.3, 45.7], rng), 36000, 0x18, 2, 1, 0)
    frame(12, tone_levels([80.2], rng), 40000, 0x18, 2, 1, 1)
    frame(3, tone_levels([20.5, 45.6], rng), 36000, 0x18, 2, 1, 0)
    frame(3, tone_levels([20.5], rng), 40000, 0x18, 2, 1, 1)
    frame(3, tone_levels([20.6], rng), 40000, 0x18, 2, 1, 0)
    frame(3, many_peaks(rng), 5000, 0x18, 2, 1, 1)
    command(3, 7, 0, -3000000)
    command(12, 0, 1, 0)
    frame(5, edge_cases(), 2000, 0x10, 3, 0, 0)
    frame(5, edge_cases(), 2000, 0x10, 3, 1, 1)
    frame(3, [100] * 128, 5000, 0x18, 1, 1, 0)
    frame(12, tone_levels([10.1], rng), 40000, 0x00, 0, 1, 0)
    frame(12, [100] * 128, 5000, 0x00, 0, 1, 1)
    frame(12, [100] * 128, 5000, 0x00, 0, 1, 0)
    frame(15, tone_levels([3.2, 120.4], rng), 36000, 0x30, 4, 1, 1)
    frame(9, low_edge(), 1000, 0x10, 3, 1, 0)
    frame(7, bumps([30, 34]), 5000, 0x20, 3, 1, 0)
    frame(7, bumps([32]), 5000, 0x20, 3, 1, 1)
    levels = bumps([34, 36])
    levels[36] -= 2000
    frame(7, levels, 5000, 0x20, 3, 1, 0)
    stimulus.append(KIND_END)

    os.makedirs(path, exist_ok=True)
    write_file_list(path)
    with open(f"{path}/stimulus.hex", "w") as handle:
        handle.write("\n".join(f"{value & 0xFFFFFFFF:08x}" for value in stimulus) + "\n")
    with open(f"{path}/expected_{lanes}.hex", "w") as handle:
        handle.write("\n".join(f"{value & 0xFFFFFFFF:08x}" for value in expected) + "\n")
    with open(f"{path}/cos.hex", "w") as handle:
        handle.write("\n".join(f"{value:04x}" for value in fft.COS) + "\n")
    print(f"{len(stimulus)} stimulus words, {len(expected)} expected words", file=sys.stderr)


if __name__ == "__main__":
    out = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "tracks")
    for lane_count in (1, 2):
        main(out, lane_count)
