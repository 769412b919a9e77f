"""Bit-exact model of track_assoc and k0_seed: eight tracks per axis that seed and retire notch sections."""

import math
from dataclasses import dataclass, field

from fft import COS
from peak import FRACTION_BITS

AXES = 16
TRACKS = 8
TABLE_WORDS = AXES * TRACKS

COS_POINTS = 1024
COS_ENTRIES = COS_POINTS // 4 + 1
COS_FRACTION_BITS = 15
SEED_FRACTION_BITS = 23
INTERP_BITS = FRACTION_BITS + 1

# seeds are clamped to fractional bins 2 and 126 (Q7.8)
POSITION_MIN = 2 << FRACTION_BITS
POSITION_MAX = 126 << FRACTION_BITS

MISS_MAX = 255
HITS_MAX = 127


def seed_k0(position, table):
    """k0 = -1 + 2 s^2 in Q1.23 with s = sin(pi m / 1024) from the table at 256 - m/2.

    position is m in Q7.8 and table the FFT's quarter-wave table, round(2^15 cos(2 pi k / 1024)).
    Returns k0 and the two table addresses read.
    """
    m = min(max(position, POSITION_MIN), POSITION_MAX)

    # table position 256 - m/2 with nine fraction bits
    point = (COS_ENTRIES - 1) * (1 << INTERP_BITS) - m
    index = point >> INTERP_BITS
    weight = point & ((1 << INTERP_BITS) - 1)

    # linear interpolation, rounded to the table's precision
    low = table[index]
    high = table[index + 1]
    step = (high - low) * weight
    sine_scaled = (low << INTERP_BITS) + step
    sine = (sine_scaled + (1 << (INTERP_BITS - 1))) >> INTERP_BITS

    # 2 s^2 - 1: Q2.30 square to Q1.23 (2 s^2 = square >> 6 in Q1.23)
    shift = 2 * COS_FRACTION_BITS - SEED_FRACTION_BITS - 1
    square = sine * sine
    k0 = ((square + (1 << (shift - 1))) >> shift) - (1 << SEED_FRACTION_BITS)
    return k0, (index, index + 1)


def k0_to_position(k0):
    """Fractional bin of a seed (floating point), the inverse of k0 = -cos(2 pi m / 1024)."""
    return math.acos(-k0 / (1 << SEED_FRACTION_BITS)) * COS_POINTS / (2 * math.pi)


@dataclass
class TrackWord:
    valid: int = 0
    manual: int = 0
    position: int = 0
    miss: int = 0
    hits: int = 0
    power: int = 0

    def pack(self):
        return (
            (self.valid << 47)
            | (self.position << 32)
            | (self.manual << 31)
            | (self.miss << 23)
            | (self.hits << 16)
            | self.power
        )

    @classmethod
    def unpack(cls, word):
        return cls(
            valid=(word >> 47) & 1,
            manual=(word >> 31) & 1,
            position=(word >> 32) & 0x7FFF,
            miss=(word >> 23) & 0xFF,
            hits=(word >> 16) & 0x7F,
            power=word & 0xFFFF,
        )


@dataclass(frozen=True)
class LaneRequest:
    lane: int
    slot: int
    section: int
    retire: int
    k0: int


@dataclass
class TrackUnit:
    n_lanes: int = 2
    match_window: int = 0x10
    retire_frames: int = 4
    seed_enable: int = 1
    table: list = field(default_factory=lambda: [0] * TABLE_WORDS)
    taken: list = field(default_factory=lambda: [0] * TRACKS)
    requests: list = field(default_factory=list)
    events: int = 0
    dropped: int = 0
    cos: list = field(default_factory=lambda: list(COS))

    def address(self, axis, track):
        return axis * TRACKS + track

    def word(self, axis, track):
        return TrackWord.unpack(self.table[self.address(axis, track)])

    def write(self, axis, track, word):
        self.table[self.address(axis, track)] = word.pack()

    def request(self, axis, section, retire, k0):
        lanes_axes = AXES // self.n_lanes
        self.requests.append(LaneRequest(axis // lanes_axes, axis % lanes_axes, section, retire, k0))

    def clear(self):
        self.table = [0] * TABLE_WORDS
        self.taken = [0] * TRACKS

    def peak(self, peak):
        """One peak of the current frame: update the nearest free active track, else seed a free one."""
        axis = peak.axis
        position = peak.position
        window = self.match_window << 4
        best = None
        best_distance = None
        near_taken = False
        free = None
        for track in range(TRACKS):
            word = self.word(axis, track)
            distance = abs(position - word.position)
            within = distance <= window
            automatic = word.valid and not word.manual
            if automatic and within and not self.taken[track]:
                if best is None or distance < best_distance:
                    best = track
                    best_distance = distance
            if automatic and within and self.taken[track]:
                near_taken = True
            if not word.valid and free is None:
                free = track

        if best is not None:
            word = self.word(axis, best)
            word.position = position
            word.miss = 0
            word.hits = min(word.hits + 1, HITS_MAX)
            word.power = peak.power
            self.write(axis, best, word)
            self.taken[best] = 1
            return "match"
        if near_taken:
            self.dropped += 1
            return "near"
        if free is None or not self.seed_enable:
            self.dropped += 1
            return "full" if free is None else "disabled"

        k0, _ = seed_k0(position, self.cos)
        self.request(axis, free, 0, k0)
        self.write(axis, free, TrackWord(valid=1, position=position, hits=1, power=peak.power))
        self.taken[free] = 1
        self.events += 1
        return "seed"

    def frame_end(self, axis):
        """End of a frame of one axis: every active track that no peak matched counts a miss."""
        retired = []
        for track in range(TRACKS):
            word = self.word(axis, track)
            if not word.valid or word.manual or self.taken[track]:
                continue
            word.miss = min(word.miss + 1, MISS_MAX)
            retire = self.seed_enable and self.retire_frames != 0 and word.miss >= self.retire_frames
            if retire:
                self.request(axis, track, 1, 0)
                self.write(axis, track, TrackWord())
                self.events += 1
                retired.append(track)
            else:
                self.write(axis, track, word)
        self.taken = [0] * TRACKS
        return retired

    def frame(self, axis, peaks):
        for peak in peaks:
            self.peak(peak)
        return self.frame_end(axis)

    def spi_command(self, axis, section, retire, k0):
        """SEED_CMD: a seed marks the track manual, a retire empties it; both go to the lane as given."""
        self.request(axis, section, retire, 0 if retire else k0)
        if retire:
            self.write(axis, section, TrackWord())
        else:
            self.write(axis, section, TrackWord(valid=1, manual=1))

    def read(self, address):
        """SPI read of the TRACK registers: address = (axis * 8 + track) * 4 + w."""
        word = self.table[address >> 2]
        slice_index = address & 3
        if slice_index == 3:
            return 0
        return (word >> (16 * slice_index)) & 0xFFFF
