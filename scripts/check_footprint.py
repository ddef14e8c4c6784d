#!/usr/bin/env python3
# Footprint check of the block LEF

import argparse
import os
import re
import shlex
import sys
from decimal import Decimal, InvalidOperation

SUPPLY_USES = {"POWER", "GROUND"}
HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN",
                     "MANUFACTURINGGRID", "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK"}


class FootprintError(Exception):
    pass


def tokens(path):
    """Split a LEF into tokens, without its comments."""
    found = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            for token in re.findall(r'"[^"]*"|\S+', line):
                if token.startswith("#"):
                    break
                found.append((token, number))
    return found


class Reader:
    def __init__(self, path):
        self.path = path
        self.items = tokens(path)
        self.at = 0

    def line(self):
        return self.items[min(self.at, len(self.items) - 1)][1] if self.items else 0

    def fail(self, message):
        raise FootprintError(f"{self.path} line {self.line()}: {message}")

    def peek(self):
        return self.items[self.at][0] if self.at < len(self.items) else None

    def take(self):
        if self.at >= len(self.items):
            self.fail("the LEF ends inside a statement")
        self.at += 1
        return self.items[self.at - 1][0]

    def statement(self):
        """The words of one statement up to its semicolon."""
        words = []
        while True:
            word = self.take()
            if word == ";":
                return words
            words.append(word)

    def expect(self, word):
        found = self.take()
        if found != word:
            self.fail(f"expected '{word}', found '{found}'")


def database_units(text, reader):
    try:
        value = int(text)
    except ValueError:
        reader.fail(f"database unit '{text}' is no whole number")
    if value <= 0:
        reader.fail(f"database unit {value} is not positive")
    return value


def to_units(text, units, reader):
    """A coordinate in microns as a whole number of database units, refused if it lies off that grid."""
    try:
        value = Decimal(text) * units
    except InvalidOperation:
        reader.fail(f"'{text}' is no number")
    if value != value.to_integral_value():
        reader.fail(f"{text} um lies off the database grid of 1/{units} um")
    return int(value)


def read_port(reader, units, pin):
    layer = None
    while True:
        word = reader.take()
        if word == "END":
            return
        words = reader.statement()
        if word == "LAYER":
            if not words:
                reader.fail(f"pin {pin['name']} has a LAYER statement without a layer")
            layer = words[0]
            pin["layers"].add(layer)
        elif word in ("RECT", "POLYGON"):
            if layer is None:
                reader.fail(f"pin {pin['name']} has a {word} before any LAYER")
            if words[:1] == ["MASK"]:
                words = words[2:]
            if word == "RECT" and len(words) != 4 or word == "POLYGON" and (len(words) < 6 or len(words) % 2):
                reader.fail(f"pin {pin['name']} has a {word} of {len(words)} numbers")
            points = tuple(to_units(value, units, reader) for value in words)
            if word == "RECT":
                points = (min(points[0], points[2]), min(points[1], points[3]),
                          max(points[0], points[2]), max(points[1], points[3]))
            pin["shapes"].append((layer, word.lower(), points))
        elif word in ("CLASS", "WIDTH"):
            continue
        else:
            reader.fail(f"pin {pin['name']} has a port statement '{word}' that the check does not read")


def read_pin(reader, units, pins):
    name = reader.take()
    if name in pins:
        reader.fail(f"pin {name} is given twice")
    pin = {"name": name, "direction": "none", "use": "SIGNAL", "layers": set(), "shapes": []}
    while True:
        word = reader.take()
        if word == "END":
            end = reader.take()
            if end != name:
                reader.fail(f"pin {name} ends as '{end}'")
            break
        if word == "PORT":
            read_port(reader, units, pin)
            continue
        words = reader.statement()
        if word == "DIRECTION":
            pin["direction"] = " ".join(words)
        elif word == "USE":
            pin["use"] = " ".join(words)
    pin["shapes"].sort()
    pins[name] = pin


def read_obstruction(reader):
    count = 0
    while True:
        word = reader.take()
        if word == "END":
            return count
        reader.statement()
        count += word in ("RECT", "POLYGON")


def read_macro(reader, units):
    name = reader.take()
    macro = {"name": name, "size": None, "pins": {}, "obstructions": 0}
    while True:
        word = reader.take()
        if word == "END":
            end = reader.take()
            if end != name:
                reader.fail(f"macro {name} ends as '{end}'")
            return macro
        if word == "PIN":
            read_pin(reader, units, macro["pins"])
        elif word == "OBS":
            macro["obstructions"] += read_obstruction(reader)
        else:
            words = reader.statement()
            if word == "SIZE":
                if len(words) != 3 or words[1] != "BY":
                    reader.fail(f"SIZE of macro {name} reads '{' '.join(words)}'")
                macro["size"] = (to_units(words[0], units, reader), to_units(words[2], units, reader))


