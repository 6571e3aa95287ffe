#!/usr/bin/env python3
"""Functional patch between two synthesised netlists, as data for the routed-database ECO."""

import argparse
import json
import subprocess
import sys
import tempfile
from pathlib import Path

CLOCK_PINS = {"CLK", "GATE", "GATE_N"}


def read_netlist(path, libs):
    """Flatten a netlist with yosys and return its top module as JSON."""
    with tempfile.TemporaryDirectory() as scratch:
        out = Path(scratch) / "netlist.json"
        commands = [f"read_liberty -lib {lib}" for lib in libs]
        commands += [f"read_verilog {path}", "hierarchy -top rpe", "setattr -mod -unset keep_hierarchy",
                     "flatten", f"write_json {out}"]
        subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], check=True)
        return json.loads(out.read_text())["modules"]["rpe"]


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            for pin, direction in cell["port_directions"].items():
                if direction == "output":
                    for bit in cell["connections"][pin]:
                        self.driver[bit] = ("cell", name, pin)
        self.leaf_memo = {}

        # Top-level nets that keep their names through synthesis and layout
        self.named = {}
        self.bit_of_name = {}
        for name, net in module["netnames"].items():
            if net["hide_name"] or "." in name or "$" in name:
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                    self.named.setdefault(bit, label)
                    self.bit_of_name[label] = bit

    def is_boundary(self, name):
        """Registers, latches, clock gates and macros end a cone."""
        cell = self.cells[name]
        return cell["type"].startswith("RM_") or not CLOCK_PINS.isdisjoint(cell["port_directions"])

    def inputs(self, name):
        cell = self.cells[name]
        for pin, direction in cell["port_directions"].items():
            if direction == "input":
                yield pin, cell["connections"][pin][0]

    def leaf_of(self, bit):
        """Name a bit that a cone stops at: a register or macro pin, a port bit or a constant."""
        if isinstance(bit, str):
            return ("const", bit)
        driver = self.driver.get(bit)
        if driver is None:
            return ("undriven", bit)
        if driver[0] == "port":
            return driver
        return driver if self.is_boundary(driver[1]) else None

    def leaves(self, bit):
        """Leaves of the combinational fan-in of a bit."""
        leaf = self.leaf_of(bit)
        if leaf is not None:
            return frozenset([leaf])
        if bit in self.leaf_memo:
            return self.leaf_memo[bit]
        self.leaf_memo[bit] = frozenset()
        found = set()
        for _, source in self.inputs(self.driver[bit][1]):
            found |= self.leaves(source)
        self.leaf_memo[bit] = frozenset(found)
        return self.leaf_memo[bit]

    def cone(self, bit, cells, kept):
        """Collect the combinational cells in the fan-in of a bit, down to nets that are kept."""
        if self.leaf_of(bit) is not None or bit in kept:
            return
        name = self.driver[bit][1]
        if name in cells:
            return
        cells.add(name)
        for _, source in self.inputs(name):
            self.cone(source, cells, kept)

    def endpoints(self):
        """Every register, macro and clock-gate input and every output port bit, by name."""
        points = {}
        for name, cell in self.cells.items():
            if self.is_boundary(name):
                for pin, bit in self.inputs(name):
                    if pin not in CLOCK_PINS:
                        points[("cell", name, pin)] = bit
        for name, port in self.ports.items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    points[("port", name, index)] = bit
        return points


def database_name(netlist, name):
    """The database's name of a flattened cell: hierarchy joined by / and brackets escaped."""
    path = netlist.cells[name]["attributes"].get("hdlname", name).split(" ")
    return "/".join(part.replace("[", "\\[").replace("]", "\\]") for part in path)


def database_prefix(netlist, name):
    path = netlist.cells[name]["attributes"].get("hdlname", name).split(" ")
    return "".join(part + "/" for part in path[:-1])


def reference(netlist, leaf):
    """A leaf as the database finds it: the net on an existing or new cell's pin, a port or a tie."""
    kind = leaf[0]
    if kind == "const":
        return ["tie", leaf[1]]
    if kind == "port":
        name = leaf[1] if len(netlist.ports[leaf[1]]["bits"]) == 1 else f"{leaf[1]}[{leaf[2]}]"
        return ["port", name]
    if kind == "cell":
        return ["pin", database_name(netlist, leaf[1]), leaf[2]]
    raise ValueError(f"no reference for {leaf}")


def tcl_word(text):
    return "{" + text + "}"


