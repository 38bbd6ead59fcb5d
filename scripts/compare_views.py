#!/usr/bin/env python3
# ===========================================================================
# compare_views.py  hand-off abstract and timing models of two releases
# ===========================================================================

# Compares the abstract (LEF) and the timing models (Liberty, one a
# corner) of a release with those of an earlier one. The interface is the
# same when the macro's class and size, its pins with their direction, use
# and shapes, each corner's pins, directions and set of timing arcs are
# equal, and no arc's delay or constraint moved by more than the tolerance.
# A larger move passes only where the release lists it and within the
# listed range, and a listed row that matches no arc fails as stale. Pin
# capacitances and output transitions are reported, not judged. Exit status 1 when the interface differs or a file can't be read.

import argparse
import bisect
import gzip
import itertools
import re
import sys


class Unread(Exception):
    pass


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

def read_lef(path):
    macro = {"class": None, "size": None, "pins": {}, "obs_layers": {}}
    pin = None
    layer = None
    in_obs = False
    found_macro = False
    for number, raw in enumerate(open(path), 1):
        words = raw.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        head = words[0]
        if head == "MACRO":
            if found_macro:
                raise Unread(f"{path}: more than one macro")
            found_macro = True
        elif not found_macro:
            continue
        elif head == "CLASS" and pin is None:
            macro["class"] = " ".join(words[1:-1])
        elif head == "SIZE":
            if len(words) < 4:
                raise Unread(f"{path}:{number}: SIZE not understood")
            macro["size"] = (float(words[1]), float(words[3]))
        elif head == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
        elif head == "OBS":
            in_obs = True
        elif head == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
            pin = None
        elif head == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif head == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif head == "USE" and pin is not None:
            pin["use"] = words[1]
        elif head == "LAYER":
            layer = words[1]
        elif head == "RECT":
            numbers = tuple(round(float(word), 4) for word in words[1:5])
            if len(numbers) != 4:
                raise Unread(f"{path}:{number}: RECT not understood")
            if pin is not None:
                pin["shapes"].append((layer, numbers))
            elif in_obs:
                macro["obs_layers"][layer] = macro["obs_layers"].get(layer, 0) + 1
    if not found_macro or macro["size"] is None or not macro["pins"]:
        raise Unread(f"{path}: no macro with a size and pins")
    return macro


