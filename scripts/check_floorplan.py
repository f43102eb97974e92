#!/usr/bin/env python3
"""Holds a placed or routed DEF and the flow's settings to the floorplan, scan and spare-array targets."""

import argparse
import fnmatch
import gzip
import os
import re
import sys
from collections import Counter, defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
PIN_LAYERS = ["M4", "M5", "M6", "M7"]
START_UTILIZATION = 53.0
START_TOLERANCE = 2.0
PLACED_UTILIZATION_MAX = 70.0
BALANCE = 0.01

# spare array: kind, master, count in a full group, in a light group, and added in the hclk region
SPARE_KINDS = {
    "inv": ("INVx2_ASAP7_75t_R", 2, 2, 0),
    "buf": ("BUFx2_ASAP7_75t_R", 1, 0, 0),
    "nand2": ("NAND2x1_ASAP7_75t_R", 2, 2, 0),
    "nor2": ("NOR2x1_ASAP7_75t_R", 2, 2, 0),
    "aoi21": ("AOI21x1_ASAP7_75t_R", 1, 1, 0),
    "oai21": ("OAI21x1_ASAP7_75t_R", 1, 1, 0),
    "ao22": ("AO22x1_ASAP7_75t_R", 1, 1, 0),
    "xor2": ("XOR2x1_ASAP7_75t_R", 1, 0, 0),
    "dff": ("DFFHQNx1_ASAP7_75t_R", 2, 0, 0),
    "dffh": ("DFFHQNx1_ASAP7_75t_R", 0, 0, 2),
    "tiehi": ("TIEHIx1_ASAP7_75t_R", 1, 0, 0),
}
SPARE_TIE = "TIELOx1_ASAP7_75t_R"
SPARE_LOADS_PER_TIE = 32
SPARE_CLOCKS = {"dff": "core_clk", "dffh": "hclk"}
SPARE_NAME = re.compile(r"spare_g(\d+)_([a-z0-9]+)_(\d+)")
SPARE_TIE_NET = re.compile(r"spare_g(\d+)_low_(\d+)")