def tcl_list(items):
    return "{" + " ".join(tcl_word(item) if isinstance(item, str) else tcl_list(item)
                          for item in items) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="the released design's synthesised netlist")
    parser.add_argument("--new", required=True, help="the patched RTL's synthesised netlist")
    parser.add_argument("--lib", action="append", required=True, help="Liberty of every cell and macro")
    parser.add_argument("--out", required=True, help="Tcl data for the database ECO")
    args = parser.parse_args()
    sys.setrecursionlimit(200000)

    print(f"eco_patch: reading {args.old}")
    old = Netlist(read_netlist(args.old, args.lib))
    print(f"eco_patch: reading {args.new}")
    new = Netlist(read_netlist(args.new, args.lib))

    # Compare the registers and ports
    # Both netlists come from one synthesis script, so registers and macros keep their names while
    # gates and nets do not. A register whose fan-in reads one other leaf is rewired in place, and
    # any other difference is refused.
    if set(old.ports) != set(new.ports):
        print("eco_patch: the ports differ", file=sys.stderr)
        return 1
    old_boundary = {name for name in old.cells if old.is_boundary(name)}
    new_boundary = {name for name in new.cells if new.is_boundary(name)}
    removed = sorted(old_boundary - new_boundary)
    if removed:
        print(f"eco_patch: {len(removed)} registers or macros are gone, such as {removed[0]}",
              file=sys.stderr)
        return 1
    added = sorted(new_boundary - old_boundary)
    for name in added:
        if not new.cells[name]["type"].startswith("sg13g2_df"):
            print(f"eco_patch: new cell {name} ({new.cells[name]['type']}) is not a flip-flop",
                  file=sys.stderr)
            return 1
        if old.cells.get(name, {}).get("type", new.cells[name]["type"]) != new.cells[name]["type"]:
            print(f"eco_patch: {name} changed its cell", file=sys.stderr)
            return 1
    print(f"eco_patch: {len(added)} new flip-flops, {len(old_boundary)} registers and macros kept")

    # Compare the leaves of every endpoint that both netlists have
    old_points = old.endpoints()
    new_points = new.endpoints()
    swaps = []
    checked = 0
    for point, bit in sorted(new_points.items(), key=str):
        if point[0] == "cell" and point[1] in added:
            continue
        if point not in old_points:
            print(f"eco_patch: endpoint {point} is new", file=sys.stderr)
            return 1
        checked += 1
        old_leaves = old.leaves(old_points[point])
        new_leaves = new.leaves(bit)
        if old_leaves == new_leaves:
            continue
        gone = old_leaves - new_leaves
        come = new_leaves - old_leaves
        if len(gone) != 1 or len(come) != 1:
            print(f"eco_patch: the fan-in of {point} changed by more than one leaf "
                  f"({len(gone)} gone, {len(come)} new)", file=sys.stderr)
            return 1
        (gone,), (come,) = gone, come
        if point[0] != "cell":
            print(f"eco_patch: output {point} reads another leaf, which the ECO does not rewire",
                  file=sys.stderr)
            return 1
        swaps.append([database_name(new, point[1]), point[2], reference(old, gone), come])
    print(f"eco_patch: {checked} endpoints compared, {len(swaps)} read one other leaf")

    # Reuse every named net that computes the same in both netlists, such as the core reset
    kept = {}
    for bit, label in new.named.items():
        old_bit = old.bit_of_name.get(label)
        if old_bit is not None and new.leaf_of(bit) is None and old.leaves(old_bit) == new.leaves(bit):
            kept[bit] = label

    # Copy the fan-in of every new flip-flop's inputs
    copied = set()
    for name in added:
        for pin, bit in new.inputs(name):
            if pin not in CLOCK_PINS:
                new.cone(bit, copied, kept)

    def net_reference(bit):
        if bit in kept:
            return ["dbnet", kept[bit].replace("[", "\\[").replace("]", "\\]")]
        leaf = new.leaf_of(bit)
        if leaf is None or (leaf[0] == "cell" and leaf[1] in added):
            return ["net", f"eco1_net_{bit}"]
        return reference(new, leaf)

    swaps = [[register, pin, gone, net_reference(new.cells[come[1]]["connections"][come[2]][0])
              if come[0] == "cell" else reference(new, come)] for register, pin, gone, come in swaps]

    flops = []
    for name in added:
        cell = new.cells[name]
        pins = [[pin, net_reference(cell["connections"][pin][0])]
                for pin in sorted(cell["connections"]) if pin not in CLOCK_PINS]
        flops.append([database_name(new, name), cell["type"], pins])
    gates = []
    for name in sorted(copied):
        cell = new.cells[name]
        pins = [[pin, net_reference(cell["connections"][pin][0])] for pin in sorted(cell["connections"])]
        bare = name.split(".")[-1].strip("_$\\")
        gates.append([database_prefix(new, name) + "eco1_" + bare, cell["type"], pins])
    print(f"eco_patch: {len(gates)} gates to copy for the new flip-flops")

    # Write the data for the database ECO
    lines = [f"# Generated by scripts/eco_patch.py from {Path(args.old).name} and the patched RTL's "
             f"{Path(args.new).name}. Do not edit.",
             "set eco_flops " + tcl_list(flops),
             "set eco_gates " + tcl_list(gates),
             "set eco_swaps " + tcl_list(swaps)]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"eco_patch: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
