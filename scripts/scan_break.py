#!/usr/bin/env python3
# ===========================================================================
# scan_break.py  netlist copy with one scan connection swapped
# ===========================================================================

import argparse
import re
import sys

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_]*")


def verilog_name(name):
    """Instance name as write_verilog prints it, from its database form."""
    plain = name.replace("\\", "")
    if SIMPLE_NAME.fullmatch(plain):
        return plain
    return "\\" + plain + " "


def chain_flops(path, chain):
    flops = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if int(words[0]) == chain and words[4].startswith("SDF"):
            flops.append(words[2])
    return flops


def main():
    parser = argparse.ArgumentParser(description="Swap the SI nets of two flops of one chain.")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--first", type=int, default=100, help="position of the first flop in its chain")
    parser.add_argument("--second", type=int, default=200, help="position of the second flop")
    options = parser.parse_args()

    flops = chain_flops(options.chains, options.chain)
    if len(flops) <= max(options.first, options.second):
        sys.exit(f"scan_break: chain {options.chain} holds only {len(flops)} flops")
    names = [verilog_name(flops[options.first]), verilog_name(flops[options.second])]

    text = open(options.netlist).read()
    found = []
    for name in names:
        start = text.find(" " + name + " (")
        if start < 0:
            start = text.find(" " + name + "(")
        if start < 0:
            sys.exit(f"scan_break: {name.strip()} is not in {options.netlist}")
        end = text.find(");", start)
        pin = re.compile(r"\.SI\(([^()]*)\)").search(text, start, end)
        if pin is None:
            sys.exit(f"scan_break: {name.strip()} has no SI connection")
        found.append(pin)

    # Replace the later match first, so that the earlier offsets stay valid
    first, second = sorted(found, key=lambda match: match.start())
    text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
            + first.group(1) + text[second.end(1):])
    with open(options.output, "w") as handle:
        handle.write(text)
    print(f"scan_break: swapped the SI nets of {names[0].strip()} and {names[1].strip()} "
          f"in chain {options.chain}")


if __name__ == "__main__":
    main()
