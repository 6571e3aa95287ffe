#!/usr/bin/env python3
"""Floorplan check of the rail profile engine."""

import argparse
import json
import os
import sys

import odb

UTILIZATION_PCT = 47.0
# The outline is rounded up to whole rows and sites (under 0.3 points) and is frozen at RTL
# freeze, after which the synthesized area may still move by about 1.5%.
UTILIZATION_TOLERANCE = 1.0
ASPECT_RATIO = 1.7
ASPECT_TOLERANCE = 0.1
KEEPOUT_UM = 200.0
CHANNEL_UM = 40.0
SIGNAL_TOP = "Metal5"
SUPPLY_TOP = "TopMetal1"
BELOW_SUPPLY = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
                "Metal5", "TopVia1"]
POINT_MASTER = "RM_IHPSG13_1P_512x32_c2_bm_bist"
PROFILE_MASTER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
SRAMS = {
    "u_mem_a.u_point0": POINT_MASTER,
    "u_mem_a.u_point1": POINT_MASTER,
    "u_mem_b.u_point0": POINT_MASTER,
    "u_mem_b.u_point1": POINT_MASTER,
    "u_mem_a.u_profile": PROFILE_MASTER,
    "u_mem_b.u_profile": PROFILE_MASTER,
}
SOUTH_PREFIXES = ("host_", "meas_", "clk_", "rst_", "scan_", "test_mode")
PIN_CENTRE_TOLERANCE_UM = 2.0

misses = []


def report(ok, what):
    print(("  ok    " if ok else "  MISS  ") + what)
    if not ok:
        misses.append(what)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covered(rects, area):
    """True if the union of rects covers area, all as (x1, y1, x2, y2)."""
    xs = sorted({area[0], area[2]} | {r[i] for r in rects for i in (0, 2) if area[0] < r[i] < area[2]})
    ys = sorted({area[1], area[3]} | {r[i] for r in rects for i in (1, 3) if area[1] < r[i] < area[3]})
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
            if not any(r[0] <= cx <= r[2] and r[1] <= cy <= r[3] for r in rects):
                return False
    return True


