#!/usr/bin/env python3
"""Clock network power and arrival report."""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TREE_HEADER = ["clock", "kind", "instance", "master", "driver", "level", "x_um", "y_um", "hop_um",
               "in_rise_ns", "in_fall_ns", "out_rise_ns", "out_fall_ns", "slew_ns", "net",
               "fanout", "wire_ff", "pin_ff"]
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
UNIT = re.compile(r"(u_[A-Za-z0-9_]+)[./]")
BIT = re.compile(r"(\[\d+\])?(\$_\w+)?$")
SELDOM = 0.1
LISTED = 12
QUIET_LISTED = 40


class Fault(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Fault(f"{where}: '{text}' is not a number")


def read_tree(path):
    cells = {}
    nets = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TREE_HEADER:
            raise Fault(f"{path}: unexpected header")
        for count, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(TREE_HEADER):
                raise Fault(f"{path}:{count}: unparsed line")
            row = dict(zip(TREE_HEADER, fields))
            row["level"] = int(row["level"])
            if row["kind"] == "net":
                nets[row["instance"]] = {
                    "driver": row["driver"],
                    "fanout": int(row["fanout"]),
                    "wire_ff": number(row["wire_ff"], f"{path}:{count}"),
                    "pin_ff": number(row["pin_ff"], f"{path}:{count}"),
                }
                continue
            for key in ("x_um", "y_um", "hop_um", "in_rise_ns", "in_fall_ns", "slew_ns"):
                row[key] = number(row[key], f"{path}:{count}")
            for key in ("out_rise_ns", "out_fall_ns"):
                row[key] = None if row[key] == "-" else number(row[key], f"{path}:{count}")
            cells[row["instance"]] = row
    if not cells:
        raise Fault(f"{path}: no clock tree rows")
    return cells, nets


def read_instances(path):
    power = {}
    with open(path) as handle:
        if handle.readline().rstrip("\n").split("\t") != INSTANCE_HEADER:
            raise Fault(f"{path}: unexpected header")
        for count, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(INSTANCE_HEADER):
                raise Fault(f"{path}:{count}: unparsed line")
            values = [number(field, f"{path}:{count}") * 1e3 for field in fields[2:]]
            power[fields[0]] = dict(zip(("internal", "switching", "leakage", "total"), values))
            power[fields[0]]["cell"] = fields[1]
    if not power:
        raise Fault(f"{path}: no instances")
    return power


def read_activity(path):
    activity = {}
    trailer = False
    with open(path) as handle:
        for count, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            match = ACTIVITY.match(line)
            if match and not trailer:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                activity[name] = number(match.group(2), f"{path}:{count}")
                continue
            # Accept the block that applies the settings, which follows every setting
            if activity and line.startswith("foreach"):
                trailer = True
            if not trailer:
                raise Fault(f"{path}:{count}: unparsed line")
    if not activity:
        raise Fault(f"{path}: no activity")
    return activity


def unit_of(name):
    match = UNIT.match(name)
    return match.group(1) if match else "(top)"


def group_of(name):
    return BIT.sub("", name)


def toggles(activity, instance, pin):
    key = instance.replace("/", ".") + "." + pin
    if key not in activity:
        raise Fault(f"no activity for {key}")
    return activity[key]


def spread(values):
    return min(values), sum(values) / len(values), max(values)


class Table:
    def __init__(self, title, columns, formats):
        self.title = title
        self.columns = columns
        self.formats = formats
        self.rows = []

    def add(self, *values):
        self.rows.append([fmt.format(value) if value is not None else "-"
                          for fmt, value in zip(self.formats, values)])

    def lines(self):
        if not self.rows:
            raise Fault(f"section '{self.title}' is empty")
        widths = [max(len(column), *(len(row[i]) for row in self.rows))
                  for i, column in enumerate(self.columns)]
        align = ["<" if fmt == "{}" else ">" for fmt in self.formats]
        out = [self.title, ""]
        for row in [self.columns] + self.rows:
            out.append("  ".join(f"{cell:{a}{w}}" for cell, a, w in zip(row, align, widths)).rstrip())
        out.append("")
        return out


def trace(cells, name):
    """Follow a sink up to its port and split its arrival into stages."""
    edge = "rise"
    stages = []
    node = cells[name]
    while node["kind"] != "root":
        driver = cells[node["driver"]]
        wire = node[f"in_{edge}_ns"] - driver[f"out_{edge}_ns"]
        source = edge
        if driver["master"].startswith("sg13g2_inv"):
            source = "fall" if edge == "rise" else "rise"
        delay = driver[f"out_{edge}_ns"] - driver[f"in_{source}_ns"]
        stages.append({"cell": driver, "wire": wire, "delay": delay, "hop": node["hop_um"]})
        node = driver
        edge = source
    stages.reverse()
    return stages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tree", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--output", required=True)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    # Read the inputs
    try:
        print(f"clock-power: reading {args.tree}")
        cells, nets = read_tree(args.tree)
        print(f"clock-power: reading {args.instances}")
        power = read_instances(args.instances)
        print(f"clock-power: reading {args.activity}")
        activity = read_activity(args.activity)
        lines = report(cells, nets, power, activity, args)
    except (Fault, OSError) as error:
        print(f"clock-power: FAIL ({error})")
        return 1

    # Write the report
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"clock-power: report in {args.output}")
    print("clock-power: PASS")
    return 0


