"""Bit-exact model of peak_search: local maxima of one axis's averaged power with parabolic interpolation."""

from dataclasses import dataclass

BIN_COUNT = 128
FIRST_BIN = 2
LAST_BIN = 126
MAX_PEAKS = 8
FRACTION_BITS = 8
QUOTIENT_BITS = FRACTION_BITS + 1


@dataclass(frozen=True)
class Candidate:
    bin: int
    a: int
    b: int
    c: int


@dataclass(frozen=True)
class Peak:
    bin: int
    frac: int
    power: int
    axis: int

    @property
    def position(self):
        # fractional bin in units of 2^-FRACTION_BITS bin (the track unit's Q7.8)
        return (self.bin << FRACTION_BITS) + self.frac


def find_candidates(power, threshold):
    """Local maxima in bin order: b > a, b >= c, b > threshold, bins 2 to 126."""
    if len(power) != BIN_COUNT:
        raise ValueError(f"expected {BIN_COUNT} bins, got {len(power)}")
    for value in power:
        if not 0 <= value < (1 << 16):
            raise ValueError(f"power value {value} is not a 16-bit unsigned number")
    candidates = []
    for k in range(FIRST_BIN, LAST_BIN + 1):
        a = power[k - 1]
        b = power[k]
        c = power[k + 1]
        if b > a and b >= c and b > threshold:
            candidates.append(Candidate(k, a, b, c))
    return candidates


def select_largest(candidates):
    """The eight largest by b; among equal b the lower bin wins. Output order: largest first."""
    ranked = sorted(candidates, key=lambda cand: (-cand.b, cand.bin))
    return ranked[:MAX_PEAKS]


def divide(numerator, denominator, bits):
    """Restoring division as the hardware does it: floor(numerator * 2^bits / denominator)."""
    if not 0 <= numerator < denominator:
        raise ValueError("the divider needs 0 <= numerator < denominator")
    remainder = numerator
    quotient = 0
    for _ in range(bits):
        remainder <<= 1
        quotient <<= 1
        if remainder >= denominator:
            remainder -= denominator
            quotient |= 1
    return quotient


def interpolate(a, b, c):
    """Vertex offset (a - c) / (2 (a - 2b + c)) in units of 2^-8 bin, rounded half away from zero.

    Under b > a and b >= c the divisor 2 (2b - a - c) is positive and |c - a| <= 2b - a - c,
    so the offset lies in (-0.5, +0.5] and needs no clamp.
    """
    if not (b > a and b >= c):
        raise ValueError("not a peak: need b > a and b >= c")
    numerator = c - a
    denominator = 2 * (2 * b - a - c)
    magnitude = abs(numerator)
    quotient = divide(magnitude, denominator, QUOTIENT_BITS)
    rounded = (quotient + 1) >> 1
    if rounded > (1 << (FRACTION_BITS - 1)):
        raise AssertionError("offset beyond half a bin")
    return -rounded if numerator < 0 else rounded


def search(power, threshold, axis=0):
    """Peaks of one frame in the order peak_search hands them to the track unit."""
    peaks = []
    for cand in select_largest(find_candidates(power, threshold)):
        frac = interpolate(cand.a, cand.b, cand.c)
        peaks.append(Peak(cand.bin, frac, cand.b, axis))
    return peaks
