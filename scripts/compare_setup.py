#!/usr/bin/env python3
"""Compare the setup paths of two sign-off runs, endpoint by endpoint.

Reads two folders written by scripts/setup_paths.tcl, OLD and NEW, each holding endpoints.tsv
and full-clock-expanded reports of the same endpoints. For the endpoints that NEW lists as its
worst, it splits each path's slack into launch clock, data path, capture clock, clock
reconvergence pessimism, uncertainty and setup time, and lists the data path's cells whose delay
or master changed most. It also gives the shift of slack over the endpoints that both runs list.

Exit status: 0 when every report was read, 2 when a file is missing or a report has a line that
this script cannot read.
"""
import argparse
import re
import statistics
import sys
from pathlib import Path

ROW = re.compile(r"^\s*(?:(\d+)\s+)?(?:([-\d.]+)\s+)?(?:([-\d.]+)\s+)?([-\d.]+)\s+([-\d.]+)\s+([\^v])\s+(\S+)"
                 r"(?:\s+\((\S+)\))?\s*$")
LABELLED = re.compile(r"^\s*([-\d.]+)\s+([-\d.]+)\s+(clock uncertainty|clock reconvergence pessimism|"
                      r"library setup time|clock source latency)\s*$")


class ReportError(Exception):
    pass


def read_endpoints(path):
    if not path.exists():
        raise ReportError(f"{path}: no such file")
    ends = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3:
            raise ReportError(f"{path}:{number}: expected endpoint, group and slack")
        ends[fields[0]] = (fields[1], float(fields[2]))
    if not ends:
        raise ReportError(f"{path}: no endpoint")
    return ends


def read_path(path):
    """One setup path: clock arrivals at both flip-flops, data path rows and the check's terms."""
    if not path.exists():
        raise ReportError(f"{path}: no such file")
    text = path.read_text()
    if text.startswith("No pin"):
        return None
    # report_checks gives one path a group: take the clk_core group's
    bodies = [body for body in text.split("Startpoint:")[1:] if re.search(r"^Path Group: clk_core$", body, re.M)]
    if len(bodies) != 1:
        raise ReportError(f"{path}: expected one path of group clk_core, found {len(bodies)}")
    body = bodies[0]
    lines = body.splitlines()
    result = {"start": lines[0].split()[0], "rows": [], "terms": {}}
    section = "launch"
    launch_rows, capture_rows = [], []
    for number, line in enumerate(lines[1:], 2):
        stripped = line.strip()
        if not stripped or set(stripped) == {"-"} or stripped.startswith(("Endpoint:", "(", "Path Group:",
                                                                          "Path Type:", "Fanout")):
            continue
        if stripped.endswith("data arrival time"):
            if section == "data":
                result["arrival"] = float(stripped.split()[0])
                section = "capture"
            continue
        if stripped.endswith("data required time"):
            result["required"] = float(stripped.split()[0])
            continue
        if stripped.endswith("slack (MET)") or stripped.endswith("slack (VIOLATED)"):
            result["slack"] = float(stripped.split()[0])
            break
        if re.search(r"clock \S+ \((rise|fall) edge\)$", stripped):
            result.setdefault("edges", []).append(float(stripped.split()[1]))
            continue
        match = LABELLED.match(line)
        if match:
            if match.group(3) != "clock source latency":
                result["terms"][match.group(3)] = float(match.group(1))
            continue
        match = ROW.match(line)
        if not match:
            raise ReportError(f"{path}:{number}: cannot read '{stripped}'")
        delay, time, pin, master = float(match.group(4)), float(match.group(5)), match.group(7), match.group(8)
        row = (pin, master, delay, time)
        if section == "launch":
            launch_rows.append(row)
            if pin.endswith("/CLK") or pin.endswith("_CLK"):
                result["launch"] = time
                section = "data"
        elif section == "data":
            result["rows"].append(row)
        else:
            capture_rows.append(row)
            if pin.endswith("/CLK") or pin.endswith("_CLK"):
                result["capture"] = time - result["edges"][1]
    for key in ("launch", "capture", "arrival", "slack"):
        if key not in result:
            raise ReportError(f"{path}: no {key} found")
    for term in ("clock uncertainty", "clock reconvergence pessimism", "library setup time"):
        result["terms"].setdefault(term, 0.0)
    result["data"] = result["arrival"] - result["launch"]
    return result


