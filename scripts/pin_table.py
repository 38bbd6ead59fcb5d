#!/usr/bin/env python3
# ===========================================================================
# pin_table.py  pin table of mws_top, written and checked
# ===========================================================================

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

# Pins of the supply nets belong to the power grid, not to the table
SUPPLY_USES = {"POWER", "GROUND"}

DIRECTIONS  = {"INPUT", "OUTPUT", "INOUT", "FEEDTHRU"}
EDGES       = {"N", "S", "E", "W"}

# Sections skipped whole on the way to PINS
SECTIONS    = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS",
               "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}

COLUMNS     = ["port", "direction", "edge", "layer", "x", "y", "orientation", "x0", "y0", "x1", "y1"]

HEADER = """\
# ===========================================================================
# mws_top_pins.txt  pin positions of mws_top from release 1.2
# ===========================================================================

# Generated once by scripts/pin_table.py (write) from the final layout DEF
# of release 1.2 (commit bb4fb79, run 28), and the source of the pins from
# then on. The floorplan places every pin from this table. Never rewrite
# it from a later layout: that layout's pins come from this table, so the
# new table would repeat any error and the check could no longer find it.
#
# Values are in um. x and y are the DEF placement point of the pin, and
# x0 y0 x1 y1 are the corners of its shape relative to that point. The
# edge follows from the position. Supply pins are not listed.
"""


class Unread(Exception):
    pass


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = "INPUT"
        self.use = "SIGNAL"
        self.shapes = []
        self.placements = []


def point(tokens, index):
    if tokens[index:index + 4:3] != ["(", ")"]:
        raise Unread(f"point expected at '{' '.join(tokens[index:index + 4])}'")
    try:
        return int(tokens[index + 1]), int(tokens[index + 2])
    except ValueError:
        raise Unread(f"point expected at '{' '.join(tokens[index:index + 4])}'")


def parse_pin(tokens):
    pin = Pin(tokens[1])
    if "USE" in tokens:
        pin.use = tokens[tokens.index("USE") + 1]
    if pin.use in SUPPLY_USES:
        return pin
    index = 2
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise Unread(f"pin {pin.name}: unexpected '{tokens[index]}'")
        key = tokens[index + 1]
        index += 2
        if key in ("NET", "DIRECTION", "USE"):
            if key == "DIRECTION":
                pin.direction = tokens[index]
            index += 1
        elif key in ("SPECIAL", "PORT"):
            continue
        elif key == "LAYER":
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            low = point(tokens, index)
            high = point(tokens, index + 4)
            pin.shapes.append((layer, low + high))
            index += 8
        elif key in ("PLACED", "FIXED", "COVER"):
            pin.placements.append((point(tokens, index), tokens[index + 4]))
            index += 5
        else:
            raise Unread(f"pin {pin.name}: '+ {key}' is not read")
    return pin


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.pins = {}
        self.read(path)
        if self.units is None:
            raise Unread(f"{path} has no UNITS")
        if self.die is None:
            raise Unread(f"{path} has no DIEAREA")

    def read(self, path):
        skip = None
        count = None
        tokens = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if skip:
                    if words[:2] == ["END", skip]:
                        skip = None
                    continue
                if count is None:
                    if words[0] in SECTIONS:
                        skip = words[0]
                    elif words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                        xs, ys = numbers[0::2], numbers[1::2]
                        self.die = (min(xs), min(ys), max(xs), max(ys))
                    elif words[0] == "PINS":
                        count = int(words[1])
                    continue
                if words[:2] == ["END", "PINS"]:
                    if tokens:
                        raise Unread(f"{path}: PINS ends inside a statement")
                    if len(self.pins) != count:
                        raise Unread(f"{path}: PINS announces {count} pins and holds {len(self.pins)}")
                    break
                for word in words:
                    if word == ";":
                        self.add(tokens)
                        tokens = []
                    elif word.endswith(";"):
                        self.add(tokens + [word[:-1]])
                        tokens = []
                    else:
                        tokens.append(word)
            else:
                if count is None:
                    raise Unread(f"{path} has no PINS section")
                raise Unread(f"{path}: PINS has no END")

            # A layout cut short after its pins is no layout
            for line in handle:
                if line.split() == ["END", "DESIGN"]:
                    return
        raise Unread(f"{path} has no END DESIGN")

    def add(self, tokens):
        if len(tokens) < 2 or tokens[0] != "-":
            raise Unread(f"{self.path}: unread statement in PINS '{' '.join(tokens[:6])}'")
        if tokens[1] in self.pins:
            raise Unread(f"{self.path}: pin {tokens[1]} is listed twice")
        self.pins[tokens[1]] = parse_pin(tokens)

    def microns(self, value):
        return Decimal(value) / Decimal(self.units)

    def edge(self, x, y):
        distances = {"W": x - self.die[0], "E": self.die[2] - x, "S": y - self.die[1], "N": self.die[3] - y}
        nearest = min(distances.values())
        edges = [edge for edge, distance in distances.items() if distance == nearest]
        return edges[0] if len(edges) == 1 else "/".join(edges)

    def row(self, pin):
        """The table row of a signal pin with one shape and one placement, else None."""
        if len(pin.shapes) != 1 or len(pin.placements) != 1:
            return None
        layer, box = pin.shapes[0]
        (x, y), orientation = pin.placements[0]
        values = [self.microns(value) for value in (x, y) + box]
        return [pin.name, pin.direction, self.edge(x, y), layer] + values[:2] + [orientation] + values[2:]

    def signal_pins(self):
        return {name: pin for name, pin in self.pins.items() if pin.use not in SUPPLY_USES}


# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

def name_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def number_text(value):
    text = format(value.normalize(), "f")
    if "." not in text:
        text += ".0"
    whole, fraction = text.split(".")
    return f"{whole}.{fraction.ljust(3, '0')}"


def write_table(layout, path):
    rows = []
    for name, pin in sorted(layout.signal_pins().items(), key=lambda item: name_key(item[0])):
        row = layout.row(pin)
        if row is None:
            raise Unread(f"pin {name} has shapes {len(pin.shapes)} and placements {len(pin.placements)}, "
                         "one of each expected")
        if row[2] not in EDGES:
            raise Unread(f"pin {name} is equally near the edges {row[2]}")
        rows.append([value if isinstance(value, str) else number_text(value) for value in row])
    if not rows:
        raise Unread(f"{layout.path} has no signal pins")

    numeric = {index for index, column in enumerate(COLUMNS) if column in ("x", "y", "x0", "y0", "x1", "y1")}
    widths = [max(len(row[index]) for row in rows + [COLUMNS]) for index in range(len(COLUMNS))]
    # The heading's first field carries the comment mark
    heading = ["# " + COLUMNS[0]] + COLUMNS[1:]
    widths[0] = max(widths[0], len(heading[0]))

    def line(fields):
        cells = [field.rjust(width) if index in numeric else field.ljust(width)
                 for index, (field, width) in enumerate(zip(fields, widths))]
        return "  ".join(cells).rstrip()

    with open(path, "w") as handle:
        handle.write(HEADER + "\n")
        handle.write(line(heading) + "\n")
        for row in rows:
            handle.write(line(row) + "\n")
    print(f"pin_table: {len(rows)} pins of {layout.path} written to {path}")


def read_table(path):
    rows = {}
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            fields = text.split("#", 1)[0].split()
            if not fields:
                continue
            where = f"{path} line {number}"
            if len(fields) != len(COLUMNS):
                raise Unread(f"{where}: {len(fields)} fields, {len(COLUMNS)} expected")
            name, direction, edge, layer = fields[:4]
            if direction not in DIRECTIONS or edge not in EDGES:
                raise Unread(f"{where}: direction {direction} or edge {edge} is not known")
            try:
                values = [Decimal(field) for field in fields[4:6] + fields[7:]]
            except InvalidOperation:
                raise Unread(f"{where}: a position or corner is not a number")
            if name in rows:
                raise Unread(f"{where}: port {name} has a second row")
            rows[name] = [name, direction, edge, layer] + values[:2] + [fields[6]] + values[2:]
    if not rows:
        raise Unread(f"{path} has no rows")
    return rows


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

def text_of(values):
    return " ".join(number_text(value) for value in values)


def compare(layout, rows):
    lines = []
    pins = layout.signal_pins()
    for name in sorted(set(pins) | set(rows), key=name_key):
        if name not in rows:
            lines.append(f"DIFFERS  {name}  port without a row in the table")
            continue
        if name not in pins:
            lines.append(f"DIFFERS  {name}  row without a port in the layout")
            continue
        pin = pins[name]
        found = layout.row(pin)
        if found is None:
            lines.append(f"DIFFERS  {name}  shapes {len(pin.shapes)} and placements {len(pin.placements)} "
                         "in the layout, one of each in the table")
            continue
        wanted = rows[name]
        fields = [
            ("direction",   found[1],            wanted[1]),
            ("edge",        found[2],            wanted[2]),
            ("layer",       found[3],            wanted[3]),
            ("location",    text_of(found[4:6]), text_of(wanted[4:6])),
            ("orientation", found[6],            wanted[6]),
            ("shape",       text_of(found[7:]),  text_of(wanted[7:])),
        ]
        for field, layout_value, table_value in fields:
            if layout_value != table_value:
                lines.append(f"DIFFERS  {name}  {field} {layout_value} in the layout, {table_value} in the table")
    return lines


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the pin table of a layout, or check a layout against it.")
    parser.add_argument("command", choices=["write", "check"])
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("table", metavar="TABLE")
    options = parser.parse_args()

    try:
        layout = Layout(options.def_file)
        if options.command == "write":
            write_table(layout, options.table)
            return 0
        rows = read_table(options.table)
    except (Unread, OSError, ValueError, IndexError) as error:
        print(f"pin_table: FAIL, {error}")
        return 1

    lines = compare(layout, rows)
    for line in lines:
        print(line)
    pins = layout.signal_pins()
    supply = len(layout.pins) - len(pins)
    verdict = "FAIL" if lines else "PASS"
    count = f"{len(lines)} difference" + ("" if len(lines) == 1 else "s")
    print(f"pin_table: {verdict}, {len(pins)} ports of {options.def_file} against {len(rows)} rows of "
          f"{options.table}, {count} ({supply} supply pins not compared)")
    return 1 if lines else 0


if __name__ == "__main__":
    sys.exit(main())
