#!/usr/bin/env python3
"""Functional patch of a routed netlist towards a newly synthesised one, as data for a database ECO."""

import argparse
import random
import re
import sys
from pathlib import Path

from eco_patch import CLOCK_PINS, Netlist, database_prefix, read_netlist, tcl_list

SEGMENT = 1024
WIDTH = 4 * SEGMENT
MASK = (1 << WIDTH) - 1
SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9_]*$")


def cell_functions(libs):
    """Boolean function of every single-output combinational cell, from its Liberty."""
    functions = {}
    for lib in libs:
        cell = pin = direction = None
        for line in Path(lib).read_text().splitlines():
            line = line.strip()
            found = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell, pin = found.group(1), None
                continue
            found = re.match(r"pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                pin, direction = found.group(1), None
                continue
            found = re.match(r"direction\s*:\s*\"?(\w+)\"?", line)
            if found:
                direction = found.group(1)
                continue
            found = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
            if found and cell and pin and direction == "output":
                functions[(cell, pin)] = compile_function(found.group(1))
    return functions


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", str(MASK), re.sub(r"\b0\b", "0", expression))
    code = compile(expression, text, "eval")
    return lambda pins: eval(code, {}, pins) & MASK


def base_name(name):
    """A register's or macro's name without the flip-flop kind that synthesis appends."""
    # Generate scopes join with a dot in the layout and with a slash in the flattened netlist
    return SUFFIX.sub("", name.replace("\\[", "[").replace("\\]", "]")).replace(".", "/")


def flat_name(netlist, name):
    path = netlist.cells[name]["attributes"].get("hdlname", name).split(" ")
    return "/".join(path)


class Values:
    """Bit-parallel values of every net over random leaf values, shared by name between netlists."""

    def __init__(self, netlist, functions, seed):
        self.netlist = netlist
        self.functions = functions
        self.seed = seed
        self.memo = {}
        self.leaf_cache = {}

    def leaf_key(self, leaf):
        kind = leaf[0]
        if kind == "cell":
            return ("reg", base_name(flat_name(self.netlist, leaf[1])), leaf[2])
        if kind == "port":
            return ("port", leaf[1], leaf[2])
        return leaf

    def leaf_value(self, key):
        if key[0] == "const":
            return MASK if key[1] == "1" else 0
        if key[0] == "reg" and key[2] == "Q_N":
            return ~self.leaf_value(("reg", key[1], "Q")) & MASK
        if key in self.leaf_cache:
            return self.leaf_cache[key]
        rng = random.Random(f"{self.seed}:{key}")
        found = re.search(r"\[(\d+)\]$", key[1]) if key[0] == "reg" else None
        index = int(found.group(1)) if found else 0
        common = random.Random(f"{self.seed}:index:{index}")

        # Fill four segments: uniform, sparse, the same value for every bus bit of one index, and
        # that value with sparse noise. The last two make wide equality compares true and false.
        uniform = rng.getrandbits(SEGMENT)
        sparse = rng.getrandbits(SEGMENT) & rng.getrandbits(SEGMENT) & rng.getrandbits(SEGMENT)
        shared = common.getrandbits(SEGMENT)
        noise = rng.getrandbits(SEGMENT) & rng.getrandbits(SEGMENT) & rng.getrandbits(SEGMENT) \
            & rng.getrandbits(SEGMENT)
        value = uniform | sparse << SEGMENT | shared << 2 * SEGMENT | (shared ^ noise) << 3 * SEGMENT
        self.leaf_cache[key] = value
        return value

    def value(self, bit):
        if bit in self.memo:
            return self.memo[bit]
        leaf = self.netlist.leaf_of(bit)
        if leaf is not None:
            result = self.leaf_value(self.leaf_key(leaf))
        else:
            _, name, pin = self.netlist.driver[bit]
            cell = self.netlist.cells[name]
            function = self.functions.get((cell["type"], pin))
            if function is None:
                raise ValueError(f"no function for {cell['type']}/{pin} of {name}")
            pins = {input_pin: self.value(source) for input_pin, source in self.netlist.inputs(name)}
            result = function(pins)
        self.memo[bit] = result
        return result

    def support(self, bit):
        return frozenset(self.leaf_key(leaf) for leaf in self.netlist.leaves(bit))


def port_arc_nets(netlist):
    """Nets from the input ports to the first registers and from the last registers to the outputs."""
    loads = {}
    for name in netlist.cells:
        for pin, bit in netlist.inputs(name):
            loads.setdefault(bit, []).append(name)

    def forward(bit):
        for name in loads.get(bit, []):
            if not netlist.is_boundary(name):
                for pin, direction in netlist.cells[name]["port_directions"].items():
                    if direction == "output":
                        yield from netlist.cells[name]["connections"][pin]

    def backward(bit):
        driver = netlist.driver.get(bit)
        if driver is not None and driver[0] == "cell" and not netlist.is_boundary(driver[1]):
            yield from (source for _, source in netlist.inputs(driver[1]))

    found = set()
    for direction, step in (("input", forward), ("output", backward)):
        frontier = [bit for port in netlist.ports.values() if port["direction"] == direction
                    for bit in port["bits"]]
        while frontier:
            bit = frontier.pop()
            if bit in found or isinstance(bit, str):
                continue
            found.add(bit)
            frontier.extend(step(bit))
    return found


def read_places(path):
    """Cell locations of a DEF, by the netlist's names."""
    places = {}
    inside = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            found = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if found:
                name = found.group(1).replace("\\[", "[").replace("\\]", "]")
                places[name] = (int(found.group(2)), int(found.group(3)))
    if not places:
        raise ValueError(f"no placed cells in {path}")
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="the released layout's netlist")
    parser.add_argument("--new", required=True, help="the patched RTL's synthesised netlist")
    parser.add_argument("--lib", action="append", required=True, help="Liberty of every cell and macro")
    parser.add_argument("--def", dest="def_file", required=True, help="the released layout's DEF")
    parser.add_argument("--prefix", required=True, help="name prefix of new gates and nets")
    parser.add_argument("--expect", action="append", default=[],
                        help="a register whose input must change, by its name without the flip-flop kind")
    parser.add_argument("--inserted", action="append", default=[],
                        help="an output port that layout drives in place of the RTL, such as scan_out")
    parser.add_argument("--limit", type=int, default=400, help="most endpoints that may change")
    parser.add_argument("--out", required=True, help="Tcl data for the database ECO")
    args = parser.parse_args()
    sys.setrecursionlimit(200000)

    print(f"eco_rebuild: reading {args.old}")
    old_module = read_netlist(args.old, args.lib)
    old = Netlist(old_module)
    print(f"eco_rebuild: reading {args.new}")
    new = Netlist(read_netlist(args.new, args.lib))
    functions = cell_functions(args.lib)
    old_values = Values(old, functions, "rpe")
    new_values = Values(new, functions, "rpe")

    # Match the registers and macros by name
    old_registers = {}
    for name in old.cells:
        if old.is_boundary(name):
            old_registers.setdefault(base_name(name), []).append(name)
    doubled = [base for base, names in old_registers.items() if len(names) > 1]
    if doubled:
        print(f"eco_rebuild: {len(doubled)} names stand for more than one cell, such as {doubled[0]}",
              file=sys.stderr)
        return 1
    if set(old.ports) != set(new.ports):
        print("eco_rebuild: the ports differ", file=sys.stderr)
        return 1

    # Compare every endpoint of the new netlist with the layout's
    changed = []
    compared = 0
    new_registers = set()
    absent = []
    # Count a clock gate's enable as an endpoint too, which the netlist class takes for a clock
    # In run eco2-1 the new term of the residual unit's settings gate went unseen, and 148
    # registers behind it failed sign-off's equivalence check.
    points = new.endpoints()
    for name, cell in new.cells.items():
        if "lgcp" in cell["type"]:
            points[("cell", name, "GATE")] = cell["connections"]["GATE"][0]
    for point, bit in sorted(points.items(), key=str):
        if point[0] == "port" and point[1] in args.inserted:
            continue
        if point[0] == "port":
            old_bit = old.ports[point[1]]["bits"][point[2]]
            label = f"{point[1]}[{point[2]}]"
        else:
            base = base_name(flat_name(new, point[1]))
            new_registers.add(base)
            if base not in old_registers:
                absent.append(base)
                continue
            old_cell = old.cells[old_registers[base][0]]
            if point[2] not in old_cell["connections"]:
                print(f"eco_rebuild: {base} has no pin {point[2]} in the layout", file=sys.stderr)
                return 1
            old_bit = old_cell["connections"][point[2]][0]
            label = f"{base}/{point[2]}"
        compared += 1
        if new_values.value(bit) != old_values.value(old_bit) or \
                new_values.support(bit) != old_values.support(old_bit):
            changed.append((point, bit, label))
    print(f"eco_rebuild: {compared} endpoints compared, {len(changed)} changed")
    for _, _, label in changed:
        print(f"eco_rebuild: changed {label}")
    # Registers that the layout lacks were removed as dead logic after synthesis, and a changed
    # cone that reads one stops the ECO below
    print(f"eco_rebuild: {len(absent)} register inputs of the new netlist have no register in the layout")
    unused = sorted(set(old_registers) - new_registers)
    print(f"eco_rebuild: {len(unused)} registers of the layout have no counterpart, and they stay")
    for base in unused[:20]:
        print(f"eco_rebuild: no counterpart for {base}")

    missing = [name for name in args.expect
               if not any(label.startswith(name + "/") for _, _, label in changed)]
    if missing:
        print(f"eco_rebuild: expected changes not found: {' '.join(missing)}", file=sys.stderr)
        return 1
    if not changed or len(changed) > args.limit:
        print(f"eco_rebuild: {len(changed)} changed endpoints is outside 1 to {args.limit}",
              file=sys.stderr)
        return 1
    if any(point[0] == "port" for point, _, _ in changed):
        print("eco_rebuild: an output port changed, which this ECO does not rewire", file=sys.stderr)
        return 1

    # Index the layout's nets by value, for reuse
    # No net between a port and its first or last register is reused, so that the port arcs keep
    # their loads and wires. A net whose value is constant over
    # the random vectors is not reused either, because that tells little about its function.
    port_bits = port_arc_nets(old)
    print(f"eco_rebuild: {len(port_bits)} nets on port arcs are kept off")
    loads = {}
    for name, cell in old.cells.items():
        for pin, source in old.inputs(name):
            loads[source] = loads.get(source, 0) + 1
    by_value = {}
    for bit in list(old.driver) + [bit for port in old.ports.values() for bit in port["bits"]]:
        if isinstance(bit, str) or bit in port_bits or bit not in old.driver:
            continue
        try:
            value = old_values.value(bit)
        except ValueError:
            continue
        if value in (0, MASK):
            continue
        by_value.setdefault(value, []).append(bit)

    names = {}
    for name, net in old_module["netnames"].items():
        if net["hide_name"]:
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, name if len(net["bits"]) == 1 else f"{name}[{index}]")

    # Keep new loads off hold padding and SRAM inputs, and take the copy nearest the register
    # A net that a delay cell drives, or that feeds a macro, was sized for its own path. Reused
    # there, run eco2-1 put 1.03 ns of slew on an SRAM data input.
    places = read_places(args.def_file)
    padded = set()
    for name, cell in old.cells.items():
        bare = name.split("/")[-1]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output" and \
                    (cell["type"].startswith("sg13g2_dlygate") or bare.startswith("hold")):
                padded.update(bits)
            if cell["port_directions"][pin] == "input" and cell["type"].startswith("RM_"):
                padded.update(bits)
    target = {"place": None}

    def distance(candidate):
        driver = old.driver[candidate]
        place = places.get(driver[1]) if driver[0] == "cell" else None
        if place is None or target["place"] is None:
            return 0
        return abs(place[0] - target["place"][0]) + abs(place[1] - target["place"][1])

    def reusable(bit):
        value = new_values.value(bit)
        support = new_values.support(bit)
        candidates = [candidate for candidate in by_value.get(value, [])
                      if candidate in names and candidate not in padded
                      and old_values.support(candidate) == support]
        if not candidates:
            return None
        return min(candidates, key=lambda candidate: (distance(candidate), loads.get(candidate, 0),
                                                      names[candidate]))

    # Build each changed cone from the layout's nets where they compute the same
    gates = {}
    reused = {}

    def build(bit):
        if isinstance(bit, str):
            return ["tie", bit]
        candidate = reusable(bit)
        if candidate is not None:
            reused[candidate] = max(reused.get(candidate, 0), distance(candidate))
            return ["dbnet", names[candidate]]
        leaf = new.leaf_of(bit)
        if leaf is not None:
            return leaf_reference(leaf, bit)
        name = new.driver[bit][1]
        if name not in gates:
            cell = new.cells[name]
            gates[name] = None
            pins = []
            for pin in sorted(cell["connections"]):
                net = cell["connections"][pin][0]
                if cell["port_directions"][pin] == "output":
                    pins.append([pin, ["net", f"{args.prefix}_net_{net}"]])
                else:
                    pins.append([pin, build(net)])
            bare = name.split(".")[-1].strip("_$\\")
            gates[name] = [database_prefix(new, name) + f"{args.prefix}_" + bare, cell["type"], pins]
        return ["net", f"{args.prefix}_net_{bit}"]

    def leaf_reference(leaf, bit):
        if leaf[0] != "cell" or leaf[2] != "Q_N":
            print(f"eco_rebuild: leaf {leaf} has no net in the layout", file=sys.stderr)
            raise SystemExit(1)

        # Invert a register's output where the new netlist reads its Q_N, which the layout's scan
        # flip-flops do not have
        old_cell = old.cells[old_registers[base_name(flat_name(new, leaf[1]))][0]]
        true_bit = old_cell["connections"]["Q"][0]
        key = ("inverter", leaf[1])
        if key not in gates:
            bare = leaf[1].split(".")[-1].strip("_$\\")
            gates[key] = [database_prefix(new, leaf[1]) + f"{args.prefix}_not_" + bare, "sg13g2_inv_1",
                          [["A", ["dbnet", names[true_bit]]], ["Y", ["net", f"{args.prefix}_net_{bit}"]]]]
        return ["net", f"{args.prefix}_net_{bit}"]

    rewires = []
    for point, bit, label in changed:
        old_cell = old_registers[base_name(flat_name(new, point[1]))][0]
        target["place"] = places.get(old_cell)
        reference = build(bit)
        rewires.append([old_cell, point[2], reference])
    print(f"eco_rebuild: {len(gates)} gates to add, {len(reused)} nets of the layout reused, "
          f"{len(rewires)} pins to rewire")
    for candidate in sorted(reused, key=lambda candidate: -reused[candidate])[:5]:
        print(f"eco_rebuild: reused {names[candidate]}, driven {reused[candidate] / 1000:.0f} um "
              f"from the register that it serves")

    lines = [f"# Generated by scripts/eco_rebuild.py from {Path(args.old).name} and the patched RTL's "
             f"{Path(args.new).name}. Do not edit.",
             "set eco_gates " + tcl_list([gates[name] for name in sorted(gates, key=str)]),
             "set eco_rewires " + tcl_list(rewires)]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"eco_rebuild: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
