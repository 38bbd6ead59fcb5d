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


def main():
    parser = argparse.ArgumentParser(description="Check the clock arrival targets in a clock report.")
    parser.add_argument("report", help="output of scripts/clock_arrivals.tcl")
    options = parser.parse_args()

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
                   core_ss["mean"] <= CORE_MEAN_SS_MAX))
    checks.append((f"core_clk spread at SS {core_ss['spread']:.1f} ps, at most {CORE_SPREAD_SS_MAX:.1f}",
                   core_ss["spread"] <= CORE_SPREAD_SS_MAX))
    for corner in ("SS", "FF"):
        offset = figures[("cfg_clk", corner)]["mean"] - figures[("core_clk", corner)]["mean"]
        checks.append((f"cfg_clk mean arrival at {corner} {offset:+.1f} ps from core_clk's, "
                       f"within {CFG_OFFSET_MAX:.1f}", abs(offset) <= CFG_OFFSET_MAX))

    failed = 0
    for text, passed in checks:
        print(f"{'PASS' if passed else 'FAIL'}  {text}")
        failed += 0 if passed else 1
    print(f"clock_targets: {'PASS' if failed == 0 else 'FAIL'}, {len(checks) - failed} of {len(checks)} targets met")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