def read_config(path):
    """Settings of flow/config.mk, with $(FLOW_HOME) taken from the environment."""
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            value = match.group(2).replace("$(FLOW_HOME)", os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
            settings[match.group(1)] = value
    return settings


def read_lef(paths):
    """Size of each cell and macro, and the direction and use of each of its pins."""
    sizes = {}
    pins = defaultdict(dict)
    for path in paths:
        name = pin = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name, pin = match.group(1), None
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
            match = re.match(r"\s*PIN\s+(\S+)", line)
            if match and name:
                pin = match.group(1)
                pins[name][pin] = ["INPUT", "SIGNAL"]
            match = re.match(r"\s*(DIRECTION|USE)\s+(\w+)", line)
            if match and name and pin:
                pins[name][pin][0 if match.group(1) == "DIRECTION" else 1] = match.group(2)
            match = re.match(r"\s*END\s+(\S+)", line)
            if match and match.group(1) == pin:
                pin = None
    return sizes, pins


def read_netlist_masters(path):
    """Instance count of each cell in a flat Verilog netlist."""
    counts = defaultdict(int)
    for master in re.findall(r"^\s*([A-Za-z]\w*)\s+(?:\\\S+|\w+)\s*\(", open(path).read(), re.M):
        if master not in ("module", "input", "output", "wire", "inout", "assign"):
            counts[master] += 1
    return counts


class Def:
    def __init__(self, path, wires=True):
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        self.problems = []
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+(.*?);", text).group(1)
        self.die = [(int(x) / self.units, int(y) / self.units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
        if len(self.die) == 2:
            (x1, y1), (x2, y2) = self.die
            self.die = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]

        self.components = {}
        section = self.section(text, "COMPONENTS", True)
        component = re.compile(r"-\s+(\S+)\s+(\S+)(.*?);", re.S)
        entries = component.findall(section)
        self.count_entries("COMPONENTS", section, entries)
        for name, master, rest in entries:
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            if place:
                status, x, y, orient = place.groups()
                self.components[name] = (master, int(x) / self.units, int(y) / self.units, orient, status)
            else:
                self.components[name] = (master, None, None, None, "UNPLACED")
                if re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\b", rest):
                    self.problems.append(f"placement of {name} not read")

        self.pins = {}
        section = self.section(text, "PINS", True)
        self.count_entries("PINS", section, [b for b in section.split(";") if re.search(r"-\s+\S+\s+\+\s+NET\s", b)])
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
        section = self.section(text, "NETS", True)
        blocks = section.split(";")
        self.count_entries("NETS", section, [b for b in blocks if re.match(r"\s*-\s+\S+", b)])
        for block in blocks:
            name = re.match(r"\s*-\s+(\S+)", block)
            if not name:
                continue
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+", 1)[0])
            self.nets[name.group(1)] = connections
            unknown = [inst for inst, _ in connections if inst != "PIN" and inst not in self.components]
            if unknown:
                self.problems.append(f"net {name.group(1)} joins {unknown[0]}, which is not a component")
            if not wires:
                continue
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
            self.rows.append((int(x) / self.units, int(y) / self.units, (int(x) + int(count) * int(step)) / self.units,
                              int(step) / self.units))
        written = len(re.findall(r"^\s*ROW\s", text, re.M))
        if written != len(self.rows):
            self.problems.append(f"{written - len(self.rows)} of {written} ROW lines not read")

        # placement blockages: their sites hold no cell, so no spare group has to reach them
        self.blockages = []
        section = self.section(text, "BLOCKAGES")
        for entry in re.findall(r"^\s*-\s+PLACEMENT\b[^;]*;", section, re.M):
            for x1, y1, x2, y2 in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                self.blockages.append(tuple(int(v) / self.units for v in (x1, y1, x2, y2)))
        placement_entries = len(re.findall(r"^\s*-\s+PLACEMENT\b", section, re.M))
        if placement_entries and not self.blockages:
            self.problems.append(f"{placement_entries} placement blockages not read")

    def section(self, text, name, required=False):
        match = re.search(r"^" + name + r"\s+\d+\s*;(.*?)^END\s+" + name, text, re.M | re.S)
        if not match and required:
            self.problems.append(f"no {name} section")
        return match.group(1) if match else ""

    def count_entries(self, name, section, entries):
        written = len(re.findall(r"^\s*-\s", section, re.M))
        if written != len(entries):
            self.problems.append(f"{written - len(entries)} of {written} {name} entries not read")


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


def signal_inputs(pins, master):
    return sorted(p for p, (direction, use) in pins.get(master, {}).items()
                  if direction == "INPUT" and use == "SIGNAL" and p != "CLK")


def outputs_of(pins, master):
    return sorted(p for p, (direction, _) in pins.get(master, {}).items() if direction == "OUTPUT")


def farthest_site(rows, row_height, points, limit, blockages=(), sliver=0.0):
    """Worst Manhattan distance from the centre of a row site to the nearest point, where it lies, and the
    number of sites beyond the limit. Every site of every row is taken, but for those under a placement
    blockage, and rows narrower than sliver whose space between the end caps is blocked."""
    points = sorted(points)
    worst, where, beyond = -1.0, None, 0
    if not points:
        return float("inf"), None, sum(round((x1 - x0) / step) for x0, _, x1, step in rows)
    for x0, y, x1, step in rows:
        centre_y = y + row_height / 2
        blocked = [(bx0, bx1) for bx0, by0, bx1, by1 in blockages if by0 < centre_y < by1 and bx0 < x1 and x0 < bx1]
        if blocked and x1 - x0 < sliver:
            continue
        # lowest dy - px over the points left of x, lowest dy + px right of it
        left, best = [], float("inf")
        for px, py in points:
            best = min(best, abs(py - centre_y) - px)
            left.append(best)
        right, best = [0.0] * len(points), float("inf")
        for index in range(len(points) - 1, -1, -1):
            best = min(best, abs(points[index][1] - centre_y) + points[index][0])
            right[index] = best
        index = 0
        for site in range(round((x1 - x0) / step)):
            x = x0 + (site + 0.5) * step
            if any(bx0 < x < bx1 for bx0, bx1 in blocked):
                continue
            while index < len(points) and points[index][0] <= x:
                index += 1
            distance = min(x + left[index - 1] if index else float("inf"),
                           right[index] - x if index < len(points) else float("inf"))
            if distance > limit + 1e-6:
                beyond += 1
            if distance > worst:
                worst, where = distance, (x, centre_y)
    return worst, where, beyond


def clock_root(design, pin_nets, pins, net):
    """The port that a clock net is buffered from, and the inverters on the way; None where a gate, a
    second driver or no driver stands in the way."""
    inversions = 0
    for _ in range(100):
        ports = [pin for inst, pin in design.nets.get(net, []) if inst == "PIN"]
        if ports:
            return (ports[0], inversions) if len(ports) == 1 else None
        drivers = [(inst, pin) for inst, pin in design.nets.get(net, [])
                   if pins.get(design.components[inst][0], {}).get(pin, ("",))[0] == "OUTPUT"]
        if len(drivers) != 1:
            return None
        master = design.components[drivers[0][0]][0]
        if not master.startswith(("BUF", "HB", "INV", "CKINV")):
            return None
        inversions += master.startswith(("INV", "CKINV"))
        net = pin_nets.get((drivers[0][0], "A"))
    return None


def spare_rules(check, design, sizes, pins, limits, stage, traced, used_names):
    """The spare-cell array: groups, their mix, ties, open outputs and clocks, and how far a row site or an
    AHB register is from a group. On a final DEF the outputs of spares that the change names may be
    joined, and the reach counts free groups only."""
    from floorplan import ROW_HEIGHT
    reach, flop_reach, region, sliver = limits

    # groups by name
    groups = defaultdict(dict)
    bad_names = []
    for name in design.components:
        if not re.match(r"spare_g\d", name):
            continue
        match = SPARE_NAME.fullmatch(name)
        if not match or (match.group(2) not in SPARE_KINDS and match.group(2) != "tielo"):
            bad_names.append(name)
            continue
        groups[int(match.group(1))][name] = (match.group(2), int(match.group(3)))
    numbers = sorted(groups)
    gaps = sorted(set(range(len(numbers))) - set(numbers))
    cells = sum(len(members) for members in groups.values())
    area = sum(sizes[design.components[n][0]][0] * sizes[design.components[n][0]][1]
               for members in groups.values() for n in members)
    kinds = {number: Counter(kind for kind, _ in members.values()) for number, members in groups.items()}
    full = [n for n in numbers if kinds[n]["dff"]]
    fabric = [n for n in numbers if kinds[n]["dffh"]]
    check.result("spare groups", numbers and not bad_names and not gaps,
                 f"{len(numbers)} groups ({len(full)} with core_clk flops, {len(fabric)} with hclk flops), {cells} cells, "
                 f"{area:.1f} um2; {len(gaps)} numbers missing {gaps[:3]}, {len(bad_names)} names of no kind {bad_names[:3]}")

    # centres, from the box round each group's cells
    centres = {}
    for number, members in groups.items():
        boxes = [box_of(design.components[n], sizes) for n in members if design.components[n][4] != "UNPLACED"]
        if boxes:
            centres[number] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                               (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)

    # mix: full or light, two hclk flops more inside the region, one TIELO for each 32 inputs
    wrong = []
    for number, members in sorted(groups.items()):
        count = kinds[number]
        centre = centres.get(number)
        inside = centre is not None and region[0] <= centre[0] <= region[2] and region[1] <= centre[1] <= region[3]
        mixes = [{kind: spec[column] for kind, spec in SPARE_KINDS.items() if spec[column]} for column in (1, 2)]
        for mix in mixes:
            mix.update({"dffh": 2} if inside else {})
            inputs = sum(len(signal_inputs(pins, SPARE_KINDS[kind][0])) * n for kind, n in mix.items())
            mix["tielo"] = -(-inputs // SPARE_LOADS_PER_TIE)
        masters = [n for n, (kind, _) in members.items()
                   if design.components[n][0] != (SPARE_TIE if kind == "tielo" else SPARE_KINDS[kind][0])]
        indices = [kind for kind in count if sorted(k for m, k in members.values() if m == kind) != list(range(count[kind]))]
        nearest = min(mixes, key=lambda mix: sum(abs(mix.get(k, 0) - count[k]) for k in set(mix) | set(count)))
        if centre is None:
            wrong.append(f"g{number:03d} unplaced")
        elif dict(count) not in mixes:
            wrong.append(f"g{number:03d} " + " ".join(f"{k} {count[k]} of {nearest.get(k, 0)}"
                                                      for k in sorted(set(nearest) | set(count)) if count[k] != nearest.get(k, 0)))
        elif masters or indices:
            wrong.append(f"g{number:03d} {(masters + indices)[0]}")
    check.result("spare mix", not wrong, f"{len(groups) - len(wrong)} of {len(groups)} groups full or light, "
                 f"with hclk flops exactly inside ({' '.join(f'{v:g}' for v in region)}); wrong {wrong[:3]}")

    # fixed
    spares = {n: (number, kind) for number, members in groups.items() for n, (kind, _) in members.items()}
    loose = sorted(n for n in spares if design.components[n][4] != "FIXED")
    check.result("spare fixed", not loose, f"{len(spares) - len(loose)} of {len(spares)} spares FIXED; not {loose[:3]}")

    # ties: each input on a tie net of the group, each tie net driven by one of the group's TIELOs
    pin_nets = {(inst, pin): net for net, connections in design.nets.items() for inst, pin in connections}
    named = set(used_names or ())
    untied = []
    for name, (number, kind) in sorted(spares.items()):
        if name in named or kind in ("tielo", "tiehi"):
            continue
        for pin in signal_inputs(pins, design.components[name][0]):
            match = SPARE_TIE_NET.fullmatch(pin_nets.get((name, pin), ""))
            if not match or int(match.group(1)) != number:
                untied.append(f"{name}/{pin}")
    tie_nets = {net: int(m.group(1)) for net in design.nets if (m := SPARE_TIE_NET.fullmatch(net))}
    bad_nets = []
    for net, number in sorted(tie_nets.items()):
        drivers = [(i, p) for i, p in design.nets[net] if i == "PIN" or p in outputs_of(pins, design.components[i][0])]
        loads = [i for i, p in design.nets[net] if (i, p) not in drivers]
        driver_ok = len(drivers) == 1 and spares.get(drivers[0][0]) == (number, "tielo") and drivers[0][1] == "L"
        strangers = [i for i in loads if spares.get(i, (None,))[0] != number]
        if not driver_ok or len(loads) > SPARE_LOADS_PER_TIE or (strangers and not named & {d for d, _ in drivers}):
            bad_nets.append(net)
    orphans = [n for n, (number, kind) in spares.items()
               if kind == "tielo" and tie_nets.get(pin_nets.get((n, "L"))) != number]
    check.result("spare ties", not untied and not bad_nets and not orphans,
                 f"{len(tie_nets)} tie nets; {len(untied)} spare inputs off their group's tie net {untied[:3]}, "
                 f"{len(bad_nets)} tie nets not driven by one TIELO of their group or with loads elsewhere or over "
                 f"{SPARE_LOADS_PER_TIE} {bad_nets[:3]}, {len(orphans)} TIELOs on no tie net of their group {orphans[:3]}")

    # open outputs; on a final DEF the change's spares may be used
    joined = set()
    for name, (number, kind) in spares.items():
        if kind == "tielo":
            net = pin_nets.get((name, "L"))
            if any(spares.get(i, (None,))[0] != number for i, _ in design.nets.get(net, [])):
                joined.add(name)
            continue
        if any(len(design.nets[net]) > 1 for net in (pin_nets.get((name, p)) for p in outputs_of(pins, design.components[name][0]))
               if net):
            joined.add(name)
    if stage == "final":
        unknown = sorted(named - set(spares))
        unnamed = sorted(joined - named)
        check.result("spare free", not unnamed and not unknown,
                     f"{len(spares) - len(joined)} of {len(spares)} spares with open outputs; {len(named)} named as used "
                     f"by the change ({len(named & joined)} of them joined), {len(unnamed)} joined but not named {unnamed[:3]}, "
                     f"{len(unknown)} named but no spare {unknown[:3]}")
    else:
        check.result("spare outputs", not joined, f"{len(joined)} spares with an output joined {sorted(joined)[:3]}")

    # flops off the chains
    flops = sorted(n for n, (_, kind) in spares.items() if kind in SPARE_CLOCKS)
    if stage == "floorplan":
        print("skip  spare scan: the floorplan comes before stitching")
    else:
        on_chain = sorted(set(flops) & {i for order, _ in traced.values() for i in order})
        check.result("spare scan", not on_chain, f"{len(on_chain)} of {len(flops)} spare flops on a scan chain {on_chain[:3]}")

    # clocks: each flop's clock pin buffered from its own port
    misclocked = []
    for name in flops:
        kind = spares[name][1]
        net = pin_nets.get((name, "CLK"))
        root = clock_root(design, pin_nets, pins, net) if net else None
        if not root or root[0] != SPARE_CLOCKS[kind] or root[1] % 2:
            misclocked.append(f"{name}:{root[0] + (' inverted' if root[1] % 2 else '') if root else 'no port'}")
    check.result("spare clocks", not misclocked,
                 f"{len(flops) - len(misclocked)} of {len(flops)} spare flops clocked from core_clk (dff) or hclk (dffh) "
                 f"through buffers; wrong {misclocked[:3]}")

    # reach: every row site from a group and from one with core_clk flops, every AHB register from one with
    # hclk flops; on a final DEF only groups none of whose cells is used count
    if stage == "final":
        used = {spares[n][0] for n in joined | (named & set(spares))}
        used |= {spares[n.split("/")[0]][0] for n in untied}
        counted = [n for n in centres if n not in used]
        what = "free groups"
    else:
        counted = list(centres)
        what = "groups"
    sites = sum(round((x1 - x0) / step) for x0, _, x1, step in design.rows)
    for name, members, limit, label in (("spare reach", counted, reach, f"{what} of {len(centres)}"),
                                        ("spare flop reach", [n for n in counted if n in full], flop_reach,
                                         f"{what} with core_clk flops")):
        worst, where, beyond = farthest_site(design.rows, ROW_HEIGHT, [centres[n] for n in members], limit,
                                             design.blockages, sliver)
        place = f"({where[0]:.2f}, {where[1]:.2f})" if where else "anywhere"
        check.result(name, design.rows and worst <= limit + 1e-6,
                     f"worst {worst:.2f} um at {place} to the nearest of {len(members)} {label}, at most {limit:g}; "
                     f"{beyond} of {sites} sites in {len(design.rows)} rows beyond")
    if stage == "floorplan":
        print("skip  spare hclk reach: the AHB registers are placed later")
    else:
        registers = {n: box_of(c, sizes) for n, c in design.components.items()
                     if n.startswith("u_ahb_regs.") and c[0].startswith(("DFF", "SDF")) and c[4] != "UNPLACED"}
        points = [centres[n] for n in counted if n in fabric]
        distances = {name: min((abs((box[0] + box[2]) / 2 - px) + abs((box[1] + box[3]) / 2 - py) for px, py in points),
                               default=float("inf")) for name, box in registers.items()}
        where = max(distances, key=distances.get, default=None)
        worst = distances.get(where, -1.0)
        far = sum(1 for d in distances.values() if d > flop_reach + 1e-6)
        check.result("spare hclk reach", registers and worst <= flop_reach + 1e-6,
                     f"worst {worst:.2f} um from {where} to the nearest of {len(points)} {what} with hclk flops, "
                     f"at most {flop_reach:g}; {far} of {len(registers)} u_ahb_regs registers beyond")


def floorplan_rules(check, design, plan, settings, sizes, start, stage, target):
    from floorplan import MACROS
    from pins import base_name

    # outline
    expected = plan.die_polygon()
    same = sorted(design.die) == sorted((round(x, 3), round(y, 3)) for x, y in expected)
    check.result("outline", same, f"die {design.die} against the L {expected}")

    # utilization over the L's core
    core = polygon_area(plan.core_polygon())
    placed = [c for c in design.components.values() if c[4] != "UNPLACED"]
    unplaced = [n for n, c in design.components.items() if c[4] == "UNPLACED"]
    if stage == "place":
        check.result("placed", not unplaced, f"{len(unplaced)} instances unplaced")

    if start is not None:
        unknown = sorted(set(start) - set(sizes))
        area = sum(sizes[m][0] * sizes[m][1] * n for m, n in start.items() if m in sizes)
        value = 100 * area / core
        ok = abs(value - target[0]) <= target[1] and not unknown
        check.result("start utilization", ok, f"{value:.1f}% of the L's core ({core:.0f} um2) for the synthesized "
                     f"netlist, target {target[0]:g} +/- {target[1]:g}; unknown cells {unknown[:3]}")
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF, or final with --stage final")
    parser.add_argument("--config", default=os.path.join(ROOT, "flow", "config.mk"))
    parser.add_argument("--netlist", help="synthesized netlist, for the starting utilization")
    parser.add_argument("--stage", choices=("floorplan", "place", "final"), default="place",
                        help="a floorplan DEF is unplaced and has no chains yet; a final DEF is held to the array's "
                             "and the scan rules only")
    parser.add_argument("--used", help="spares that a change on the final DEF used, one name a line")
    parser.add_argument("--start-utilization", type=float, default=START_UTILIZATION,
                        help="starting utilization that the netlist must give, in percent of the L's core")
    parser.add_argument("--start-tolerance", type=float, default=START_TOLERANCE)
    args = parser.parse_args()
    if args.used and args.stage != "final":
        parser.error("--used is for a final DEF")

    try:
        settings = read_config(args.config)
        for name, value in settings.items():
            os.environ.setdefault(name, value)
        from floorplan import Floorplan, MACROS, setting
        plan = Floorplan()
        lefs = os.environ.get("LEF_FILES", "").split()
        if not lefs:
            lef_dir = os.path.join(settings["PLATFORM_DIR"], "lef")
            lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{f}_1x_220121a.lef") for f in settings["VT_FLAVOURS"].split()]
            lefs += [os.path.join(lef_dir, f"{m}.lef") for m in MACROS]
        sizes, pins = read_lef(lefs)
        limits = (float(setting("SPARE_REACH")), float(setting("SPARE_FLOP_REACH")),
                  [float(v) for v in setting("SPARE_HCLK_REGION").split()], float(setting("SPARE_MIN_ROW")))
        used = [line.split("#")[0].strip() for line in open(args.used)] if args.used else []
        design = Def(args.def_file, wires=args.stage != "final")
        start = read_netlist_masters(args.netlist) if args.netlist else None
    except (OSError, KeyError, AttributeError, ValueError, SystemExit) as error:
        print(f"FAIL  inputs: {error}")
        return 2
    if len(limits[2]) != 4:
        print("FAIL  inputs: SPARE_HCLK_REGION is not x0 y0 x1 y1")
        return 2
    if design.problems:
        print(f"FAIL  inputs: {args.def_file}: {'; '.join(design.problems[:3])}")
        return 2

    check = Checker()
    missing = sorted({c[0] for c in design.components.values() if c[0] not in sizes})
    if missing:
        print(f"FAIL  inputs: no LEF size for {' '.join(missing[:5])}")
        return 2

    if args.stage == "final":
        print("skip  floorplan rules: held on the placed DEF")
    else:
        floorplan_rules(check, design, plan, settings, sizes, start, args.stage,
                        (args.start_utilization, args.start_tolerance))

    # scan chains
    traced = {}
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

    spare_rules(check, design, sizes, pins, limits, args.stage, traced, [n for n in used if n])

    print(f"{check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
