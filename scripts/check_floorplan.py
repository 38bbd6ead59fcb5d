#!/usr/bin/env python3
# ===========================================================================
# check_floorplan.py  placed layout against floorplan and scan targets
# ===========================================================================

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

UTILIZATION_PCT       = 62.0
# The final layout is held to the specification's 62% within one point,
# cells and macros over the core. The check reads the final layout only: a
# placed one lacks the clock trees and the repair of later stages.
UTILIZATION_TOLERANCE = 1.0
ASPECT                = 5.0
ASPECT_TOLERANCE      = 0.25
KEEPOUT_UM            = 2.0
TOP_LAYER             = "M7"
SCAN_CHAINS           = 16
CHAIN_SPREAD          = 0.10
# Nets searched from a flop's output for the next scan input. Repair buffers
# the long scan wires with inverter pairs inside the functional fanout tree,
# which took more than 16 nets on the placed block.
BUFFER_NETS           = 512

MACROS = {
    "fakeram_256x128": 12,
    "fakeram7_64x256": 5,
    "fakeram_256x64":  2,
}

# Upright only, pins on the west (N) or east (FN) edge
MACRO_ORIENTATIONS = {"N", "FN"}

# Words of DEF routing statements that name neither a layer nor a via
ROUTE_WORDS = {"ROUTED", "FIXED", "COVER", "SHIELD", "NEW", "RECT", "POLYGON", "VIRTUAL",
               "SHAPE", "STYLE", "TAPER", "TAPERRULE", "MASK", "USE", "WEIGHT", "SOURCE",
               "PROPERTY", "NONDEFAULTRULE", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP",
               "SPECIAL", "VOLTAGE", "SUBNET", "SYNTHESIZED", "SIGNAL", "POWER", "GROUND",
               "CLOCK", "TIEOFF", "ANALOG", "SCAN", "RESET", "RING", "PADRING", "BLOCKRING",
               "STRIPE", "FOLLOWPIN", "IOWIRE", "COREWIRE", "BLOCKWIRE", "BLOCKAGEWIRE",
               "FILLWIRE", "FILLWIREOPC", "DRCFILL", "DO", "BY", "STEP", "N", "S", "E", "W",
               "FN", "FS", "FE", "FW", "DIST", "NETLIST", "TEST", "TIMING", "USER"}

# Ports by interface: side, and region of the strip from west to east
INTERFACES = [
    ("s_pix_a_",   "north", "view_a"),
    ("s_pix_b_",   "north", "view_b"),
    ("s_match_",   "north", "solver"),
    ("m_pix_",     "south", "warp"),
    ("s_axil_",    "west",  None),
    ("irq",        "west",  None),
    ("core_clk",   "west",  None),
    ("cfg_clk",    "west",  None),
    ("core_rst_n", "west",  None),
    ("cfg_rst_n",  "west",  None),
    ("scan_",      "west",  None),
]

# Region widths of the floorplan script, in um of a 605.6 um core
REGIONS = [
    ("control", 41.0),
    ("solver",  167.0),
    ("view_a",  161.0),
    ("warp",    75.6),
    ("view_b",  161.0),
]

# ---------------------------------------------------------------------------
# Reading LEF and DEF
# ---------------------------------------------------------------------------


def statements(path):
    """Yield the token list of each ';'-terminated statement, comments removed."""
    tokens = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0]
            if not tokens and line.lstrip().startswith("END "):
                yield line.split()
                continue
            for token in line.split():
                if token == ";":
                    yield tokens
                    tokens = []
                elif token.endswith(";") and not token.startswith("\\"):
                    tokens.append(token[:-1])
                    yield tokens
                    tokens = []
                else:
                    tokens.append(token)
    if tokens:
        yield tokens


