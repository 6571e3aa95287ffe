#!/usr/bin/env python3
"""Pins of two releases' abstracts."""

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal
from fractions import Fraction

NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)")
HEADER = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE")
COMPARED_HEADER = ("BUSBITCHARS", "DIVIDERCHAR")
MACRO_FIELDS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
PIN_FIELDS = ("DIRECTION", "USE", "SHAPE")


class Fault(Exception):
    pass


class Tokens:
    def __init__(self, text, path):
        self.path = path
        self.items = []
        for number, line in enumerate(text.splitlines(), 1):
            line = line.split("#", 1)[0]
            for word in re.findall(r'"[^"]*"|[^\s;]+|;', line):
                self.items.append((word, number))
        self.position = 0

    def peek(self):
        if self.position < len(self.items):
            return self.items[self.position]
        return ("", self.items[-1][1] if self.items else 1)

    def take(self):
        item = self.peek()
        if not item[0]:
            raise Fault(f"{self.path}:{item[1]}: the file ends inside a statement")
        self.position += 1
        return item

    def statement(self):
        """Words of one statement up to its semicolon, and its line."""
        line = self.peek()[1]
        words = []
        while True:
            word = self.take()[0]
            if word == ";":
                break
            words.append(word)
        if not words:
            raise Fault(f"{self.path}:{line}: empty statement")
        return words, line

    def following(self):
        """Word after the next one."""
        if self.position + 1 < len(self.items):
            return self.items[self.position + 1][0]
        return ""

    def skip_block(self, closing):
        """Pass over a block up to END and the given name."""
        while True:
            word, line = self.take()
            if word == "END" and self.peek()[0] == closing:
                self.take()
                return line


class Pin:
    def __init__(self):
        self.fields = {}
        self.ports = []


class Macro:
    def __init__(self):
        self.fields = {}
        self.pins = {}
        self.obstructions = Counter()


class Abstract:
    def __init__(self):
        self.header = {}
        self.units = None
        self.macros = {}
        self.skipped = []


def microns(word, units, where):
    """Exact value of a coordinate, which must lie on the database grid."""
    if not NUMBER.fullmatch(word):
        raise Fault(f"{where}: '{word}' is not a number")
    value = Fraction(word)
    if (value * units).denominator != 1:
        raise Fault(f"{where}: {word} is off the {units} per micron database grid")
    return value


def shown(value):
    text = format(Decimal(value.numerator) / Decimal(value.denominator), "f")
    return text.rstrip("0").rstrip(".") if "." in text else text


