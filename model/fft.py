"""Bit-exact model of spec_capture and fft_engine: capture words, 512-point block-floating-point FFT, real split."""

import argparse
import math
from dataclasses import dataclass

FRAME_SAMPLES = 1024
POINTS = 512
STAGES = 9
BUTTERFLIES = 256
BINS = 128
BANK_WORDS = 256

TABLE_ENTRIES = 257
TABLE_ONE = 1 << 15
TWIDDLE_BITS = 15

SAMPLE_MIN = -(1 << 15)
SAMPLE_MAX = (1 << 15) - 1


def cos_table():
    """Quarter-wave table: round(2^15 cos(2 pi k / 1024)) for k = 0..256, unsigned 16-bit (entry 0 is 0x8000)."""
    return [math.floor(TABLE_ONE * math.cos(2.0 * math.pi * k / FRAME_SAMPLES) + 0.5) for k in range(TABLE_ENTRIES)]


COS = cos_table()


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def check_sample(value):
    if not isinstance(value, int) or not SAMPLE_MIN <= value <= SAMPLE_MAX:
        raise ValueError(f"sample {value!r} is not a 16-bit signed integer")


def pack_word(re, im):
    """One 32-bit memory word: real part in bits 15:0, imaginary part in bits 31:16."""
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


def unpack_word(word):
    return to_signed16(word), to_signed16(word >> 16)


def capture_words(samples):
    """The 512 words that spec_capture writes for one frame: word n holds samples 2n (real) and 2n+1 (imaginary)."""
    if len(samples) != FRAME_SAMPLES:
        raise ValueError(f"a frame has {FRAME_SAMPLES} samples, got {len(samples)}")
    for value in samples:
        check_sample(value)
    return [pack_word(samples[2 * n], samples[2 * n + 1]) for n in range(POINTS)]


def bit_reverse(value, bits=STAGES):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def bank_of(address):
    """Bank of a 9-bit FFT address: the parity of its bits, so the two words of every butterfly sit in opposite banks."""
    return bin(address).count("1") & 1


def row_of(address):
    return address >> 1


def range_class(value):
    """0 when value fits 14 bits signed, 1 when it fits 15 bits, else 2 (the redundant sign bits of a 16-bit word)."""
    if value < -(1 << 14) or value >= (1 << 14):
        return 2
    if value < -(1 << 13) or value >= (1 << 13):
        return 1
    return 0


def block_class(words):
    """Largest range class over both parts of all words; it is also the shift of the next stage."""
    result = 0
    for re, im in words:
        result = max(result, range_class(re), range_class(im))
    return result


def butterfly_schedule(stage, index):
    """Top address, bottom address and twiddle table position (k of cos(2 pi k / 1024)) of one butterfly."""
    half = 1 << stage
    position = index & (half - 1)
    top = ((index >> stage) << (stage + 1)) + position
    bottom = top + half
    twiddle = position << (STAGES - stage)
    return top, bottom, twiddle


def table_ports(twiddle):
    """Addresses of the two table ports and the sign of the real part, as fft_engine drives them.

    The twiddle is W = cos(t) - j sin(t), t = 2 pi k / 1024, k even in 0..510. Port A gives |cos t|, port B gives sin t.
    """
    if twiddle <= 256:
        return twiddle, 256 - twiddle, False
    return 512 - twiddle, twiddle - 256, True


def butterfly_twiddle(twiddle):
    address_a, address_b, negate_re = table_ports(twiddle)
    wr = -COS[address_a] if negate_re else COS[address_a]
    wi = -COS[address_b]
    return wr, wi


def split_twiddle(bin_index):
    """Split factor -j W for bin k: real part -sin(t), imaginary part -cos(t), t = 2 pi k / 1024 (port A at 256 - k)."""
    return -COS[256 - bin_index], -COS[bin_index]


