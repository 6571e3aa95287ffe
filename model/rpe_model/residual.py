"""Residual unit"""

from dataclasses import dataclass

from .arith import round_shift, sat16

GAUGE_DEPTH = 3584


@dataclass(frozen=True)
class Residual:
    y: int
    z: int
    e: int
    g: int
    outlier: bool
    in_range: bool


def residual(row, column, settings, offsets, profile, gated=True):
    """Rail coordinates, residual and slope of one point.

    offsets is (oy, oz) in Q8.8 and profile a list of 512 (height, step) pairs. With gated
    false the outlier gate E is not applied, so only an out-of-range point is an outlier.
    """
    oy, oz = offsets
    u = sat16(settings.row_origin + row * settings.row_pitch)
    w = sat16(settings.column_origin + round_shift(column * settings.column_pitch, 6))
    y = sat16(u - oy)
    z = sat16(w - oz)

    shift = min(settings.pitch_shift, 8)
    t = y - settings.profile_origin
    if t < 0 or (t >> shift) > 511:
        return Residual(y, z, 0, 0, True, False)
    index = t >> shift
    fraction = t - (index << shift)
    entry = profile[index]
    if entry is None:
        raise ValueError(f"design profile point {index} read before it was loaded")
    height, step = entry
    design = sat16(height + round_shift(step * fraction, shift))
    e = sat16(z - design)
    g = sat16(step * (1 << (8 - shift)))
    return Residual(y, z, e, g, gated and abs(e) > settings.outlier_gate, True)


class Accumulators:
    """First-pass sums of one rail."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.n = 0
        self.g2 = 0
        self.g1 = 0
        self.gr = 0
        self.r1 = 0

    def add(self, result):
        self.n += 1
        self.g2 += result.g * result.g
        self.g1 += result.g
        self.gr += result.g * result.e
        self.r1 += result.e

    def snapshot(self):
        copy = Accumulators()
        copy.n, copy.g2, copy.g1, copy.gr, copy.r1 = self.n, self.g2, self.g1, self.gr, self.r1
        return copy


class PassSums:
    """Second-pass sums of one rail."""

    def __init__(self):
        self.crown_sum = 0
        self.crown_count = 0
        self.lateral_sum = 0
        self.lateral_count = 0

    def add(self, result, settings):
        if not result.outlier and settings.crown_low <= result.y <= settings.crown_high:
            self.crown_sum += result.e
            self.crown_count += 1
        if abs(result.z + GAUGE_DEPTH) <= settings.gauge_band:
            self.lateral_sum += result.y
            self.lateral_count += 1


def second_pass(words, settings, offsets, profile):
    sums = PassSums()
    for row, word in enumerate(words):
        if word is None:
            raise ValueError(f"second pass reads row {row}, which was never written")
        if not word >> 31:
            continue
        sums.add(residual(row, word & 0xFFFF, settings, offsets, profile), settings)
    return sums
