#!/usr/bin/env python3
# ===========================================================================
# handoff_lef.py  abstract of mws_top made ready for hand-off
# ===========================================================================

import argparse
import re
import sys

import klayout.db as kdb

UNITS = 1000


def to_dbu(text):
    return int(round(float(text) * UNITS))


def to_um(value):
    return f"{value / UNITS:.3f}".rstrip("0").rstrip(".")


def layer_spacing(tech_lef):
    spacing = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
        elif layer and len(words) == 3 and words[0] == "SPACING" and layer not in spacing:
            spacing[layer] = to_dbu(words[1])
    return spacing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--blocked", nargs="+", required=True)
    parser.add_argument("--supply-layer", required=True)
    args = parser.parse_args()

    lines = open(args.raw).read().split("\n")
    spacing = layer_spacing(args.tech)

    # -----------------------------------------------------------------------
    # Pins and obstructions of the written abstract
    # -----------------------------------------------------------------------

    pin_shapes = {}
    supply_layers = set()
    obstruction = {}
    obs_start = obs_end = None
    pin = use = layer = None
    in_obs = False
    for number, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
            use = None
        elif words[0] == "USE" and pin:
            use = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            in_obs = True
            obs_start = number
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
            obs_end = number
        elif words[0] == "LAYER":
            layer = words[1]
            if in_obs:
                obstruction.setdefault(layer, kdb.Region())
        elif words[0] == "RECT":
            box = kdb.Box(*[to_dbu(value) for value in words[1:5]])
            if in_obs:
                obstruction[layer].insert(box)
            elif pin:
                pin_shapes.setdefault(layer, kdb.Region()).insert(box)
                if use in ("POWER", "GROUND"):
                    supply_layers.add(layer)

    if obs_start is None or obs_end is None:
        sys.exit("no OBS section in the written abstract")
    for layer in args.blocked:
        if layer not in obstruction:
            sys.exit(f"{layer} is not blocked in the written abstract")
    if supply_layers != {args.supply_layer}:
        sys.exit(f"supply pins on {sorted(supply_layers)}, expected {args.supply_layer} only")
    stray = [name for name in set(obstruction) | set(pin_shapes)
             if re.fullmatch(r"M\d+", name) and name not in args.blocked]
    if stray:
        sys.exit(f"shapes on {sorted(stray)}, which the chip keeps for its straps")

    # -----------------------------------------------------------------------
    # Obstructions opened over the pins
    # -----------------------------------------------------------------------

    # A blockage over a pin of its own layer reads as a short to the chip's
    # wire or via that lands there, so each pin, with the layer's spacing
    # around it, is cut out of the blockage.
    rewritten = ["  OBS"]
    for layer, region in obstruction.items():
        rewritten.append(f"    LAYER {layer} ;")
        if layer in pin_shapes:
            opening = pin_shapes[layer].sized(spacing.get(layer, 0))
            region = region - opening
        for piece in region.merged().decompose_trapezoids_to_region(kdb.Polygon.TD_simple).each():
            if not piece.is_box():
                sys.exit(f"a piece of the {layer} blockage is not a rectangle: {piece}")
            box = piece.bbox()
            rewritten.append(f"     RECT {to_um(box.left)} {to_um(box.bottom)} {to_um(box.right)} {to_um(box.top)} ;")
    rewritten.append("  END")

    # -----------------------------------------------------------------------
    # Clock pins and file
    # -----------------------------------------------------------------------

    out = []
    pin = None
    for line in lines[:obs_start]:
        words = line.replace(";", " ").split()
        if words and words[0] == "PIN":
            pin = words[1]
        if words and words[0] == "USE" and pin in args.clocks:
            line = line.replace("USE SIGNAL", "USE CLOCK")
        out.append(line)
    out += rewritten + lines[obs_end + 1:]

    header = [
        f"# Generated by flow/handoff_lef.py from the layout tool's abstract of the",
        f"# final database, at commit {args.commit}. Pins are cut out of the blockages",
        f"# and the clock pins are marked as such.",
    ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(header + out))
    print(f"wrote {args.out}: blockages on {len(obstruction)} layers, "
          f"{sum(len(list(region.each())) for region in pin_shapes.values())} pin shapes cut out")


if __name__ == "__main__":
    main()
