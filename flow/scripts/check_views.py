#!/usr/bin/env python3
"""Hand-off view check of the rail profile engine."""

import argparse
import os
import re
import sys

GDS_HEADER = b"\x00\x06\x00\x02"
PICOFARADS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "UF": 1e6}
PHYSICAL_CELL = re.compile(r"^\s*(sg13g2_(?:fill|decap)_\d+)\s", re.MULTILINE)
# Corners from the fastest to the slowest
CORNER_ORDER = ["fast", "typ", "slow"]
# Test controls by mode
# Case values of the test controls by mode; None is a control left free and timed
MODE_CONTROLS = {"func": {"scan_en": 0, "test_mode": 0}, "shift": {"scan_en": None, "test_mode": 1}}
OPEN_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

misses = []


def report(ok, what):
    print(("  ok    " if ok else "  MISS  ") + what)
    if not ok:
        misses.append(what)


def skip(what):
    print("  skip  " + what)


def listed(names, count=5):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


def present(path):
    """Report whether a view exists and holds something."""
    name = os.path.basename(path)
    if not os.path.exists(path):
        report(False, f"{name} is missing")
        return False
    size = os.path.getsize(path)
    report(size > 0, f"{name} holds {size} bytes")
    return size > 0


def read_text(path):
    with open(path, errors="replace") as handle:
        return handle.read()


def netlist_ports(path, design):
    """{bit name: direction} of the design's module."""
    text = read_text(path)
    module = re.search(rf"^module\s+{re.escape(design)}\s*\((.*?)^endmodule", text, re.DOTALL | re.MULTILINE)
    if not module:
        return None, text
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^\s;]+)\s*;", re.MULTILINE)
    for direction, msb, lsb, name in declaration.findall(module.group(1)):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports, text


def lef_pins(path, design):
    """{pin name: (direction, use, has a shape)} of the design's macro."""
    text = read_text(path)
    macro = re.search(rf"^\s*MACRO\s+{re.escape(design)}\s*$(.*?)^\s*END\s+{re.escape(design)}\s*$",
                      text, re.DOTALL | re.MULTILINE)
    if not macro:
        return None
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+(\S+)\s*$", macro.group(1), re.DOTALL | re.MULTILINE):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        pins[name] = (direction.group(1).lower() if direction else "",
                      use.group(1).upper() if use else "SIGNAL",
                      bool(re.search(r"\bRECT\b|\bPOLYGON\b", body)))
    return pins


