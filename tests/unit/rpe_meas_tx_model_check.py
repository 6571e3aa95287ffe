#!/usr/bin/env python3
"""Compare the records that the formatter testbench saw leave with the reference model's queue."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from rpe_model import records  # noqa: E402

KINDS = {1: records.FRAME, 2: records.POSE, 3: records.POINT_A, 4: records.POINT_B}
LENGTHS = {1: 4, 2: 3, 3: 1, 4: 1}


def read_dump(path):
    made, stops, reset_cycles, sent = [], [], [], []
    end = None
    for line in open(path):
        fields = line.split()
        values = list(map(int, fields[1:]))
        if fields[0] == "record":
            cycle, kind, number = values
            record = records.Record(KINDS[kind], cycle, [0] * LENGTHS[kind], [records.ALL] * LENGTHS[kind])
            record.fields = {"kind": kind, "number": number}
            made.append(record)
        elif fields[0] == "stop":
            stops.append((values[0], 1))
        elif fields[0] == "reset":
            reset_cycles.append(values[0])
        elif fields[0] == "sent":
            sent.append(tuple(values[1:]))
        elif fields[0] == "end":
            end = values[0]
    resets = []
    for cycle in reset_cycles:
        if resets and resets[-1][0] + resets[-1][1] == cycle:
            resets[-1][1] += 1
        else:
            resets.append([cycle, 1])
    return made, stops, [tuple(reset) for reset in resets], sent, end


def main(path):
    print(f"checking {path} against the reference model")
    made, stops, resets, sent, end = read_dump(path)
    if end is None:
        print("the dump has no end line")
        print("0 passed, 1 failed")
        return 1
    delivered, dropped = records.run_formatter(made, stops, resets, end + 1)
    expected = []
    for record in delivered:
        count = (record.beats[0] >> 16) & 0xFFFF if record.kind == records.FRAME else 0
        expected.append((record.fields["kind"], record.fields["number"], count))
    print(f"{len(made)} records made over {end} cycles, {len(stops)} cycles of meas_tready low, "
          f"{len(resets)} resets")
    print(f"model: {len(expected)} records sent, {dropped} dropped; testbench: {len(sent)} sent")
    mismatches = 0
    for index, (ours, theirs) in enumerate(zip(sent, expected)):
        if ours != theirs:
            mismatches += 1
            if mismatches <= 10:
                print(f"mismatch at record {index}: testbench (kind, number, count) {ours}, model {theirs}")
    if len(sent) != len(expected):
        mismatches += 1
        print(f"mismatch: {len(sent)} records sent against {len(expected)} in the model")
    passed = mismatches == 0 and len(sent) > 0
    print("1 passed, 0 failed" if passed else "0 passed, 1 failed")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
