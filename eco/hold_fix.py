#!/usr/bin/env python3
# ===========================================================================
# hold_fix.py  spare buffer chains for the hold misses of a metal-only ECO
# ===========================================================================

# The ECO's timing pass lists each hold path under the margin with the
# first input pin on it that a connection row names (eco_hold.tcl, one
# list per corner). Each such pin gets a chain of free spare buffers,
# nearest first, between it and its net, so that the path is delayed and
# the net's other loads are not. The chain's length follows from the
# worst slack over the corners and an estimated delay per buffer. The
# rows go ahead of the renames, under the base's names, as the other rows.

import argparse
import math
import os
import re
import sys

from derive import SPARE_KINDS, SPARE_NAME, Placement, distance

BUFFER = SPARE_KINDS["buf"]


def read_rows(path):
    rows = [line.rstrip("\n").split("\t") for line in open(path) if line.strip()]
    if not rows or rows[0][0] != "action":
        sys.exit(f"hold_fix: {path} has no header row")
    return rows[0], rows[1:]


def read_holds(paths):
    holds = []
    for path in paths:
        lines = [line.rstrip("\n").split("\t") for line in open(path) if line.strip()]
        if not lines or lines[0] != ["corner", "slack", "endpoint", "instance", "pin", "net"]:
            sys.exit(f"hold_fix: {path} has no header row")
        for fields in lines[1:]:
            if len(fields) != 6:
                sys.exit(f"hold_fix: line not understood in {path}: {' '.join(fields)}")
            try:
                slack = float(fields[1])
            except ValueError:
                sys.exit(f"hold_fix: slack not understood in {path}: {fields[1]}")
            holds.append((fields[0], slack, *fields[2:]))
    return holds


def open_outputs(def_path):
    """Output pins of spare buffers that the base DEF connects to a net."""
    connected = set()
    pin = re.compile(r"\(\s*(spare_g\d+_buf_\d+)\s+Y\s*\)")
    with open(def_path) as channel:
        in_nets = False
        for line in channel:
            if line.startswith("NETS"):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            elif in_nets:
                connected.update(pin.findall(line))
    return connected


def main():
    parser = argparse.ArgumentParser(description="Add spare buffer chains for the hold misses of an ECO.")
    parser.add_argument("--connections", required=True)
    parser.add_argument("--holds", nargs="+", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--buffer-delay", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    header, rows = read_rows(options.connections)
    holds = read_holds(options.holds)
    placement = Placement(options.base_def)

    renamed_from = {row[2]: row[1] for row in rows if row[0] == "inst_rename"}
    named = {row[1] for row in rows if row[0] in ("pin_connect", "pin_disconnect", "inst_rename")}
    taken = open_outputs(options.base_def)
    free = [name for name, (master, x, y) in placement.place.items()
            if master == BUFFER and SPARE_NAME.match(name) and name not in named and name not in taken]

    failures = []
    worst = {}
    for corner, slack, endpoint, instance, pin, net in holds:
        if instance == "-":
            failures.append(f"{corner}: hold path to {endpoint} ({slack:+.1f} ps) passes no cell of the ECO")
            continue
        key = (renamed_from.get(instance, instance), pin, net)
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, corner, endpoint)

    added = []
    report = ["Hold chains of the ECO", "======================", "",
              f"Connections   {options.connections}", f"Hold lists    {' '.join(options.holds)}",
              f"Margin        {options.margin:.1f} ps", f"Buffer delay  {options.buffer_delay:.1f} ps (estimate)",
              f"Free buffers  {len(free)} of kind {BUFFER}", ""]
    for (instance, pin, net), (slack, corner, endpoint) in sorted(worst.items()):
        count = max(1, math.ceil((options.margin - slack) / options.buffer_delay))
        if instance not in placement.place:
            failures.append(f"{instance} has no place in the base DEF")
            continue
        here = placement.point(instance)
        free.sort(key=lambda name: (distance(placement.point(name), here), name))
        if len(free) < count:
            failures.append(f"{instance}/{pin} needs {count} buffers, {len(free)} are free")
            continue
        chain, free = free[:count], free[count:]
        stem = re.sub(r"[^A-Za-z0-9_]", "_", f"eco_hold_{instance}_{pin}")
        source = net
        for k, buffer in enumerate(chain, 1):
            new_net = f"{stem}_{k}"
            added += [["net_create", new_net], ["pin_connect", buffer, "A", source],
                      ["pin_connect", buffer, "Y", new_net]]
            source = new_net
        added.append(["pin_connect", instance, pin, source])
        far = max(distance(placement.point(name), here) for name in chain)
        report.append(f"{instance}/{pin} on {net}: worst {slack:+.1f} ps ({corner}, to {endpoint}), "
                      f"{count} buffers: {', '.join(chain)}, farthest {far:.1f} um")
    if not worst:
        report.append("no hold path under the margin passes a cell of the ECO")

    first_rename = next((k for k, row in enumerate(rows) if row[0] == "inst_rename"), len(rows))
    rows = rows[:first_rename] + added + rows[first_rename:]
    report += [""] + [f"FAIL  {failure}" for failure in failures]
    report.append(f"hold_fix: {'FAIL' if failures else 'PASS'}, {len(added)} rows added, {len(failures)} failures")
    with open(options.report, "w") as channel:
        channel.write("\n".join(report) + "\n")
    print("\n".join(report))
    if failures:
        if os.path.exists(options.out):
            os.remove(options.out)
        return 1
    with open(options.out, "w") as channel:
        for row in [header] + rows:
            channel.write("\t".join(row) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
