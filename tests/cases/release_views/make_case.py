#!/usr/bin/env python3
"""Write copies of a timing view with planted changes and faults.

The copies are derived from a release's own view, so they are written to the build folder:
  planted.lib    meas_tvalid's clock-to-output cell_rise 0.100 ns later at every load and
                 cam_a_tlast's hold rise_constraint 0.050 ns lower
  garbled.lib    one value of host_tlast's setup rise_constraint not a number
  truncated.lib  the file cut short in the middle of a line
  reindexed.lib  meas_tvalid's cell_rise with its second load point moved by a tenth
  unpaired.lib   pin host_tlast renamed and cam_b_tlast's setup arc left out
  no_arcs.lib    every timing group left out
"""

import os
import re
import sys

VALUE = re.compile(r"[-+]?\d+\.\d+")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: make_case.py VIEW OUTPUT_DIR")
    view, output = sys.argv[1:]
    os.makedirs(output, exist_ok=True)
    with open(view) as handle:
        lines = handle.readlines()

    # Shift one output's clock-to-output and one input's hold
    planted = list(lines)
    shift(planted, table_line(planted, "meas_tvalid", "rising_edge", "cell_rise", "values"), 0.100)
    shift(planted, table_line(planted, "cam_a_tlast", "hold_rising", "rise_constraint", "values"), -0.050)
    write(output, "planted.lib", planted)

    # Spoil one number
    garbled = list(lines)
    index = table_line(garbled, "host_tlast", "setup_rising", "rise_constraint", "values")
    garbled[index] = VALUE.sub(lambda match: match.group() + "e", garbled[index], count=1)
    write(output, "garbled.lib", garbled)

    # Cut the file short
    middle = len(lines) // 2
    write(output, "truncated.lib", lines[:middle] + [lines[middle][:len(lines[middle]) // 2]])

    # Move one load point
    reindexed = list(lines)
    index = table_line(reindexed, "meas_tvalid", "rising_edge", "cell_rise", "index_1")
    points = VALUE.findall(reindexed[index])
    if len(points) < 2:
        sys.exit("make_case.py: meas_tvalid's cell_rise has fewer than two load points")
    moved = iter(points[:1] + [f"{1.1 * float(points[1]):.5f}"] + points[2:])
    reindexed[index] = VALUE.sub(lambda match: next(moved), reindexed[index])
    write(output, "reindexed.lib", reindexed)

    # Rename a pin and drop an arc
    unpaired = list(lines)
    start = pin_start(unpaired, "host_tlast")
    unpaired[start] = unpaired[start].replace('pin("host_tlast")', 'pin("host_tlast_open")')
    first, last = timing_group(unpaired, "cam_b_tlast", "setup_rising")
    del unpaired[first:last + 1]
    write(output, "unpaired.lib", unpaired)

    # Drop every arc
    kept = []
    index = 0
    while index < len(lines):
        if re.match(r"\s*timing\s*\(\s*\)\s*\{", lines[index]):
            index = group_end(lines, index) + 1
        else:
            kept.append(lines[index])
            index += 1
    write(output, "no_arcs.lib", kept)
    print(f"make_case.py: planted changes and faults in {output}")


def group_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    sys.exit(f"make_case.py: the group of line {start + 1} is not closed")


def pin_start(lines, pin):
    starts = [index for index, line in enumerate(lines) if f'pin("{pin}")' in line]
    if len(starts) != 1:
        sys.exit(f"make_case.py: {len(starts)} definitions of pin {pin}")
    return starts[0]


def timing_group(lines, pin, timing_type):
    """First and last line of a pin's timing group of one type."""
    start = pin_start(lines, pin)
    end = group_end(lines, start)
    for index in range(start, end):
        if re.match(r"\s*timing\s*\(\s*\)", lines[index]):
            last = group_end(lines, index)
            if any(f"timing_type : {timing_type};" in line for line in lines[index:last]):
                return index, last
    sys.exit(f"make_case.py: pin {pin} has no {timing_type} arc")


def table_line(lines, pin, timing_type, table, attribute):
    first, last = timing_group(lines, pin, timing_type)
    for index in range(first, last):
        if lines[index].strip().startswith(f"{table}("):
            for inner in range(index, group_end(lines, index)):
                if lines[inner].strip().startswith(f"{attribute}("):
                    return inner
    sys.exit(f"make_case.py: the {timing_type} arc of {pin} has no {table} {attribute}")


def shift(lines, index, delta):
    lines[index] = VALUE.sub(lambda match: f"{float(match.group()) + delta:.5f}", lines[index])


def write(folder, name, lines):
    with open(os.path.join(folder, name), "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()