def read_lef(path):
    """The one MACRO of a LEF with its size and pins, in database units."""
    if not os.path.isfile(path):
        raise FootprintError(f"no LEF {path}")
    reader = Reader(path)
    units = None
    macros = []
    while reader.peek() is not None:
        word = reader.take()
        if word in HEADER_STATEMENTS:
            reader.statement()
        elif word == "UNITS":
            while True:
                word = reader.take()
                if word == "END":
                    reader.expect("UNITS")
                    break
                words = reader.statement()
                if word == "DATABASE" and words[:1] == ["MICRONS"] and len(words) == 2:
                    units = database_units(words[1], reader)
        elif word == "MACRO":
            if units is None:
                reader.fail("a MACRO comes before any UNITS DATABASE MICRONS")
            macros.append(read_macro(reader, units))
        elif word == "END" and reader.peek() == "LIBRARY":
            reader.take()
            break
        else:
            reader.fail(f"statement '{word}' is not read by the check")
    if not macros:
        raise FootprintError(f"{path} holds no MACRO")
    if len(macros) > 1:
        raise FootprintError(f"{path} holds {len(macros)} macros: {', '.join(macro['name'] for macro in macros)}")
    macro = macros[0]
    if macro["size"] is None:
        raise FootprintError(f"macro {macro['name']} in {path} has no SIZE")
    if not macro["pins"]:
        raise FootprintError(f"macro {macro['name']} in {path} has no pins")
    for pin in macro["pins"].values():
        if not pin["shapes"]:
            raise FootprintError(f"pin {pin['name']} in {path} has no shapes")
    macro["units"] = units
    return macro


def decimals(units):
    """Digits after the point that show every position of a grid of 1/units um."""
    places = 0
    while (10 ** places) % units and places < 9:
        places += 1
    return places


def microns(value, units):
    return f"{Decimal(value) / units:.{decimals(units)}f}"


def count(number, word):
    return f"{number} {word}" + ("" if number == 1 else "s")


def supply(pin):
    return pin["use"] in SUPPLY_USES


def write_reference(options):
    macro = read_lef(options.write_reference)
    units = macro["units"]
    command = " ".join(["scripts/check_footprint.py"] + [shlex.quote(word) for word in sys.argv[1:]])
    lines = [f"# Generated by {command}, from the LEF of {options.source}. Write it again with that command.",
             f"source {options.source}",
             f"units {units}",
             f"macro {macro['name']}",
             f"size {microns(macro['size'][0], units)} {microns(macro['size'][1], units)}"]
    for name in sorted(macro["pins"]):
        pin = macro["pins"][name]
        lines.append(f"pin {name} {pin['direction'].replace(' ', '_')} {pin['use']}")
        if supply(pin):
            lines += [f"  layer {layer}" for layer in sorted(pin["layers"])]
            continue
        for layer, kind, points in pin["shapes"]:
            lines.append(f"  {kind} {layer} " + " ".join(microns(value, units) for value in points))
    os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
    with open(options.out, "w") as target:
        target.write("\n".join(lines) + "\n")
    signal = [pin for pin in macro["pins"].values() if not supply(pin)]
    print(f"footprint: macro {macro['name']}, {count(len(macro['pins']), 'pin')} "
          f"({count(len(signal), 'signal pin')} with {count(sum(len(pin['shapes']) for pin in signal), 'shape')}) "
          f"written to {options.out}")


def read_reference(path):
    """A footprint reference, in database units of its own."""
    if not os.path.isfile(path):
        raise FootprintError(f"no reference {path}")
    reference = {"source": None, "units": None, "name": None, "size": None, "pins": {}}
    pin = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path} line {number}"
            key = words[0]
            if key == "source":
                reference["source"] = line.split(None, 1)[1].strip()
            elif key == "units" and len(words) == 2 and words[1].isdigit():
                reference["units"] = int(words[1])
            elif key == "macro" and len(words) == 2:
                reference["name"] = words[1]
            elif key == "size" and len(words) == 3 and reference["units"]:
                reference["size"] = tuple(grid(value, reference["units"], where) for value in words[1:])
            elif key == "pin" and len(words) == 4:
                pin = {"name": words[1], "direction": words[2].replace("_", " "), "use": words[3], "layers": set(),
                       "shapes": []}
                reference["pins"][pin["name"]] = pin
            elif key == "layer" and len(words) == 2 and pin and supply(pin):
                pin["layers"].add(words[1])
            elif (key == "rect" and len(words) == 6 or key == "polygon" and len(words) >= 8 and len(words) % 2 == 0) \
                    and pin and not supply(pin):
                points = tuple(grid(value, reference["units"], where) for value in words[2:])
                pin["layers"].add(words[1])
                pin["shapes"].append((words[1], key, points))
            else:
                raise FootprintError(f"{where} is not understood: {line.strip()}")
    for key in ("units", "name", "size"):
        if reference[key] is None:
            raise FootprintError(f"reference {path} has no {key}")
    if not reference["pins"]:
        raise FootprintError(f"reference {path} has no pins")
    for pin in reference["pins"].values():
        pin["shapes"].sort()
    return reference