def lef_shapes(path, design):
    """(size, {layer: [box]} of obstructions, {layer: [box]} of pins) of the design's macro."""
    text = read_text(path)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.MULTILINE)
    obstructions = {}
    pins = {}
    shapes = pins
    layer = None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "OBS":
            shapes = obstructions
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(value) for value in words[1:5])
            shapes.setdefault(layer, []).append(box)
        elif words[0] == "POLYGON":
            raise ValueError(f"{os.path.basename(path)}: polygon on {layer} is not read")
    return (float(size.group(1)), float(size.group(2))) if size else None, obstructions, pins


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def union_area(boxes):
    """Area covered by boxes that may overlap."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def liberty_pins(text, design):
    """({pin name: direction}, {(pin, clock): first clock-to-output value}) of the design's cell."""
    if not re.search(rf"\bcell\s*\(\s*\"?{re.escape(design)}\"?\s*\)", text):
        return None, None
    pins = {}
    for name, direction in re.findall(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)", text):
        pins[name] = direction
    delays = {}
    checks = set()
    check = re.compile(r"related_pin\s*:\s*\"?([^\";]+)\"?\s*;\s*timing_type\s*:\s*(setup_rising|hold_rising)\s*;")
    chunks = re.split(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
    arc = re.compile(r"related_pin\s*:\s*\"?([^\";]+)\"?\s*;\s*timing_type\s*:\s*rising_edge\s*;\s*"
                     r"cell_rise\s*\(\w*\)\s*\{\s*index_1\s*\([^)]*\)\s*;\s*values\s*\(\s*\"\s*([^\",]+)")
    for name, body in zip(chunks[1::2], chunks[2::2]):
        for clock, value in arc.findall(body):
            delays.setdefault((name, clock), float(value))
        for clock, kind in check.findall(body):
            checks.add((name, clock, kind))
    return pins, delays, checks


def compare_ports(view, found, ports, supplies):
    missing = set(ports) - set(found)
    extra = set(found) - set(ports) - supplies
    report(not missing, f"{view} has all {len(ports)} netlist ports"
           + (f", lacks {listed(missing)}" if missing else ""))
    report(not extra, f"{view} has no port beyond the netlist's and the supplies"
           + (f", has {listed(extra)}" if extra else ""))
    wrong = {name for name in set(ports) & set(found) if found[name] and found[name] != ports[name]}
    report(not wrong, f"{view} gives every port the netlist's direction"
           + (f", not {listed(wrong)}" if wrong else ""))


def keepout_check(path, design, side):
    """Hold the abstract's obstructions and pins below TopMetal1 out of the keep-out."""
    name = os.path.basename(path)
    try:
        size, obstructions, pins = lef_shapes(path, design)
    except ValueError as error:
        report(False, str(error))
        return
    report(size is not None, f"{name} gives the macro's size")
    if size is None:
        return
    width, height = size
    keepout = (width - side, height - side, width, height)
    entering = sorted(layer for layer in OPEN_LAYERS
                      if any(overlaps(box, keepout) for box in obstructions.get(layer, [])))
    report(not entering, f"{name} has no obstruction below TopMetal1 in the keep-out"
           + (f", has {', '.join(entering)}" if entering else ""))
    pinned = sorted(layer for layer in OPEN_LAYERS if any(overlaps(box, keepout) for box in pins.get(layer, [])))
    report(not pinned, f"{name} has no pin below TopMetal1 in the keep-out"
           + (f", has {', '.join(pinned)}" if pinned else ""))
    expected = width * height - side * side
    short = [layer for layer in OPEN_LAYERS
             if abs(union_area(obstructions.get(layer, [])) - expected) > 1.0 and layer not in entering]
    report(not short, f"{name} obstructs {OPEN_LAYERS[0]} to {OPEN_LAYERS[-1]} everywhere outside the keep-out"
           + (f", not {', '.join(short)}" if short else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--design", default="rpe")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--keepout", type=float, required=True, help="side of the north-east keep-out in um")
    parser.add_argument("--stage", default="6_final", help="database the views were written from")
    args = parser.parse_args()
    design = args.design
    final = args.stage == "6_final"

    def path(name):
        return os.path.join(args.views, name)

    print(f"Views of {design} in {args.views}, from {args.stage}")

    # Netlist
    print("Netlist")
    ports = None
    if present(path(f"{design}.v")):
        ports, text = netlist_ports(path(f"{design}.v"), design)
        report(bool(ports), f"{design}.v declares module {design} with ports")
        physical = set(PHYSICAL_CELL.findall(text))
        report(not physical, f"{design}.v holds no fill or decap cell"
               + (f", holds {listed(physical)}" if physical else ""))
    if not ports:
        report(False, "no netlist ports to compare the views against")
        ports = {}

    # Abstract
    print("Abstract")
    supplies = set()
    if present(path(f"{design}.lef")):
        pins = lef_pins(path(f"{design}.lef"), design)
        report(pins is not None, f"{design}.lef holds macro {design}")
        pins = pins or {}
        supplies = {name for name, (_, use, _) in pins.items() if use in ("POWER", "GROUND")}
        uses = {pins[name][1] for name in supplies}
        report(uses == {"POWER", "GROUND"}, f"{design}.lef has power and ground pins ({listed(supplies)})")
        signals = {name: direction for name, (direction, use, _) in pins.items() if name not in supplies}
        compare_ports(f"{design}.lef", signals, ports, set())
        bare = {name for name, (_, _, shape) in pins.items() if not shape}
        report(not bare, f"every pin of {design}.lef has a shape" + (f", not {listed(bare)}" if bare else ""))
        keepout_check(path(f"{design}.lef"), design, args.keepout)

    # Timing views
    print("Timing views")
    delays = {}
    for corner in args.corners:
        view = f"{design}_{corner}.lib"
        if not present(path(view)):
            continue
        pins, arcs, checks = liberty_pins(read_text(path(view)), design)
        report(pins is not None, f"{view} holds cell {design}")
        if pins is None:
            continue
        compare_ports(view, pins, ports, supplies)
        report(bool(arcs), f"{view} has {len(arcs)} clock-to-output arcs")
        # The views leave scan_en free, so that the top level can time it at the shift clock
        for kind in ("setup_rising", "hold_rising"):
            clocks = sorted(clock for pin, clock, found in checks if pin == "scan_en" and found == kind)
            report(clocks == ["clk_core", "clk_fabric"],
                   f"{view} has {kind} arcs of scan_en to clk_core and clk_fabric"
                   + (f", has them to {', '.join(clocks) or 'no clock'}" if clocks != ["clk_core", "clk_fabric"] else ""))
        if arcs:
            delays[corner] = arcs

    # Clock-to-output by corner
    # Each view is written with its own corner alone, so a faster corner has the shorter delays.
    ordered = [corner for corner in CORNER_ORDER if corner in delays]
    report(len(ordered) >= 2, f"clock-to-output can be compared between {len(ordered)} corners")
    for index, faster in enumerate(ordered):
        for slower in ordered[index + 1:]:
            common = set(delays[faster]) & set(delays[slower])
            late = {arc for arc in common if delays[faster][arc] >= delays[slower][arc]}
            report(bool(common) and not late,
                   f"{faster} clock-to-output is below {slower} at {len(common) - len(late)} of "
                   f"{len(common)} outputs" + (f", not {listed(pin for pin, _ in late)}" if late else ""))

    # Parasitics
    print("Parasitics")
    capacitance = {}
    for corner in args.corners:
        view = f"{design}_{corner}.spef"
        if not final and not os.path.exists(path(view)):
            skip(f"{view}: {args.stage} is not routed")
            continue
        if not present(path(view)):
            continue
        named = False
        nets = 0
        total = 0.0
        unit = 1.0
        with open(path(view), errors="replace") as handle:
            for line in handle:
                if line.startswith("*C_UNIT"):
                    size, name = line.split()[1:3]
                    unit = float(size) * PICOFARADS[name.upper()]
                elif line.startswith("*DESIGN "):
                    named = line.split(None, 1)[1].strip().strip('"') == design
                elif line.startswith("*D_NET"):
                    nets += 1
                    total += float(line.split()[2]) * unit
        report(named, f"{view} is for design {design}")
        report(nets > 0, f"{view} has {nets} nets")
        if nets:
            capacitance[corner] = total

    # Wire capacitance by corner
    ordered = [corner for corner in CORNER_ORDER if corner in capacitance]
    for faster, slower in zip(ordered, ordered[1:]):
        report(capacitance[faster] <= capacitance[slower],
               f"{faster} wire capacitance ({capacitance[faster]:.1f} pF) is not above "
               f"{slower} ({capacitance[slower]:.1f} pF)")

    # Constraints
    print("Constraints")
    for mode in args.modes:
        view = f"{design}_{mode}.sdc"
        if not present(path(view)):
            continue
        text = read_text(path(view))
        report("create_clock" in text, f"{view} creates clocks")
        named = set()
        for group in re.findall(r"get_ports\s+(\{[^}]*\}|\S+?)\]", text):
            named.update(group.strip("{}").split())
        unknown = named - set(ports)
        report(not unknown, f"{view} names only netlist ports"
               + (f", not {listed(unknown)}" if unknown else ""))
        for control in ("scan_en", "test_mode"):
            held = re.findall(rf"^set_case_analysis\s+(\S+)\s+\[get_ports\s+\{{?{control}\}}?\]", text, re.MULTILINE)
            expected = MODE_CONTROLS.get(mode, {}).get(control)
            wanted = [] if expected is None else [str(expected)]
            what = "leaves it free" if expected is None else f"holds {control} at {expected}"
            report(held == wanted, f"{view} " + (f"leaves {control} free" if expected is None else what)
                   + (f", holds it at {', '.join(held) or 'nothing'}" if held != wanted else ""))

    # Layout
    print("Layout")
    if not final:
        skip(f"{design}.gds: {args.stage} has no GDS")
    elif present(path(f"{design}.gds")):
        with open(path(f"{design}.gds"), "rb") as handle:
            report(handle.read(4) == GDS_HEADER, f"{design}.gds begins with a GDS header")

    if misses:
        print(f"check_views: {len(misses)} misses")
        return 1
    print("check_views: every view is in place")
    return 0


if __name__ == "__main__":
    sys.exit(main())
