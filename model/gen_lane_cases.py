"""Vectors of the notch adaptation run, from the bit-exact lane model.

Two sets are written to tests/cases/: lane_*.hex for two lanes of eight slots (N_LANES = 2, axis = 8 * lane + slot)
and lane_single_*.hex for one lane of sixteen slots (N_LANES = 1, slot = axis). Their results differ only because
each lane has its own dither register. Every file holds plain hex words, one per line, after // comment lines that
name this script, so $readmemh reads it as it is.

header.hex, 38 words:
    0  axes (16)
    1  ticks
    2  requests
    3  lanes (2 or 1)
    4  AXIS_ENABLE, bit i filters axis i (the lane's slot_enable)
    5  ADAPT_ENABLE, bit i adapts axis i
    6  to 21   K1 code of axes 0 to 15
    22 to 37   STEP_SHIFT of axes 0 to 15
samples.hex: ticks * 16 words, tick-major, the 16-bit input sample of every axis.
expected.hex: ticks * 16 words, tick-major, the 16-bit filtered output of every axis; 0000 for an axis that is not
    filtered (the lane writes nothing for it, the sequencer copies its input).
contexts.hex: 256 words, the contexts after the last tick: for lane 0, then lane 1 (if any), for every context address
    in order, ctx A word then ctx B word (32 bits each).
requests.hex: requests * 6 words, in the order they are presented:
    effective tick (the first tick that sees the request), offset, axis, section, retire (1) or seed (0), seed k0
    (24-bit Q1.23, 0 for a retire). A request with effective tick t is presented in cycle offset after lane_start
    of tick t - 1 (before tick 0 when t is 0) and held until seed_ack; the next lane_start comes after the ack.
    Offsets below 72 meet the section's pass or the idle lane after the tick; either way the request takes effect
    from tick t. Offset ffffff (-1) presents the request one cycle before lane_start of tick t - 1, so the lane
    holds it while that tick starts; it too takes effect from tick t.
"""

import argparse
import math
import pathlib
import random

import lane

AXES = 16
TICKS = 320
AXIS_ENABLE = 0b1101_1111_1011_0111
ADAPT_ENABLE = 0b1101_1011_1011_0111
K1_CODES = [0x60, 0x70, 0x50, 0x80, 0x60, 0x90, 0x40, 0x6C, 0x65, 0x58, 0xA3, 0x77, 0x60, 0x30, 0xB4, 0xB2]
STEP_SHIFTS = [0, 2, 1, 3, 0, 5, 1, 0, 2, 0, 0, 1, 15, 3, 2, 0]


def section_seed(frequency):
    return lane.seed_of_frequency(frequency)


def requests():
    """(effective tick, offset, axis, section, retire, seed) in presentation order."""
    plan = []
    for axis in range(AXES):
        for section in range(3):
            frequency = 150.0 + 610.0 * axis + 2300.0 * section
            plan.append((0, 0, axis, section, 0, section_seed(frequency)))

    # the boundary of exponents 10 and 9 lies near 703.5 Hz: axis 7 adapts across it
    plan.append((0, 0, 7, 3, 0, section_seed(690.0)))

    # tones beyond both ends of the coefficient range drive sections into its limits
    plan.append((0, 0, 0, 3, 0, section_seed(16650.0)))
    plan.append((0, 0, 4, 3, 0, section_seed(95.0)))
    plan.append((0, 0, 9, 3, 0, section_seed(16650.0)))
    plan.append((0, 0, 15, 3, 0, section_seed(95.0)))

    # seeds in mid-run, before and after the section's pass, on a disabled axis, and retires
    plan.append((80, 20, 4, 5, 0, section_seed(3100.0)))
    plan.append((81, 60, 9, 0, 0, section_seed(1200.0)))
    plan.append((120, 3, 3, 2, 0, section_seed(5000.0)))
    plan.append((150, 10, 1, 1, 1, 0))
    plan.append((151, 75, 10, 4, 0, section_seed(12000.0)))
    plan.append((160, 30, 2, 6, 0, section_seed(400.0)))
    plan.append((200, 40, 0, 0, 1, 0))
    plan.append((230, 50, 15, 7, 0, section_seed(195.3125)))
    plan.append((260, 5, 6, 2, 1, 0))

    # seeds outside the coefficient range, and requests held while a tick starts
    plan.append((90, 30, 2, 7, 0, section_seed(20000.0)))
    plan.append((90, 30, 12, 6, 0, 0x800000))
    plan.append((101, -1, 0, 1, 0, section_seed(3000.0)))
    plan.append((101, -1, 8, 1, 0, section_seed(3000.0)))
    plan.append((0, 0, 11, 3, 0, section_seed(2500.0)))
    plan.append((0, 0, 15, 4, 0, section_seed(60.0)))
    return sorted(plan, key=lambda entry: entry[0])