def split(path):
    terms = path["terms"]
    return {
        "launch clock": -path["launch"],
        "data path": -path["data"],
        "capture clock": path["capture"],
        "reconvergence": terms["clock reconvergence pessimism"],
        "uncertainty": terms["clock uncertainty"],
        "setup time": terms["library setup time"],
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", type=Path, required=True)
    parser.add_argument("--new", type=Path, required=True)
    parser.add_argument("--old-name", default="old")
    parser.add_argument("--new-name", default="new")
    parser.add_argument("--cells", type=int, default=5, help="changed cells listed for each path")
    args = parser.parse_args()
    out = []
    try:
        old_ends = read_endpoints(args.old / "endpoints.tsv")
        new_ends = read_endpoints(args.new / "endpoints.tsv")
        worst_file = args.new / "worst.txt"
        if not worst_file.exists():
            raise ReportError(f"{worst_file}: no such file")
        worst = [line for line in worst_file.read_text().splitlines() if line]
        if not worst:
            raise ReportError(f"{worst_file}: no endpoint")
        both = [pin for pin in new_ends if pin in old_ends and new_ends[pin][0] == old_ends[pin][0] == "clk_core"]
        shifts = [new_ends[pin][1] - old_ends[pin][1] for pin in both]
        out.append(f"Endpoints of clk_core in both lists: {len(both)}")
        if shifts:
            out.append(f"Slack shift {args.new_name} less {args.old_name}: mean {statistics.mean(shifts):+.4f}, "
                       f"median {statistics.median(shifts):+.4f} ns")
        worst_old = min((slack, pin) for pin, (group, slack) in old_ends.items() if group == "clk_core")
        worst_new = min((slack, pin) for pin, (group, slack) in new_ends.items() if group == "clk_core")
        out.append(f"Worst of {args.old_name}: {worst_old[0]:+.4f} at {worst_old[1]}")
        out.append(f"Worst of {args.new_name}: {worst_new[0]:+.4f} at {worst_new[1]}")
        for pin in worst:
            name = re.sub(r"[^A-Za-z0-9_.]", "_", pin) + ".rpt"
            new_path = read_path(args.new / name)
            old_path = read_path(args.old / name)
            out.append("")
            out.append(f"Endpoint {pin}")
            if new_path is None:
                raise ReportError(f"{args.new / name}: the new run lacks its own worst endpoint")
            if old_path is None:
                out.append(f"  not in {args.old_name}: slack {new_path['slack']:+.4f}")
                continue
            out.append(f"  start {args.old_name} {old_path['start']}")
            out.append(f"  start {args.new_name} {new_path['start']}")
            old_split, new_split = split(old_path), split(new_path)
            out.append(f"  {'term':<15}{args.old_name:>10}{args.new_name:>10}{'change':>10}")
            for term in old_split:
                out.append(f"  {term:<15}{old_split[term]:>+10.4f}{new_split[term]:>+10.4f}"
                           f"{new_split[term] - old_split[term]:>+10.4f}")
            out.append(f"  {'slack':<15}{old_path['slack']:>+10.4f}{new_path['slack']:>+10.4f}"
                       f"{new_path['slack'] - old_path['slack']:>+10.4f}")
            total = sum(new_split.values()) - sum(old_split.values())
            if abs(total - (new_path["slack"] - old_path["slack"])) > 0.0005:
                raise ReportError(f"{pin}: the terms' change {total:+.4f} is not the slack's change")
            old_cells = {pin_name: (master, delay) for pin_name, master, delay, _ in old_path["rows"]}
            changes = []
            for pin_name, master, delay, _ in new_path["rows"]:
                if pin_name in old_cells:
                    old_master, old_delay = old_cells.pop(pin_name)
                    changes.append((delay - old_delay, pin_name, f"{old_master} -> {master}"))
                else:
                    changes.append((delay, pin_name, f"only in {args.new_name}: {master}"))
            for pin_name, (master, delay) in old_cells.items():
                changes.append((-delay, pin_name, f"only in {args.old_name}: {master}"))
            changes.sort(key=lambda change: -abs(change[0]))
            for change, pin_name, what in changes[:args.cells]:
                out.append(f"    {change:+.4f}  {pin_name}  {what}")
    except (ReportError, ValueError) as error:
        print("\n".join(out))
        print(f"compare_setup: FAIL ({error})")
        return 2
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
