"""Bit-exact model of notch_lane: eight adaptive lattice notch sections per axis, as the RTL computes them."""

import math
from dataclasses import dataclass

SAMPLE_RATE = 100_000
FFT_POINTS = 1024
BIN_HZ = SAMPLE_RATE / FFT_POINTS

SECTIONS = 8

# section input and output: the 16-bit sample with five fraction bits
FRACTION_BITS = 5
SIGNAL_BITS = 21

# states: d = f1 - u0 on the signal grid (range twice full scale), v = u0 * 2^(E + 1) with E = X >> 1
D_BITS = 22
V_BITS = 23

# center coefficient c = 1 + k0 = M * 2^-(16 + X), M in [2^15, 2^16) with its leading one implied
MANTISSA_BITS = 16
EXPONENT_MIN = 1
EXPONENT_MAX = 15
MANTISSA_MIN = 1 << (MANTISSA_BITS - 1)
MANTISSA_MAX = (1 << MANTISSA_BITS) - 1

# seed: k0 = -cos(w0) in Q1.23
SEED_BITS = 24
SEED_FRACTION_BITS = 23

# bandwidth coefficient k1 = 1 - b, b in units of 2^-19
B_FRACTION_BITS = 19
B_MAX = (1 << 15) - 1

# gradient step: M moves by (v + r) >> (STEP_SHIFT + STEP_BASE - ceil(X/2)), r from the dither register
STEP_BASE = 14
STEP_BITS = 15
DITHER_BITS = 28
DITHER_TAPS = (27, 24)
DITHER_RESET = 0x5A5A5A5


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_shift(value, shift):
    """floor(value / 2^shift + 1/2); the rounding bit is the carry into the adder that follows."""
    return (value >> shift) + ((value >> (shift - 1)) & 1)


@dataclass
class Context:
    """A section's 64-bit context: exponent X, mantissa M (leading one implied in storage), states v and d."""

    exponent: int = 0
    mantissa: int = MANTISSA_MIN
    v: int = 0
    d: int = 0

    def pack(self):
        word = self.exponent & 0xF
        word = (word << 15) | (self.mantissa & 0x7FFF)
        word = (word << V_BITS) | (self.v & ((1 << V_BITS) - 1))
        word = (word << D_BITS) | (self.d & ((1 << D_BITS) - 1))
        return word

    @classmethod
    def unpack(cls, word):
        d = to_signed(word, D_BITS)
        v = to_signed(word >> D_BITS, V_BITS)
        mantissa = MANTISSA_MIN | ((word >> (D_BITS + V_BITS)) & 0x7FFF)
        exponent = (word >> (D_BITS + V_BITS + 15)) & 0xF
        return cls(exponent, mantissa, v, d)

    def words(self):
        """(ctx A word, ctx B word): A holds context bits 63:32, B holds bits 31:0."""
        word = self.pack()
        return word >> 32, word & 0xFFFFFFFF

    @property
    def c(self):
        return self.mantissa * 2.0 ** -(16 + self.exponent)

    @property
    def frequency(self):
        return frequency_of_coefficient(self.exponent, self.mantissa)


def normalize(c_value):
    """c = c_value * 2^-23 (24-bit unsigned) as (X, M): M truncated to 16 bits, X held to 1..15."""
    length = c_value.bit_length()
    exponent = SEED_FRACTION_BITS - length
    if exponent < EXPONENT_MIN:
        return EXPONENT_MIN, MANTISSA_MAX
    if exponent > EXPONENT_MAX:
        return EXPONENT_MAX, MANTISSA_MIN
    if length >= MANTISSA_BITS:
        return exponent, c_value >> (length - MANTISSA_BITS)
    return exponent, c_value << (MANTISSA_BITS - length)


def seed_to_coefficient(seed_k0):
    """Seed conversion on entry: c = 1 + k0 from the Q1.23 seed, then normalized to (X, M)."""
    seed = to_signed(seed_k0, SEED_BITS)
    return normalize(seed + (1 << SEED_FRACTION_BITS))


def seed_context(seed_k0):
    exponent, mantissa = seed_to_coefficient(seed_k0)
    return Context(exponent, mantissa, 0, 0)


