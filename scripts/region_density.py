#!/usr/bin/env python3
# ===========================================================================
# region_density.py  cell density of each floorplan region of a layout
# ===========================================================================
#
# Reads a placed or final DEF and lists, for each region of the strip from
# west to east, its width, the macro area inside it, the free row area
# (core less macros and their keep-outs), the standard-cell area whose cells
# stand in it, and the density of those cells over the free area. A second
# table gives the same in slices of equal width, which is the density map
# along the strip. Region widths are read from the floorplan script, so the
# table follows the layout that the script made. With --png it also draws
# the density map over the core as a picture: each tile of the grid is
# colored by its cell area over its free row area, from dark blue (empty)
# through green and yellow to red (full), macros in gray with their
# keep-outs a lighter gray, and the region boundaries as white lines.

import argparse
import glob
import os
import re
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import KEEPOUT_UM, Layout, Library, core_box, footprint  # noqa: E402


def region_plan(script):
    """Region names and planned widths from the floorplan script's region_plan."""
    text = open(script).read()
    found = re.search(r"^set region_plan \{([^}]*)\}", text, re.M)
    if not found:
        sys.exit(f"region_density: {script} sets no region_plan")
    words = found.group(1).split()
    if len(words) % 2 or not words:
        sys.exit(f"region_density: the region_plan of {script} is not name-width pairs")
    return [(words[index], float(words[index + 1])) for index in range(0, len(words), 2)]


def clipped(box, low, high):
    """Area of box between x = low and x = high."""
    width = min(box[2], high) - max(box[0], low)
    return max(width, 0.0) * (box[3] - box[1])


def color(density):
    """Heat color of a density from 0 to 1: dark blue, blue, green, yellow, red."""
    stops = [(0.0, (20, 20, 90)), (0.25, (40, 90, 230)), (0.5, (40, 190, 80)),
             (0.75, (240, 220, 40)), (1.0, (220, 30, 30))]
    density = min(max(density, 0.0), 1.0)
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if density <= high:
            part = (density - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(first, second))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    """Write rows of RGB triples as an 8-bit PNG."""
    raw = bytearray()
    for row in pixels:
        raw.append(0)
        for red, green, blue in row:
            raw += bytes((red, green, blue))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        handle.write(chunk(b"IEND", b""))


def draw_map(path, core, cell_boxes, macros, keepouts, boundaries, tile, scale):
    """Density map of the core in tiles of tile um, drawn at scale pixels per um."""
    columns = int((core[2] - core[0]) / tile + 0.999)
    rows = int((core[3] - core[1]) / tile + 0.999)
    cell_area = [[0.0] * columns for _ in range(rows)]
    blocked = [[0.0] * columns for _ in range(rows)]

    def spread(box, grid):
        first_column = max(int((box[0] - core[0]) / tile), 0)
        last_column = min(int((box[2] - core[0]) / tile), columns - 1)
        first_row = max(int((box[1] - core[1]) / tile), 0)
        last_row = min(int((box[3] - core[1]) / tile), rows - 1)
        for row in range(first_row, last_row + 1):
            y0 = core[1] + row * tile
            height = min(box[3], y0 + tile) - max(box[1], y0)
            if height <= 0:
                continue
            for column in range(first_column, last_column + 1):
                x0 = core[0] + column * tile
                width = min(box[2], x0 + tile) - max(box[0], x0)
                if width > 0:
                    grid[row][column] += width * height

    for box in cell_boxes:
        spread(box, cell_area)
    for box in keepouts:
        spread(box, blocked)
    width = int((core[2] - core[0]) * scale)
    height = int((core[3] - core[1]) * scale)
    pixels = []
    for y in range(height):
        microns_y = core[3] - (y + 0.5) / scale
        row = min(int((microns_y - core[1]) / tile), rows - 1)
        line = []
        for x in range(width):
            microns_x = core[0] + (x + 0.5) / scale
            column = min(int((microns_x - core[0]) / tile), columns - 1)
            inside = lambda box: box[0] <= microns_x < box[2] and box[1] <= microns_y < box[3]
            if any(inside(box) for box in macros):
                line.append((90, 90, 90))
            elif any(inside(box) for box in keepouts):
                line.append((150, 150, 150))
            else:
                x0 = core[0] + column * tile
                y0 = core[1] + row * tile
                area = (min(x0 + tile, core[2]) - x0) * (min(y0 + tile, core[3]) - y0)
                free = area - blocked[row][column]
                line.append(color(cell_area[row][column] / free if free > 0.05 * area else 1.0))
        for boundary in boundaries:
            position = int((boundary - core[0]) * scale)
            if 0 < position < width:
                line[position] = (255, 255, 255)
        pixels.append(line)
    write_png(path, pixels, width, height)


