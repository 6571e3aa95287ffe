"""Pose filter program"""

from dataclasses import dataclass, field

from .arith import DivisionFlag, divide, round_divide, round_shift, sat16, sat32

ONE = 1 << 16
SIGNS = (1, -1)


def add(a, b):
    return sat32(a + b)


def sub(a, b):
    return sat32(a - b)


def mul(a, b):
    return sat32(round_shift(a * b, 16))


def div(a, b, flag):
    return divide(a * ONE, b, 32, flag)


def mean(total, count):
    return sat32(round_divide(total, count))


def signed(value, sign):
    """s * value, with the saturated negation for rail B."""
    return value if sign > 0 else sat32(-value)


def narrow(value):
    return sat16(round_shift(value, 8))


@dataclass
class PoseState:
    x: list = field(default_factory=lambda: [0, 0, 0])
    v: list = field(default_factory=lambda: [0, 0, 0])
    p00: list = field(default_factory=lambda: [16 * ONE] * 3)
    p01: list = field(default_factory=lambda: [0, 0, 0])
    p11: list = field(default_factory=lambda: [ONE] * 3)
    misses: int = 0

    def offsets(self, rail):
        """(oy, oz) of a rail in Q8.8 from the offsets x."""
        sign = SIGNS[rail]
        return narrow(sign * self.x[0]), narrow(add(self.x[1], signed(self.x[2], sign)))

    def vertical(self, rail):
        return add(self.x[1], signed(self.x[2], SIGNS[rail]))


@dataclass
class UpdateResult:
    updated: list
    flag: bool
    counts: tuple
    estimated: list
    estimated_offsets: list
    predicted_offsets: list
    shifts: list
    solution: dict


def solve(sums, present, settings, flag):
    """Normal equations and elimination; returns the innovations or None, and the roll flag."""
    a, b = [sums[k] if present[k] else None for k in (0, 1)]
    na = a.n if a else 0
    nb = b.n if b else 0
    n = na + nb
    terms = {}
    if n == 0 or n < settings.minimum_points:
        return None, False, terms

    def total(name, sign):
        value_a = getattr(a, name) if a else 0
        value_b = getattr(b, name) if b else 0
        return value_a + sign * value_b

    n00 = mean(total("g2", 1), n)
    n01 = -mean(total("g1", -1) * 256, n)
    n02 = -mean(total("g1", 1) * 256, n)
    n11 = ONE
    n22 = ONE
    n12 = mean((na - nb) * ONE, n)
    b0 = -mean(total("gr", -1), n)
    b1 = mean(total("r1", 1) * 256, n)
    b2 = mean(total("r1", -1) * 256, n)
    terms.update(n00=n00, n01=n01, n02=n02, n12=n12, b0=b0, b1=b1, b2=b2)

    pivot = settings.minimum_pivot
    p0 = n00
    if p0 < pivot:
        return None, False, terms
    l10 = div(n01, p0, flag)
    l20 = div(n02, p0, flag)
    a11 = sub(n11, mul(l10, n01))
    a12 = sub(n12, mul(l10, n02))
    a22 = sub(n22, mul(l20, n02))
    c1 = sub(b1, mul(l10, b0))
    c2 = sub(b2, mul(l20, b0))
    p1 = a11
    if p1 < pivot:
        return None, False, terms
    l21 = div(a12, p1, flag)
    p2 = sub(a22, mul(l21, a12))
    c3 = sub(c2, mul(l21, c1))
    roll = p2 >= pivot
    d2 = div(c3, p2, flag) if roll else 0
    d1 = div(sub(c1, mul(a12, d2)), p1, flag)
    d0 = div(sub(sub(b0, mul(n01, d1)), mul(n02, d2)), p0, flag)
    terms.update(p0=p0, p1=p1, p2=p2, d0=d0, d1=d1, d2=d2)
    return [d0, d1, d2], roll, terms


def run_update(state, sums, present, settings, sample, columns_per_mm):
    """One pose update with predict; changes state in place.

    sums holds each rail's accumulators, present each rail's arm, columns_per_mm
    each rail's K. Returns the figures that the records and the second pass need.
    """
    flag = DivisionFlag()
    innovations, roll, terms = solve(sums, present, settings, flag)
    updated = [False, False, False]
    if innovations is not None:
        updated = [True, True, roll]

    # Kalman update per axis
    for axis in range(3):
        if not updated[axis]:
            continue
        innovation = innovations[axis]
        total = add(state.p00[axis], settings.measurement_noise)
        gain0 = div(state.p00[axis], total, flag)
        gain1 = div(state.p01[axis], total, flag)
        state.x[axis] = add(state.x[axis], mul(gain0, innovation))
        state.v[axis] = add(state.v[axis], mul(gain1, innovation))
        state.p11[axis] = sub(state.p11[axis], mul(gain1, state.p01[axis]))
        state.p01[axis] = sub(state.p01[axis], mul(gain0, state.p01[axis]))
        state.p00[axis] = sub(state.p00[axis], mul(gain0, state.p00[axis]))

    estimated = list(state.x)
    estimated_offsets = [state.offsets(rail) for rail in (0, 1)]
    estimated_vertical = [state.vertical(rail) for rail in (0, 1)]

    # predict
    for axis in range(3):
        state.v[axis] = add(state.v[axis], sample.rates[axis])
        state.x[axis] = add(state.x[axis], state.v[axis])
        covariance = add(state.p01[axis], state.p11[axis])
        state.p00[axis] = add(add(add(state.p00[axis], state.p01[axis]), covariance),
                              settings.offset_noise)
        state.p01[axis] = covariance
        state.p11[axis] = add(state.p11[axis], settings.rate_noise)

    predicted_offsets = [state.offsets(rail) for rail in (0, 1)]
    shifts = []
    for rail in (0, 1):
        difference = sub(state.vertical(rail), estimated_vertical[rail])
        shifts.append(sat16(round_shift(difference * columns_per_mm[rail], 18)))

    if any(updated):
        state.misses = 0
    else:
        state.misses = min(state.misses + 1, 255)

    counts = tuple(sums[k].n if present[k] else 0 for k in (0, 1))
    return UpdateResult(updated, flag.raised, counts, estimated, estimated_offsets,
                        predicted_offsets, shifts, terms)


@dataclass
class Figures:
    vertical_wear: list
    lateral_wear: list
    gauge: int
    gauge_valid: bool
    cant: int
    crown_counts: list


def measure(passes, design_gauge_points, gauge_base, vertical_reference, roll):
    """Wear, gauge and cant after the second passes; None marks an invalid figure."""
    vertical_wear = [None, None]
    lateral_wear = [None, None]
    gauge_points = [None, None]
    crown_counts = [0, 0]
    for rail in (0, 1):
        sums = passes[rail]
        if sums is None:
            continue
        crown_counts[rail] = sums.crown_count
        if sums.crown_count >= 1:
            vertical_wear[rail] = sat16(round_divide(-sums.crown_sum, sums.crown_count))
        if sums.lateral_count >= 1:
            gauge_points[rail] = sat16(round_divide(sums.lateral_sum, sums.lateral_count))
            lateral_wear[rail] = sat16(design_gauge_points[rail] - gauge_points[rail])
    gauge_valid = gauge_points[0] is not None and gauge_points[1] is not None
    gauge = 0
    if gauge_valid:
        gauge = sat32(gauge_base - (gauge_points[0] + gauge_points[1]) * 256)
    cant = add(vertical_reference, add(roll, roll))
    return Figures(vertical_wear, lateral_wear, gauge, gauge_valid, cant, crown_counts)
