#!/usr/bin/env python3
# ===========================================================================
# compare_views.py  hand-off abstract and timing models of two releases
# ===========================================================================

# Compares the abstract (LEF) and the timing models (Liberty, one a
# corner) of a release with those of an earlier one. The interface is the
# same when the macro's class and size, its pins with their direction, use
# and shapes, and each corner's pins, directions and set of timing arcs
# are equal; the arcs' values and the pin capacitances are reported, not
# judged, since every new layout moves them. Exit status 1 when the
# interface differs or a file can't be read.

import argparse
import gzip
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


def read_liberty(path):
    root = parse_liberty(path)
    libraries = [group for group in root.groups if group.kind == "library"]
    cells = [group for library in libraries for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise Unread(f"{path}: {len(cells)} cells, one expected")
    cell = cells[0]
    model = {"name": cell.args[0], "area": float(cell.attributes.get("area", "nan")), "pins": {}, "arcs": {}}

    def visit_pin(group, bus=None):
        name = group.args[0]
        direction = group.attributes.get("direction") or (bus or {}).get("direction")
        capacitance = group.attributes.get("capacitance")
        model["pins"][name] = (direction, float(capacitance) if capacitance is not None else None)
        for timing in group.groups:
            if timing.kind != "timing":
                continue
            key = (name, timing.attributes.get("related_pin", "-"), timing.attributes.get("timing_type", "combinational"),
                   timing.attributes.get("timing_sense", "-"), timing.attributes.get("when", "-"))
            tables = {}
            for table in timing.groups:
                values = table.attributes.get("values")
                if values is not None:
                    tables[table.kind] = numbers(values)
            if key in model["arcs"]:
                key = key + (len([k for k in model["arcs"] if k[:5] == key]),)
            model["arcs"][key] = tables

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


def compare_liberty(old, new, lines):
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

    def arc_text(key):
        return f"{key[0]} from {key[1]} {key[2]}"
    lines.append(f"{'same' if not lost and not gained else 'DIFFERS':<8} arcs: {len(old_arcs)} -> {len(new_arcs)}, "
                 f"removed {len(lost)}{': ' + '; '.join(arc_text(k) for k in lost[:3]) if lost else ''}, "
                 f"added {len(gained)}{': ' + '; '.join(arc_text(k) for k in gained[:3]) if gained else ''}")
    # A table's indices follow the layout's own slews and loads, so tables
    # are compared at their first index point, the least slew and load
    shifts = []
    kinds = set()
    lost_tables = []
    for key in sorted(old_arcs & new_arcs):
        for table, values in old["arcs"][key].items():
            after = new["arcs"][key].get(table)
            if after is None:
                lost_tables.append(f"{table} of {arc_text(key)}")
                continue
            if not values or not after:
                continue
            kinds.add(table)
            shift = after[0] - values[0]
            shifts.append((abs(shift), shift, key, table))
    differs += bool(lost_tables)
    lines.append(f"{'same' if not lost_tables else 'DIFFERS':<8} tables of each arc: {len(lost_tables)} missing"
                 f"{': ' + '; '.join(lost_tables[:3]) if lost_tables else ''}")
    if shifts:
        shifts.sort(key=lambda shift: (-shift[0], shift[2], shift[3]))
        moved = sum(1 for shift in shifts if shift[0] > 0.0)
        lines.append(f"{'note':<8} value at the first index point: {moved} of {len(shifts)} tables moved; largest changes:")
        for _, shift, key, table in shifts[:5]:
            lines.append(f"{'':<8}   {shift:+9.2f} ps  {table} of {arc_text(key)}")
    return differs


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare the abstract and timing models of two releases.")
    parser.add_argument("--old-lef", required=True)
    parser.add_argument("--new-lef", required=True)
    parser.add_argument("--old-lib", nargs="+", required=True)
    parser.add_argument("--new-lib", nargs="+", required=True)
    parser.add_argument("--labels", nargs=2, default=["old", "new"])
    options = parser.parse_args()
    if len(options.old_lib) != len(options.new_lib):
        print("compare_views: FAIL, the two releases have different numbers of timing models")
        return 1

    lines = [f"compare_views: {options.labels[0]} against {options.labels[1]}", ""]
    differs = 0
    try:
        lines.append(f"Abstract: {options.old_lef} -> {options.new_lef}")
        differs += compare_lef(read_lef(options.old_lef), read_lef(options.new_lef), lines)
        for old_path, new_path in zip(options.old_lib, options.new_lib):
            lines += ["", f"Timing model: {old_path} -> {new_path}"]
            differs += compare_liberty(read_liberty(old_path), read_liberty(new_path), lines)
    except (Unread, OSError, ValueError) as error:
        lines += ["", f"compare_views: FAIL, {error}"]
        print("\n".join(lines))
        return 1
    lines += ["", f"compare_views: {'PASS, same interface' if not differs else f'FAIL, {differs} differences'}"]
    print("\n".join(lines))
    return 1 if differs else 0


if __name__ == "__main__":
    sys.exit(main())
