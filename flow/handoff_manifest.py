#!/usr/bin/env python3
# ===========================================================================
# handoff_manifest.py  manifest of the hand-off folder
# ===========================================================================

import argparse
import hashlib
import os
import sys

VIEWS = [
    ("mws_top.gds",       "layout, cells merged; the SRAMs are empty cells, since the kit has no layout for them"),
    ("mws_top.lef",       "abstract: die, pins on M4 and M5, M1 to M7 blocked, M7 straps as VDD and VSS"),
    ("mws_top.v",         "final netlist after the ECO, with scan, taps and fillers"),
    ("mws_top_sim.v",     "the same netlist without taps and fillers, for simulation"),
    ("mws_top_ss.lib",    "timing model, SS 0.63 V 100 C, mode func"),
    ("mws_top_tt.lib",    "timing model, TT 0.70 V 25 C, mode func"),
    ("mws_top_ff.lib",    "timing model, FF 0.77 V 0 C, mode func"),
    ("mws_top.spef",      "parasitics of the final layout, for SS, TT and FF alike"),
    ("mws_top_func.sdc",  "constraints of mode func, stand-alone"),
    ("mws_top_shift.sdc", "constraints of mode shift, stand-alone"),
]


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--commit", required=True)
    args = parser.parse_args()

    missing = [name for name, _ in VIEWS if not os.path.getsize(os.path.join(args.folder, name))]
    if missing:
        sys.exit(f"empty views: {' '.join(missing)}")

    lines = [
        "mws_top hand-off views",
        "",
        f"commit      {args.commit}",
        f"database    {args.database}",
        f"sha256      {digest(args.database)}",
        "",
        "Every view is written from, or copied beside, the database above.",
        "ASAP7 has one set of extraction rules, so sign-off extracts one SPEF",
        "and times SS, TT and FF on it; the SPEF here is that extraction.",
        "The SRAMs have a typical timing view only, so every Liberty arc through",
        "an SRAM is an estimate; each such pin carries sram_estimate, and the",
        "header of each model lists them.",
        "",
        f"{'file':<19} {'bytes':>11}  {'sha256':<64}  view",
    ]
    for name, text in VIEWS:
        path = os.path.join(args.folder, name)
        lines.append(f"{name:<19} {os.path.getsize(path):>11}  {digest(path)}  {text}")

    with open(os.path.join(args.folder, "MANIFEST"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