def seed_of_frequency(frequency):
    """Q1.23 seed -cos(w0) of a frequency in Hz, rounded, as a 24-bit word."""
    k0 = -math.cos(2 * math.pi * frequency / SAMPLE_RATE)
    return saturate(round(k0 * (1 << SEED_FRACTION_BITS)), SEED_BITS) & ((1 << SEED_BITS) - 1)


def coefficient_of_frequency(frequency):
    """(X, M) nearest to c = 1 - cos(w0), without the seed's Q1.23 rounding."""
    c = 1.0 - math.cos(2 * math.pi * frequency / SAMPLE_RATE)
    exponent = min(max(math.floor(-math.log2(c)), EXPONENT_MIN), EXPONENT_MAX)
    mantissa = round(c * 2.0 ** (16 + exponent))
    return exponent, min(max(mantissa, MANTISSA_MIN), MANTISSA_MAX)


def frequency_of_coefficient(exponent, mantissa):
    c = mantissa * 2.0 ** -(16 + exponent)
    return math.acos(1.0 - c) * SAMPLE_RATE / (2 * math.pi)


def bandwidth_code_to_b(code):
    """K1 code: b = (16 + code[3:0]) << code[7:4] in units of 2^-19, held at 2^15 - 1; k1 = 1 - b."""
    b = (16 + (code & 0xF)) << ((code >> 4) & 0xF)
    return min(b, B_MAX)


def bandwidth_hz(code):
    """3-dB notch bandwidth of a K1 code, from b = 2 t / (1 + t) with t = tan(pi BW / fs)."""
    b = bandwidth_code_to_b(code) * 2.0 ** -B_FRACTION_BITS
    return math.atan(b / (2.0 - b)) * SAMPLE_RATE / math.pi


def dither_next(state):
    """28-bit Fibonacci shift register, x^28 + x^25 + 1, shifting towards the MSB."""
    feedback = 0
    for tap in DITHER_TAPS:
        feedback ^= (state >> tap) & 1
    return ((state << 1) | feedback) & ((1 << DITHER_BITS) - 1)


def section_pass(x, context, b, step_shift, adapt, dither):
    """One pass of an active section. x and the returned output are on the signal grid (16.5)."""
    exponent = context.exponent
    mantissa = context.mantissa
    v = context.v
    d = context.d
    scale = (exponent >> 1) + 1

    # multiply 1: c * d of the previous sample
    product = mantissa * d

    # add: inner lattice stage of the previous sample, then the outer stage's input s = x + u1
    total = v + round_shift(product, 15 + ((exponent + 1) >> 1))
    u0 = total >> scale
    v_next = saturate(total, V_BITS)
    s = x + u0 - d

    # multiply 2: q = b * s
    product = b * s

    # add: notch output y = s - q/2 = (x + allpass)/2 and the new difference state
    y = saturate(s - round_shift(product, 20), SIGNAL_BITS)
    d_next = saturate(round_shift(product, 19) + d - 2 * u0, D_BITS)
    step_shift_total = step_shift + STEP_BASE - ((exponent + 1) >> 1)
    step = saturate((v_next + (dither & ((1 << step_shift_total) - 1))) >> step_shift_total, STEP_BITS)

    # gradient step on the sign of the output, renormalized, v rescaled when E changes
    if adapt:
        mantissa = mantissa + step if y < 0 else mantissa - step
        if mantissa > MANTISSA_MAX:
            mantissa >>= 1
            exponent -= 1
        elif mantissa < MANTISSA_MIN:
            mantissa <<= 1
            exponent += 1
        if exponent < EXPONENT_MIN:
            exponent = EXPONENT_MIN
            mantissa = MANTISSA_MAX
        elif exponent > EXPONENT_MAX:
            exponent = EXPONENT_MAX
            mantissa = MANTISSA_MIN
        new_scale = (exponent >> 1) + 1
        if new_scale > scale:
            v_next = saturate(v_next * 2, V_BITS)
        elif new_scale < scale:
            v_next >>= 1
    return y, Context(exponent, mantissa, v_next, d_next)