def main():
    parser = argparse.ArgumentParser(description="Cell density of each floorplan region of a DEF.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--floorplan", default="flow/floorplan.tcl")
    parser.add_argument("--slice", type=float, default=20.0, help="slice width of the map in um")
    parser.add_argument("--lef", nargs="*")
    parser.add_argument("--png", help="draw the density map over the core into this PNG file")
    parser.add_argument("--tile", type=float, default=4.0, help="tile of the picture's grid in um")
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um of the picture")
    options = parser.parse_args()

    lefs = options.lef
    if not lefs:
        if "FLOW_HOME" not in os.environ:
            sys.exit("region_density: FLOW_HOME is not set, so the platform's LEF files can't be found")
        lefs = sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", "*.lef")))
    if not lefs:
        sys.exit("region_density: no LEF file to read")
    library = Library()
    for lef in sorted(lefs, key=lambda path: "tech" not in path):
        library.read(lef)
    layout = Layout(options.def_file)
    core = core_box(layout, library)
    if core is None:
        sys.exit(f"region_density: {options.def_file} has no rows")

    macros = []
    cells = []
    cell_boxes = []
    for name, entry in layout.components.items():
        if entry["at"] is None:
            sys.exit(f"region_density: {name} is not placed")
        master = library.macros[entry["master"]]
        box = footprint(layout, library, name)
        if master["class"][0] == "BLOCK":
            macros.append(box)
        elif "SPACER" in master["class"] or entry["master"].startswith(("DECAP", "FILLER")):
            continue
        else:
            cells.append(((box[0] + box[2]) / 2.0, (box[2] - box[0]) * (box[3] - box[1])))
            cell_boxes.append(box)

    height = core[3] - core[1]
    keepouts = [(box[0] - KEEPOUT_UM, max(box[1] - KEEPOUT_UM, core[1]), box[2] + KEEPOUT_UM,
                 min(box[3] + KEEPOUT_UM, core[3])) for box in macros]

    def row(name, low, high):
        area = (high - low) * height
        macro = sum(clipped(box, low, high) for box in macros)
        blocked = sum(clipped(box, low, high) for box in keepouts)
        cell = sum(size for x, size in cells if low <= x < high)
        free = area - blocked
        density = 100.0 * cell / free if free > 0 else float("inf")
        print(f"{name:<10} {low:8.1f} {high:8.1f} {high - low:7.1f} {macro:9.0f} {free:9.0f} "
              f"{cell:9.0f} {density:7.1f}")
        return macro, free, cell

    plan = region_plan(options.floorplan)
    scale = (core[2] - core[0]) / sum(width for _, width in plan)
    header = f"{'':<10} {'x0 um':>8} {'x1 um':>8} {'width':>7} {'macro um2':>9} {'free um2':>9} " \
             f"{'cell um2':>9} {'density':>7}"
    print(f"region_density: {options.def_file}, core {core[2] - core[0]:.1f} x {height:.1f} um, "
          f"{len(cells)} cells, {len(macros)} macros")
    print()
    print("Regions (density is cell area over the free row area)")
    print(header.replace("      ", "Region", 1))
    totals = [0.0, 0.0, 0.0]
    x = core[0]
    for name, width in plan:
        values = row(name, x, x + width * scale)
        totals = [total + value for total, value in zip(totals, values)]
        x += width * scale
    print(f"{'total':<10} {core[0]:8.1f} {core[2]:8.1f} {core[2] - core[0]:7.1f} {totals[0]:9.0f} "
          f"{totals[1]:9.0f} {totals[2]:9.0f} {100.0 * totals[2] / totals[1]:7.1f}")
    print()
    print(f"Map in slices of {options.slice:g} um")
    print(header.replace("      ", "Slice ", 1))
    x = core[0]
    number = 0
    while x < core[2] - 1e-6:
        row(f"{number:d}", x, min(x + options.slice, core[2]))
        x += options.slice
        number += 1
    if options.png:
        boundaries = []
        x = core[0]
        for _, width in plan[:-1]:
            x += width * scale
            boundaries.append(x)
        draw_map(options.png, core, cell_boxes, macros, keepouts, boundaries, options.tile, options.scale)
        print()
        print(f"density map in tiles of {options.tile:g} um written to {options.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
