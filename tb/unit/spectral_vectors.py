"""Vectors of the spectral unit testbench from the bit-exact models: samples, bins, averaged power, final buffers."""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import fft  # noqa: E402
import power  # noqa: E402

AXIS_ENABLE = (1 << 2) | (1 << 5) | (1 << 9)
AVG_SHIFT = 3


def round_robin(enable, frames):
    axes = []
    last = 15
    for _ in range(frames):
        for step in range(1, 17):
            candidate = (last + step) % 16
            if enable >> candidate & 1:
                break
        axes.append(candidate)
        last = candidate
    return axes


def frame_samples(generator):
    n = np.arange(fft.FRAME_SAMPLES)
    tone = np.round(20000 * np.cos(2 * np.pi * 37 * n / 1024 + 0.4))
    mixed = np.round(9000 * np.sin(2 * np.pi * 12.5 * n / 1024) + generator.normal(0, 600, 1024))
    noise = generator.integers(-32768, 32768, 1024)
    small = np.round(6 * np.cos(2 * np.pi * 90 * n / 1024)) + generator.integers(-2, 3, 1024)
    frames = [tone, mixed, noise, tone, small]
    return [[int(value) for value in np.clip(frame, -32768, 32767)] for frame in frames]


def write_hex(path, values, digits):
    with open(path, "w", encoding="ascii") as handle:
        for value in values:
            handle.write(f"{value & ((1 << (4 * digits)) - 1):0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory")
    arguments = parser.parse_args()
    directory = pathlib.Path(arguments.directory)
    directory.mkdir(parents=True, exist_ok=True)

    generator = np.random.default_rng(2024)
    frames = frame_samples(generator)
    axes = round_robin(AXIS_ENABLE, len(frames))
    buffers = power.PowerBuffers()
    stimulus = []
    bins = []
    levels = []
    for axis, samples in zip(axes, frames):
        stimulus.extend(samples)
        result = fft.fft_frame(samples)
        for re, im in zip(result.re, result.im):
            bins.append((result.exponent << 32) | ((re & 0xFFFF) << 16) | (im & 0xFFFF))
        levels.extend(value for _, value in buffers.update_frame(axis, result.re, result.im, result.exponent, AVG_SHIFT))
        print(f"frame axis {axis} exponent {result.exponent} shifts {result.shifts}")

    # after a clear: axis 2 alone, the first frame's samples again, averaged from zero
    final_values = [buffers.read(address) for address in range(2048)]
    buffers.clear()
    result = fft.fft_frame(frames[0])
    stimulus.extend(frames[0])
    axes.append(2)
    for re, im in zip(result.re, result.im):
        bins.append((result.exponent << 32) | ((re & 0xFFFF) << 16) | (im & 0xFFFF))
    levels.extend(value for _, value in buffers.update_frame(2, result.re, result.im, result.exponent, AVG_SHIFT))

    write_hex(directory / "stimulus.hex", stimulus, 4)
    write_hex(directory / "axes.hex", axes, 1)
    write_hex(directory / "bins.hex", bins, 10)
    write_hex(directory / "levels.hex", levels, 4)
    write_hex(directory / "final.hex", final_values, 4)
    write_hex(directory / "cos.hex", fft.COS, 5)
    print(f"axis enable {AXIS_ENABLE:04x} avg shift {AVG_SHIFT} frames {len(frames)}")


if __name__ == "__main__":
    main()