def input_to_signal(sample):
    return to_signed(sample, 16) << FRACTION_BITS


def signal_to_output(y):
    """The last section's output rounded to 16 bits and saturated."""
    return saturate(round_shift(y, FRACTION_BITS), 16)


@dataclass
class Request:
    """A seed (retire = 0, seed_k0 the 24-bit Q1.23 word) or a retire of one section."""

    slot: int
    section: int
    retire: int
    seed_k0: int = 0


@dataclass
class Write:
    """One write-back of a tick, in issue order: context address and the two 32-bit words."""

    address: int
    word_a: int
    word_b: int


class Lane:
    """One lane: SLOTS axes of eight sections, context address slot * 8 + section, issue order section-major."""

    def __init__(self, slots=8):
        self.slots = slots
        self.clear()

    def clear(self):
        self.contexts = [Context(0, MANTISSA_MIN, 0, 0) for _ in range(self.slots * SECTIONS)]
        self.pass_through = [[1] * SECTIONS for _ in range(self.slots)]
        self.dither = DITHER_RESET

    @staticmethod
    def address(slot, section):
        return slot * SECTIONS + section

    def context(self, slot, section):
        return self.contexts[self.address(slot, section)]

    def apply(self, request):
        """A seed or retire between two ticks."""
        if request.retire:
            self.pass_through[request.slot][request.section] = 1
            return None
        context = seed_context(request.seed_k0)
        self.contexts[self.address(request.slot, request.section)] = context
        self.pass_through[request.slot][request.section] = 0
        return context

    def tick(self, samples, slot_enable, adapt_enable, k1_codes, step_shifts, writes=None):
        """One tick. Returns the 16-bit output of every enabled slot, None for a disabled one.

        The dither register advances once for every adapting pass, in issue order. Each active pass writes
        its context back; the writes are appended to writes when a list is given.
        """
        values = [input_to_signal(sample) for sample in samples]
        for section in range(SECTIONS):
            for slot in range(self.slots):
                if not (slot_enable >> slot) & 1 or self.pass_through[slot][section]:
                    continue
                adapt = (adapt_enable >> slot) & 1
                b = bandwidth_code_to_b(k1_codes[slot])
                address = self.address(slot, section)
                values[slot], context = section_pass(
                    values[slot], self.contexts[address], b, step_shifts[slot], adapt, self.dither
                )
                self.contexts[address] = context
                if adapt:
                    self.dither = dither_next(self.dither)
                if writes is not None:
                    writes.append(Write(address, *context.words()))
        return [
            signal_to_output(values[slot]) if (slot_enable >> slot) & 1 else None for slot in range(self.slots)
        ]


def run_tone(frequency, amplitude, count, context, code, step_shift=0, adapt=0):
    """One section on a tone: (input samples, outputs on the 16-bit grid, coefficient frequency after each sample)."""
    b = bandwidth_code_to_b(code)
    dither = DITHER_RESET
    inputs = []
    outputs = []
    centers = []
    for n in range(count):
        sample = int(round(amplitude * math.cos(2 * math.pi * frequency * n / SAMPLE_RATE + 0.3)))
        y, context = section_pass(input_to_signal(sample), context, b, step_shift, adapt, dither)
        if adapt:
            dither = dither_next(dither)
        inputs.append(sample)
        outputs.append(y / (1 << FRACTION_BITS))
        centers.append(context.frequency)
    return inputs, outputs, centers


def rms(values):
    mean = sum(values) / len(values)
    return math.sqrt(sum((value - mean) ** 2 for value in values) / len(values))


