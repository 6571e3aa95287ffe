#!/usr/bin/env python3
"""Port arcs of two releases' timing views."""

import argparse
import math
import os
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>[ \t\r\f]+|\\\r?\n)
  | (?P<newline>\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\]+)
""", re.VERBOSE | re.DOTALL)
NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")
UNITS = ["time_unit", "capacitive_load_unit"]
LISTED = 20


class Fault(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def single(self, name, where, default=None):
        values = self.attributes.get(name, [])
        if len(values) > 1:
            raise Fault(f"{where}: {name} is given {len(values)} times")
        return values[0] if values else default


def tokens(text, path):
    """[(kind, text, line)] of a Liberty file, comments and blanks dropped."""
    found = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Fault(f"{path}:{line}: unparsed text '{text[position:position + 20].splitlines()[0]}'")
        kind = match.lastgroup
        value = match.group()
        if kind in ("newline", "string", "word", "punct"):
            found.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return found


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.items = tokens(text, path)
        self.position = 0

    def peek(self, newlines=False):
        position = self.position
        while not newlines and position < len(self.items) and self.items[position][0] == "newline":
            position += 1
        return self.items[position] if position < len(self.items) else ("end", "", self.last_line())

    def take(self, newlines=False):
        while not newlines and self.position < len(self.items) and self.items[self.position][0] == "newline":
            self.position += 1
        item = self.peek(newlines=True)
        self.position += 1
        return item

    def last_line(self):
        return self.items[-1][2] if self.items else 1

    def fail(self, item, what):
        shown = item[1] if item[0] != "end" else "the end of the file"
        raise Fault(f"{self.path}:{item[2]}: {what}, found {shown}")

    def statements(self, group):
        """Fill a group's attributes and subgroups up to its closing brace or the end of the file."""
        while True:
            item = self.peek()
            if item[0] == "end" or item[1] == "}":
                return
            if item[0] != "word":
                self.fail(item, "expected an attribute or group name")
            self.take()
            name = item[1]
            mark = self.take()
            if mark[1] == ":":
                group.attributes.setdefault(name, []).append(self.simple_value(name))
            elif mark[1] == "(":
                args = self.arguments(name)
                following = self.peek()
                if following[1] == "{":
                    self.take()
                    child = Group(name, args, item[2])
                    self.statements(child)
                    if self.take()[1] != "}":
                        self.fail(self.peek(), f"expected }} to close {name} of line {item[2]}")
                    group.groups.append(child)
                else:
                    if self.peek(newlines=True)[1] == ";":
                        self.take(newlines=True)
                    elif self.peek(newlines=True)[0] not in ("newline", "end") and following[1] != "}":
                        self.fail(following, f"expected ; after {name}(...)")
                    group.complex.setdefault(name, []).append((args, item[2]))
            else:
                self.fail(mark, f"expected : or ( after {name}")

    def simple_value(self, name):
        """Value of a simple attribute, which ends at a semicolon or the end of its line."""
        parts = []
        while True:
            item = self.peek(newlines=True)
            if item[1] == ";":
                self.take(newlines=True)
                break
            if item[0] in ("newline", "end") or item[1] == "}":
                break
            if item[0] not in ("word", "string"):
                self.fail(item, f"unexpected in the value of {name}")
            parts.append(unquote(self.take(newlines=True)[1]))
        if not parts:
            self.fail(self.peek(newlines=True), f"{name} has no value")
        return " ".join(parts)

    def arguments(self, name):
        args = []
        current = []
        while True:
            item = self.take()
            if item[1] == ")":
                break
            if item[1] == ",":
                args.append(" ".join(current))
                current = []
            elif item[0] in ("word", "string"):
                current.append(unquote(item[1]))
            else:
                self.fail(item, f"unexpected in the arguments of {name}")
        if current or args:
            args.append(" ".join(current))
        return args


def unquote(text):
    if text.startswith('"'):
        return re.sub(r"\\\r?\n", "", text[1:-1])
    return text


def numbers(args, where):
    values = []
    for arg in args:
        for field in arg.split(","):
            field = field.strip()
            if not NUMBER.fullmatch(field):
                raise Fault(f"{where}: '{field}' is not a number")
            values.append(float(field))
    return values


