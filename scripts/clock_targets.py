#!/usr/bin/env python3
# ===========================================================================
# clock_targets.py  clock arrival targets of the final layout
# ===========================================================================

import argparse
import re
import sys

# Limits of the Mesh-Warp Seam Stitcher plan, section 13, in ps
CORE_MEAN_SS_MAX = 450.0
CORE_SPREAD_SS_MAX = 51.4
CFG_OFFSET_MAX = 15.0

# A missed target passes only while the pending list names it under its key
KEYS = {"mean": "clock_mean", "spread": "clock_spread", "offset": "clock_cfg_offset"}

LINE = re.compile(
    r"^clock: (\S+)\s+(SS|FF)\s+registers\s+(\d+) pins\s+least\s+(-?[\d.]+)\s+mean\s+(-?[\d.]+)"
    r"\s+greatest\s+(-?[\d.]+)\s+spread\s+(-?[\d.]+) ps$")


def read_report(path):
    figures = {}
    with open(path) as report:
        for text in report:
            if not text.startswith("clock: "):
                continue
            if " SRAMs " in text:
                continue
            found = LINE.match(text.rstrip("\n"))
            if not found:
                sys.exit(f"clock_targets: unread line in {path}: {text.rstrip()}")
            clock, corner = found.group(1), found.group(2)
            figures[(clock, corner)] = {"mean": float(found.group(5)), "spread": float(found.group(7))}
    return figures


def pending_keys(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description="Check the clock arrival targets in a clock report.")
    parser.add_argument("report", help="output of scripts/clock_arrivals.tcl")
    parser.add_argument("--pending", help="pending list whose rows excuse a missed target")
    options = parser.parse_args()
    listed = pending_keys(options.pending) if options.pending else set()

    figures = read_report(options.report)
    needed = [(clock, corner) for clock in ("core_clk", "cfg_clk") for corner in ("SS", "FF")]
    missing = [f"{clock} {corner}" for clock, corner in needed if (clock, corner) not in figures]
    if missing:
        print(f"FAIL  report lacks the register lines of {', '.join(missing)}")
        print("clock_targets: FAIL")
        return 1

    checks = []
    core_ss = figures[("core_clk", "SS")]
    checks.append((f"core_clk mean arrival at SS {core_ss['mean']:.1f} ps, at most {CORE_MEAN_SS_MAX:.1f}",
                   core_ss["mean"] <= CORE_MEAN_SS_MAX, KEYS["mean"]))
    checks.append((f"core_clk spread at SS {core_ss['spread']:.1f} ps, at most {CORE_SPREAD_SS_MAX:.1f}",
                   core_ss["spread"] <= CORE_SPREAD_SS_MAX, KEYS["spread"]))
    for corner in ("SS", "FF"):
        offset = figures[("cfg_clk", corner)]["mean"] - figures[("core_clk", corner)]["mean"]
        checks.append((f"cfg_clk mean arrival at {corner} {offset:+.1f} ps from core_clk's, "
                       f"within {CFG_OFFSET_MAX:.1f}", abs(offset) <= CFG_OFFSET_MAX, KEYS["offset"]))

    failed = 0
    excused = 0
    for text, passed, key in checks:
        if passed:
            print(f"PASS  {text}")
        elif key in listed:
            print(f"MISS  {text}, listed in the pending list as {key}")
            excused += 1
        else:
            print(f"FAIL  {text}")
            failed += 1
    met = len(checks) - failed - excused
    print(f"clock_targets: {'PASS' if failed == 0 else 'FAIL'}, {met} of {len(checks)} targets met, "
          f"{excused} listed misses")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