def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def wire_segments(wire):
    """Yield (layer, box) for each segment and via of a routed net."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            if previous is not None:
                yield decoder.getLayer(), (min(x, previous[0]), min(y, previous[1]),
                                           max(x, previous[0]), max(y, previous[1]))
            previous = (x, y)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA) and previous is not None:
            yield decoder.getLayer(), previous + previous


def load(args):
    for path in [args.odb or args.def_file, args.outline] + args.lef:
        if not os.path.isfile(path):
            raise RuntimeError(f"{path} does not exist")
    db = odb.dbDatabase.create()
    if args.odb:
        odb.read_db(db, args.odb)
    else:
        for lef in args.lef:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), args.def_file)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError("no design in the input")
    with open(args.outline) as handle:
        outline = json.load(handle)
    return db, chip.getBlock(), outline


def sram_key(name):
    return name.replace("/", ".").rsplit(".", 1)[0]


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Run it under openroad -python. It exits 1 on any miss and 2 on an input that it "
               "cannot read.")
    parser.add_argument("--odb", help="placed database")
    parser.add_argument("--def", dest="def_file", help="placed DEF, read with --lef")
    parser.add_argument("--lef", action="append", default=[], help="LEF for --def, technology first")
    parser.add_argument("--outline", required=True, help="outline.json that the flow wrote")
    args = parser.parse_args()
    if bool(args.odb) == bool(args.def_file):
        parser.error("give either --odb or --def")

    try:
        db, block, outline = load(args)
    except Exception as error:
        print(f"check_floorplan: cannot read the input: {error}")
        return 2

    unit = block.getDbUnitsPerMicron()
    um = lambda value: value / unit
    die = box(block.getDieArea())
    core = box(block.getCoreArea())
    print(f"Design {block.getName()}: die {um(die[2]):.2f} x {um(die[3]):.2f} um, "
          f"core {um(core[0]):.2f} {um(core[1]):.2f} {um(core[2]):.2f} {um(core[3]):.2f} um")

    # Flow settings
    print("Flow settings")
    report(outline.get("max_routing_layer") == SIGNAL_TOP,
           f"MAX_ROUTING_LAYER is {outline.get('max_routing_layer')}, planned {SIGNAL_TOP}")
    report(outline.get("min_routing_layer") in ("Metal1", "Metal2"),
           f"MIN_ROUTING_LAYER is {outline.get('min_routing_layer')}")
    report(float(outline.get("utilization_target_pct", 0)) == UTILIZATION_PCT,
           f"utilization target is {outline.get('utilization_target_pct')}%, planned {UTILIZATION_PCT}%")
    report(float(outline.get("keepout_size_um", 0)) == KEEPOUT_UM,
           f"keep-out size is {outline.get('keepout_size_um')} um, planned {KEEPOUT_UM} um")
    report(float(outline.get("sram_channel_um", 0)) >= CHANNEL_UM,
           f"SRAM channel setting is {outline.get('sram_channel_um')} um, at least {CHANNEL_UM} um")
    recorded = [round(float(value) * unit) for value in outline.get("core_area", [])]
    report(tuple(recorded) == core, "core area equals the outline record")

    # Outline and utilization
    print("Outline and utilization")
    keepout = (die[2] - round(KEEPOUT_UM * unit), die[3] - round(KEEPOUT_UM * unit), die[2], die[3])
    keepout_core = (max(keepout[0], core[0]), max(keepout[1], core[1]),
                    min(keepout[2], core[2]), min(keepout[3], core[3]))
    free_area = um(core[2] - core[0]) * um(core[3] - core[1]) \
        - max(0, um(keepout_core[2] - keepout_core[0])) * max(0, um(keepout_core[3] - keepout_core[1]))
    cell_area = 0.0
    sram_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(master.getWidth()) * um(master.getHeight())
        if master.isBlock():
            sram_area += area
        elif master.getType() not in ("CORE_SPACER", "CORE_WELLTAP") and not master.isFiller():
            cell_area += area
    placed = 100.0 * (cell_area + sram_area) / free_area
    synthesized = float(outline.get("utilization_pct", 0))
    aspect = um(die[2] - die[0]) / um(die[3] - die[1])
    print(f"  cells {cell_area:.0f} um2, SRAMs {sram_area:.0f} um2, core less keep-out {free_area:.0f} um2")
    report(abs(synthesized - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
           f"utilization at synthesis {synthesized:.2f}%, planned {UTILIZATION_PCT} +/- {UTILIZATION_TOLERANCE}")
    report(placed >= synthesized - 0.5,
           f"utilization of the placed design {placed:.2f}% holds the synthesized cells")
    report(abs(aspect - ASPECT_RATIO) <= ASPECT_TOLERANCE,
           f"outline {aspect:.2f}:1, planned {ASPECT_RATIO}:1 +/- {ASPECT_TOLERANCE}")

    # Keep-out
    print(f"Keep-out {um(keepout[0]):.2f} {um(keepout[1]):.2f} {um(keepout[2]):.2f} {um(keepout[3]):.2f} um")
    inside = [inst.getName() for inst in block.getInsts()
              if inst.isPlaced() and overlaps(box(inst.getBBox()), keepout)]
    report(not inside, f"no instance inside ({len(inside)} found{', such as ' + inside[0] if inside else ''})")
    rows = [row.getName() for row in block.getRows() if overlaps(box(row.getBBox()), keepout)]
    report(not rows, f"no row inside ({len(rows)} found)")
    shapes = []
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    via = shape.getTechVia() or shape.getBlockVia()
                    layers = [via.getBottomLayer().getName()]
                else:
                    layers = [shape.getTechLayer().getName()]
                if overlaps(box(shape), keepout) and any(name in BELOW_SUPPLY for name in layers):
                    shapes.append(f"{net.getName()} on {'/'.join(sorted(set(layers)))}")
    report(not shapes, f"no supply shape or via below {SUPPLY_TOP} inside ({len(shapes)} found"
           f"{', such as ' + shapes[0] if shapes else ''})")
    wired = set()
    for net in block.getNets():
        if net.getWire() is not None:
            for layer, segment in wire_segments(net.getWire()):
                if layer is not None and layer.getName() in BELOW_SUPPLY and overlaps(segment, keepout):
                    wired.add(net.getName())
    pinned = [bterm.getName() for bterm in block.getBTerms() for pin in bterm.getBPins()
              for pin_box in pin.getBoxes()
              if pin_box.getTechLayer().getName() in BELOW_SUPPLY and overlaps(box(pin_box), keepout)]
    report(not wired, f"no signal wire inside ({len(wired)} nets found)")
    report(not pinned, f"no pin below {SUPPLY_TOP} inside ({len(pinned)} found)")
    for name in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
        rects = [box(obstruction.getBBox()) for obstruction in block.getObstructions()
                 if obstruction.getBBox().getTechLayer().getName() == name]
        report(covered(rects, keepout), f"routing blockage on {name} covers the keep-out without a gap")
    hard = [box(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
    report(covered(hard, keepout_core), "hard placement blockage covers the keep-out inside the core")

    # SRAMs
    print("SRAMs")
    srams = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            srams.setdefault(sram_key(inst.getName()), []).append(inst)
    report(sorted(srams) == sorted(SRAMS) and all(len(found) == 1 for found in srams.values()),
           f"six SRAMs at the planned instances (found {', '.join(sorted(srams)) or 'none'})")
    site = block.getRows()[0].getSite().getWidth() if block.getRows() else 1
    boxes = {}
    for key, master in SRAMS.items():
        if key not in srams:
            continue
        inst = srams[key][0]
        bbox = box(inst.getBBox())
        boxes[key] = bbox
        report(inst.getMaster().getName() == master, f"{key} is a {inst.getMaster().getName()}")
        report(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
               f"{key} is fixed ({inst.getPlacementStatus()})")
        report(not overlaps(bbox, keepout), f"{key} is outside the keep-out")
        if master == POINT_MASTER:
            report(inst.getOrient() == "R0", f"{key} is {inst.getOrient()}, planned R0 with pins to the south")
            report(bbox[3] == core[3], f"{key} is flush with the core's north edge")
        else:
            report(inst.getOrient() == "MX", f"{key} is {inst.getOrient()}, planned MX with pins to the north")
            report(bbox[1] == core[1], f"{key} is flush with the core's south edge")
    if "u_mem_a.u_profile" in boxes:
        report(boxes["u_mem_a.u_profile"][0] == core[0], "u_mem_a.u_profile is in the south-west corner")
    if "u_mem_b.u_profile" in boxes:
        report(core[2] - boxes["u_mem_b.u_profile"][2] < site, "u_mem_b.u_profile is in the south-east corner")
    north = ["u_mem_a.u_point0", "u_mem_a.u_point1", "u_mem_b.u_point0", "u_mem_b.u_point1"]
    if all(key in boxes for key in north):
        report(boxes["u_mem_a.u_point1"][2] <= (die[0] + die[2]) / 2, "rail A point buffers lie in the west half")
        soft = [box(blockage.getBBox()) for blockage in block.getBlockages() if blockage.isSoft()]
        edges = sorted((boxes[key][0], boxes[key][2]) for key in north) + [(keepout[0], keepout[0])]
        for (_, east), (west, _) in zip(edges, edges[1:]):
            width = um(west - east)
            report(width >= CHANNEL_UM - 1e-6, f"north channel at {um(east):.2f} um is {width:.2f} um wide")
            channel = (east, boxes["u_mem_a.u_point0"][1], west, core[3])
            if 0 < width <= 2 * CHANNEL_UM:
                report(covered(soft, channel), f"north channel at {um(east):.2f} um has a soft blockage")
        gap = um(keepout[0] - boxes["u_mem_b.u_point1"][2])
        report(CHANNEL_UM - 1e-6 <= gap <= CHANNEL_UM + um(site),
               f"rail B point buffers end {gap:.2f} um west of the keep-out, planned {CHANNEL_UM}")
    rows_under = [row.getName() for row in block.getRows()
                  if any(overlaps(box(row.getBBox()), bbox) for bbox in boxes.values())]
    report(not rows_under, f"no row runs under an SRAM ({len(rows_under)} found)")

    # Pins
    print("Pins")
    south_low = boxes.get("u_mem_a.u_profile", core)[2]
    south_high = boxes.get("u_mem_b.u_profile", core)[0]
    top = db.getTech().findLayer(SIGNAL_TOP).getRoutingLevel()
    groups = {"west": [], "east": [], "south": []}
    astray = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        shapes = [pin_box for pin in bterm.getBPins() for pin_box in pin.getBoxes()]
        if not shapes:
            astray.append(f"{name} has no pin")
            continue
        shape = box(shapes[0])
        layer = shapes[0].getTechLayer()
        if bterm.getSigType() in ("POWER", "GROUND"):
            report(layer.getName() == SUPPLY_TOP, f"supply pin {name} is on {layer.getName()}")
            continue
        if layer.getRoutingLevel() > top:
            astray.append(f"{name} is on {layer.getName()}")
        centre = ((shape[0] + shape[2]) / 2, (shape[1] + shape[3]) / 2)
        if name.startswith("cam_a_"):
            side, ok = "west", shape[0] == die[0]
        elif name.startswith("cam_b_"):
            side, ok = "east", shape[2] == die[2] and shape[3] <= keepout[1]
        elif name.startswith(SOUTH_PREFIXES):
            side, ok = "south", shape[1] == die[1] and south_low <= shape[0] and shape[2] <= south_high
        else:
            astray.append(f"{name} belongs to no planned edge")
            continue
        groups[side].append((name, centre))
        if not ok:
            astray.append(f"{name} at ({um(centre[0]):.2f}, {um(centre[1]):.2f}) is off its {side} place")
    report(not astray, f"every signal pin on its planned edge and layer ({len(astray)} astray"
           f"{', such as ' + astray[0] if astray else ''})")
    for side, members in groups.items():
        report(bool(members), f"{len(members)} pins planned for the {side} edge")
    west = [centre[1] for _, centre in groups["west"]]
    east = [centre[1] for _, centre in groups["east"]]
    if west:
        middle = um((min(west) + max(west)) / 2 - (die[1] + die[3]) / 2)
        report(abs(middle) <= PIN_CENTRE_TOLERANCE_UM, f"camera A pins are centred on the west edge ({middle:+.2f} um)")
    if east:
        middle = um((min(east) + max(east)) / 2 - (die[1] + keepout[1]) / 2)
        report(abs(middle) <= PIN_CENTRE_TOLERANCE_UM,
               f"camera B pins are centred below the keep-out ({middle:+.2f} um)")
    clock = [centre for name, centre in groups["south"] if name == "clk_core"]
    if clock:
        offset = um(clock[0][0] - (die[0] + die[2]) / 2)
        report(abs(offset) <= PIN_CENTRE_TOLERANCE_UM, f"clk_core is at the middle of the south edge ({offset:+.2f} um)")
    else:
        report(False, "clk_core is on the south edge")

    # Routing layers
    print("Routing layers")
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia() and shape.getTechLayer().getRoutingLevel() > top:
                    high.add(net.getName())
        if net.getWire() is not None:
            for layer, _ in wire_segments(net.getWire()):
                if layer is not None and layer.getRoutingLevel() > top:
                    high.add(net.getName())
    report(not high, f"no signal net above {SIGNAL_TOP} ({len(high)} found)")
    top_metal2 = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia() and shape.getTechLayer().getName() == "TopMetal2":
                    top_metal2.add(net.getName())
        if net.getWire() is not None:
            for layer, _ in wire_segments(net.getWire()):
                if layer is not None and layer.getName() == "TopMetal2":
                    top_metal2.add(net.getName())
    report(not top_metal2, f"nothing on TopMetal2 ({len(top_metal2)} nets found)")

    print(f"check_floorplan: {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"check_floorplan: cannot complete the check: {error!r}")
        status = 2
    sys.exit(status)
