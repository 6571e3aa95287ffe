#!/usr/bin/env python3
"""Pose updates with the reference model's results, for the pose filter testbench"""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from rpe_model import pose, records  # noqa: E402
from rpe_model.arith import to_unsigned  # noqa: E402
from rpe_model.config import InertialSample, PoseSettings  # noqa: E402
from rpe_model.residual import Accumulators, PassSums  # noqa: E402

ONE = 1 << 16


def hexes(values_and_widths):
    return " ".join(f"{to_unsigned(value, width):0{(width + 3) // 4}x}"
                    for value, width in values_and_widths)


def sums_from_points(rng, count, slope, residual):
    sums = Accumulators()
    for _ in range(count):
        g = max(-32768, min(32767, int(rng.gauss(0, slope))))
        e = max(-32768, min(32767, int(rng.gauss(0, residual))))
        sums.n += 1
        sums.g2 += g * g
        sums.g1 += g
        sums.gr += g * e
        sums.r1 += e
    return sums


def pass_sums(rng, count):
    sums = PassSums()
    sums.crown_count = rng.randint(0, count)
    sums.crown_sum = sum(rng.randint(-3000, 3000) for _ in range(sums.crown_count))
    sums.lateral_count = rng.choice([0, rng.randint(1, count)])
    sums.lateral_sum = sum(rng.randint(-32768, 32767) for _ in range(sums.lateral_count))
    return sums


def hand_case():
    """nA = nB = 64, unit slopes: N00 = 1.0, d = (0.5, 0.75, 0.25)."""
    a, b = Accumulators(), Accumulators()
    a.n = b.n = 64
    a.g2 = b.g2 = 64 * ONE
    a.gr, b.gr = -32 * ONE, 32 * ONE
    a.r1, b.r1 = 64 * 256, 64 * 128
    settings = PoseSettings(minimum_points=10, open_count=3, minimum_pivot=ONE // 4,
                            measurement_noise=ONE, offset_noise=0, rate_noise=0,
                            gauge_base=1435 * ONE)
    sample = InertialSample((0, 0, 0), 0)
    return [a, b], [True, True], settings, sample, [0x0100, -0x0100], [0x0700, 0x0700]


def random_case(rng):
    present = rng.choice([[True, True]] * 4 + [[True, False], [False, True]])
    sums = []
    for _ in range(2):
        count = rng.choice([0, 3, rng.randint(0, 1023), rng.randint(100, 512)])
        slope = rng.choice([0, 40, 256, 4000, 20000])
        sums.append(sums_from_points(rng, count, slope, rng.choice([10, 200, 3000])))
    settings = PoseSettings(
        minimum_points=rng.choice([0, 5, 20, 300]),
        open_count=rng.choice([0, 1, 2, 4, 255]),
        minimum_pivot=rng.choice([-ONE, 0, 1, ONE // 64, ONE // 4, 2 * ONE]),
        measurement_noise=rng.choice([0, ONE // 16, ONE, rng.randint(0, 64 * ONE),
                                      -rng.randint(0, 64 * ONE)]),
        offset_noise=rng.randint(0, ONE // 8),
        rate_noise=rng.randint(0, ONE // 32),
        gauge_base=rng.randint(1400 * ONE, 1500 * ONE))
    sample = InertialSample(tuple(rng.randint(-ONE // 2, ONE // 2) for _ in range(3)),
                            rng.randint(-180 * ONE, 180 * ONE))
    columns_per_mm = [rng.randint(-32768, 32767) for _ in range(2)]
    design = [rng.randint(-32768, 32767) for _ in range(2)]
    return sums, present, settings, sample, columns_per_mm, design


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("output")
    parser.add_argument("--count", type=int, default=400)
    parser.add_argument("--seed", type=int, default=11)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    # The pose state carries over from one update to the next, as in the block
    state = pose.PoseState()
    lines = []
    for index in range(arguments.count):
        if index == 0:
            sums, present, settings, sample, columns_per_mm, design = hand_case()
        else:
            sums, present, settings, sample, columns_per_mm, design = random_case(rng)
        result = pose.run_update(state, sums, present, settings, sample, columns_per_mm)
        if index == 0:
            # Hand-checked: K0 = rnd(16/17 * 2^16) = 61681, x = mul(K0, d), p00 = 16.0 - 986896
            assert result.updated == [True, True, True] and not result.flag
            assert result.estimated == [30841, 46261, 15420], result.estimated
            assert state.p00 == [127216] * 3 and state.p01 == [ONE] * 3 and state.p11 == [ONE] * 3
            assert result.estimated_offsets == [(120, 241), (-120, 120)]
            assert result.predicted_offsets == result.estimated_offsets
            assert result.shifts == [0, 0]
        passes = [pass_sums(rng, 512) if present[k] else None for k in (0, 1)]
        figures = pose.measure(passes, design, settings.gauge_base, sample.vertical_reference,
                               result.estimated[2])
        wear_valid = [(figures.vertical_wear[k] is not None, figures.lateral_wear[k] is not None)
                      for k in (0, 1)]
        status = records.status_bits(result.updated, present, result.flag, wear_valid,
                                     figures.gauge_valid)
        wear = [(figures.vertical_wear[k] or 0, figures.lateral_wear[k] or 0) for k in (0, 1)]
        frame = records.frame_record(0, index, status, 0, figures.gauge, figures.cant, wear,
                                     result.counts, figures.crown_counts)
        # One line an update: rails, first-pass sums, settings, sample, rail settings,
        # second-pass sums, then the expected status, state, offsets, shifts and frame record
        fields = [(int(present[0]), 1), (int(present[1]), 1)]
        for k in (0, 1):
            s = sums[k]
            fields += [(s.n, 10), (s.g2, 42), (s.g1, 26), (s.gr, 42), (s.r1, 26)]
        fields += [(settings.minimum_points, 10), (settings.open_count, 8),
                   (settings.minimum_pivot, 32), (settings.measurement_noise, 32),
                   (settings.offset_noise, 32), (settings.rate_noise, 32),
                   (settings.gauge_base, 32)]
        fields += [(rate, 32) for rate in sample.rates] + [(sample.vertical_reference, 32)]
        fields += [(columns_per_mm[0], 16), (columns_per_mm[1], 16), (design[0], 16),
                   (design[1], 16)]
        for k in (0, 1):
            p = passes[k] or PassSums()
            fields += [(p.crown_sum, 25), (p.crown_count, 10), (p.lateral_sum, 25),
                       (p.lateral_count, 10)]
        update_status = records.status_bits(result.updated, present, result.flag)
        fields += [(update_status, 12)] + [(x, 32) for x in state.x]
        for offsets in (result.estimated_offsets, result.predicted_offsets):
            for k in (0, 1):
                fields += [(offsets[k][0], 16), (offsets[k][1], 16)]
        fields += [(result.shifts[0], 16), (result.shifts[1], 16),
                   (int(state.misses >= settings.open_count), 1)]
        fields += [(beat, 64) for beat in frame.beats]
        lines.append(hexes(fields))
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"{len(lines)} updates written to {arguments.output}")


if __name__ == "__main__":
    main()
