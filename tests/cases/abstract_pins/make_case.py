#!/usr/bin/env python3
"""Planted copies of the small abstract."""

import os
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: make_case.py BASE_LEF OUTPUT_DIR")
    base, output = sys.argv[1:]
    os.makedirs(output, exist_ok=True)
    with open(base) as handle:
        lines = handle.read().splitlines()

    # Move one pin rectangle by a Metal2 pitch
    write(output, "moved.lef", replace(lines, "clk_core", "RECT  1187.42 0 1187.62 0.6 ;", "RECT  1187.9 0 1188.1 0.6 ;"))

    # Change one pin's layer
    write(output, "layer.lef", replace(lines, "cam_a_tdata[0]", "LAYER Metal3 ;", "LAYER Metal4 ;"))

    # Drop a supply pin
    first, last = pin_block(lines, "VSS")
    write(output, "no_supply.lef", lines[:first] + lines[last + 1:])

    # Add a signal pin
    first, last = pin_block(lines, "meas_tvalid")
    extra = [line.replace("meas_tvalid", "scan_out[8]").replace("1189.34 0 1189.54", "1190.3 0 1190.5")
             for line in lines[first:last + 1]]
    write(output, "extra_pin.lef", lines[:last + 1] + extra + lines[last + 1:])

    # Turn an output into an input
    write(output, "direction.lef", replace(lines, "host_tready", "DIRECTION OUTPUT ;", "DIRECTION INPUT ;"))

    # Grow the outline
    write(output, "size.lef", replace(lines, None, "SIZE 2375.52 BY 1409.94 ;", "SIZE 2375.52 BY 1410.3 ;"))

    # Add a statement that the comparison does not read
    first, _ = pin_block(lines, "clk_core")
    write(output, "unparsed.lef", lines[:first + 1] + ["    ANTENNAGATEAREA 0.1386 ;"] + lines[first + 1:])

    # Drop a pin's only port
    first, last = pin_block(lines, "meas_tvalid")
    port = next(index for index in range(first, last) if lines[index].strip() == "PORT")
    if lines[port + 3].strip() != "END":
        sys.exit("make_case.py: the PORT of meas_tvalid is not one LAYER and one RECT")
    write(output, "no_port.lef", lines[:port] + lines[port + 4:])

    # Rename the macro
    renamed = [line.replace("MACRO rpe", "MACRO rpe_eco1").replace("END rpe", "END rpe_eco1")
               if line.strip() in ("MACRO rpe", "END rpe") else line for line in lines]
    write(output, "no_macro.lef", renamed)

    # Put a corner between grid points
    write(output, "off_grid.lef", replace(lines, "rst_core_n", "RECT  1188.38 0 1188.58 0.6 ;",
                                          "RECT  1188.3805 0 1188.58 0.6 ;"))

    # Reverse the pins, their statements, ports and rectangles, which must still compare equal
    pins = []
    index = 0
    head = []
    tail = []
    while index < len(lines):
        if lines[index].strip().startswith("PIN "):
            first, last = pin_block(lines, lines[index].split()[1])
            pins.append(lines[first:last + 1])
            index = last + 1
        elif pins:
            tail.append(lines[index])
            index += 1
        else:
            head.append(lines[index])
            index += 1
    shuffled = head
    for pin in reversed(pins):
        shuffled += reverse_ports(pin)
    write(output, "shuffled.lef", shuffled + tail)

    # Change an obstruction, which the comparison ignores
    write(output, "obstruction.lef", replace(lines, None, "RECT  0 1209.94 2175.52 1409.94 ;",
                                             "RECT  0 1209.94 2155.52 1409.94 ;"))
    print(f"make_case.py: planted copies of {base} in {output}")


def pin_block(lines, name):
    starts = [index for index, line in enumerate(lines) if line.split() == ["PIN", name]]
    ends = [index for index, line in enumerate(lines) if line.split() == ["END", name]]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        sys.exit(f"make_case.py: PIN {name} is not found once")
    return starts[0], ends[0]


def replace(lines, pin, old, new):
    """Copy with one line replaced, inside a given pin or anywhere."""
    first, last = pin_block(lines, pin) if pin else (0, len(lines) - 1)
    hits = [index for index in range(first, last + 1) if lines[index].strip() == old]
    if len(hits) != 1:
        sys.exit(f"make_case.py: '{old}' is found {len(hits)} times, expected once")
    copy = list(lines)
    copy[hits[0]] = copy[hits[0]].replace(old, new)
    return copy


def reverse_ports(pin):
    ports = []
    index = 0
    while index < len(pin):
        if pin[index].strip() == "PORT":
            end = next(stop for stop in range(index, len(pin)) if pin[stop].strip() == "END")
            port = pin[index:end + 1]
            if all(line.split()[0] == "RECT" for line in port[2:-1]):
                port = port[:2] + port[-2:1:-1] + port[-1:]
            ports.append(port)
            index = end + 1
        else:
            index += 1
    body = [line for port in reversed(ports) for line in port]
    start = next(index for index, line in enumerate(pin) if line.strip() == "PORT")
    return pin[:1] + pin[start - 1:0:-1] + body + [pin[-1]]


def write(output, name, lines):
    with open(os.path.join(output, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
