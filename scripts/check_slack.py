#!/usr/bin/env python3
# ===========================================================================
# check_slack.py  final slack against the pending list
# ===========================================================================

import argparse
import re
import sys

# The four lines that final_timing.tcl writes, in this order
FIELDS = [
    ("worst slack max", "setup_wns_ps"),
    ("tns max",         "setup_tns_ps"),
    ("worst slack min", "hold_wns_ps"),
    ("tns min",         "hold_tns_ps"),
]

# A miss passes only while the pending list names it under this key
PENDING_KEYS = {
    "setup": "mws_top:slack:setup",
    "hold":  "mws_top:slack:hold",
}


def read_slack(path):
    figures = {}
    with open(path) as report:
        lines = [line.strip() for line in report if line.strip()]
    if len(lines) != len(FIELDS):
        sys.exit(f"Error: {path} has {len(lines)} lines, {len(FIELDS)} expected")
    for line, (label, name) in zip(lines, FIELDS):
        match = re.fullmatch(re.escape(label) + r"\s+(-?[0-9]+(?:\.[0-9]+)?)", line)
        if not match:
            sys.exit(f"Error: unparsed line in {path}: '{line}'")
        figures[name] = float(match.group(1))
    return figures


def pending_keys(path):
    keys = []
    with open(path) as pending:
        for line in pending:
            if line.strip() and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    figures = read_slack(args.report)
    for name, value in figures.items():
        print(f"FIGURE {name} {value:.1f}")

    keys = pending_keys(args.pending)
    failed = False
    for side, figure in (("setup", "setup_wns_ps"), ("hold", "hold_wns_ps")):
        if figures[figure] >= 0.0:
            continue
        listed = [key for key in keys if key.startswith(PENDING_KEYS[side])]
        if listed:
            print(f"slack: {side} misses by {-figures[figure]:.1f} ps, listed as {listed[0]}")
        else:
            print(f"Error: {side} misses by {-figures[figure]:.1f} ps and no pending row lists it")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
