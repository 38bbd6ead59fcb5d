#!/usr/bin/env python3
# ===========================================================================
# handoff_abstract_check.py  hand-off abstract and models against the layout
# ===========================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as kdb


def read_dump(path):
    dump = {"pins": {}, "shapes": defaultdict(set), "obs": defaultdict(list), "straps": defaultdict(set)}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("size", "origin"):
            dump[words[0]] = tuple(int(value) for value in words[1:3])
        elif words[0] == "pin":
            dump["pins"][words[1]] = (words[2], words[3])
        elif words[0] == "shape":
            dump["shapes"][words[1]].add((words[2], *map(int, words[3:7])))
        elif words[0] == "obs":
            dump["obs"][words[1]].append(kdb.Box(*map(int, words[2:6])))
        elif words[0] == "strap":
            dump["straps"][words[1]].add((words[2], *map(int, words[3:7])))
        else:
            sys.exit(f"{path}: unparsed line: {line.strip()}")
    for key in ("size", "origin"):
        if key not in dump:
            sys.exit(f"{path}: no {key} line")
    return dump


def model_marks(path):
    """Pins listed in the header and pins that carry the attribute."""
    text = open(path).read()
    header = text[:text.index("library")] if "library" in text else ""
    listed = set()
    in_list = False
    for line in header.split("\n"):
        if "They are:" in line:
            in_list = True
            continue
        match = re.match(r"\s*\*\s{3}(\S+)\s", line)
        if in_list and match and match.group(1) != "none":
            listed.add(match.group(1))
        elif in_list:
            in_list = False
    marked = set()
    pin = None
    for line in text.split("\n"):
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if match:
            pin = match.group(1)
        elif pin and re.match(r'\s*sram_estimate\s*:\s*"[^"]+"\s*;', line):
            marked.add(pin)
    return "typical view only" in header, listed, marked


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef-dump", required=True)
    parser.add_argument("--db-dump", required=True)
    parser.add_argument("--lib-dump", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--blocked", nargs="+", required=True)
    parser.add_argument("--free", nargs="+", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--halo", type=int, default=100, help="opening allowed around a pin, in nm")
    args = parser.parse_args()

    lef = read_dump(args.lef_dump)
    db = read_dump(args.db_dump)
    failures = []

    def result(name, problems, detail=""):
        if problems:
            failures.append(name)
            shown = "; ".join(problems[:8]) + (f"; and {len(problems) - 8} more" if len(problems) > 8 else "")
            print(f"FAIL {name}: {shown}")
        else:
            print(f"PASS {name}{': ' + detail if detail else ''}")

    # -----------------------------------------------------------------------
    # Outline
    # -----------------------------------------------------------------------

    problems = []
    if lef["size"] != db["size"]:
        problems.append(f"abstract {lef['size']}, die {db['size']}")
    if lef["origin"] != (0, 0) or db["origin"] != (0, 0):
        problems.append(f"origin {lef['origin']} in the abstract, {db['origin']} in the die")
    width, height = db["size"]
    result("outline", problems, f"{width / 1000} x {height / 1000} um")

    # -----------------------------------------------------------------------
    # Signal pins as placed
    # -----------------------------------------------------------------------

    supplies = {name for name, (_, kind) in db["pins"].items() if kind in ("POWER", "GROUND")}
    lef_signals = {name for name, (_, kind) in lef["pins"].items() if kind not in ("POWER", "GROUND")}
    db_signals = set(db["pins"]) - supplies
    problems = [f"{name} missing from the abstract" for name in sorted(db_signals - lef_signals)]
    problems += [f"{name} not in the layout" for name in sorted(lef_signals - db_signals)]
    for name in sorted(db_signals & lef_signals):
        if lef["pins"][name][0] != db["pins"][name][0]:
            problems.append(f"{name} is {lef['pins'][name][0]} in the abstract, {db['pins'][name][0]} placed")
        if lef["shapes"][name] != db["shapes"][name]:
            problems.append(f"{name} shapes differ from the placed pin")
    result("signal pins", problems, f"{len(db_signals)} pins, each with its placed shapes and direction")

    problems = []
    sides = Counter()
    for name in sorted(lef_signals):
        for layer, x0, y0, x1, y1 in lef["shapes"][name]:
            touching = [side for side, hit in (("west", x0 == 0), ("east", x1 == width),
                                               ("south", y0 == 0), ("north", y1 == height)) if hit]
            if len(touching) != 1:
                problems.append(f"{name} on {layer} touches {touching or 'no edge'}")
            else:
                sides[(touching[0], layer)] += 1
    detail = ", ".join(f"{side} {layer} {count}" for (side, layer), count in sorted(sides.items()))
    result("pin sides", problems, detail)

    problems = []
    for name in args.clocks:
        if lef["pins"].get(name, ("", ""))[1] != "CLOCK":
            problems.append(f"{name} is {lef['pins'].get(name, ('', 'missing'))[1]}")
    result("clock pins", problems, " ".join(args.clocks))

    # -----------------------------------------------------------------------
    # Supply pins
    # -----------------------------------------------------------------------

    problems = []
    counts = []
    for name in sorted(supplies):
        if name not in lef["pins"]:
            problems.append(f"{name} missing from the abstract")
            continue
        if lef["pins"][name][1] != db["pins"][name][1]:
            problems.append(f"{name} is {lef['pins'][name][1]} in the abstract")
        straps = {shape for shape in db["straps"][name] if shape[0] == args.supply_layer}
        if not straps:
            problems.append(f"{name} has no {args.supply_layer} straps in the layout")
        if lef["shapes"][name] != straps:
            problems.append(f"{name}: {len(lef['shapes'][name])} pin shapes, "
                            f"{len(straps)} {args.supply_layer} straps, "
                            f"{len(lef['shapes'][name] ^ straps)} differ")
        counts.append(f"{name} {len(straps)}")
    result("supply pins", problems, f"the {args.supply_layer} straps, " + ", ".join(counts))

    # -----------------------------------------------------------------------
    # Blockages
    # -----------------------------------------------------------------------

    die = kdb.Region(kdb.Box(0, 0, width, height))
    pins_by_layer = defaultdict(kdb.Region)
    for name, shapes in lef["shapes"].items():
        for layer, *box in shapes:
            pins_by_layer[layer].insert(kdb.Box(*box))

    problems = []
    for layer in args.blocked:
        blockage = kdb.Region()
        for box in lef["obs"].get(layer, []):
            blockage.insert(box)
        blockage.merge()
        if blockage.is_empty():
            problems.append(f"{layer} not blocked")
            continue
        pins = pins_by_layer[layer]
        overlap = (blockage & pins).area()
        if overlap:
            problems.append(f"{layer} blockage covers {overlap / 1e6:.4f} um2 of pins")
        open_area = (die - blockage - pins.sized(args.halo)).area()
        if open_area:
            problems.append(f"{layer} leaves {open_area / 1e6:.4f} um2 open away from pins")
        outside = (blockage - die).area()
        if outside:
            problems.append(f"{layer} blockage reaches outside the die")
    result("blocked layers", problems, f"{' '.join(args.blocked)} blocked but at pins")

    problems = []
    for layer in args.free:
        if lef["obs"].get(layer):
            problems.append(f"{len(lef['obs'][layer])} blockages on {layer}")
        if not pins_by_layer[layer].is_empty():
            problems.append(f"pins on {layer}")
    result("free layers", problems, f"nothing on {' '.join(args.free)}")

    # -----------------------------------------------------------------------
    # Timing models
    # -----------------------------------------------------------------------

    model_pins = defaultdict(dict)
    for line in open(args.lib_dump):
        corner, name, direction = line.split()
        model_pins[corner][name] = direction
    problems = []
    buses = {re.sub(r"\[\d+\]$", "", name) for name in lef_signals if name.endswith("]")}
    if not model_pins:
        problems.append("no model pins read")
    for corner, pins in sorted(model_pins.items()):
        bits = {name: direction for name, direction in pins.items() if name not in buses}
        for name in sorted(lef_signals - set(bits)):
            problems.append(f"{corner}: {name} missing from the model")
        for name in sorted(set(bits) - lef_signals):
            problems.append(f"{corner}: {name} not in the abstract")
        for name in sorted(lef_signals & set(bits)):
            if bits[name].upper() != lef["pins"][name][0]:
                problems.append(f"{corner}: {name} is {bits[name]} in the model")
    result("model pins", problems, f"{len(lef_signals)} pins at {' '.join(sorted(model_pins))}")

    problems = []
    listed_all = set()
    for path in args.models:
        stated, listed, marked = model_marks(path)
        if not stated:
            problems.append(f"{path}: header does not state the typical-only SRAM view")
        if not listed:
            problems.append(f"{path}: header lists no pin")
        if listed != marked:
            problems.append(f"{path}: listed {sorted(listed)}, marked {sorted(marked)}")
        for name in sorted(listed - lef_signals):
            problems.append(f"{path}: {name} is not a pin")
        listed_all |= listed
    result("estimate marks", problems, f"{' '.join(sorted(listed_all))} in every model")

    print(f"RESULT {'FAIL ' + str(len(failures)) if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
