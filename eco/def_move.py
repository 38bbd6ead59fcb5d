#!/usr/bin/env python3
# ===========================================================================
# def_move.py  copy of a DEF with two base cells shifted
# ===========================================================================

import argparse
import re
import sys

PLACED = re.compile(r"^(\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \).*)$")
ROW_STEP = re.compile(r"^ROW .* STEP (\d+) ")


def main():
    parser = argparse.ArgumentParser(description="Shift the first filler and the first logic cell by one site.")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    step = None
    moved = {}
    in_components = False
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            if step is None:
                found = ROW_STEP.match(line)
                if found:
                    step = int(found.group(1))
            if line.startswith("COMPONENTS "):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components and len(moved) < 2:
                found = PLACED.match(line.rstrip("\n"))
                if found:
                    head, name, master, x, y, tail = found.groups()
                    if master.startswith("FILLER"):
                        kind = "filler"
                    elif master.startswith(("TAPCELL", "fakeram")):
                        kind = None
                    else:
                        kind = "logic"
                    if kind and kind not in moved:
                        moved[kind] = name
                        line = f"{head}{int(x) + step} {y}{tail}\n"
                        print(f"moved {kind} {name} ({master}) by {step} DEF units in x")
            target.write(line)

    if step is None or len(moved) != 2:
        sys.exit("no row step, or no filler and logic cell found")


if __name__ == "__main__":
    main()
