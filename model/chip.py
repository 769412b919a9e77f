"""Chip-level model of Monsoon-AVS: the expected output frame of every tick, from the unit models.

The notch path is tick-exact: lane.Lane for each lane, pass-through of disabled axes, configuration and seeds that
take effect at a tick boundary. The spectral path (capture, FFT, power, peak, tracks) is frame-exact: it gives the
averaged power, the track table and the seed requests of each captured frame, but not the tick at which a seed
reaches a lane, which depends on the spectral unit's cycle timing.
"""

from dataclasses import dataclass, field

import fft
import lane
import peak
import power
import track

AXES = 16


def to_word(value):
    return value & 0xFFFF


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


@dataclass
class Config:
    """Registers that take effect at the next tick."""

    axis_enable: int = 0
    adapt_enable: int = 0
    k1: list = field(default_factory=lambda: [0] * AXES)
    step_shift: list = field(default_factory=lambda: [0] * AXES)


class NotchPath:
    """Lanes and pass-through: one output frame per tick."""

    def __init__(self, n_lanes=2):
        self.n_lanes = n_lanes
        self.slots = AXES // n_lanes
        self.lanes = [lane.Lane(self.slots) for _ in range(n_lanes)]
        self.config = Config()
        self.pending = []

    def clear(self):
        for unit in self.lanes:
            unit.clear()
        self.pending = []

    def lane_of(self, axis):
        return axis // self.slots, axis % self.slots

    def seed(self, axis, section, k0):
        """A seed from SEED_CMD or the track unit, applied before the next tick."""
        index, slot = self.lane_of(axis)
        self.pending.append((index, lane.Request(slot, section, 0, k0 & 0xFFFFFF)))

    def retire(self, axis, section):
        index, slot = self.lane_of(axis)
        self.pending.append((index, lane.Request(slot, section, 1, 0)))

    def tick(self, words, config=None):
        """Words are the 16 input words (16-bit, signed or not); returns the 16 output words as unsigned 16-bit."""
        if config is not None:
            self.config = config
        for index, request in self.pending:
            self.lanes[index].apply(request)
        self.pending = []
        samples = [to_signed16(word) for word in words]
        outputs = list(samples)
        for index, unit in enumerate(self.lanes):
            first = index * self.slots
            enable = (self.config.axis_enable >> first) & ((1 << self.slots) - 1)
            adapt = (self.config.adapt_enable >> first) & ((1 << self.slots) - 1)
            results = unit.tick(
                samples[first:first + self.slots],
                enable,
                adapt,
                self.config.k1[first:first + self.slots],
                self.config.step_shift[first:first + self.slots],
            )
            for slot, value in enumerate(results):
                if value is not None:
                    outputs[first + slot] = value
        return [to_word(value) for value in outputs]


@dataclass
class FrameReport:
    """What one captured frame leaves behind: its axis, the FFT's exponent, the peaks and the lane requests."""

    axis: int
    exponent: int
    peaks: list
    requests: list


class SpectralPath:
    """Capture, FFT, power averaging, peak search and track association, one captured frame at a time."""

    def __init__(self, n_lanes=2):
        self.power = power.PowerBuffers()
        self.tracks = track.TrackUnit(n_lanes=n_lanes)
        self.avg_shift = 1
        self.threshold = 0

    def clear(self):
        self.power.clear()
        self.tracks.clear()

    def configure(self, avg_shift, threshold, match_window, retire_frames, seed_enable):
        self.avg_shift = avg_shift
        self.threshold = threshold
        self.tracks.match_window = match_window
        self.tracks.retire_frames = retire_frames
        self.tracks.seed_enable = seed_enable

    def frame(self, axis, samples):
        """One frame of 1,024 captured samples (signed) of one axis."""
        result = fft.fft_frame(samples)
        self.power.update_frame(axis, result.re, result.im, result.exponent, self.avg_shift)
        levels = [self.power.value(axis, k) for k in range(power.BINS)]
        peaks = peak.search(levels, self.threshold, axis)
        self.tracks.requests = []
        self.tracks.frame(axis, peaks)
        return FrameReport(axis, result.exponent, peaks, list(self.tracks.requests))

    def power_read(self, axis, bin_index):
        return self.power.value(axis, bin_index)

    def track_read(self, address):
        return self.tracks.read(address)


class Chip:
    """Both paths behind one tick interface."""

    def __init__(self, n_lanes=2):
        self.notch = NotchPath(n_lanes)
        self.spectral = SpectralPath(n_lanes)

    def clear(self):
        self.notch.clear()
        self.spectral.clear()

    def tick(self, words, config=None):
        return self.notch.tick(words, config)

    def apply_requests(self, requests):
        """Lane requests of the track unit (track.LaneRequest), applied before the next tick."""
        slots = self.notch.slots
        for request in requests:
            axis = request.lane * slots + request.slot
            if request.retire:
                self.notch.retire(axis, request.section)
            else:
                self.notch.seed(axis, request.section, request.k0)