def read_abstract(path, design):
    try:
        with open(path, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise Fault(f"{path}: cannot read ({error.strerror})")
    tokens = Tokens(text, path)
    abstract = Abstract()

    # Read the header and the macros
    while tokens.peek()[0]:
        word, line = tokens.peek()
        if word in HEADER:
            words, _ = tokens.statement()
            abstract.header[word] = " ".join(words[1:])
        elif word == "UNITS":
            tokens.take()
            read_units(tokens, abstract)
        elif word == "PROPERTYDEFINITIONS":
            tokens.take()
            tokens.skip_block("PROPERTYDEFINITIONS")
        elif word == "MACRO":
            tokens.take()
            name = tokens.take()[0]
            if name != design:
                tokens.skip_block(name)
                abstract.skipped.append(name)
            elif abstract.units is None:
                raise Fault(f"{path}:{line}: MACRO {name} comes before UNITS with DATABASE MICRONS")
            elif name in abstract.macros:
                raise Fault(f"{path}:{line}: MACRO {name} is given twice")
            else:
                abstract.macros[name] = read_macro(tokens, name, line, abstract.units)
        elif word == "END" and tokens.following() == "LIBRARY":
            tokens.take()
            tokens.take()
            if tokens.peek()[0]:
                raise Fault(f"{path}:{tokens.peek()[1]}: '{tokens.peek()[0]}' follows END LIBRARY")
        else:
            raise Fault(f"{path}:{line}: statement {word} is not read")
    if design not in abstract.macros:
        raise Fault(f"{path}: has no MACRO {design}")
    return abstract


def read_units(tokens, abstract):
    while True:
        word, line = tokens.peek()
        if word == "END":
            tokens.take()
            if tokens.take()[0] != "UNITS":
                raise Fault(f"{tokens.path}:{line}: END of UNITS is not END UNITS")
            break
        words, line = tokens.statement()
        if words[:2] == ["DATABASE", "MICRONS"]:
            if len(words) != 3 or not words[2].isdigit() or int(words[2]) == 0:
                raise Fault(f"{tokens.path}:{line}: DATABASE MICRONS needs one whole number")
            abstract.units = int(words[2])
    if abstract.units is None:
        raise Fault(f"{tokens.path}: UNITS has no DATABASE MICRONS")


def read_macro(tokens, name, start, units):
    macro = Macro()
    path = tokens.path
    while True:
        word, line = tokens.peek()
        where = f"{path}:{line}"
        if word == "END":
            tokens.take()
            closing = tokens.take()[0]
            if closing != name:
                raise Fault(f"{where}: MACRO {name} of line {start} ends with END {closing}")
            return macro
        if word == "PIN":
            tokens.take()
            pin_name = tokens.take()[0]
            if pin_name in macro.pins:
                raise Fault(f"{where}: PIN {pin_name} is given twice")
            macro.pins[pin_name] = read_pin(tokens, pin_name, line, units)
        elif word == "OBS":
            tokens.take()
            read_obstruction(tokens, macro)
        elif word in MACRO_FIELDS:
            words, _ = tokens.statement()
            if word in macro.fields:
                raise Fault(f"{where}: {word} is given twice in MACRO {name}")
            macro.fields[word] = macro_field(words, units, where)
        else:
            raise Fault(f"{where}: MACRO {name}: statement {word} is not read")


def macro_field(words, units, where):
    keyword, values = words[0], words[1:]
    if keyword == "SIZE":
        if len(values) != 3 or values[1] != "BY":
            raise Fault(f"{where}: SIZE is not 'SIZE width BY height'")
        return (microns(values[0], units, where), microns(values[2], units, where))
    if keyword == "ORIGIN":
        if len(values) != 2:
            raise Fault(f"{where}: ORIGIN is not 'ORIGIN x y'")
        return tuple(microns(value, units, where) for value in values)
    if keyword == "SYMMETRY":
        return tuple(sorted(values))
    if not values:
        raise Fault(f"{where}: {keyword} has no value")
    return tuple(values)


def read_pin(tokens, name, start, units):
    pin = Pin()
    path = tokens.path
    while True:
        word, line = tokens.peek()
        where = f"{path}:{line}"
        if word == "END":
            tokens.take()
            closing = tokens.take()[0]
            if closing != name:
                raise Fault(f"{where}: PIN {name} of line {start} ends with END {closing}")
            break
        if word == "PORT":
            tokens.take()
            pin.ports.append(read_port(tokens, name, line, units))
        elif word in PIN_FIELDS:
            words, _ = tokens.statement()
            if word in pin.fields:
                raise Fault(f"{where}: {word} is given twice in PIN {name}")
            if len(words) < 2:
                raise Fault(f"{where}: {word} of PIN {name} has no value")
            pin.fields[word] = " ".join(words[1:]).upper()
        else:
            raise Fault(f"{where}: PIN {name}: statement {word} is not read")
    if not pin.ports:
        raise Fault(f"{path}:{start}: PIN {name} has no PORT")
    return pin


def read_port(tokens, name, start, units):
    shapes = []
    layer = None
    path = tokens.path
    while True:
        word, line = tokens.peek()
        where = f"{path}:{line}"
        if word == "END":
            tokens.take()
            break
        words, _ = tokens.statement()
        if words[0] == "LAYER":
            if len(words) != 2:
                raise Fault(f"{where}: PORT of PIN {name}: LAYER {' '.join(words[1:])} is not read")
            layer = words[1]
        elif words[0] == "RECT":
            if len(words) != 5:
                raise Fault(f"{where}: PORT of PIN {name}: RECT {' '.join(words[1:])} is not read")
            if layer is None:
                raise Fault(f"{where}: PORT of PIN {name} has RECT before any LAYER")
            x1, y1, x2, y2 = (microns(value, units, where) for value in words[1:])
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        else:
            raise Fault(f"{where}: PORT of PIN {name}: statement {words[0]} is not read")
    if not shapes:
        raise Fault(f"{path}:{start}: PORT of PIN {name} has no RECT")
    return Counter(shapes)


def read_obstruction(tokens, macro):
    layer = "?"
    while True:
        if tokens.peek()[0] == "END":
            tokens.take()
            return
        words, _ = tokens.statement()
        if words[0] == "LAYER":
            layer = " ".join(words[1:2]) or "?"
        else:
            macro.obstructions[(layer, words[0])] += 1


def shape_text(shape):
    return f"{shape[0]} {' '.join(shown(value) for value in shape[1:])}"


def compare_shapes(name, old_ports, new_ports):
    """Differences of one pin's port geometry, shapes paired where they moved or changed layer."""
    old = sum(old_ports, Counter())
    new = sum(new_ports, Counter())
    lost = sorted((old - new).elements())
    gained = sorted((new - old).elements())
    problems = []

    # Pair a shape that kept its place and changed layer
    for shape in list(lost):
        match = next((other for other in gained if other[1:] == shape[1:]), None)
        if match:
            lost.remove(shape)
            gained.remove(match)
            problems.append(f"pin {name} RECT {' '.join(shown(value) for value in shape[1:])} "
                            f"is on {shape[0]} in the old abstract and on {match[0]} in the new")

    # Pair a shape that kept its layer and size and moved
    for shape in list(lost):
        size = (shape[3] - shape[1], shape[4] - shape[2])
        match = next((other for other in gained
                      if other[0] == shape[0] and (other[3] - other[1], other[4] - other[2]) == size), None)
        if match:
            lost.remove(shape)
            gained.remove(match)
            problems.append(f"pin {name} RECT {shape_text(shape)} moved by "
                            f"{shown(match[1] - shape[1])} {shown(match[2] - shape[2])} to {shape_text(match)}")

    problems += [f"pin {name} RECT {shape_text(shape)} is in the old abstract only" for shape in lost]
    problems += [f"pin {name} RECT {shape_text(shape)} is in the new abstract only" for shape in gained]
    if not problems and sorted(map(sorted_port, old_ports)) != sorted(map(sorted_port, new_ports)):
        problems.append(f"pin {name} has the same shapes in other PORTs "
                        f"({len(old_ports)} PORTs in the old abstract, {len(new_ports)} in the new)")
    return problems


def sorted_port(port):
    return sorted(port.elements())


def field_text(keyword, value):
    if value is None:
        return "not given"
    if keyword == "SIZE":
        return f"{shown(value[0])} BY {shown(value[1])}"
    return " ".join(shown(item) if isinstance(item, Fraction) else item for item in value)


def compare(old, new, design):
    problems = []
    for keyword in COMPARED_HEADER:
        if old.header.get(keyword) != new.header.get(keyword):
            problems.append(f"{keyword} is {old.header.get(keyword, 'not given')} in the old abstract "
                            f"and {new.header.get(keyword, 'not given')} in the new")

    # Compare the macro's own statements
    old_macro = old.macros[design]
    new_macro = new.macros[design]
    for keyword in MACRO_FIELDS:
        before = old_macro.fields.get(keyword)
        after = new_macro.fields.get(keyword)
        if before != after:
            problems.append(f"{keyword} is {field_text(keyword, before)} in the old abstract "
                            f"and {field_text(keyword, after)} in the new")

    # Compare the pins by name
    for name in sorted(set(old_macro.pins) - set(new_macro.pins)):
        kind = old_macro.pins[name].fields.get("USE", "SIGNAL").lower()
        problems.append(f"{kind} pin {name} is in the old abstract only")
    for name in sorted(set(new_macro.pins) - set(old_macro.pins)):
        kind = new_macro.pins[name].fields.get("USE", "SIGNAL").lower()
        problems.append(f"{kind} pin {name} is in the new abstract only")
    pins = 0
    shapes = 0
    for name in sorted(set(old_macro.pins) & set(new_macro.pins)):
        before = old_macro.pins[name]
        after = new_macro.pins[name]
        for keyword in PIN_FIELDS:
            if before.fields.get(keyword) != after.fields.get(keyword):
                problems.append(f"pin {name} {keyword} is {before.fields.get(keyword, 'not given')} in the old "
                                f"abstract and {after.fields.get(keyword, 'not given')} in the new")
        problems += compare_shapes(name, before.ports, after.ports)
        pins += 1
        shapes += sum(sum(port.values()) for port in before.ports)
    return problems, pins, shapes


def describe(abstract, design):
    macro = abstract.macros[design]
    supplies = [name for name, pin in macro.pins.items() if pin.fields.get("USE") in ("POWER", "GROUND")]
    shapes = sum(sum(port.values()) for pin in macro.pins.values() for port in pin.ports)
    size = field_text("SIZE", macro.fields.get("SIZE"))
    text = (f"MACRO {design} of {size} um, {len(macro.pins)} pins ({len(supplies)} supply) "
            f"with {shapes} shapes, {abstract.units} database units per micron")
    if abstract.skipped:
        text += f", other macros passed over: {' '.join(abstract.skipped)}"
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="earlier release's abstract")
    parser.add_argument("--new", required=True, help="later release's abstract")
    parser.add_argument("--design", default="rpe", help="macro to compare")
    args = parser.parse_args()

    # Read both abstracts
    abstracts = []
    for side, path in (("old", args.old), ("new", args.new)):
        print(f"compare-abstracts: reading the {side} abstract {path}")
        try:
            abstracts.append(read_abstract(path, args.design))
        except Fault as error:
            print(f"compare-abstracts: FAIL ({error})")
            return 1
        print(f"compare-abstracts: {side}: {describe(abstracts[-1], args.design)}")
    old, new = abstracts

    # Report the obstructions, which an ECO may change
    for side, abstract in (("old", old), ("new", new)):
        obstructions = abstract.macros[args.design].obstructions
        layers = sorted({layer for layer, _ in obstructions})
        print(f"compare-abstracts: {side}: OBS ignored, {sum(obstructions.values())} shapes on "
              f"{len(layers)} layers ({' '.join(layers) or 'none'})")

    problems, pins, shapes = compare(old, new, args.design)
    for problem in problems:
        print(f"compare-abstracts: MISS  {problem}")
    if problems:
        noun = "difference" if len(problems) == 1 else "differences"
        print(f"compare-abstracts: FAIL ({len(problems)} {noun})")
        return 1
    if not pins or not shapes:
        print("compare-abstracts: FAIL (no pin compared)")
        return 1
    print(f"compare-abstracts: PASS, {pins} pins and {shapes} shapes compared")
    return 0


if __name__ == "__main__":
    sys.exit(main())
