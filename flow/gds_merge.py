#!/usr/bin/env python3
# ===========================================================================
# gds_merge.py  GDS of a routed DEF with the cells' own layouts
# ===========================================================================

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cell layouts merged in.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Cell layouts
    cell_layouts = []
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        cell_layouts.append(layout)

    # DEF with the technology's layer map. The LEFs are given by full path,
    # because the technology file's own paths count from the DEF's folder
    # and a via whose LEF is missed is dropped with only a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layouts = cell_layouts
    config.macro_resolution_mode = 0

    # Placement blockages steer the placer only. Streamed, they land on a
    # layer of their own, and the SRAM keep-outs at the core's south edge
    # reach below the die.
    config.produce_placement_blockages = False

    top_layout = db.Layout()
    top_layout.read(args.def_file, options)
    top = top_layout.top_cell()

    # Every placed cell needs a layout unless it is allowed to be a black box
    allow_empty = re.compile(args.allow_empty)
    placed = set()
    for instance in top.each_inst():
        placed.add(instance.cell.name)
    empty = []
    for name in sorted(placed):
        cell = top_layout.cell(name)
        if cell.is_empty() and not allow_empty.search(name):
            empty.append(name)
    black_boxes = [name for name in sorted(placed) if top_layout.cell(name).is_empty() and allow_empty.search(name)]

    print(f"cells placed: {len(placed)} masters, black boxes: {', '.join(black_boxes) or 'none'}")
    if empty:
        print(f"error: {len(empty)} cells have no layout: {', '.join(empty[:20])}", file=sys.stderr)
        return 1

    vias = sum(1 for cell in top_layout.each_cell() if cell.name.startswith("VIA") or "_VIA" in cell.name)
    print(f"via cells: {vias}")
    if vias == 0:
        print("error: no via cells were read from the DEF", file=sys.stderr)
        return 1

    top_layout.write(args.out)
    print(f"wrote {args.out} (top cell {top.name})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
