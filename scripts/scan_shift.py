#!/usr/bin/env python3
"""Scan shift check of the rail profile engine."""

import argparse
import json
import os
import random
import re
import subprocess
import sys
import time

CHAINS = 8
SCAN_FLOP = r"sg13g2_sdf\w+"
STDCELL_LIB = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
CONE_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_cone.tcl")
HELD_HIGH = {"scan_en", "test_mode", "rst_core_n", "rst_fabric_n"}

# The cell models come from Liberty, which gives the clock gate no function.
CLOCK_GATE_MODEL = """\
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


def run(command, log, what):
    print(f"scan-shift: {what}", flush=True)
    start = time.monotonic()
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    with open(log) as handle:
        lines = handle.readlines()
    if status != 0:
        sys.stdout.write("".join(lines[-20:]))
        sys.exit(f"scan-shift: FAIL, {command[0]} exited with {status} (log {log})")
    sys.stdout.write("".join(line for line in lines if line.startswith("scan-shift:")))
    print(f"scan-shift: {command[0]} took {time.monotonic() - start:.1f} s", flush=True)


def break_chain(netlist, chain):
    """Open the scan input of the flip-flop in the middle of a chain."""
    text = open(netlist).read()
    flops = re.findall(SCAN_FLOP + r"\s+(\S+)\s*\((.*?)\);", text, re.S)
    driven_by = {}
    output_of = {}
    for name, pins in flops:
        connections = dict(re.findall(r"\.(\w+)\(([^()]*)\)", pins))
        driven_by[connections.get("SCD", "").strip()] = name
        output_of[name] = connections.get("Q", "").strip()
    buffered = {}
    for name, pins in re.findall(r"sg13g2_buf_\d+\s+(\S+)\s*\((.*?)\);", text, re.S):
        connections = dict(re.findall(r"\.(\w+)\(([^()]*)\)", pins))
        buffered.setdefault(connections.get("A", "").strip(), []).append(
            connections.get("X", "").strip())

    # Follow a net through the resizer's buffers to the next scan input
    def next_flop(net, depth=0):
        if net in driven_by:
            return driven_by[net]
        for output in buffered.get(net, []) if depth < 20 else []:
            found = next_flop(output, depth + 1)
            if found:
                return found
        return None

    order = []
    flop = next_flop(f"scan_in[{chain}]")
    while flop and len(order) <= len(flops):
        order.append(flop)
        flop = next_flop(output_of[flop])
    if len(order) < 2:
        sys.exit(f"scan-shift: FAIL, chain {chain} cannot be traced from scan_in[{chain}]")
    victim = order[len(order) // 2]
    pattern = re.compile(re.escape(victim) + r"(\s*\(.*?)\.SCD\([^()]*\)", re.S)
    text, count = pattern.subn(lambda match: victim + match.group(1) + ".SCD()", text, count=1)
    if count != 1:
        sys.exit(f"scan-shift: FAIL, could not open the scan input of {victim}")
    open(netlist, "w").write(text)
    print(f"scan-shift: opened SCD of {victim}, flip-flop {len(order) // 2} of chain {chain}")


def testbench(ports, cycles, domains):
    lines = ["module scan_shift_tb;",
             "  reg clk_core = 1'b1;",
             "  reg clk_fabric = 1'b1;",
             "  reg [7:0] scan_in = 8'b0;",
             "  wire [7:0] scan_out;",
             f"  reg [7:0] stimulus [0:{cycles - 1}];",
             "  integer core_cycle = 0;",
             "  integer fabric_cycle = 0;",
             "  integer core_log;",
             "  integer fabric_log;",
             "",
             "  // Shift both clocks at 25 MHz, out of phase",
             "  always #20 clk_core = ~clk_core;",
             "  initial begin",
             "    #7;",
             "    forever #20 clk_fabric = ~clk_fabric;",
             "  end",
             "",
             "  rpe dut ("]
    connections = []
    for direction, name in ports:
        if name in ("clk_core", "clk_fabric", "scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            connections.append(f"    .{name}({'1' if name in HELD_HIGH else '0'})")
    lines.append(",\n".join(connections))
    lines += ["  );", ""]
    lines += ["  initial begin",
              "    $readmemb(\"stimulus.mem\", stimulus);",
              "    core_log = $fopen(\"core.out\", \"w\");",
              "    fabric_log = $fopen(\"fabric.out\", \"w\");",
              f"    wait (core_cycle == {cycles} && fabric_cycle == {cycles});",
              "    $fclose(core_log);",
              "    $fclose(fabric_log);",
              "    $finish;",
              "  end",
              ""]
    for clock, (low, high) in domains.items():
        domain = clock.split("_")[1]
        lines += [f"  // Sample and drive {clock}'s chains between its rising edges",
                  f"  always @(negedge {clock})",
                  f"    if ({domain}_cycle < {cycles}) begin",
                  f"      $fwrite({domain}_log, \"%b\\n\", scan_out[{high}:{low}]);",
                  f"      scan_in[{high}:{low}] = stimulus[{domain}_cycle][{high}:{low}];",
                  f"      {domain}_cycle = {domain}_cycle + 1;",
                  "    end",
                  ""]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="placed and stitched database")
    parser.add_argument("--chains", required=True, help="scan_chains.json written by the stitching")
    parser.add_argument("--work", required=True, help="folder for the netlist and simulation")
    parser.add_argument("--margin", type=int, default=64, help="pattern bits beyond the chain length")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="open one scan connection in the middle of CHAIN in the copy of the "
                             "netlist, to show that the check fails")
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        sys.exit("scan-shift: FAIL, PDK_ROOT is not set")
    for path in [args.odb, args.chains]:
        if not os.path.isfile(path):
            sys.exit(f"scan-shift: FAIL, {path} does not exist")
    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)

    # Read the chain record
    record = json.load(open(args.chains))
    chains = {}
    for chain in range(CHAINS):
        entry = record.get(str(chain))
        if entry is None or entry.get("length", 0) < 1:
            sys.exit(f"scan-shift: FAIL, chain {chain} is missing from {args.chains}")
        chains[chain] = (entry["clock"], entry["length"])
    domains = {"clk_core": (0, 6), "clk_fabric": (7, 7)}
    for chain, (clock, length) in chains.items():
        low, high = domains[clock]
        if not low <= chain <= high:
            sys.exit(f"scan-shift: FAIL, chain {chain} is on {clock}")

    # Write the netlist of the cells that the shift passes through
    # The functional logic, which scan_en masks, took over half of the simulation's time.
    netlist = os.path.join(work, "rpe_scan.v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {os.path.abspath(args.odb)}\nsource {CONE_SCRIPT}\n"
                     f"write_verilog {netlist}\n")
    run(["openroad", "-no_splash", "-exit", script], os.path.join(work, "write_netlist.log"),
        f"writing the scan cone of {args.odb}")
    if args.break_chain is not None:
        break_chain(netlist, args.break_chain)

    # Build the cell models from Liberty
    # opt_clean drops the second register that the reader builds for a flip-flop's unused
    # inverted state. It more than doubled the shift's time and slowed Icarus's compile six times.
    cells = os.path.join(work, "cells.v")
    commands = (f"read_liberty -ignore_miss_func {pdk}/{STDCELL_LIB}; opt_clean; "
                f"write_verilog -noattr {cells}")
    run(["yosys", "-q", "-p", commands], os.path.join(work, "cells.log"),
        "building cell models from Liberty")
    gate = os.path.join(work, "clock_gate.v")
    open(gate, "w").write(CLOCK_GATE_MODEL)

    # Draw a pattern of chain length and margin for every chain
    generator = random.Random(args.seed)
    patterns = {chain: [generator.randint(0, 1) for _ in range(length + args.margin)]
                for chain, (clock, length) in chains.items()}
    cycles = max(2 * length + args.margin for clock, length in chains.values())
    with open(os.path.join(work, "stimulus.mem"), "w") as handle:
        for cycle in range(cycles):
            bits = [patterns[chain][cycle] if cycle < len(patterns[chain]) else 0
                    for chain in range(CHAINS)]
            handle.write("".join(str(bit) for bit in reversed(bits)) + "\n")

    # Simulate the shift
    header = open(netlist).read(200000)
    ports = re.findall(r"^\s*(input|output)\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", header, re.M)
    bench = os.path.join(work, "scan_shift_tb.v")
    open(bench, "w").write(testbench(ports, cycles, domains))
    simulation = os.path.join(work, "scan_shift.vvp")
    run(["iverilog", "-g2012", "-o", simulation, "-s", "scan_shift_tb", bench, gate, cells, netlist],
        os.path.join(work, "iverilog.log"), f"compiling {len(ports)} ports, {cycles} cycles")
    print("scan-shift: shifting", flush=True)
    start = time.monotonic()
    status = subprocess.run(["vvp", "-n", simulation], cwd=work, stdout=subprocess.DEVNULL).returncode
    if status != 0:
        sys.exit(f"scan-shift: FAIL, vvp exited with {status}")
    print(f"scan-shift: vvp took {time.monotonic() - start:.1f} s", flush=True)

    # Compare every chain's output with its pattern
    failures = 0
    samples = {}
    for clock in domains:
        path = os.path.join(work, clock.split("_")[1] + ".out")
        samples[clock] = open(path).read().split() if os.path.isfile(path) else []
    for chain, (clock, length) in chains.items():
        low, high = domains[clock]
        pattern = patterns[chain]
        column = [sample[len(sample) - 1 - (chain - low)] for sample in samples[clock]]
        observed = column[length:length + len(pattern)]
        unknown = sum(1 for bit in observed if bit not in "01")
        wrong = sum(1 for bit, want in zip(observed, pattern) if bit in "01" and int(bit) != want)
        missing = len(pattern) - len(observed)
        good = unknown == 0 and wrong == 0 and missing == 0
        failures += 0 if good else 1
        print(f"scan-shift: chain {chain} on {clock}, {length} flip-flops, {len(pattern)} bits: "
              + ("pass" if good else f"FAIL, {wrong} wrong, {unknown} unknown, {missing} missing"))
    if failures:
        sys.exit(f"scan-shift: FAIL, {failures} of {CHAINS} chains")
    print(f"scan-shift: pass, every chain shifted its pattern")


if __name__ == "__main__":
    main()
