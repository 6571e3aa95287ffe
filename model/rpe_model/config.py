"""Host packets and the configuration decoder"""

from dataclasses import dataclass

from .arith import to_signed, to_unsigned

RAIL_SETTINGS = (0x10, 0x11)
POSE_SETTINGS = 0x20
INERTIAL_SAMPLE = 0x30
PROFILE_LOAD = (0x40, 0x41)
LENGTHS = {0x10: 7, 0x11: 7, 0x20: 6, 0x30: 4, 0x40: 512, 0x41: 512}


@dataclass(frozen=True)
class RailSettings:
    enable: int = 0
    trace: int = 0
    threshold: int = 0
    gate: int = 0
    row_origin: int = 0
    row_pitch: int = 0
    column_origin: int = 0
    column_pitch: int = 0
    profile_origin: int = 0
    pitch_shift: int = 0
    outlier_gate: int = 0
    columns_per_mm: int = 0
    crown_low: int = 0
    crown_high: int = 0
    gauge_band: int = 0
    design_gauge_point: int = 0

    def words(self):
        return [
            (self.enable & 1) | ((self.trace & 1) << 1) | ((self.threshold & 0xFF) << 8)
            | ((self.gate & 0xFF) << 16),
            to_unsigned(self.row_origin, 16) | (to_unsigned(self.row_pitch, 16) << 16),
            to_unsigned(self.column_origin, 16) | (to_unsigned(self.column_pitch, 16) << 16),
            to_unsigned(self.profile_origin, 16) | ((self.pitch_shift & 0xF) << 16),
            (self.outlier_gate & 0xFFFF) | (to_unsigned(self.columns_per_mm, 16) << 16),
            to_unsigned(self.crown_low, 16) | (to_unsigned(self.crown_high, 16) << 16),
            (self.gauge_band & 0xFFFF) | (to_unsigned(self.design_gauge_point, 16) << 16),
        ]

    @classmethod
    def from_words(cls, words):
        return cls(
            enable=words[0] & 1,
            trace=(words[0] >> 1) & 1,
            threshold=(words[0] >> 8) & 0xFF,
            gate=(words[0] >> 16) & 0xFF,
            row_origin=to_signed(words[1], 16),
            row_pitch=to_signed(words[1] >> 16, 16),
            column_origin=to_signed(words[2], 16),
            column_pitch=to_signed(words[2] >> 16, 16),
            profile_origin=to_signed(words[3], 16),
            pitch_shift=min((words[3] >> 16) & 0xF, 8),
            outlier_gate=words[4] & 0xFFFF,
            columns_per_mm=to_signed(words[4] >> 16, 16),
            crown_low=to_signed(words[5], 16),
            crown_high=to_signed(words[5] >> 16, 16),
            gauge_band=words[6] & 0xFFFF,
            design_gauge_point=to_signed(words[6] >> 16, 16),
        )


@dataclass(frozen=True)
class PoseSettings:
    minimum_points: int = 0
    open_count: int = 0
    minimum_pivot: int = 0
    measurement_noise: int = 0
    offset_noise: int = 0
    rate_noise: int = 0
    gauge_base: int = 0

    def words(self):
        return [
            (self.minimum_points & 0x3FF) | ((self.open_count & 0xFF) << 16),
            to_unsigned(self.minimum_pivot, 32),
            to_unsigned(self.measurement_noise, 32),
            to_unsigned(self.offset_noise, 32),
            to_unsigned(self.rate_noise, 32),
            to_unsigned(self.gauge_base, 32),
        ]

    @classmethod
    def from_words(cls, words):
        return cls(
            minimum_points=words[0] & 0x3FF,
            open_count=(words[0] >> 16) & 0xFF,
            minimum_pivot=to_signed(words[1], 32),
            measurement_noise=to_signed(words[2], 32),
            offset_noise=to_signed(words[3], 32),
            rate_noise=to_signed(words[4], 32),
            gauge_base=to_signed(words[5], 32),
        )


@dataclass(frozen=True)
class InertialSample:
    rates: tuple = (0, 0, 0)
    vertical_reference: int = 0

    def words(self):
        return [to_unsigned(value, 32) for value in (*self.rates, self.vertical_reference)]

    @classmethod
    def from_words(cls, words):
        values = [to_signed(word, 32) for word in words]
        return cls(tuple(values[:3]), values[3])


def header(packet_type, length):
    return ((packet_type & 0xFF) << 24) | (length & 0xFFFF)


def packet(packet_type, payload):
    """Host words of a well-formed packet as (data, last) pairs."""
    words = [header(packet_type, len(payload))] + list(payload)
    return [(word, index == len(words) - 1) for index, word in enumerate(words)]


def rail_packet(rail, settings):
    return packet(RAIL_SETTINGS[rail], settings.words())


def pose_packet(settings):
    return packet(POSE_SETTINGS, settings.words())


def sample_packet(sample):
    return packet(INERTIAL_SAMPLE, sample.words())


def profile_packet(rail, points):
    """Profile load from (height, step) pairs in Q8.8."""
    return packet(PROFILE_LOAD[rail], [
        (to_unsigned(height, 16) << 16) | to_unsigned(step, 16) for height, step in points])


class Decoder:
    """Packet parser that turns host words into outcomes.

    feed() returns a list of outcomes: ("header", type) for an accepted header,
    ("word", type, index, data) for a payload word, ("complete", type, payload)
    and ("drop", reason).
    """

    def __init__(self):
        self.restart()

    def restart(self):
        self.state = "header"
        self.packet_type = None
        self.payload = []

    def feed(self, data, last):
        if self.state == "discard":
            if last:
                self.restart()
            return []

        if self.state == "header":
            packet_type = (data >> 24) & 0xFF
            length = data & 0xFFFF
            if packet_type not in LENGTHS:
                return self._drop("type", last)
            if LENGTHS[packet_type] != length:
                return self._drop("length", last)
            if last:
                return self._drop("last", last)
            self.state = "payload"
            self.packet_type = packet_type
            self.payload = []
            return [("header", packet_type)]

        index = len(self.payload)
        length = LENGTHS[self.packet_type]
        if last and index != length - 1:
            return self._drop("last", last)
        if index == length - 1 and not last:
            return self._drop("last", last)
        self.payload.append(data)
        outcome = [("word", self.packet_type, index, data)]
        if index == length - 1:
            outcome.append(("complete", self.packet_type, list(self.payload)))
            self.restart()
        return outcome

    def reject(self, last=False):
        """Drop the packet whose header was just taken (a load that is not accepted)."""
        return self._drop("refused", last)

    def _drop(self, reason, last):
        self.restart()
        if not last:
            self.state = "discard"
        return [("drop", reason)]