def read_view(path):
    """Units and {(cell, pin): {(related pin, timing type, when): {table: (index, values, line)}}}."""
    if not os.path.isfile(path):
        raise Fault(f"{path}: no such file")
    with open(path, errors="replace") as handle:
        text = handle.read()
    parser = Parser(text, path)
    top = Group("file", [], 1)
    parser.statements(top)
    if parser.peek()[0] != "end":
        parser.fail(parser.peek(), "expected the end of the file")
    libraries = [group for group in top.groups if group.kind == "library"]
    if len(libraries) != 1 or top.attributes or top.complex or len(top.groups) != 1:
        raise Fault(f"{path}: expected one library group and nothing else, found {len(libraries)}")
    library = libraries[0]

    units = {}
    for name in UNITS:
        if name in library.attributes:
            units[name] = library.single(name, path)
        elif name in library.complex:
            units[name] = "".join(library.complex[name][0][0])
        else:
            raise Fault(f"{path}: library has no {name}")

    templates = {}
    for group in library.groups:
        if group.kind.endswith("_template"):
            if len(group.args) != 1 or group.args[0] in templates:
                raise Fault(f"{path}:{group.line}: {group.kind} without one name of its own")
            templates[group.args[0]] = group

    cells = [group for group in library.groups if group.kind == "cell"]
    if not cells:
        raise Fault(f"{path}: library holds no cell")
    pins = {}
    for cell in cells:
        if len(cell.args) != 1:
            raise Fault(f"{path}:{cell.line}: cell without one name")
        for group in pin_groups(cell):
            for name in group.args:
                key = (cell.args[0], name)
                if key in pins:
                    raise Fault(f"{path}:{group.line}: pin {name} is defined twice")
                pins[key] = read_arcs(group, templates, path)
    return units, pins


def pin_groups(group):
    """Pins of a cell, and its buses, which can hold arcs of their own."""
    for child in group.groups:
        if child.kind == "pin":
            yield child
        elif child.kind in ("bus", "bundle"):
            yield child
            yield from pin_groups(child)


def read_arcs(pin, templates, path):
    arcs = {}
    for timing in pin.groups:
        if timing.kind != "timing":
            continue
        where = f"{path}:{timing.line}"
        key = (timing.single("related_pin", where, ""), timing.single("timing_type", where, "combinational"),
               timing.single("when", where, ""))
        if key in arcs:
            raise Fault(f"{where}: pin {pin.args[0]} has a second {key[1]} arc from {key[0] or 'no pin'}")
        tables = {}
        for table in timing.groups:
            if table.kind in tables:
                raise Fault(f"{path}:{table.line}: a second {table.kind} in one arc")
            tables[table.kind] = read_table(table, templates, path)
        if not tables:
            raise Fault(f"{where}: arc without a table")
        arcs[key] = tables
    return arcs


def read_table(table, templates, path):
    """(index, values, line) of a table, the index as [(variable, [points])] by dimension."""
    where = f"{path}:{table.line}"
    if "values" not in table.complex or len(table.complex["values"]) != 1:
        raise Fault(f"{where}: {table.kind} without one values attribute")
    values = numbers(table.complex["values"][0][0], f"{path}:{table.complex['values'][0][1]}")
    name = table.args[0] if len(table.args) == 1 else None
    if name is None:
        raise Fault(f"{where}: {table.kind} without one template name")
    template = templates.get(name)
    if name != "scalar" and template is None:
        raise Fault(f"{where}: {table.kind} uses template {name}, which the view does not define")

    index = []
    for dimension in (1, 2, 3):
        attribute = f"index_{dimension}"
        source = table if attribute in table.complex else template
        if source is None or attribute not in source.complex:
            break
        variable = template.single(f"variable_{dimension}", where, "") if template else ""
        index.append((variable, numbers(source.complex[attribute][0][0], where)))
    size = math.prod(len(points) for _, points in index)
    if len(values) != size:
        raise Fault(f"{where}: {table.kind} holds {len(values)} values for an index of {size} points")
    return index, values, table.line


def point(index, position, units):
    """Index values of the position-th element of a table, with their units where known."""
    coordinates = []
    for variable, points in reversed(index):
        value = f"{points[position % len(points)]:g}"
        if "capacitance" in variable:
            value += " " + units["capacitive_load_unit"].lstrip("1")
        elif "transition" in variable:
            value += " " + units["time_unit"].lstrip("1")
        coordinates.append(value)
        position //= len(points)
    return ", ".join(reversed(coordinates))


def arc_name(cell, pin, key, single_cell):
    name = pin if single_cell else f"{cell}/{pin}"
    related, _, when = key
    name += f" from {related}" if related else ""
    return name + (f" when {when}" if when else "")


def listing(lines, count=LISTED):
    shown = lines[:count]
    if len(lines) > count:
        shown.append(f"and {len(lines) - count} more")
    return shown