def samples(generator):
    """Per axis: tones near the seeded sections, noise, and a few full-scale bursts to reach saturation."""
    rows = []
    for tick in range(TICKS):
        row = []
        for axis in range(AXES):
            value = 0.0
            for section, amplitude in ((0, 9000), (1, 5000), (2, 3000)):
                frequency = 150.0 + 610.0 * axis + 2300.0 * section + 35.0
                value += amplitude * math.cos(2 * math.pi * frequency * tick / lane.SAMPLE_RATE + axis)
            if axis == 7:
                value = 14000 * math.cos(2 * math.pi * 730.0 * tick / lane.SAMPLE_RATE)
            if axis in (0, 9):
                value += 8000 * math.cos(2 * math.pi * 17000.0 * tick / lane.SAMPLE_RATE)
            if axis in (4, 15):
                value += 6000 * math.cos(2 * math.pi * 80.0 * tick / lane.SAMPLE_RATE)
            value += generator.gauss(0, 400)
            if axis == 11 and 100 <= tick < 180:
                value = 32767 if (tick // 20) % 2 else -32768
            if axis == 15 and tick >= 150:
                value += 24000
            row.append(max(-32768, min(32767, int(round(value)))))
        rows.append(row)
    return rows


def simulate(sample_rows, plan, lanes_count):
    slots = AXES // lanes_count
    lanes = [lane.Lane(slots) for _ in range(lanes_count)]
    expected = []
    for tick in range(TICKS):
        for effective, _, axis, section, retire, seed in plan:
            if effective == tick:
                lanes[axis // slots].apply(lane.Request(axis % slots, section, retire, seed))
        row = []
        for index, unit in enumerate(lanes):
            axes = range(index * slots, (index + 1) * slots)
            outputs = unit.tick(
                [sample_rows[tick][axis] for axis in axes],
                (AXIS_ENABLE >> (index * slots)) & ((1 << slots) - 1),
                (ADAPT_ENABLE >> (index * slots)) & ((1 << slots) - 1),
                [K1_CODES[axis] for axis in axes],
                [STEP_SHIFTS[axis] for axis in axes],
            )
            row.extend(0 if value is None else value for value in outputs)
        expected.append(row)
    return expected, lanes


def write_words(path, words, width, description):
    digits = (width + 3) // 4
    with open(path, "w") as handle:
        handle.write(f"// generated by model/gen_lane_cases.py: {description}\n")
        for word in words:
            handle.write(f"{word & ((1 << width) - 1):0{digits}x}\n")


def write_set(folder, prefix, lanes_count, sample_rows, plan, expected, lanes):
    header = [AXES, TICKS, len(plan), lanes_count, AXIS_ENABLE, ADAPT_ENABLE] + K1_CODES + STEP_SHIFTS
    write_words(folder / f"{prefix}header.hex", header, 16, f"header of the {lanes_count}-lane notch run")
    flat_samples = [value for row in sample_rows for value in row]
    write_words(folder / f"{prefix}samples.hex", flat_samples, 16, "input samples, tick-major, 16 axes")
    flat_requests = [word for entry in plan for word in entry]
    write_words(folder / f"{prefix}requests.hex", flat_requests, 24, "seed and retire requests, 6 words each")
    flat_expected = [value for row in expected for value in row]
    write_words(folder / f"{prefix}expected.hex", flat_expected, 16, f"expected outputs, {lanes_count} lanes")
    contexts = [word for unit in lanes for context in unit.contexts for word in context.words()]
    write_words(folder / f"{prefix}contexts.hex", contexts, 32, f"contexts after the last tick, {lanes_count} lanes")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parents[1] / "tests" / "cases"))
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)

    sample_rows = samples(random.Random(2024))
    plan = requests()
    for prefix, lanes_count in (("lane_", 2), ("lane_single_", 1)):
        expected, lanes = simulate(sample_rows, plan, lanes_count)
        write_set(folder, prefix, lanes_count, sample_rows, plan, expected, lanes)
        exponents = sorted({context.exponent for unit in lanes for context in unit.contexts})
        print(f"{prefix}: {TICKS} ticks, {len(plan)} requests, exponents in use {exponents}")


if __name__ == "__main__":
    main()