def figures():
    """The figures of the specification's notch chapter, printed as a table."""
    bin_2 = 2 * BIN_HZ
    print("coefficient resolution (Hz per mantissa step) and seed resolution (Hz per Q1.23 step)")
    for frequency in (bin_2, 1000.0, 126 * BIN_HZ):
        exponent, mantissa = coefficient_of_frequency(frequency)
        step = frequency_of_coefficient(exponent, mantissa + 1) - frequency_of_coefficient(exponent, mantissa)
        seed_step = 2.0**-SEED_FRACTION_BITS / (math.sin(2 * math.pi * frequency / SAMPLE_RATE) * 2 * math.pi / SAMPLE_RATE)
        print(f"  {frequency:9.2f} Hz  X={exponent:2d}  mantissa step {step:.5f} Hz  seed step {seed_step:.4f} Hz")
    low = frequency_of_coefficient(EXPONENT_MAX, MANTISSA_MIN)
    high = frequency_of_coefficient(EXPONENT_MIN, MANTISSA_MAX)
    print(f"coefficient range {low:.1f} Hz to {high:.1f} Hz")
    print(f"bandwidth codes: 0x00 {bandwidth_hz(0x00):.2f} Hz, 0x40 {bandwidth_hz(0x40):.2f} Hz, "
          f"0x60 {bandwidth_hz(0x60):.1f} Hz, 0x80 {bandwidth_hz(0x80):.1f} Hz, 0xA0 {bandwidth_hz(0xA0):.1f} Hz, "
          f"0xB0 and above {bandwidth_hz(0xB0):.1f} Hz")

    print("center attenuation, seeded from Q1.23, K1 0x60, tone of 8000, last 4000 of 12000 samples")
    for frequency in (bin_2, 1000.0):
        inputs, outputs, _ = run_tone(frequency, 8000, 12000, seed_context(seed_of_frequency(frequency)), 0x60)
        print(f"  {frequency:8.2f} Hz  {20 * math.log10(rms(inputs[8000:]) / rms(outputs[8000:])):.1f} dB")

    k0 = -math.cos(2 * math.pi * 200.0 / SAMPLE_RATE)
    coarse = seed_context((round(k0 * (1 << 15)) << 8) & 0xFFFFFF)
    inputs, outputs, _ = run_tone(200.0, 8000, 12000, coarse, 0x60)
    print(f"  a Q1.15 k0 at 200 Hz: notch at {coarse.frequency:.1f} Hz, "
          f"{20 * math.log10(rms(inputs[8000:]) / rms(outputs[8000:])):.1f} dB")

    print("arithmetic noise against the same lattice in floating point, tone of 8000 off the notch, rms LSB")
    for frequency in (bin_2, 1000.0, 12000.0):
        row = []
        for code in (0x40, 0x60, 0x80):
            exponent, mantissa = coefficient_of_frequency(frequency)
            context = Context(exponent, mantissa, 0, 0)
            inputs, outputs, _ = run_tone(frequency * 1.37 + 50, 8000, 16000, context, code)
            c = context.c
            b = bandwidth_code_to_b(code) * 2.0**-B_FRACTION_BITS
            d = 0.0
            u0 = 0.0
            errors = []
            for sample, output in zip(inputs, outputs):
                u0 = u0 + c * d
                s = sample + u0 - d
                q = b * s
                errors.append(output - (s - q / 2))
                d = q + d - 2 * u0
            row.append(f"K1 0x{code:02X} ({bandwidth_hz(code):5.1f} Hz) {rms(errors[8000:]):.2f}")
        print(f"  {frequency:8.2f} Hz  " + "  ".join(row))

    print("adaptation from a detuned seed, K1 0x60, STEP_SHIFT 11, tone of 4000")
    for seed_frequency, tone_frequency in ((bin_2, bin_2 + 2.7), (1000.0, 996.0)):
        inputs, outputs, centers = run_tone(
            tone_frequency, 4000, 30000, seed_context(seed_of_frequency(seed_frequency)), 0x60, 11, 1
        )
        outside = [n for n, center in enumerate(centers) if abs(center - tone_frequency) > 0.5]
        settled = outside[-1] + 1 if outside else 0
        worst = max(abs(center - tone_frequency) for center in centers[15000:])
        attenuation = 20 * math.log10(rms(inputs[15000:]) / rms(outputs[15000:]))
        print(f"  seed {seed_frequency:7.2f} Hz, tone {tone_frequency:7.2f} Hz: within 0.5 Hz from sample {settled}, "
              f"worst {worst:.3f} Hz after sample 15000, attenuation {attenuation:.1f} dB")


if __name__ == "__main__":
    figures()
