#!/usr/bin/env python3
"""Write copies of sign-off's power table and activity with planted faults.

The copies are derived from the run's own files, so they are written to the build folder:
  garbled_activity.tcl  a flip-flop's setting cut short in the middle of the file
  no_gate_activity.tcl  every clock gate's GCLK setting left out
  no_buffer_power.tsv   every clock buffer (clkbuf_*) left out
  garbled_power.tsv     one clock buffer's internal power not a number
"""

import os
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: make_case.py INSTANCES_TSV ACTIVITY_TCL OUTPUT_DIR")
    instances, activity, output = sys.argv[1:]
    os.makedirs(output, exist_ok=True)

    with open(activity) as handle:
        settings = handle.readlines()
    with open(instances) as handle:
        rows = handle.readlines()

    # Cut one flip-flop setting short
    flops = [index for index, line in enumerate(settings) if line.rstrip().endswith("}") and ".Q)" in line]
    if not flops:
        sys.exit("make_case.py: no flip-flop output in the activity")
    cut = flops[len(flops) // 2]
    garbled = list(settings)
    garbled[cut] = garbled[cut].rsplit(" ", 1)[0] + "\n"
    write(output, "garbled_activity.tcl", garbled)

    # Leave out the gated clocks
    kept = [line for line in settings if ".GCLK)" not in line]
    if len(kept) == len(settings):
        sys.exit("make_case.py: no GCLK setting in the activity")
    write(output, "no_gate_activity.tcl", kept)

    # Leave out the clock buffers
    kept = [line for line in rows if not line.startswith("clkbuf_")]
    if len(kept) == len(rows):
        sys.exit("make_case.py: no clock buffer in the power table")
    write(output, "no_buffer_power.tsv", kept)

    # Spoil one clock buffer's figure
    garbled = list(rows)
    index = next(index for index, line in enumerate(rows) if line.startswith("clkbuf_"))
    fields = garbled[index].split("\t")
    fields[2] = fields[2] + "x"
    garbled[index] = "\t".join(fields)
    write(output, "garbled_power.tsv", garbled)
    print(f"make_case.py: planted faults in {output}")


def write(folder, name, lines):
    with open(os.path.join(folder, name), "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()
