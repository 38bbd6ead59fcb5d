#!/usr/bin/env python3
# ===========================================================================
# handoff_port_arcs.py  port arcs of a timing model against flat timing
# ===========================================================================

import argparse
import bisect
import re
import sys


def group_body(text, start):
    """Text between the brace that opens at or after start and its match."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise ValueError("unbalanced braces")


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?\d+)?", text)]


def read_templates(text):
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)", text):
        body = group_body(text, match.end())
        variables = re.findall(r"variable_\d\s*:\s*(\w+)", body)
        indices = [numbers(found) for found in re.findall(r'index_\d\s*\(\s*"([^"]*)"', body)]
        templates[match.group(1)] = (variables, indices)
    return templates


def read_table(template, body, templates):
    variables, indices = templates.get(template, ([], []))
    own = [numbers(found) for found in re.findall(r'index_\d\s*\(\s*"([^"]*)"', body)]
    if own:
        indices = own
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', body[body.index("values"):])]
    return variables, indices, rows


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    value = min(max(value, axis[0]), axis[-1])
    high = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
    low = high - 1
    return low, high, (value - axis[low]) / (axis[high] - axis[low])


def lookup(table, point):
    variables, indices, rows = table
    if len(indices) == 0:
        return rows[0][0]
    first = interpolate(indices[0], point[variables[0]])
    if len(indices) == 1:
        row = rows[0]
        return row[first[0]] + (row[first[1]] - row[first[0]]) * first[2]
    second = interpolate(indices[1], point[variables[1]])

    def along(row):
        return row[second[0]] + (row[second[1]] - row[second[0]]) * second[2]

    return along(rows[first[0]]) + (along(rows[first[1]]) - along(rows[first[0]])) * first[2]


def pin_arcs(text, templates, name):
    found = re.search(r'pin\("' + re.escape(name) + r'"\)\s*\{', text)
    if not found:
        return None
    body = group_body(text, found.start())
    arcs = []
    for match in re.finditer(r"timing\(\)\s*\{", body):
        timing = group_body(body, match.start())
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
        kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
        tables = {}
        for table in re.finditer(r"(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\((\w*)\)", timing):
            tables[table.group(1)] = read_table(table.group(2), group_body(timing, table.end()), templates)
        arcs.append({
            "related": related.group(1) if related else "",
            "type": kind.group(1) if kind else "",
            "early": "sdf_cond" in timing,
            "tables": tables,
        })
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--load", type=float, required=True, help="output load of the flat timing, fF")
    parser.add_argument("--ports", required=True, help="file of port names, each with its interface")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    text = open(args.model).read()
    templates = read_templates(text)
    interfaces = {}
    for line in open(args.ports):
        if line.strip() and not line.startswith("#"):
            port, label = line.split(None, 1)
            interfaces[port] = label.strip()

    rows = []
    failures = []
    compared = set()
    for line in open(args.flat):
        if line.startswith("#") or not line.strip():
            continue
        port, kind, clock, value, clock_slew, data_slew = line.split()
        compared.add(port)
        arcs = pin_arcs(text, templates, port)
        if arcs is None:
            failures.append(f"{port} is not a pin of the model")
            continue
        if kind in ("setup", "hold"):
            wanted = [arc for arc in arcs if arc["type"] == f"{kind}_rising" and arc["related"] == clock]
            names = ("rise_constraint", "fall_constraint")
            point = {"related_pin_transition": float(clock_slew), "constrained_pin_transition": float(data_slew)}
        else:
            early = kind.endswith("min")
            wanted = [arc for arc in arcs if arc["type"] == "rising_edge" and arc["related"] == clock
                      and arc["early"] == early]
            names = ("cell_rise", "cell_fall")
            point = {"input_net_transition": float(clock_slew), "total_output_net_capacitance": args.load}
        if len(wanted) != 1 or not all(name in wanted[0]["tables"] for name in names):
            failures.append(f"{port}: {len(wanted)} {kind} arcs to {clock} in the model")
            continue
        values = [lookup(wanted[0]["tables"][name], point) for name in names]
        model = min(values) if kind == "clock_to_out_min" else max(values)
        label = interfaces.get(port, "")
        if not label:
            failures.append(f"{port} is not in the list of ports")
        rows.append((port, label, kind.replace("_", " ").replace("clock to out", "clock to output"),
                     model, float(value), model - float(value)))

    for port in sorted(set(interfaces) - compared):
        failures.append(f"{port} has no flat timing")

    heads = ("Port", "Interface", "Arc", "Model (ps)", "Flat (ps)", "Difference (ps)")
    cells = [heads] + [(port, label, kind, f"{model:.1f}", f"{flat:.1f}", f"{diff:+.1f}")
                       for port, label, kind, model, flat, diff in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    with open(args.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    for failure in failures:
        print(f"FAIL port arcs: {failure}")
    print(f"RESULT {'FAIL ' + str(len(failures)) if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