def compare_lef(old, new, lines):
    differs = 0
    for key in ("class", "size"):
        same = old[key] == new[key]
        differs += not same
        lines.append(f"{'same' if same else 'DIFFERS':<8} {key}: {old[key]} -> {new[key]}")
    removed = sorted(set(old["pins"]) - set(new["pins"]))
    added = sorted(set(new["pins"]) - set(old["pins"]))
    common = sorted(set(old["pins"]) & set(new["pins"]))
    differs += bool(removed) + bool(added)
    lines.append(f"{'same' if not removed and not added else 'DIFFERS':<8} pins: {len(old['pins'])} -> "
                 f"{len(new['pins'])}, removed {len(removed)}{': ' + ' '.join(removed[:5]) if removed else ''}, "
                 f"added {len(added)}{': ' + ' '.join(added[:5]) if added else ''}")
    for key in ("direction", "use"):
        changed = [name for name in common if old["pins"][name][key] != new["pins"][name][key]]
        differs += bool(changed)
        lines.append(f"{'same' if not changed else 'DIFFERS':<8} pin {key}: {len(changed)} of {len(common)} "
                     f"pins changed{': ' + ' '.join(changed[:5]) if changed else ''}")

    # Each pin's edge and layer, and the pins' order along each edge, are
    # the interface; how far a pin slid along its edge is reported
    def place(macro, name):
        shapes = macro["pins"][name]["shapes"]
        if not shapes:
            return None
        layer, (x0, y0, x1, y1) = shapes[0]
        width, height = macro["size"]
        for edge, test, along in (("W", x0 <= 0.001, y0), ("E", x1 >= width - 0.001, y0),
                                  ("S", y0 <= 0.001, x0), ("N", y1 >= height - 0.001, x0)):
            if test:
                return edge, layer, along
        return "inside", layer, x0
    old_place = {name: place(old, name) for name in common}
    new_place = {name: place(new, name) for name in common}
    turned = [name for name in common if old_place[name] is None or new_place[name] is None
              or old_place[name][:2] != new_place[name][:2]]
    differs += bool(turned)
    lines.append(f"{'same' if not turned else 'DIFFERS':<8} pin edge and layer: {len(turned)} of {len(common)} "
                 f"pins changed{': ' + ' '.join(turned[:5]) if turned else ''}")
    if not turned:
        edges = sorted({old_place[name][0] for name in common})
        for edge in edges:
            names = [name for name in common if old_place[name][0] == edge]
            old_order = sorted(names, key=lambda name: (old_place[name][2], name))
            new_order = sorted(names, key=lambda name: (new_place[name][2], name))
            same = old_order == new_order
            differs += not same
            slides = [abs(new_place[name][2] - old_place[name][2]) for name in names]
            moved = sum(1 for slide in slides if slide > 0.0)
            lines.append(f"{'same' if same else 'DIFFERS':<8} pin order on edge {edge}: {len(names)} pins; "
                         f"{moved} slid along the edge, at most {max(slides):.3f} um")
    def widths(macro, name):
        return [(shape[0], round(shape[1][2] - shape[1][0], 4), round(shape[1][3] - shape[1][1], 4))
                for shape in macro["pins"][name]["shapes"]]
    reshaped = [name for name in common if widths(old, name) != widths(new, name)]
    differs += bool(reshaped)
    lines.append(f"{'same' if not reshaped else 'DIFFERS':<8} pin shape sizes: {len(reshaped)} of {len(common)} "
                 f"pins changed{': ' + ' '.join(reshaped[:5]) if reshaped else ''}")
    old_obs = sum(old["obs_layers"].values())
    new_obs = sum(new["obs_layers"].values())
    lines.append(f"{'note':<8} obstruction shapes: {old_obs} -> {new_obs} "
                 f"(layers {' '.join(sorted(new['obs_layers']))})")
    return differs


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    for found in TOKEN.finditer(text):
        token = found.group(0)
        if token.startswith("/*") or token == "\\\n":
            continue
        yield token


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def parse_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as channel:
        stream = list(tokens(channel.read()))
    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(stream)
    while position < count:
        token = stream[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise Unread(f"{path}: unbalanced braces")
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        name = token
        following = stream[position + 1] if position + 1 < count else None
        if following == ":":
            end = position + 2
            while end < count and stream[end] not in (";", "}") and not (
                    end + 1 < count and stream[end + 1] == ":"):
                end += 1
            stack[-1].attributes[name] = " ".join(stream[position + 2:end]).strip('"')
            position = end
        elif following == "(":
            end = position + 2
            depth = 1
            while end < count and depth:
                if stream[end] == "(":
                    depth += 1
                elif stream[end] == ")":
                    depth -= 1
                end += 1
            args = [word.strip('"') for word in stream[position + 2:end - 1] if word != ","]
            if end < count and stream[end] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 1
            else:
                stack[-1].attributes.setdefault(name, args)
                position = end
        else:
            raise Unread(f"{path}: token '{name}' not understood near token {position}")
    if len(stack) != 1:
        raise Unread(f"{path}: unbalanced braces")
    return root


def numbers(args):
    values = []
    for arg in args:
        for word in arg.split(","):
            word = word.strip()
            if word:
                values.append(float(word))
    return values


TIME_UNITS = {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1.0e6}
LOAD_UNITS = {"ff": 1.0, "pf": 1000.0}

# Delay and constraint tables are judged, transitions only reported
DELAY_TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
SLEW_TABLES = ("rise_transition", "fall_transition")


def library_scales(path, library):
    unit = library.attributes.get("time_unit")
    if unit is None:
        raise Unread(f"{path}: the library has no time_unit")
    found = re.fullmatch(r"\s*([0-9.]+)\s*(fs|ps|ns|us)\s*", unit)
    if not found:
        raise Unread(f"{path}: time_unit '{unit}' not understood")
    time = float(found.group(1)) * TIME_UNITS[found.group(2)]
    load = library.attributes.get("capacitive_load_unit", ["1", "ff"])
    if len(load) != 2 or load[1].lower() not in LOAD_UNITS:
        raise Unread(f"{path}: capacitive_load_unit {load} not understood")
    return time, float(load[0]) * LOAD_UNITS[load[1].lower()]


def index_values(group):
    return [tuple(numbers(group.attributes[name])) for name in ("index_1", "index_2", "index_3")
            if name in group.attributes]


def read_liberty(path):
    root = parse_liberty(path)
    libraries = [group for group in root.groups if group.kind == "library"]
    cells = [group for library in libraries for group in library.groups if group.kind == "cell"]
    if len(libraries) != 1 or len(cells) != 1:
        raise Unread(f"{path}: {len(cells)} cells, one expected")
    library = libraries[0]
    cell = cells[0]
    time_scale, load_scale = library_scales(path, library)
    templates = {}
    for group in library.groups:
        if group.kind == "lu_table_template" and group.args:
            names = [group.attributes.get(f"variable_{number}", "") for number in (1, 2, 3)]
            templates[group.args[0]] = (names, index_values(group))
    model = {"name": cell.args[0], "area": float(cell.attributes.get("area", "nan")), "pins": {}, "arcs": {}}

    # Values and transition indices in ps, load indices in fF
    def read_table(table, where):
        template = table.args[0] if table.args else "scalar"
        if template != "scalar" and template not in templates:
            raise Unread(f"{path}: template {template} of {where} is not defined")
        names, indices = templates.get(template, ([], []))
        indices = index_values(table) or indices
        axes = []
        for number, axis in enumerate(indices):
            name = names[number] if number < len(names) else ""
            scale = time_scale if "transition" in name else load_scale if "capacitance" in name else 1.0
            axes.append(tuple(value * scale for value in axis))
        values = [value * time_scale for value in numbers(table.attributes["values"])]
        points = 1
        for axis in axes:
            points *= len(axis)
        if len(values) != points:
            raise Unread(f"{path}: {table.kind} of {where} has {len(values)} values for {points} points")
        return tuple(axes), values

    def visit_pin(group, bus=None):
        name = group.args[0]
        direction = group.attributes.get("direction") or (bus or {}).get("direction")
        capacitance = group.attributes.get("capacitance")
        model["pins"][name] = (direction, float(capacitance) if capacitance is not None else None)
        for timing in group.groups:
            if timing.kind != "timing":
                continue
            attributes = timing.attributes
            key = (name, attributes.get("related_pin", "-"), attributes.get("timing_type", "combinational"),
                   attributes.get("timing_sense", "-"), attributes.get("when", "-"), attributes.get("sdf_cond", "-"))
            tables = {}
            for table in timing.groups:
                if table.attributes.get("values") is not None:
                    tables[table.kind] = read_table(table, f"{name} from {key[1]} {key[2]}")
            twins[key] = twins.get(key, -1) + 1
            model["arcs"][key + (twins[key],)] = tables

    twins = {}
    for group in cell.groups:
        if group.kind == "pin":
            visit_pin(group)
        elif group.kind == "bus":
            for member in group.groups:
                if member.kind == "pin":
                    visit_pin(member, group.attributes)
    if not model["pins"]:
        raise Unread(f"{path}: the cell has no pins")
    return model


def value_at(indices, values, point):
    if not indices:
        return values[0]
    axis = indices[0]
    stride = len(values) // len(axis)

    def row(number):
        return value_at(indices[1:], values[number * stride:(number + 1) * stride], point[1:])
    if len(axis) == 1:
        return row(0)
    high = min(max(bisect.bisect_left(axis, point[0]), 1), len(axis) - 1)
    low = high - 1
    fraction = (point[0] - axis[low]) / (axis[high] - axis[low])
    return row(low) + (row(high) - row(low)) * fraction


# Each layout's model has its own slew indices, so a table whose indices
# changed is interpolated at the old table's points
def table_move(old, new):
    old_indices, old_values = old
    new_indices, new_values = new
    if len(old_indices) != len(new_indices):
        return None
    if old_indices == new_indices:
        after = new_values
    else:
        after = [value_at(new_indices, new_values, point) for point in itertools.product(*old_indices)]
    changes = [late - early for early, late in zip(old_values, after)]
    return round(max(changes, key=abs), 2) + 0.0


def arc_text(key, table=None):
    name, related, kind, sense, when, condition, twin = key
    text = f"{table} of {name}" if table else f"{name} from {related} {kind}"
    extras = []
    if when != "-":
        extras.append(f"when {when}")
    if condition != "-":
        extras.append(f"sdf_cond {condition}")
    if twin:
        extras.append(f"twin {twin}")
    return text + (f" ({', '.join(extras)})" if extras else "")


def compare_liberty(old, new, corner, judge, lines):
    differs = 0
    lines.append(f"{'note':<8} area: {old['area']:.3f} -> {new['area']:.3f} um2")
    removed = sorted(set(old["pins"]) - set(new["pins"]))
    added = sorted(set(new["pins"]) - set(old["pins"]))
    differs += bool(removed) + bool(added)
    lines.append(f"{'same' if not removed and not added else 'DIFFERS':<8} pins: {len(old['pins'])} -> "
                 f"{len(new['pins'])}, removed {len(removed)}{': ' + ' '.join(removed[:5]) if removed else ''}, "
                 f"added {len(added)}{': ' + ' '.join(added[:5]) if added else ''}")
    common = sorted(set(old["pins"]) & set(new["pins"]))
    turned = [name for name in common if old["pins"][name][0] != new["pins"][name][0]]
    differs += bool(turned)
    lines.append(f"{'same' if not turned else 'DIFFERS':<8} pin direction: {len(turned)} changed"
                 f"{': ' + ' '.join(turned[:5]) if turned else ''}")
    deltas = [(abs(new["pins"][name][1] - old["pins"][name][1]), name) for name in common
              if old["pins"][name][1] is not None and new["pins"][name][1] is not None]
    if deltas:
        worst = max(deltas)
        lines.append(f"{'note':<8} pin capacitance: largest change {worst[0]:.4f} fF on {worst[1]}")
    old_arcs = set(old["arcs"])
    new_arcs = set(new["arcs"])
    lost = sorted(old_arcs - new_arcs)
    gained = sorted(new_arcs - old_arcs)
    differs += bool(lost) + bool(gained)
    lines.append(f"{'same' if not lost and not gained else 'DIFFERS':<8} arcs: {len(old_arcs)} -> {len(new_arcs)}, "
                 f"removed {len(lost)}{': ' + '; '.join(arc_text(k) for k in lost[:3]) if lost else ''}, "
                 f"added {len(gained)}{': ' + '; '.join(arc_text(k) for k in gained[:3]) if gained else ''}")

    # Move of each table of the arcs in both
    moves = []
    slews = []
    unmatched = []
    for key in sorted(old_arcs & new_arcs):
        before = old["arcs"][key]
        after = new["arcs"][key]
        for table in sorted(set(before) | set(after)):
            if table not in before or table not in after:
                unmatched.append(f"{table} of {arc_text(key)} {'added' if table in after else 'removed'}")
                continue
            move = table_move(before[table], after[table])
            if move is None:
                unmatched.append(f"{table} of {arc_text(key)} changed its dimensions")
            elif table in DELAY_TABLES:
                moves.append((move, key, table))
            elif table in SLEW_TABLES:
                slews.append((abs(move), move, key, table))
    differs += bool(unmatched)
    lines.append(f"{'same' if not unmatched else 'DIFFERS':<8} tables of each arc: {len(unmatched)} added, removed "
                 f"or reshaped{': ' + '; '.join(unmatched[:3]) if unmatched else ''}")
    if slews:
        _, move, key, table = max(slews, key=lambda slew: (slew[0], slew[2], slew[3]))
        lines.append(f"{'note':<8} output transitions: largest change {move:+.2f} ps, {arc_text(key, table)}")

    # Groups by related pin and timing type. A clock tree path arc has no
    # related pin and stands under its own clock pin.
    groups = {}
    for move, key, table in moves:
        related = key[0] if key[1] == "-" else key[1]
        groups.setdefault((related, key[2]), []).append((move, key, table))
    moved = sum(1 for move, _, _ in moves if move != 0.0)
    beyond = sum(1 for move, _, _ in moves if abs(move) > judge.tolerance)
    lines.append(f"{'note':<8} moves of {len(moves)} delay and constraint tables of "
                 f"{len({key for _, key, _ in moves})} arcs: {moved} moved, {beyond} beyond {judge.tolerance:.1f} ps, "
                 f"largest {max(moves, key=lambda entry: abs(entry[0]))[0] if moves else 0.0:+.2f} ps")
    lines.append(f"{'':<8} {'corner':<6} {'related':<12} {'timing type':<20} {'arcs':>5} {'tables':>6} "
                 f"{'least ps':>9} {'greatest ps':>11}  worst table")
    summaries = []
    for (related, kind), members in groups.items():
        row = judge.cover(corner, related, kind)
        failing = []
        for move, key, table in members:
            if row is not None:
                verdict = "listed" if row.least <= move <= row.greatest else "FAIL"
            else:
                verdict = "ok" if abs(move) <= judge.tolerance else "FAIL"
            judge.arcs.append((corner, move, verdict, related, kind, key, table))
            if verdict == "FAIL":
                failing.append(move)
        worst = min(members, key=lambda member: (-abs(member[0]), member[1], member[2]))
        if row is not None:
            status = "DIFFERS" if failing else "listed"
            remark = f", {len(failing)} outside" if failing else ""
            remark += f", listed {row.least:+.2f} to {row.greatest:+.2f} ps"
        else:
            status = "DIFFERS" if failing else "same"
            remark = f", {len(failing)} beyond {judge.tolerance:.1f} ps" if failing else ""
        differs += bool(failing)
        values = [member[0] for member in members]
        summaries.append((-abs(worst[0]), related, kind,
                          f"{status:<8} {corner:<6} {related:<12} {kind:<20} {len({m[1] for m in members}):>5} "
                          f"{len(members):>6} {min(values):>+9.2f} {max(values):>+11.2f}  "
                          f"{arc_text(worst[1], worst[2])}{remark}"))
    lines += [summary[3] for summary in sorted(summaries)]
    return differs


# ---------------------------------------------------------------------------
# Tolerance and listed moves
# ---------------------------------------------------------------------------

class Listed:
    def __init__(self, number, corner, related, kinds, least, greatest):
        self.number = number
        self.corner = corner
        self.related = related
        self.kinds = kinds
        self.least = least
        self.greatest = greatest
        self.matched = set()


class Judge:
    def __init__(self, tolerance, path):
        self.tolerance = tolerance
        self.path = path
        self.rows = []
        self.arcs = []
        if path:
            self.read(path)

    def read(self, path):
        for number, raw in enumerate(open(path), 1):
            words = raw.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 5:
                raise Unread(f"{path}:{number}: five fields expected (corner, related pin, timing types, "
                             f"least and greatest move in ps)")
            corner, related, kinds, least, greatest = words
            try:
                least, greatest = float(least), float(greatest)
            except ValueError:
                raise Unread(f"{path}:{number}: the moves '{words[3]}' and '{words[4]}' are not numbers")
            if least > greatest:
                raise Unread(f"{path}:{number}: the least move is above the greatest")
            row = Listed(number, corner, related, set(kinds.split(",")), least, greatest)
            for other in self.rows:
                if (other.corner, other.related) == (corner, related) and other.kinds & row.kinds:
                    raise Unread(f"{path}:{number}: lists {corner} {related} "
                                 f"{','.join(sorted(other.kinds & row.kinds))} again (line {other.number})")
            self.rows.append(row)

    def cover(self, corner, related, kind):
        for row in self.rows:
            if (row.corner, row.related) == (corner, related) and kind in row.kinds:
                row.matched.add(kind)
                return row
        return None

    def report(self, lines):
        differs = 0
        lines += ["", f"Listed moves: {self.path or 'none'}"]
        for row in self.rows:
            stale = sorted(row.kinds - row.matched)
            differs += bool(stale)
            text = f"{row.corner} {row.related} {','.join(sorted(row.kinds))} {row.least:+.2f} to {row.greatest:+.2f} ps"
            if stale:
                lines.append(f"{'DIFFERS':<8} line {row.number}, {text}: no arc of timing type {','.join(stale)}")
            else:
                lines.append(f"{'note':<8} line {row.number}, {text}: matched")
        return differs

    def write_arcs(self, path):
        heads = ("corner", "move ps", "verdict", "related", "timing type", "sense", "table and pin")
        rows = [(corner, f"{move:+.2f}", verdict, related, kind, key[3], arc_text(key, table))
                for corner, move, verdict, related, kind, key, table in
                sorted(self.arcs, key=lambda arc: (-abs(arc[1]), arc[0], arc[5], arc[6]))]
        widths = [max([len(head)] + [len(row[column]) for row in rows]) for column, head in enumerate(heads)]
        with open(path, "w") as channel:
            channel.write(f"# Arc moves, new less old, tolerance {self.tolerance:.1f} ps, "
                          f"listed moves from {self.path or 'none'}\n")
            channel.write("# " + "  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip() + "\n")
            for row in rows:
                channel.write("  " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def corner_name(path):
    base = re.sub(r"\.lib(\.gz)?$", "", path.rsplit("/", 1)[-1])
    return base.rsplit("_", 1)[-1]


def main():
    parser = argparse.ArgumentParser(
        description="Compare the abstract and timing models of two releases. Each delay and constraint "
                    "table of an arc in both models moves by the new value less the old at the point "
                    "where that change is largest, in ps, the new table interpolated at the old table's "
                    "index points where the two differ. A move beyond the tolerance fails unless a row "
                    "of the listed moves covers the arc's corner, related pin and timing type, and a "
                    "listed arc fails when its move lies outside the row's range.")
    parser.add_argument("--old-lef", required=True)
    parser.add_argument("--new-lef", required=True)
    parser.add_argument("--old-lib", nargs="+", required=True)
    parser.add_argument("--new-lib", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+",
                        help="corner of each model pair (default: the file name after its last underscore)")
    parser.add_argument("--labels", nargs=2, default=["old", "new"])
    parser.add_argument("--tolerance", type=float, default=5.0,
                        help="largest move, in ps, that passes unlisted (default: 5.0)")
    parser.add_argument("--listed-moves", metavar="FILE",
                        help="table of the moves that the release states, one row a corner, related pin "
                             "and timing types, with the least and greatest move in ps")
    parser.add_argument("--arc-table", metavar="FILE", help="file for the move of every table, largest first")
    options = parser.parse_args()
    if len(options.old_lib) != len(options.new_lib):
        print("compare_views: FAIL, the two releases have different numbers of timing models")
        return 1
    corners = options.corners or [corner_name(path) for path in options.new_lib]
    if len(corners) != len(options.new_lib) or len(set(corners)) != len(corners):
        print("compare_views: FAIL, one distinct corner is needed for each pair of timing models")
        return 1
    if options.tolerance < 0.0:
        print("compare_views: FAIL, the tolerance is negative")
        return 1

    lines = [f"compare_views: {options.labels[0]} against {options.labels[1]}", ""]
    differs = 0
    try:
        judge = Judge(options.tolerance, options.listed_moves)
        lines.append(f"Abstract: {options.old_lef} -> {options.new_lef}")
        differs += compare_lef(read_lef(options.old_lef), read_lef(options.new_lef), lines)
        for old_path, new_path, corner in zip(options.old_lib, options.new_lib, corners):
            lines += ["", f"Timing model, {corner}: {old_path} -> {new_path}"]
            differs += compare_liberty(read_liberty(old_path), read_liberty(new_path), corner, judge, lines)
        differs += judge.report(lines)
        if options.arc_table:
            judge.write_arcs(options.arc_table)
            lines.append(f"{'note':<8} the move of every table is in {options.arc_table}")
    except (Unread, OSError, ValueError) as error:
        lines += ["", f"compare_views: FAIL, {error}"]
        print("\n".join(lines))
        return 1
    lines += ["", f"compare_views: {'PASS, same interface' if not differs else f'FAIL, {differs} differences'}"]
    print("\n".join(lines))
    return 1 if differs else 0


if __name__ == "__main__":
    sys.exit(main())
