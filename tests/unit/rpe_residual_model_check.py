#!/usr/bin/env python3
"""Compare the residual unit's per-point values, dumped by its testbench, with the reference model."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from rpe_model.config import RailSettings  # noqa: E402
from rpe_model.residual import residual  # noqa: E402


def main(path):
    profiles = [[None] * 512, [None] * 512]
    points = 0
    mismatches = 0
    print(f"checking {path} against the reference model")
    for line in open(path):
        fields = line.split()
        if fields[0] == "profile":
            rail, index, height, step = map(int, fields[1:])
            profiles[rail][index] = (height, step)
            continue
        values = list(map(int, fields[1:]))
        rail, second, row, column = values[0:4]
        y0, dy, z0, dz, origin, shift, gate, oy, oz, gated = values[4:14]
        seen_y, seen_z, seen_e, seen_g, seen_outlier, seen_in_range = values[14:20]
        settings = RailSettings(row_origin=y0, row_pitch=dy, column_origin=z0, column_pitch=dz,
                                profile_origin=origin, pitch_shift=min(shift, 8), outlier_gate=gate)
        result = residual(row, column, settings, (oy, oz), profiles[rail], gated=bool(gated))
        seen = (seen_y, seen_z, int(seen_outlier), int(seen_in_range))
        expected = (result.y, result.z, int(result.outlier), int(result.in_range))
        if result.in_range:
            seen += (seen_e, seen_g)
            expected += (result.e, result.g)
        points += 1
        if seen != expected:
            mismatches += 1
            if mismatches <= 10:
                print(f"mismatch: rail {rail} row {row} column {column}: unit {seen}, model {expected}")
    print(f"{points} points, {mismatches} mismatches")
    print("1 passed, 0 failed" if mismatches == 0 and points > 0 else "0 passed, 1 failed")
    return 0 if mismatches == 0 and points > 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
