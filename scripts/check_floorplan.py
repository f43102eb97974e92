#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import gzip
import os
import re
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
PIN_LAYERS = ["M4", "M5", "M6", "M7"]
START_UTILIZATION = 53.0
START_TOLERANCE = 2.0
PLACED_UTILIZATION_MAX = 70.0
BALANCE = 0.01


def read_config(path):
    """Settings of flow/config.mk, with $(FLOW_HOME) taken from the environment."""
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            value = match.group(2).replace("$(FLOW_HOME)", os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
            settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_netlist_masters(path):
    """Instance count of each cell in a flat Verilog netlist."""
    counts = defaultdict(int)
    for master in re.findall(r"^\s*([A-Za-z]\w*)\s+(?:\\\S+|\w+)\s*\(", open(path).read(), re.M):
        if master not in ("module", "input", "output", "wire", "inout", "assign"):
            counts[master] += 1
    return counts


class Def:
    def __init__(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+(.*?);", text).group(1)
        self.die = [(int(x) / self.units, int(y) / self.units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
        if len(self.die) == 2:
            (x1, y1), (x2, y2) = self.die
            self.die = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]

        self.components = {}
        section = self.section(text, "COMPONENTS")
        component = re.compile(r"-\s+(\S+)\s+(\S+)(.*?);", re.S)
        for name, master, rest in component.findall(section):
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            if place:
                status, x, y, orient = place.groups()
                self.components[name] = (master, int(x) / self.units, int(y) / self.units, orient, status)
            else:
                self.components[name] = (master, None, None, None, "UNPLACED")

        self.pins = {}
        section = self.section(text, "PINS")
        for block in section.split(";"):
            name = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", block)
            if not name:
                continue
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
            special = "+ SPECIAL" in block or "USE POWER" in block or "USE GROUND" in block
            if layer and place:
                x = (int(place.group(1)) + (int(layer.group(2)) + int(layer.group(4))) / 2) / self.units
                y = (int(place.group(2)) + (int(layer.group(3)) + int(layer.group(5))) / 2) / self.units
                self.pins[name.group(1)] = (layer.group(1), x, y, special)
            else:
                self.pins[name.group(1)] = (None, None, None, special)

        self.nets = {}
        self.wire_layers = defaultdict(set)
        self.wire_segments = []
        section = self.section(text, "NETS")
        for block in section.split(";"):
            name = re.match(r"\s*-\s+(\S+)", block)
            if not name:
                continue
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+", 1)[0])
            self.nets[name.group(1)] = connections
            for layer, path in re.findall(r"(?:ROUTED|NEW)\s+(\w+)([^+]*?)(?=NEW|\+|$)", block, re.S):
                self.wire_layers[layer].add(name.group(1))
                previous = None
                for x, y in re.findall(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)", path):
                    x = previous[0] if x == "*" else int(x) / self.units
                    y = previous[1] if y == "*" else int(y) / self.units
                    if previous:
                        self.wire_segments.append((min(previous[0], x), min(previous[1], y),
                                                   max(previous[0], x), max(previous[1], y)))
                    previous = (x, y)

        self.special_shapes = []
        section = self.section(text, "SPECIALNETS")
        for block in section.split(";"):
            for layer, width, x1, y1, x2, y2 in re.findall(
                    r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)[^()]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)", block):
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                half = int(width) / 2
                xs = sorted((int(x1), int(x2)))
                ys = sorted((int(y1), int(y2)))
                if xs[0] == xs[1]:
                    box = (xs[0] - half, ys[0], xs[1] + half, ys[1])
                else:
                    box = (xs[0], ys[0] - half, xs[1], ys[1] + half)
                self.special_shapes.append((layer, tuple(v / self.units for v in box)))

        self.rows = []
        for x, y, count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
            self.rows.append((int(x) / self.units, int(y) / self.units, (int(x) + int(count) * int(step)) / self.units))

    @staticmethod
    def section(text, name):
        match = re.search(r"^" + name + r"\s+\d+\s*;(.*?)^END\s+" + name, text, re.M | re.S)
        return match.group(1) if match else ""


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def polygon_area(points):
    return abs(sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))) / 2


def box_of(component, sizes):
    master, x, y, orient, _ = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


class Checker:
    def __init__(self):
        self.failures = 0

    def result(self, name, ok, text):
        print(f"{'pass' if ok else 'FAIL'}  {name}: {text}")
        if not ok:
            self.failures += 1


