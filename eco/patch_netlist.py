#!/usr/bin/env python3
# ===========================================================================
# patch_netlist.py  spare connections applied to a Verilog netlist
# ===========================================================================

import argparse
import re
import sys

from derive import PIN_PATTERN, odb_name, verilog_name


def read_actions(path):
    rows = [line.rstrip("\n").split("\t") for line in open(path) if line.strip()]
    if not rows or rows[0][0] != "action":
        sys.exit(f"patch_netlist: {path} has no header row")
    arity = {"net_create": 2, "pin_connect": 4, "pin_disconnect": 3, "inst_rename": 3}
    for row in rows[1:]:
        if arity.get(row[0]) != len(row):
            sys.exit(f"patch_netlist: row not understood: {' '.join(row)}")
    return rows[1:]


def main():
    parser = argparse.ArgumentParser(description="Apply ECO connections to a copy of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("connections")
    parser.add_argument("output")
    options = parser.parse_args()

    actions = read_actions(options.connections)
    pins = {}
    renames = {}
    created = []
    for row in actions:
        if row[0] == "net_create":
            created.append(row[1])
        elif row[0] == "pin_connect":
            pins.setdefault(row[1], {})[row[2]] = row[3]
        elif row[0] == "pin_disconnect":
            pins.setdefault(row[1], {})[row[2]] = None
        else:
            renames[row[1]] = row[2]

    text = open(options.netlist).read()
    statements = text.split(";")
    header_end = next(k for k, statement in enumerate(statements) if "module" in statement)
    touched = set()
    instance = re.compile(r"^(\s*)(\S+)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)

    # Instances whose pins change are written out again whole
    for k, statement in enumerate(statements):
        found = instance.match(statement)
        if not found or found.group(2) in ("module", "input", "output", "wire", "assign"):
            continue
        name = odb_name(found.group(3))
        if name not in pins and name not in renames:
            continue
        # An escaped name loses its closing space in the match, and needs it back
        connections = {pin: net + " " if net.startswith("\\") else net
                       for pin, net in PIN_PATTERN.findall(found.group(4))}
        for pin, net in pins.get(name, {}).items():
            if net is None:
                connections.pop(pin, None)
            else:
                connections[pin] = verilog_name(net)
        new_name = verilog_name(renames.get(name, name))
        body = ",\n    ".join(f".{pin}({net})" for pin, net in connections.items())
        statements[k] = f"{found.group(1)}{found.group(2)} {new_name} ({body})"
        touched.add(name)

    missing = (set(pins) | set(renames)) - touched
    if missing:
        sys.exit(f"patch_netlist: {len(missing)} instances not found, such as {sorted(missing)[0]}")

    statements[header_end + 1:header_end + 1] = [f"\n wire {verilog_name(net)}" for net in created]
    with open(options.output, "w") as channel:
        channel.write(";".join(statements))
    print(f"patch_netlist: {options.output} written, {len(touched)} instances changed, "
          f"{len(created)} nets created, {len(renames)} renamed")


if __name__ == "__main__":
    main()
