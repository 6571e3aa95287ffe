#!/usr/bin/env python3
"""Compare the records of two bench logs outside the point records' write cycle."""
import argparse
import re
import sys
from pathlib import Path

KINDS = ("frame", "pose", "point_a", "point_b", "other")
BEATS = {"frame": 4, "pose": 3, "point_a": 1, "point_b": 1}
POINT_KINDS = ("point_a", "point_b")
ALL = (1 << 64) - 1
WRITE_CYCLE = 0x1FFFF << 17
RECORD = re.compile(r"^RECORD ([a-z_]+) (\d+) (\d+) ([0-9a-f]{16})$")
VERDICT = re.compile(r"^BENCH (PASS$|FAIL)")


def read_log(path):
    """Records of one log by kind, as lists of beat lists, its verdict, and the errors found."""
    errors = []
    beats = {}
    verdict = None
    try:
        lines = Path(path).read_text(errors="replace").splitlines()
    except OSError as error:
        return {}, None, [f"{path}: cannot read ({error.strerror})"]
    for number, line in enumerate(lines, 1):
        if VERDICT.match(line):
            verdict = line
            continue
        if not line.startswith("RECORD"):
            continue
        match = RECORD.match(line)
        if match is None or match.group(1) not in KINDS:
            errors.append(f"{path}:{number}: cannot read RECORD line: {line.strip()}")
            continue
        key = (match.group(1), int(match.group(2)), int(match.group(3)))
        if key in beats:
            errors.append(f"{path}:{number}: {key[0]} record {key[1]} beat {key[2]} is printed "
                          f"twice")
            continue
        beats[key] = int(match.group(4), 16)

    # Assemble records: indices from 0 without a gap, beats from 0 without a gap
    grouped = {}
    for kind, index, beat in beats:
        grouped.setdefault((kind, index), []).append(beat)
    records = {}
    for kind in KINDS:
        indices = sorted(index for each, index in grouped if each == kind)
        if indices and indices != list(range(len(indices))):
            missing = sorted(set(range(indices[-1] + 1)) - set(indices))
            errors.append(f"{path}: {_records(kind, missing)} not printed")
        records[kind] = []
        for index in range(indices[-1] + 1 if indices else 0):
            numbers = sorted(grouped.get((kind, index), []))
            record = [beats[(kind, index, beat)] for beat in numbers]
            if numbers != list(range(len(numbers))) or \
                    (kind in BEATS and numbers and len(numbers) != BEATS[kind]):
                errors.append(f"{path}: {kind} record {index} has beats {numbers}, not 0 to "
                              f"{BEATS.get(kind, len(numbers)) - 1}")
            records[kind].append(record)
    if not beats:
        errors.append(f"{path}: no RECORD line (was the bench run with +print_records?)")
    if verdict is None:
        errors.append(f"{path}: no BENCH PASS or BENCH FAIL line, so the run did not end")
    return records, verdict, errors


def _records(kind, numbers):
    if len(numbers) == 1:
        return f"{kind} record {numbers[0]} is"
    if len(numbers) <= 6:
        return f"{kind} records {', '.join(str(number) for number in numbers)} are"
    return f"{kind} records {numbers[0]} to {numbers[-1]} ({len(numbers)} in all) are"


def mask(kind, beat):
    return ALL & ~WRITE_CYCLE if kind in POINT_KINDS and beat == 0 else ALL


def compare(first, second, show):
    """Differences between the records of two logs, and the point records that differ in bits
    33:17 alone."""
    differences = []
    write_cycle_only = []
    for kind in KINDS:
        ours, theirs = first[kind], second[kind]
        if len(ours) != len(theirs):
            differences.append(f"{kind}: {len(ours)} records against {len(theirs)}, so records "
                               f"from {min(len(ours), len(theirs))} on are missing from one log")
        for index, (one, other) in enumerate(zip(ours, theirs)):
            if len(one) != len(other):
                differences.append(f"{kind} record {index}: {len(one)} beats against {len(other)}")
                continue
            fields = [beat for beat, (a, b) in enumerate(zip(one, other))
                      if (a ^ b) & mask(kind, beat)]
            if fields:
                text = "; ".join(f"beat {beat} {one[beat]:016x} against {other[beat]:016x}"
                                 for beat in fields)
                differences.append(f"{kind} record {index}: {text}")
            elif one != other:
                write_cycle_only.append((kind, index, one[0], other[0]))
    if len(differences) > show:
        differences = differences[:show] + [f"... and {len(differences) - show} more"]
    return differences, write_cycle_only


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first", help="bench log of the first run")
    parser.add_argument("second", help="bench log of the second run")
    parser.add_argument("--show", type=int, default=20, help="differences printed at most")
    parser.add_argument("--list", action="store_true",
                        help="list the point records that differ in bits 33:17 alone")
    args = parser.parse_args()

    first, first_verdict, errors = read_log(args.first)
    second, second_verdict, more = read_log(args.second)
    errors += more
    for path, verdict in ((args.first, first_verdict), (args.second, second_verdict)):
        if verdict is not None:
            print(f"compare_records: {path}: {verdict}")
    if errors:
        for error in errors:
            print(f"compare_records: ERROR {error}")
        print("compare_records: FAIL")
        return 1

    differences, write_cycle_only = compare(first, second, args.show)
    counts = ", ".join(f"{len(first[kind])} {kind}" for kind in KINDS
                       if first[kind] or second[kind])
    print(f"compare_records: {counts} records in {args.first}")
    count = len(write_cycle_only)
    print(f"compare_records: {count} point record{'s differ' if count != 1 else ' differs'} in "
          f"bits 33:17 alone")
    if args.list:
        for kind, index, one, other in write_cycle_only:
            print(f"compare_records: {kind} record {index}, row {(one >> 50) & 0x1FF} of frame "
                  f"{one & 0xFFFF}: write cycle {(one >> 17) & 0x1FFFF} against "
                  f"{(other >> 17) & 0x1FFFF}")
    if differences:
        for difference in differences:
            print(f"compare_records: DIFFERENT {difference}")
        print("compare_records: FAIL")
        return 1
    print("compare_records: PASS, every record is equal outside bits 33:17 of the point records")
    return 0


if __name__ == "__main__":
    sys.exit(main())