def chains(design):
    """Scan chains traced from scan_in[k] through SI and QN, lockup latches (D, Q), and the buffers and
    inverters that repair put on the way, to scan_out[k]."""
    loads = defaultdict(list)
    outputs = {}
    pin_net = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                pin_net[pin] = net
            elif pin in ("QN", "Q", "Y"):
                outputs[inst] = net
            else:
                loads[net].append((inst, pin))
    net_pins = defaultdict(list)
    for port, net in pin_net.items():
        net_pins[net].append(port)

    def successors(net):
        """Scan inputs and scan_out ports reached from a net through buffers and inverters."""
        found, ports, stack, seen = [], [], [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            ports += [p for p in net_pins.get(current, []) if p.startswith("scan_out")]
            for inst, pin in loads.get(current, []):
                master = design.components[inst][0]
                if (pin == "SI" and master.startswith("SDFH")) or (pin == "D" and master.startswith("DLL")):
                    found.append(inst)
                elif pin == "A" and master.startswith(("BUF", "INV", "CKINV", "HB")) and inst in outputs:
                    stack.append(outputs[inst])
        return found, ports

    found = {}
    for port, net in sorted(pin_net.items()):
        match = re.fullmatch(r"scan_in\[(\d+)\]", port)
        if not match:
            continue
        order, seen, end = [], set(), []
        while True:
            step, ports = successors(net)
            if len(step) != 1 or step[0] in seen:
                end = ports if not step else []
                break
            seen.add(step[0])
            order.append(step[0])
            net = outputs.get(step[0])
            if net is None:
                break
        found[int(match.group(1))] = (order, end)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--config", default=os.path.join(ROOT, "flow", "config.mk"))
    parser.add_argument("--netlist", help="synthesized netlist, for the starting utilization")
    parser.add_argument("--stage", choices=("floorplan", "place"), default="place",
                        help="a floorplan DEF is unplaced and has no chains yet")
    args = parser.parse_args()

    try:
        settings = read_config(args.config)
        for name, value in settings.items():
            os.environ.setdefault(name, value)
        from floorplan import Floorplan, MACROS
        from pins import base_name
        plan = Floorplan()
        lefs = os.environ.get("LEF_FILES", "").split()
        if not lefs:
            lef_dir = os.path.join(settings["PLATFORM_DIR"], "lef")
            lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{f}_1x_220121a.lef") for f in settings["VT_FLAVOURS"].split()]
            lefs += [os.path.join(lef_dir, f"{m}.lef") for m in MACROS]
        sizes = read_lef_sizes(lefs)
        design = Def(args.def_file)
        start = read_netlist_masters(args.netlist) if args.netlist else None
    except (OSError, KeyError, AttributeError) as error:
        print(f"FAIL  inputs: {error}")
        return 2

    check = Checker()
    missing = sorted({c[0] for c in design.components.values() if c[0] not in sizes})
    if missing:
        print(f"FAIL  inputs: no LEF size for {' '.join(missing[:5])}")
        return 2

    # outline
    expected = plan.die_polygon()
    same = sorted(design.die) == sorted((round(x, 3), round(y, 3)) for x, y in expected)
    check.result("outline", same, f"die {design.die} against the L {expected}")

    # utilization over the L's core
    core = polygon_area(plan.core_polygon())
    placed = [c for c in design.components.values() if c[4] != "UNPLACED"]
    unplaced = [n for n, c in design.components.items() if c[4] == "UNPLACED"]
    if args.stage == "place":
        check.result("placed", not unplaced, f"{len(unplaced)} instances unplaced")

    if start is not None:
        unknown = sorted(set(start) - set(sizes))
        area = sum(sizes[m][0] * sizes[m][1] * n for m, n in start.items() if m in sizes)
        value = 100 * area / core
        ok = abs(value - START_UTILIZATION) <= START_TOLERANCE and not unknown
        check.result("start utilization", ok, f"{value:.1f}% of the L's core ({core:.0f} um2) for the synthesized "
                     f"netlist, target {START_UTILIZATION:g} +/- {START_TOLERANCE:g}; unknown cells {unknown[:3]}")
    value = 100 * sum(sizes[c[0]][0] * sizes[c[0]][1] for c in design.components.values()) / core
    check.result("placed utilization", value <= PLACED_UTILIZATION_MAX,
                 f"{value:.1f}% of the L's core after placement, at most {PLACED_UTILIZATION_MAX:g}")

    # the notch holds nothing of the block
    notch = plan.notch()
    inside = [n for n, c in design.components.items() if c[4] != "UNPLACED" and overlaps(box_of(c, sizes), notch)]
    shapes = [s for s in design.special_shapes if overlaps(s[1], notch)]
    rows = [r for r in design.rows if r[1] + 0.27 > notch[1] and r[2] > notch[0]]
    pins = [p for p, (layer, x, y, _) in design.pins.items() if x is not None and notch[0] < x < notch[2] and notch[1] < y < notch[3]]
    wires = [w for w in design.wire_segments if w[0] < notch[2] and notch[0] < w[2] and w[1] < notch[3] and notch[1] < w[3]]
    check.result("empty notch", not (inside or shapes or rows or pins or wires),
                 f"{len(inside)} instances, {len(shapes)} supply shapes, {len(rows)} rows, {len(pins)} pins, "
                 f"{len(wires)} signal wires in the notch")

    # macros: R0 or MY, on the grid, inside the core, apart from each other, and cells kept out of their halos
    macros = {n: c for n, c in design.components.items() if c[0] in MACROS}
    bad_orient = [n for n, c in macros.items() if c[3] not in ("N", "FN")]
    check.result("macro orientation", not bad_orient and len(macros) == 16,
                 f"{len(macros)} macros, {len(bad_orient)} not R0 or MY {bad_orient[:3]}")
    grid_x, grid_y = float(settings["MACRO_GRID_X"]), float(settings["MACRO_GRID_Y"])
    off_grid = [n for n, c in macros.items()
                if abs(c[1] / grid_x - round(c[1] / grid_x)) > 1e-6 or abs(c[2] / grid_y - round(c[2] / grid_y)) > 1e-6]
    check.result("macro grid", not off_grid, f"{len(off_grid)} macros off the {grid_x} x {grid_y} um grid {off_grid[:3]}")
    boxes = {n: box_of(c, sizes) for n, c in macros.items()}
    clash = [(a, b) for a in boxes for b in boxes if a < b and overlaps(boxes[a], boxes[b])]
    outside = [n for n, b in boxes.items() if overlaps(b, notch) or b[0] < plan.margin or b[1] < plan.margin
               or b[2] > plan.width - plan.margin]
    check.result("macro overlap", not clash and not outside, f"{len(clash)} overlapping pairs, {len(outside)} outside the core")
    halo = float(settings["MACRO_HALO"]) - 0.01
    intruders = []
    for name, component in design.components.items():
        if component[0] in MACROS or component[4] == "UNPLACED":
            continue
        box = box_of(component, sizes)
        for macro_box in boxes.values():
            grown = (macro_box[0] - halo, macro_box[1] - halo, macro_box[2] + halo, macro_box[3] + halo)
            if overlaps(box, grown):
                intruders.append(name)
                break
    check.result("macro keep-out", not intruders, f"{len(intruders)} cells within {halo + 0.01:g} um of a macro {intruders[:3]}")

    # pins on their planned edges and layers
    wrong = []
    tolerance = float(settings.get("PIN_LENGTH", "0.5"))
    for segment, kind, fixed, low, high, patterns in plan.pin_segments():
        low, high = sorted((low, high))
        for port, (layer, x, y, special) in design.pins.items():
            if special or not any(fnmatch.fnmatchcase(base_name(port), p) for p in patterns):
                continue
            along, across = (y, x) if kind == "vertical" else (x, y)
            if layer not in PIN_LAYERS or along is None or abs(across - fixed) > tolerance or not low <= along <= high:
                wrong.append(f"{port}@{segment}")
    signal_pins = [p for p, v in design.pins.items() if not v[3]]
    check.result("pin sides", not wrong, f"{len(signal_pins)} signal pins, {len(wrong)} off their edge or layer {wrong[:3]}")

    # signals on M1 to M7
    top = settings.get("MAX_ROUTING_LAYER")
    high = sorted(layer for layer in design.wire_layers if layer not in SIGNAL_LAYERS)
    check.result("routing layers", top in SIGNAL_LAYERS and not high,
                 f"MAX_ROUTING_LAYER {top}, signal wires above M7 on {high or 'no layer'}")

    # scan chains
    if args.stage == "floorplan":
        print("skip  scan chains: the floorplan comes before stitching")
    else:
        expected_chains = int(settings["SCAN_CHAINS"])
        traced = chains(design)
        lengths = {k: sum(1 for i in order if design.components[i][0].startswith("SDFH")) for k, (order, _) in traced.items()}
        ends = [k for k, (_, end) in traced.items() if end != [f"scan_out[{k}]"]]
        flops = sum(1 for c in design.components.values() if c[0].startswith("SDFH"))
        check.result("scan chain count", len(traced) == expected_chains and not ends and sum(lengths.values()) == flops,
                     f"{len(traced)} chains of {expected_chains}, {len(ends)} not ending on their scan_out, "
                     f"{sum(lengths.values())} of {flops} scan flops in chains")
        if lengths:
            longest, shortest = max(lengths.values()), min(lengths.values())
            check.result("scan balance", longest and (longest - shortest) <= BALANCE * longest,
                         f"lengths {shortest} to {longest}, within {BALANCE:.0%} of the longest")
            first_stage = [k for k, (order, _) in traced.items() if order and "stage1" in order[-1]]
            check.result("scan chain ends", not first_stage, f"{len(first_stage)} chains end on a synchronizer's first stage")

    print(f"{check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