def compare(old, new):
    """Largest changes by timing type and table, the problems found and the counts compared."""
    old_units, old_pins = old
    new_units, new_pins = new
    problems = []
    for name in UNITS:
        if old_units[name] != new_units[name]:
            problems.append(f"{name} is {old_units[name]} in the old view and {new_units[name]} in the new")
    single_cell = len({cell for cell, _ in list(old_pins) + list(new_pins)}) == 1

    for side, these, others in (("old", old_pins, new_pins), ("new", new_pins, old_pins)):
        for cell, pin in these:
            if (cell, pin) not in others:
                problems.append(f"pin {pin if single_cell else cell + '/' + pin} is in the {side} view only")

    changes = {}
    arcs = 0
    count = 0
    for (cell, pin), old_arcs in old_pins.items():
        new_arcs = new_pins.get((cell, pin))
        if new_arcs is None:
            continue
        for side, these, others in (("old", old_arcs, new_arcs), ("new", new_arcs, old_arcs)):
            for key in these:
                if key not in others:
                    problems.append(f"{key[1]} arc of {arc_name(cell, pin, key, single_cell)} is in the {side} view only")
        for key, old_tables in old_arcs.items():
            new_tables = new_arcs.get(key)
            if new_tables is None:
                continue
            name = arc_name(cell, pin, key, single_cell)
            for side, these, others in (("old", old_tables, new_tables), ("new", new_tables, old_tables)):
                for table in these:
                    if table not in others:
                        problems.append(f"{table} of the {key[1]} arc of {name} is in the {side} view only")
            arcs += 1
            for table, (old_index, old_values, old_line) in old_tables.items():
                if table not in new_tables:
                    continue
                new_index, new_values, new_line = new_tables[table]
                if old_index != new_index:
                    problems.append(f"{table} of the {key[1]} arc of {name} has other index values "
                                    f"(old line {old_line}, new line {new_line})")
                    continue
                entry = changes.setdefault((key[1], table), {"arcs": 0, "values": 0, "up": None, "down": None})
                entry["arcs"] += 1
                for position, (before, after) in enumerate(zip(old_values, new_values)):
                    delta = after - before
                    where = name + (f" at {point(old_index, position, old_units)}" if old_index else "")
                    found = (delta, where, before, after)
                    if delta > 0 and (entry["up"] is None or delta > entry["up"][0]):
                        entry["up"] = found
                    if delta < 0 and (entry["down"] is None or delta < entry["down"][0]):
                        entry["down"] = found
                    entry["values"] += 1
                    count += 1
    return changes, problems, arcs, count


def report_lines(args, changes, problems, arcs, count, units):
    lines = [f"Old view: {args.old}", f"New view: {args.new}",
             f"Change is new less old, in the views' time unit ({units['time_unit']}).", ""]
    rows = [("Timing type", "Table", "Arcs", "Largest increase", "Largest decrease")]
    for (timing_type, table), entry in sorted(changes.items()):
        shown = [f"{found[0]:+.5f} {found[1]}" if found else "none" for found in (entry["up"], entry["down"])]
        rows.append((timing_type, table, str(entry["arcs"]), *shown))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("")

    ups = [(entry["up"], kind) for kind, entry in changes.items() if entry["up"]]
    downs = [(entry["down"], kind) for kind, entry in changes.items() if entry["down"]]
    for label, found in (("increase", max(ups, default=None, key=lambda item: item[0][0])),
                         ("decrease", min(downs, default=None, key=lambda item: item[0][0]))):
        if found:
            (delta, where, before, after), (timing_type, table) = found
            lines.append(f"Largest {label}: {delta:+.5f} at {where}, {timing_type} {table}, "
                         f"{before:.5f} to {after:.5f}")
        else:
            lines.append(f"Largest {label}: none")
    if not ups and not downs:
        lines.append("Every value is unchanged.")
    lines.append(f"Compared {count} values in {arcs} arcs.")
    if problems:
        lines += ["", f"Differences of structure ({len(problems)}):"] + [f"  {problem}" for problem in problems]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="earlier release's view")
    parser.add_argument("--new", required=True, help="later release's view")
    parser.add_argument("--report", required=True, help="report file to write")
    args = parser.parse_args()

    try:
        print(f"compare-releases: reading {args.old}")
        old = read_view(args.old)
        print(f"compare-releases: reading {args.new}")
        new = read_view(args.new)
    except (Fault, OSError, RecursionError) as error:
        print(f"compare-releases: FAIL ({error})")
        return 2

    changes, problems, arcs, count = compare(old, new)
    lines = report_lines(args, changes, problems, arcs, count, new[0])
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("  ")))
    for problem in listing(problems):
        print(f"compare-releases: MISS  {problem}")
    print(f"compare-releases: report in {args.report}")

    if not arcs or not count:
        print("compare-releases: FAIL (no arc compared)")
        return 1
    if problems:
        noun = "difference" if len(problems) == 1 else "differences"
        print(f"compare-releases: FAIL ({len(problems)} {noun} of structure)")
        return 1
    print(f"compare-releases: PASS, {count} values in {arcs} arcs compared")
    return 0


if __name__ == "__main__":
    sys.exit(main())
