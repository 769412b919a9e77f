"""Bit-exact model of power_avg: power level of each bin, per-axis averages in two 512x32 buffers."""

AXES = 16
BINS = 128
BUFFER_WORDS = 512
FRACTION_BITS = 10
LEVEL_MAX = (1 << 16) - 1
AVG_SHIFT_MIN = 1
AVG_SHIFT_MAX = 8


def power_level(re, im, exponent):
    """Power of one bin as a 16-bit level: 1024 log2(|X|^2) with |X| = |re + j im| 2^exponent.

    The logarithm is the position of the leading one of re^2 + im^2 plus the next ten bits as a linear fraction.
    A power of zero gives level 0, and levels above 65,535 saturate.
    """
    power = re * re + im * im
    if power == 0:
        return 0
    position = power.bit_length() - 1
    fraction = ((power << FRACTION_BITS) >> position) & ((1 << FRACTION_BITS) - 1)
    level = ((position + 2 * exponent) << FRACTION_BITS) | fraction
    return min(level, LEVEL_MAX)


def effective_shift(avg_shift):
    """AVG_SHIFT as power_avg uses it: 0 counts as 1 and values above 8 as 8."""
    return min(max(avg_shift & 0xF, AVG_SHIFT_MIN), AVG_SHIFT_MAX)


def average(stored, level, avg_shift):
    """stored + (level - stored) / 2^n, the quotient rounded half up (floor of (d + 2^(n-1)) / 2^n)."""
    shift = effective_shift(avg_shift)
    difference = level - stored
    return stored + ((difference + (1 << (shift - 1))) >> shift)


def value_location(axis, bin_index):
    """Buffer, word address and half of one value: axes 0..7 in buffer 0, two bins a word, even bin in bits 15:0."""
    return axis >> 3, ((axis & 7) << 6) | (bin_index >> 1), bin_index & 1


class PowerBuffers:
    """The two 512x32 power buffers and the averaging of one frame into them."""

    def __init__(self):
        self.words = [[0] * BUFFER_WORDS for _ in range(2)]

    def clear(self):
        for buffer in self.words:
            buffer[:] = [0] * BUFFER_WORDS

    def value(self, axis, bin_index):
        buffer, address, half = value_location(axis, bin_index)
        return (self.words[buffer][address] >> (16 * half)) & 0xFFFF

    def read(self, address):
        """An SPI read at POWER + address, address = axis * 128 + bin (11 bits)."""
        if not 0 <= address < AXES * BINS:
            raise ValueError(f"power address {address} out of range")
        return self.value(address >> 7, address & 0x7F)

    def update_frame(self, axis, bins_re, bins_im, exponent, avg_shift):
        """Average one frame's bins into the buffers; returns the stream to peak_search as (bin, value) pairs."""
        if not 0 <= axis < AXES:
            raise ValueError(f"axis {axis} out of range")
        if len(bins_re) != BINS or len(bins_im) != BINS:
            raise ValueError(f"a frame has {BINS} bins")
        stream = []
        for pair in range(BINS // 2):
            buffer, address, _ = value_location(axis, 2 * pair)
            old = self.words[buffer][address]
            new_values = []
            for half in range(2):
                bin_index = 2 * pair + half
                level = power_level(bins_re[bin_index], bins_im[bin_index], exponent)
                new_values.append(average((old >> (16 * half)) & 0xFFFF, level, avg_shift))
            self.words[buffer][address] = (new_values[1] << 16) | new_values[0]
            stream.append((2 * pair, new_values[0]))
            stream.append((2 * pair + 1, new_values[1]))
        return stream