def grid(text, units, where):
    try:
        value = Decimal(text) * units
    except InvalidOperation:
        raise FootprintError(f"{where}: '{text}' is no number")
    if value != value.to_integral_value():
        raise FootprintError(f"{where}: {text} um lies off the grid of 1/{units} um")
    return int(value)


def shape_text(shape, units):
    layer, kind, points = shape
    return f"{kind} on {layer} ({' '.join(microns(value, units) for value in points)})"


def compare(options):
    reference = read_reference(options.reference)
    macro = read_lef(options.lef)
    units = macro["units"]
    differences = []
    print(f"footprint: reference {options.reference} ({reference['source'] or 'no source given'})")
    print(f"footprint: LEF {options.lef}, macro {macro['name']}, database unit 1/{units} um")

    # Bring the reference to the LEF's grid
    if reference["units"] != units:
        differences.append(f"database unit 1/{reference['units']} um in the reference, 1/{units} um in the LEF")
        scale = Decimal(units) / reference["units"]

        def rescale(value):
            moved = Decimal(value) * scale
            return int(moved) if moved == moved.to_integral_value() else moved

        reference["size"] = tuple(rescale(value) for value in reference["size"])
        for pin in reference["pins"].values():
            pin["shapes"] = sorted((layer, kind, tuple(rescale(value) for value in points))
                                   for layer, kind, points in pin["shapes"])

    # Compare the outline
    if reference["name"] != macro["name"]:
        differences.append(f"macro {reference['name']} in the reference, {macro['name']} in the LEF")
    size_text = " x ".join(microns(value, units) for value in macro["size"])
    print(f"footprint: size {size_text} um")
    if tuple(reference["size"]) != macro["size"]:
        wanted = " x ".join(microns(value, units) for value in reference["size"])
        differences.append(f"size {size_text} um in the LEF, {wanted} um in the reference")

    # Compare the pins that both hold
    for name in sorted(set(reference["pins"]) - set(macro["pins"])):
        differences.append(f"pin {name} of the reference is missing from the LEF")
    for name in sorted(set(macro["pins"]) - set(reference["pins"])):
        differences.append(f"pin {name} of the LEF is not in the reference")
    signal_pins = signal_shapes = supply_pins = supply_shapes = 0
    for name in sorted(set(reference["pins"]) & set(macro["pins"])):
        wanted, found = reference["pins"][name], macro["pins"][name]
        if wanted["use"] != found["use"]:
            differences.append(f"pin {name} has use {found['use']} in the LEF, {wanted['use']} in the reference")
        if wanted["layers"] != found["layers"]:
            differences.append(f"pin {name} is on {' '.join(sorted(found['layers']))} in the LEF, "
                               f"on {' '.join(sorted(wanted['layers']))} in the reference")
        if supply(wanted):
            supply_pins += 1
            supply_shapes += len(found["shapes"])
            continue
        signal_pins += 1
        signal_shapes += len(found["shapes"])
        if wanted["direction"] != found["direction"]:
            differences.append(f"pin {name} has direction {found['direction']} in the LEF, "
                               f"{wanted['direction']} in the reference")
        extra = list(found["shapes"])
        for shape in wanted["shapes"]:
            if shape in extra:
                extra.remove(shape)
            else:
                differences.append(f"pin {name}: {shape_text(shape, units)} of the reference is missing from the LEF")
        for shape in extra:
            differences.append(f"pin {name}: {shape_text(shape, units)} of the LEF is not in the reference")

    print(f"footprint: {count(signal_pins, 'signal pin')} with {count(signal_shapes, 'shape')} compared by "
          f"direction, use, layers and every rectangle, exactly on the grid")
    print(f"footprint: {count(supply_pins, 'supply pin')} compared by name, use and layers only, since their straps "
          f"follow the layout ({count(supply_shapes, 'shape')} not compared)")
    print(f"footprint: obstructions not compared ({count(macro['obstructions'], 'shape')} in the LEF)")
    for difference in differences:
        print(f"difference: {difference}")
    print(f"footprint: {count(len(differences), 'difference')}")
    return not differences


def main():
    parser = argparse.ArgumentParser(description="Footprint check of a block LEF against a reference")
    parser.add_argument("--write-reference", metavar="LEF", help="write the reference of this LEF")
    parser.add_argument("--source", help="release, commit and run of the LEF that the reference is written from")
    parser.add_argument("--out", help="reference to write")
    parser.add_argument("--reference", help="reference to compare with")
    parser.add_argument("--lef", help="LEF to compare")
    options = parser.parse_args()
    if options.write_reference:
        if not options.out or not options.source:
            parser.error("--write-reference needs --out and --source")
    elif not options.reference or not options.lef:
        parser.error("give --reference and --lef, or --write-reference")

    try:
        if options.write_reference:
            write_reference(options)
            return 0
        passed = compare(options)
    except (FootprintError, OSError) as error:
        print(f"footprint: {error}")
        passed = False
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