class Library:
    def __init__(self):
        self.macros = {}
        self.sites = {}
        self.layers = []
        self.vias = {}

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"#[^\n]*", "", text)
        for name, kind in re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(\w+)", text, re.M):
            if kind in ("ROUTING", "CUT"):
                self.layers.append(name)
        for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*\n(.*?)^END\s+\1", text, re.M | re.S):
            self.vias[name] = set(re.findall(r"LAYER\s+(\S+)\s*;", body))
        for name, body in re.findall(r"^SITE\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            self.sites[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                pins[pin] = (direction.group(1) if direction else "INPUT",
                             use.group(1) if use else "SIGNAL")
            self.macros[name] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "class": kind.group(1).split() if kind else ["CORE"],
                "pins": pins,
            }


class Layout:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = defaultdict(list)
        self.via_layers = {}
        self.shapes = defaultdict(set)
        self.vias = defaultdict(set)
        self.read(path)

    def read(self, path):
        section = None
        for words in statements(path):
            if not words:
                continue
            head = words[0]
            if section is None:
                if head == "UNITS":
                    self.units = float(words[-1])
                elif head == "DIEAREA":
                    points = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                    xs, ys = points[0::2], points[1::2]
                    self.die = (min(xs), min(ys), max(xs), max(ys))
                elif head == "ROW":
                    self.rows.append(words)
                elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS"):
                    section = head
                continue
            if head == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if head != "-":
                continue
            if section == "COMPONENTS":
                self.read_component(words)
            elif section == "PINS":
                self.read_pin(words)
            elif section == "NETS":
                self.read_net(words, special=False)
            elif section == "SPECIALNETS":
                self.read_net(words, special=True)
            elif section == "VIAS":
                self.read_via(words)

    def read_component(self, words):
        entry = {"master": words[2], "status": None, "at": None, "orient": None, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                entry["status"] = word
                entry["at"] = (float(words[index + 2]), float(words[index + 3]))
                entry["orient"] = words[index + 5]
            elif word == "HALO":
                values = words[index + 1:index + 5]
                if values and values[0] == "SOFT":
                    values = words[index + 2:index + 6]
                entry["halo"] = tuple(float(value) for value in values)
        self.components[words[1]] = entry

    def read_pin(self, words):
        entry = {"net": None, "use": "SIGNAL", "direction": "INPUT", "at": None, "layers": set()}
        for index, word in enumerate(words):
            if word == "NET":
                entry["net"] = words[index + 1]
            elif word == "DIRECTION":
                entry["direction"] = words[index + 1]
            elif word == "USE":
                entry["use"] = words[index + 1]
            elif word == "LAYER":
                entry["layers"].add(words[index + 1])
            elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                entry["at"] = (float(words[index + 2]), float(words[index + 3]))
        self.pins[words[1]] = entry

    def read_net(self, words, special):
        name = words[1]
        index = 2
        while index < len(words) and words[index] == "(":
            owner, pin = words[index + 1], words[index + 2]
            if not special:
                self.nets[name].append((owner, pin))
            index += 4
        routing = False
        for position in range(index, len(words)):
            word = words[position]
            if word in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                routing = True
            if not routing:
                continue
            before = words[position - 1]
            if before in ("ROUTED", "FIXED", "COVER", "NEW", "RECT", "POLYGON"):
                self.shapes[word].add(name)
            elif before == "SHIELD" and special:
                continue
            elif re.fullmatch(r"[A-Za-z_][^()*+]*", word) and word not in ROUTE_WORDS:
                self.vias[word].add(name)

    def read_via(self, words):
        layers = set()
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers.update(words[index + 1:index + 4])
            elif word in ("RECT", "POLYGON"):
                layers.add(words[index + 1])
        self.via_layers[words[1]] = layers

    def microns(self, value):
        return value / self.units


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------


def footprint(layout, library, name):
    entry = layout.components[name]
    width, height = library.macros[entry["master"]]["size"]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = (layout.microns(value) for value in entry["at"])
    return (x, y, x + width, y + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def core_box(layout, library):
    boxes = []
    for words in layout.rows:
        site, x, y = words[2], float(words[3]), float(words[4])
        count = int(words[7]) if len(words) > 7 and words[6] == "DO" else 1
        step = float(words[11]) if len(words) > 11 and words[10] == "STEP" else 0.0
        width, height = library.sites[site]
        x, y = layout.microns(x), layout.microns(y)
        boxes.append((x, y, x + layout.microns(step) * (count - 1) + width, y + height))
    if not boxes:
        return None
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------


class Report:
    def __init__(self, pending):
        self.pending = pending
        self.passed = 0
        self.failed = 0
        self.open = 0

    def item(self, key, problems, summary, skipped=None):
        listed = self.pending.pop(key, None)
        if skipped:
            if listed:
                print(f"OPEN  {key}  not checked: {skipped} [open: {listed}]")
                self.open += 1
            else:
                print(f"FAIL  {key}  not checked: {skipped}")
                self.failed += 1
        elif problems:
            state = "OPEN" if listed else "FAIL"
            print(f"{state}  {key}  {summary}")
            for problem in problems[:12]:
                print(f"        {problem}")
            if len(problems) > 12:
                print(f"        and {len(problems) - 12} more")
            if listed:
                print(f"        [open: {listed}]")
                self.open += 1
            else:
                self.failed += 1
        elif listed:
            print(f"FAIL  {key}  {summary}, but signoff/pending still lists it: remove the row")
            self.failed += 1
        else:
            print(f"PASS  {key}  {summary}")
            self.passed += 1


def check_area(layout, library, report):
    core = core_box(layout, library)
    if core is None:
        report.item("floorplan.utilization", ["the layout has no rows"], "no core")
        report.item("floorplan.aspect", ["the layout has no rows"], "no core")
        return None
    width, height = core[2] - core[0], core[3] - core[1]
    cell_area = 0.0
    macro_area = 0.0
    for entry in layout.components.values():
        master = library.macros[entry["master"]]
        area = master["size"][0] * master["size"][1]
        if master["class"][0] == "BLOCK":
            macro_area += area
        elif "SPACER" in master["class"] or entry["master"].startswith("DECAP"):
            continue
        else:
            cell_area += area
    percent = 100.0 * (cell_area + macro_area) / (width * height)
    problems = []
    if abs(percent - UTILIZATION_PCT) > UTILIZATION_TOLERANCE:
        problems.append(f"{percent:.1f}% is outside {UTILIZATION_PCT:g} +- {UTILIZATION_TOLERANCE:g}%")
    report.item("floorplan.utilization", problems,
                f"{percent:.1f}% ({cell_area:.0f} um2 of cells and {macro_area:.0f} um2 of macros "
                f"over a core of {width * height:.0f} um2)")
    ratio = width / height
    problems = []
    if abs(ratio - ASPECT) > ASPECT_TOLERANCE:
        problems.append(f"{ratio:.2f}:1 is outside {ASPECT:g} +- {ASPECT_TOLERANCE:g}")
    report.item("floorplan.aspect", problems, f"core {width:.1f} x {height:.1f} um, {ratio:.2f}:1")
    return core


def check_macros(layout, library, core, report):
    found = defaultdict(list)
    for name, entry in layout.components.items():
        if library.macros[entry["master"]]["class"][0] == "BLOCK":
            found[entry["master"]].append(name)
    problems = []
    for master, count in MACROS.items():
        if len(found[master]) != count:
            problems.append(f"{len(found[master])} {master}, planned {count}")
    for master in found:
        if master not in MACROS:
            problems.append(f"{len(found[master])} {master}, not planned")
    boxes = {}
    for names in found.values():
        for name in names:
            entry = layout.components[name]
            if entry["status"] not in ("PLACED", "FIXED"):
                problems.append(f"{name} is not placed")
                continue
            if entry["orient"] not in MACRO_ORIENTATIONS:
                problems.append(f"{name} is {entry['orient']}, not upright (N or FN)")
            boxes[name] = footprint(layout, library, name)
            box = boxes[name]
            if core and not (box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and
                             box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6):
                problems.append(f"{name} lies outside the core")
    names = sorted(boxes)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            if overlap(boxes[names[first]], boxes[names[second]]):
                problems.append(f"{names[first]} overlaps {names[second]}")
    total = sum(len(names) for names in found.values())
    report.item("floorplan.macros", problems, f"{total} of {sum(MACROS.values())} planned macros found")
    return boxes


def check_keepouts(layout, library, boxes, report):
    zones = {}
    for name, box in boxes.items():
        halo = layout.components[name]["halo"]
        if halo:
            left, bottom, right, top = (max(layout.microns(value), KEEPOUT_UM) for value in halo)
        else:
            left = bottom = right = top = KEEPOUT_UM
        zones[name] = (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)
    problems = []
    for name, entry in layout.components.items():
        if entry["at"] is None or library.macros[entry["master"]]["class"][0] == "BLOCK":
            continue
        box = footprint(layout, library, name)
        for macro, zone in zones.items():
            if overlap(box, zone):
                problems.append(f"{name} ({entry['master']}) lies in the keep-out of {macro}")
    report.item("floorplan.keepouts", problems,
                f"keep-outs of at least {KEEPOUT_UM:g} um around {len(zones)} macros")


def check_pins(layout, core, report):
    die = tuple(layout.microns(value) for value in layout.die)
    scale = (core[2] - core[0]) / sum(width for _, width in REGIONS)
    spans = {}
    start = core[0]
    for region, width in REGIONS:
        spans[region] = (start, start + width * scale)
        start += width * scale
    problems = []
    count = 0
    for name, entry in sorted(layout.pins.items()):
        if entry["use"] in ("POWER", "GROUND"):
            continue
        count += 1
        plan = next((item for item in INTERFACES if name.startswith(item[0])), None)
        if plan is None:
            problems.append(f"{name} belongs to no planned interface")
            continue
        if entry["at"] is None:
            problems.append(f"{name} is not placed")
            continue
        x, y = (layout.microns(value) for value in entry["at"])
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        if side != plan[1]:
            problems.append(f"{name} is on the {side} edge, planned {plan[1]}")
        elif plan[2] and not spans[plan[2]][0] <= x <= spans[plan[2]][1]:
            low, high = spans[plan[2]]
            problems.append(f"{name} at x = {x:.1f} um lies outside the {plan[2]} region ({low:.1f} to {high:.1f} um)")
    report.item("floorplan.pins", problems, f"{count} signal pins against their planned edges and regions")


def check_layers(layout, library, flow, report):
    if TOP_LAYER not in library.layers:
        report.item("floorplan.layers", [f"the technology LEF has no layer {TOP_LAYER}"], "no layer order")
        return
    above = set(library.layers[library.layers.index(TOP_LAYER) + 1:])
    via_above = {name for name, layers in library.vias.items() if layers & above}
    via_above |= {name for name, layers in layout.via_layers.items() if layers & above}
    problems = []
    for layer, nets in sorted(layout.shapes.items()):
        if layer in above:
            problems.append(f"{layer} shapes on {', '.join(sorted(nets)[:4])}")
    for via, nets in sorted(layout.vias.items()):
        if via in via_above:
            problems.append(f"via {via} on {', '.join(sorted(nets)[:4])}")
    for name, entry in layout.pins.items():
        for layer in entry["layers"] & above:
            problems.append(f"pin {name} on {layer}")

    # Flow settings
    scripts = sorted(glob.glob(os.path.join(flow, "*.tcl")))
    if not scripts:
        problems.append(f"no flow script in {flow}/ to read the layer settings from")
    routing_layers = 0
    for script in scripts:
        for number, line in enumerate(open(script), 1):
            line = line.split("#", 1)[0]
            for layer in re.findall(r"\b(M\d+|V\d+|Pad)\b", line):
                if layer in above:
                    problems.append(f"{script}:{number} names {layer}")
            if "set_routing_layers" in line:
                routing_layers += 1
                for top in re.findall(r"-(?:signal|clock)\s+\S+?-(\S+)", line):
                    if top in above:
                        problems.append(f"{script}:{number} routes up to {top}")
    if scripts and not routing_layers:
        problems.append("no flow script runs set_routing_layers, so the router may take every layer")
    report.item("floorplan.layers", list(dict.fromkeys(problems)),
                f"shapes, pins and {len(scripts)} flow scripts against a top layer of {TOP_LAYER}")


# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------


def check_chains(layout, library, report):
    net_of = {}
    drivers = {}
    for net, connections in layout.nets.items():
        for owner, pin in connections:
            net_of[(owner, pin)] = net
            if owner == "PIN":
                if layout.pins.get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
                continue
            master = library.macros[layout.components[owner]["master"]]
            if master["pins"].get(pin, ("INPUT",))[0] == "OUTPUT":
                drivers[net] = (owner, pin)

    def master_of(owner):
        return layout.components[owner]["master"]

    def signal_pins(owner, direction):
        pins = library.macros[master_of(owner)]["pins"]
        return [pin for pin, (way, use) in pins.items() if way == direction and use == "SIGNAL"]

    def is_buffer(owner):
        name = master_of(owner)
        return name.startswith(("BUF", "INV", "HB", "CKINV", "CKBUF")) and len(signal_pins(owner, "INPUT")) == 1

    def output_net(owner):
        for pin in signal_pins(owner, "OUTPUT"):
            if (owner, pin) in net_of:
                return net_of[(owner, pin)]
        return None

    clock_roots = {}

    def clock_root(net, depth=0):
        if net in clock_roots:
            return clock_roots[net]
        root = None
        driver = drivers.get(net)
        if driver and depth < 64:
            owner, pin = driver
            if owner == "PIN":
                root = pin
            elif master_of(owner).startswith("ICG"):
                root = clock_root(net_of.get((owner, "CLK")), depth + 1)
            elif is_buffer(owner):
                root = clock_root(net_of.get((owner, signal_pins(owner, "INPUT")[0])), depth + 1)
        clock_roots[net] = root
        return root

    def next_stops(net):
        """Scan inputs, latch inputs and scan_out ports reached from net through buffers."""
        stops = []
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for owner, pin in layout.nets.get(current, []):
                if owner == "PIN":
                    if pin.startswith("scan_out"):
                        stops.append(("out", pin))
                    continue
                if drivers.get(current) == (owner, pin):
                    continue
                master = master_of(owner)
                if master.startswith("SDF") and pin == "SI":
                    stops.append(("flop", owner))
                elif master.startswith(("DLL", "DHL")) and pin == "D":
                    stops.append(("latch", owner))
                elif is_buffer(owner) and len(seen) < BUFFER_NETS:
                    frontier.append(output_net(owner))
                elif owner.startswith("scan_out_gate") and pin == "A":
                    # the AND gate with scan_mode ahead of each scan output
                    frontier.append(output_net(owner))
        return stops

    scan_flops = {name for name, entry in layout.components.items() if entry["master"].startswith("SDF")}
    scan_inputs = sorted((name for name in layout.pins if name.startswith("scan_in")),
                         key=lambda name: int(re.sub(r"\D", "", name) or 0))
    if not any(next_stops(layout.pins[name]["net"]) for name in scan_inputs if layout.pins[name]["net"]):
        report.item("floorplan.chains", [], "", skipped="no scan chain is stitched yet")
        return

    problems = []
    lengths = {}
    chained = set()
    for port in scan_inputs:
        net = layout.pins[port]["net"]
        length = 0
        previous_clock = None
        latch_between = False
        end = None
        last = None
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                where = last or port
                problems.append(f"{port}: the chain {'stops' if not stops else 'branches'} after {where}")
                break
            kind, name = stops[0]
            if kind == "out":
                end = name
                break
            if name in chained:
                problems.append(f"{port}: {name} already stands in a chain")
                break
            chained.add(name)
            if kind == "latch":
                latch_between = True
            else:
                clock = clock_root(net_of.get((name, "CLK")))
                if previous_clock and clock != previous_clock and not latch_between:
                    problems.append(f"{port}: {name} changes clock from {previous_clock} to {clock} without a lockup latch")
                previous_clock = clock
                latch_between = False
                length += 1
                last = name
            net = output_net(name)
        if end is None:
            continue
        if end.replace("scan_out", "") != port.replace("scan_in", ""):
            problems.append(f"{port} ends at {end}")
        if last and "sync_stage1" in last:
            problems.append(f"{port} ends on the synchronizer stage {last}")
        lengths[port] = length
    if len(scan_inputs) != SCAN_CHAINS:
        problems.append(f"{len(scan_inputs)} scan inputs, planned {SCAN_CHAINS}")
    missing = scan_flops - chained
    if missing:
        problems.append(f"{len(missing)} scan flops stand in no chain, such as {sorted(missing)[0]}")
    if lengths:
        mean = sum(lengths.values()) / len(lengths)
        for port, length in sorted(lengths.items()):
            if abs(length - mean) > CHAIN_SPREAD * mean + 1:
                problems.append(f"{port} holds {length} flops against a mean of {mean:.0f}")
    shortest = min(lengths.values()) if lengths else 0
    longest = max(lengths.values()) if lengths else 0
    report.item("floorplan.chains", problems,
                f"{len(lengths)} chains of {shortest} to {longest} flops, {len(chained)} cells in all")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------


def read_pending(path):
    rows = {}
    if not os.path.exists(path):
        return rows
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition("  ")
        if key.startswith("floorplan."):
            rows[key] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow settings to the floorplan.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="*", help="LEF files (default: the ASAP7 platform's)")
    parser.add_argument("--flow", default="flow", help="folder of the flow's Tcl scripts")
    parser.add_argument("--pending", default="signoff/pending")
    options = parser.parse_args()

    lefs = options.lef
    if not lefs:
        if "FLOW_HOME" not in os.environ:
            sys.exit("check_floorplan: FLOW_HOME is not set, so the platform's LEF files can't be found")
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        lefs = sorted(glob.glob(os.path.join(platform, "*.lef")))
    if not lefs:
        sys.exit("check_floorplan: no LEF file to read")
    if not os.path.exists(options.def_file):
        sys.exit(f"check_floorplan: {options.def_file} does not exist")

    library = Library()
    for lef in sorted(lefs, key=lambda path: "tech" not in path):
        library.read(lef)
    layout = Layout(options.def_file)
    unknown = sorted({entry["master"] for entry in layout.components.values()} - set(library.macros))
    if unknown:
        sys.exit(f"check_floorplan: no LEF for {', '.join(unknown[:5])}")
    if layout.die is None:
        sys.exit(f"check_floorplan: {options.def_file} has no DIEAREA")

    print(f"check_floorplan: {options.def_file}, {len(layout.components)} components, {len(layout.pins)} pins")
    report = Report(read_pending(options.pending))
    core = check_area(layout, library, report)
    boxes = check_macros(layout, library, core, report)
    check_keepouts(layout, library, boxes, report)
    if core:
        check_pins(layout, core, report)
    check_layers(layout, library, options.flow, report)
    check_chains(layout, library, report)
    for key, reason in report.pending.items():
        print(f"FAIL  {key}  listed in signoff/pending, but no such item exists")
        report.failed += 1

    print(f"floorplan: {report.passed} passed, {report.failed} failed, {report.open} skipped")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