def report(cells, nets, power, activity, args):
    lines = []
    if args.title:
        lines += [args.title, ""]

    # Check that every cell has its power and every clock its rate
    missing = [name for name, cell in cells.items()
               if cell["kind"] in ("buffer", "dummy", "gate", "register") and name not in power]
    if missing:
        raise Fault(f"no power for {len(missing)} clock tree cells, first {missing[0]}")
    clocks = sorted({cell["clock"] for cell in cells.values()})
    if args.clock not in clocks:
        raise Fault(f"no clock {args.clock} in the tree")
    rate = {}
    for clock in clocks:
        if clock not in activity:
            raise Fault(f"no activity for the clock port {clock}")
        rate[clock] = activity[clock]

    # Trace every sink and find its gate
    paths = {}
    gate_of = {}
    for name, cell in cells.items():
        if cell["kind"] in ("register", "sram", "gate", "buffer", "dummy"):
            stages = trace(cells, name)
            paths[name] = stages
            gates = [stage["cell"]["instance"] for stage in stages if stage["cell"]["kind"] == "gate"]
            gate_of[name] = gates[-1] if gates else None
    registers = [name for name, cell in cells.items() if cell["kind"] == "register"]
    gates = sorted(name for name, cell in cells.items() if cell["kind"] == "gate")
    network = [name for name, cell in cells.items() if cell["kind"] in ("buffer", "dummy", "gate")]
    if not registers or not gates:
        raise Fault("no registers or no clock gates in the tree")

    def buffer_levels(name):
        return sum(1 for stage in paths[name] if stage["cell"]["kind"] == "buffer")

    # Power by level
    kinds = {"buffer": "buffers", "dummy": "dummy loads", "gate": "clock gates"}
    by_level = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name in network:
        cell = cells[name]
        entry = by_level[(cell["clock"], cell["level"], kinds[cell["kind"]])]
        entry[0] += 1
        entry[1] += power[name]["internal"]
        entry[2] += power[name]["switching"]
        entry[3] += power[name]["total"]
    table = Table("Clock network power by level (mW, typical corner, workload activity)",
                  ["Clock", "Level", "Cells", "Kind", "Internal", "Switching", "Total"],
                  ["{}", "{:d}", "{:d}", "{}", "{:.3f}", "{:.3f}", "{:.3f}"])
    totals = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for (clock, level, kind), entry in sorted(by_level.items()):
        table.add(clock, level, entry[0], kind, *entry[1:])
        for key in (clock, "both clocks"):
            totals[key] = [a + b for a, b in zip(totals[key], entry)]
    for key in clocks + ["both clocks"]:
        table.add(key, None, totals[key][0], "all", *totals[key][1:])
    lines += table.lines()
    gated_cells = [name for name in network if gate_of[name] or cells[name]["kind"] == "gate"]
    lines.append(f"Clock gates and the cells below them: {len(gated_cells)} cells, "
                 f"{sum(power[name]['total'] for name in gated_cells):.3f} mW. The rest of the network: "
                 f"{len(network) - len(gated_cells)} cells, "
                 f"{sum(power[name]['total'] for name in network) - sum(power[name]['total'] for name in gated_cells):.3f} mW.")
    lines.append("")

    # Power by cell type
    by_master = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name in network:
        entry = by_master[(cells[name]["master"], kinds[cells[name]["kind"]])]
        entry[0] += 1
        entry[1] += power[name]["internal"]
        entry[2] += power[name]["switching"]
        entry[3] += power[name]["total"]
    table = Table("Clock network power by cell type (mW)",
                  ["Cell", "Kind", "Cells", "Internal", "Switching", "Total"],
                  ["{}", "{}", "{:d}", "{:.3f}", "{:.3f}", "{:.3f}"])
    for (master, kind), entry in sorted(by_master.items(), key=lambda item: -item[1][3]):
        table.add(master, kind, *entry)
    lines += table.lines()

    # Register power by unit, gated and ungated
    by_unit = defaultdict(lambda: [0, 0.0, 0, 0.0])
    for name in registers:
        entry = by_unit[(unit_of(name), cells[name]["clock"])]
        gated = gate_of[name] is not None
        entry[2 if gated else 0] += 1
        entry[3 if gated else 1] += power[name]["total"]
    table = Table("Flip-flop power by unit (mW, the flip-flop cells' own power)",
                  ["Unit", "Clock", "Ungated", "Ungated mW", "Gated", "Gated mW", "Total mW"],
                  ["{}", "{}", "{:d}", "{:.3f}", "{:d}", "{:.3f}", "{:.3f}"])
    grand = [0, 0.0, 0, 0.0]
    for (unit, clock), entry in sorted(by_unit.items()):
        table.add(unit, clock, *entry, entry[1] + entry[3])
        grand = [a + b for a, b in zip(grand, entry)]
    table.add("all", "", *grand, grand[1] + grand[3])
    lines += table.lines()

    # Clock gates
    sinks = defaultdict(list)
    below = defaultdict(list)
    for name in registers:
        if gate_of[name]:
            sinks[gate_of[name]].append(name)
    for name in network:
        if gate_of[name] and cells[name]["kind"] != "gate":
            below[gate_of[name]].append(name)
    table = Table("Clock gates (enable = GCLK toggles over the clock's, distance = Manhattan from the "
                  "sinks' centroid, arrival at CLK, slow corner)",
                  ["Gate", "Clock", "Level", "Sink units", "Sinks", "Enable", "Distance um",
                   "Arrival ns", "Gate ns", "Levels below", "Subtree cells", "Subtree mW"],
                  ["{}", "{}", "{:d}", "{}", "{:d}", "{:.2e}", "{:.0f}", "{:.3f}", "{:.3f}", "{}", "{:d}",
                   "{:.3f}"])
    spanning = []
    for name in gates:
        cell = cells[name]
        members = sinks[name]
        if not members:
            raise Fault(f"clock gate {name} has no register below it")
        units = sorted({unit_of(member) for member in members})
        if len(units) > 1:
            spanning.append(name)
        centroid_x = sum(cells[member]["x_um"] for member in members) / len(members)
        centroid_y = sum(cells[member]["y_um"] for member in members) / len(members)
        distance = abs(cell["x_um"] - centroid_x) + abs(cell["y_um"] - centroid_y)
        enable = toggles(activity, name, "GCLK") / rate[cell["clock"]]
        subtree = below[name] + [name]
        depths = sorted({buffer_levels(member) - buffer_levels(name) for member in members})
        table.add(name, cell["clock"], cell["level"], ",".join(units), len(members), enable, distance,
                  cell["in_rise_ns"], cell["out_rise_ns"] - cell["in_rise_ns"],
                  f"{depths[0]}-{depths[-1]}" if len(depths) > 1 else str(depths[0]), len(subtree),
                  sum(power[member]["total"] for member in subtree))
    lines += table.lines()
    lines.append(f"Gates whose sinks lie in more than one unit: {len(spanning)}"
                 + (f" ({', '.join(spanning)})" if spanning else ""))
    lines.append("")

    # Ungated registers and how often they load
    load = {}
    for name in registers:
        load[name] = toggles(activity, name, "Q") / (rate[cells[name]["clock"]] / 2)
    ungated = [name for name in registers if gate_of[name] is None]
    by_unit = defaultdict(list)
    for name in ungated:
        by_unit[(unit_of(name), cells[name]["clock"])].append(name)
    table = Table(f"Ungated flip-flops by unit (load = Q toggles per clock cycle, a lower bound on how "
                  f"often a flip-flop loads, seldom = under {SELDOM})",
                  ["Unit", "Clock", "Flip-flops", "Mean load", "Seldom", "mW", "Seldom mW"],
                  ["{}", "{}", "{:d}", "{:.3f}", "{:d}", "{:.3f}", "{:.3f}"])
    seldom_total = [0, 0.0]
    for (unit, clock), members in sorted(by_unit.items()):
        seldom = [name for name in members if load[name] < SELDOM]
        seldom_mw = sum(power[name]["total"] for name in seldom)
        seldom_total = [seldom_total[0] + len(seldom), seldom_total[1] + seldom_mw]
        table.add(unit, clock, len(members), sum(load[name] for name in members) / len(members), len(seldom),
                  sum(power[name]["total"] for name in members), seldom_mw)
    table.add("all", "", len(ungated), sum(load[name] for name in ungated) / len(ungated), seldom_total[0],
              sum(power[name]["total"] for name in ungated), seldom_total[1])
    lines += table.lines()

    # Ungated register groups that load seldom
    groups = defaultdict(list)
    for name in ungated:
        groups[group_of(name)].append(name)
    quiet = [(group, members) for group, members in groups.items()
             if max(load[name] for name in members) < SELDOM]
    quiet.sort(key=lambda item: -sum(power[name]["total"] for name in item[1]))
    table = Table(f"Ungated register groups whose every bit loads under {SELDOM} of cycles "
                  f"(group load = the most active bit's), by power",
                  ["Group", "Bits", "Group load", "mW"],
                  ["{}", "{:d}", "{:.4f}", "{:.3f}"])
    for group, members in quiet[:QUIET_LISTED]:
        table.add(group, len(members), max(load[name] for name in members),
                  sum(power[name]["total"] for name in members))
    rest = [name for _, members in quiet[QUIET_LISTED:] for name in members]
    if rest:
        table.add(f"{len(quiet) - QUIET_LISTED} smaller groups", len(rest), max(load[name] for name in rest),
                  sum(power[name]["total"] for name in rest))
    lines += table.lines()
    quiet_bits = sum(len(members) for _, members in quiet)
    quiet_mw = sum(power[name]["total"] for _, members in quiet for name in members)
    lines.append(f"Seldom-loading ungated groups: {len(quiet)} groups, {quiet_bits} flip-flops, "
                 f"{quiet_mw:.3f} mW")
    lines.append("")

    # Arrival at the skew clock's registers
    clock_registers = [name for name in registers if cells[name]["clock"] == args.clock]
    arrival = {name: cells[name]["in_rise_ns"] for name in clock_registers}

    def describe(name):
        stages = paths[name]
        buffers = [stage for stage in stages if stage["cell"]["kind"] == "buffer"]
        gate = [stage for stage in stages if stage["cell"]["kind"] == "gate"]
        last = cells[name]["driver"]
        leaf = nets.get(cells[last]["net"], {"fanout": 0, "wire_ff": 0.0, "pin_ff": 0.0}) \
            if last in cells and cells[last]["net"] != "-" else {"fanout": 0, "wire_ff": 0.0, "pin_ff": 0.0}
        return {
            "levels": len(buffers),
            "buffer_ns": sum(stage["delay"] for stage in buffers),
            "gate_ns": sum(stage["delay"] for stage in gate),
            "wire_ns": sum(stage["wire"] for stage in stages),
            "distance": sum(stage["hop"] for stage in stages),
            "leaf": leaf,
            "slew": cells[name]["slew_ns"],
        }

    described = {name: describe(name) for name in clock_registers}
    for name in clock_registers:
        parts = described[name]
        residue = arrival[name] - parts["buffer_ns"] - parts["gate_ns"] - parts["wire_ns"]
        if abs(residue) > 0.002:
            raise Fault(f"the stages of {name} add up to {arrival[name] - residue:.3f} ns, "
                        f"not its arrival {arrival[name]:.3f} ns")
    least, mean, greatest = spread(list(arrival.values()))
    lines.append(f"{args.clock} register clock arrival (slow corner): {len(arrival)} flip-flops, "
                 f"min {least:.3f}, mean {mean:.3f}, max {greatest:.3f}, skew {greatest - least:.3f} ns")
    lines.append("")

    def group_rows(title, first, keys):
        table = Table(title,
                      [first, "Flip-flops", "Min ns", "Mean ns", "Max ns", "Levels", "Buffers ns",
                       "Gate ns", "Wire ns", "Distance um"],
                      ["{}", "{:d}", "{:.3f}", "{:.3f}", "{:.3f}", "{}", "{:.3f}", "{:.3f}", "{:.3f}", "{:.0f}"])
        members = defaultdict(list)
        for name in clock_registers:
            members[keys(name)].append(name)
        for key, names in sorted(members.items(), key=lambda item: -max(arrival[n] for n in item[1])):
            low, average, high = spread([arrival[n] for n in names])
            levels = sorted({described[n]["levels"] for n in names})
            mean_of = lambda field: sum(described[n][field] for n in names) / len(names)
            table.add(key, len(names), low, average, high,
                      f"{levels[0]}-{levels[-1]}" if len(levels) > 1 else str(levels[0]),
                      mean_of("buffer_ns"), mean_of("gate_ns"), mean_of("wire_ns"), mean_of("distance"))
        return table.lines()

    latest, earliest = max(arrival, key=arrival.get), min(arrival, key=arrival.get)
    lines.append(f"Latest {latest} against earliest {earliest}: "
                 + ", ".join(f"{label} {described[latest][field] - described[earliest][field]:+.3f} ns"
                             for label, field in (("buffers", "buffer_ns"), ("gate", "gate_ns"),
                                                  ("wire", "wire_ns")))
                 + f", buffer levels {described[latest]['levels']} against {described[earliest]['levels']}")
    lines.append("")

    lines += group_rows(f"{args.clock} arrival by unit (slow corner, means of each part)", "Unit", unit_of)
    lines += group_rows(f"{args.clock} arrival by gate group (slow corner)", "Gate",
                        lambda name: gate_of[name] or "(ungated)")
    lines += group_rows(f"{args.clock} arrival by buffer levels (slow corner)", "Levels",
                        lambda name: f"{described[name]['levels']:2d}{' gated' if gate_of[name] else ''}")

    # Latest and earliest registers
    ordered = sorted(clock_registers, key=lambda name: arrival[name])
    table = Table(f"{args.clock} latest and earliest flip-flops (slow corner, leaf = the net that "
                  f"drives the clock pin)",
                  ["Flip-flop", "Arrival ns", "Levels", "Buffers ns", "Gate ns", "Wire ns", "Distance um",
                   "Leaf fanout", "Leaf wire fF", "Leaf pins fF", "Slew ns"],
                  ["{}", "{:.3f}", "{:d}", "{:.3f}", "{:.3f}", "{:.3f}", "{:.0f}", "{:d}", "{:.1f}", "{:.1f}",
                   "{:.3f}"])
    for name in list(reversed(ordered[-LISTED:])) + list(reversed(ordered[:LISTED])):
        parts = described[name]
        table.add(name, arrival[name], parts["levels"], parts["buffer_ns"], parts["gate_ns"], parts["wire_ns"],
                  parts["distance"], parts["leaf"]["fanout"], parts["leaf"]["wire_ff"], parts["leaf"]["pin_ff"],
                  parts["slew"])
    lines += table.lines()
    return lines


if __name__ == "__main__":
    sys.exit(main())