def rotate_add(a, b, w, shift):
    """The shared datapath: round((a * 2^15 +/- b * w) / 2^(15 + shift)) for both signs, a, b and w complex integers."""
    ar, ai = a
    br, bi = b
    wr, wi = w
    product_re = br * wr - bi * wi
    product_im = br * wi + bi * wr
    scale = TWIDDLE_BITS + shift
    rounding = 1 << (scale - 1)
    base_re = (ar << TWIDDLE_BITS) + rounding
    base_im = (ai << TWIDDLE_BITS) + rounding
    plus = ((base_re + product_re) >> scale, (base_im + product_im) >> scale)
    minus = ((base_re - product_re) >> scale, (base_im - product_im) >> scale)
    return plus, minus


def check_word_range(value, where):
    if not SAMPLE_MIN <= value <= SAMPLE_MAX:
        raise OverflowError(f"{where}: {value} does not fit 16 bits; the block scaling bound is broken")


@dataclass
class FrameResult:
    re: list
    im: list
    exponent: int
    shifts: list
    spectrum: list


def fft_frame(samples):
    """One frame through fft_engine: bins 0..127 (re, im), the block exponent, and the shift of each of the 10 steps.

    The bins times 2^exponent approximate numpy.fft.rfft(samples)[:128].
    """
    words = capture_words(samples)
    memory = [None] * POINTS
    for n, word in enumerate(words):
        memory[bit_reverse(n)] = unpack_word(word)

    shifts = []
    block = block_class(memory)
    for stage in range(STAGES):
        shift = block
        shifts.append(shift)
        for index in range(BUTTERFLIES):
            top, bottom, twiddle = butterfly_schedule(stage, index)
            plus, minus = rotate_add(memory[top], memory[bottom], butterfly_twiddle(twiddle), shift)
            for value in plus + minus:
                check_word_range(value, f"stage {stage} butterfly {index}")
            memory[top] = plus
            memory[bottom] = minus
        block = block_class(memory)

    # split of the packed spectrum into the real spectrum
    shift = block
    shifts.append(shift)
    bins_re = []
    bins_im = []
    for k in range(BINS):
        zr, zi = memory[k]
        yr, yi = memory[(POINTS - k) % POINTS]
        total = (zr + yr, zi - yi)
        difference = (zr - yr, zi + yi)
        plus, _ = rotate_add(total, difference, split_twiddle(k), shift + 1)
        for value in plus:
            check_word_range(value, f"split bin {k}")
        bins_re.append(plus[0])
        bins_im.append(plus[1])
    return FrameResult(bins_re, bins_im, sum(shifts), shifts, list(memory))


def scaled_bins(result):
    """The bins as complex numbers in the units of numpy.fft.rfft."""
    scale = float(1 << result.exponent)
    return [complex(re, im) * scale for re, im in zip(result.re, result.im)]


def write_cos_table(path):
    lines = []
    lines.append("// generated by model/fft.py (write_cos_table); edit the generator, not this file")
    lines.append("module cos_table (")
    lines.append("  input  logic        clk,")
    lines.append("  input  logic        a_en,")
    lines.append("  input  logic [8:0]  a_addr,")
    lines.append("  output logic [15:0] a_data_q,")
    lines.append("  input  logic        b_en,")
    lines.append("  input  logic [8:0]  b_addr,")
    lines.append("  output logic [15:0] b_data_q")
    lines.append(");")
    lines.append("")
    lines.append("  function automatic logic [15:0] entry(input logic [8:0] address);")
    lines.append("    case (address)")
    for k, value in enumerate(COS):
        lines.append(f"      9'd{k}: entry = 16'd{value};")
    lines.append("      default: entry = 16'd0;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  always_ff @(posedge clk) begin")
    lines.append("    if (a_en) begin")
    lines.append("      a_data_q <= entry(a_addr);")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("  always_ff @(posedge clk) begin")
    lines.append("    if (b_en) begin")
    lines.append("      b_data_q <= entry(b_addr);")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w", encoding="ascii") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--write-cos-table", metavar="PATH", help="write the cos_table module")
    arguments = parser.parse_args()
    if arguments.write_cos_table:
        write_cos_table(arguments.write_cos_table)
    else:
        parser.print_help()


if __name__ == "__main__":
    main()
