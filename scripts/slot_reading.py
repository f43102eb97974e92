#!/usr/bin/env python3
"""Read slots' fields, gated trees, clock depth and route-stage hold cells of a layout, from its DEFs."""

import argparse
import collections
import csv
import os
import re
import statistics
import sys

DESIGN = "peafowl_smbd"

FIELDS = [
    ("id", 173, 166),
    ("conn", 165, 157),
    ("tag", 156, 141),
    ("offset", 140, 77),
    ("token", 76, 45),
    ("length", 44, 32),
    ("req_offset", 31, 0),
]

HOLD_MASTERS = re.compile(r"^HB[1-4]xp67_ASAP7_75t_")
GATE_MASTERS = re.compile(r"^ICG")
BUFFER_MASTERS = re.compile(r"^(BUF|INV|HB)")
SEQUENTIAL_MASTERS = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fake)")
SCAN_PINS = {"SI", "SE"}
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}


class ReadingError(Exception):
    pass


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        if not os.path.isfile(path):
            raise ReadingError(f"missing LEF file {path}")
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    if not directions:
        raise ReadingError("no macro in the LEF files")
    return directions


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


class Layout:
    def __init__(self, path, wires=False):
        if not os.path.isfile(path):
            raise ReadingError(f"missing DEF {path}")
        self.path = path
        self.master = {}
        self.location = {}
        self.nets = {}
        self.pin_net = {}
        self.wire_length = {}
        self.ports = {}
        self.port_direction = {}
        self._read(wires)

    def _read(self, wires):
        section = None
        net = None
        head = None
        length = 0
        last = None
        with open(self.path) as defin:
            for number, line in enumerate(defin, 1):
                stripped = line.strip()
                if section is None:
                    if stripped.startswith("UNITS DISTANCE MICRONS"):
                        self.dbu = int(stripped.split()[3])
                    elif stripped.startswith("COMPONENTS "):
                        section = "components"
                    elif stripped.startswith("PINS "):
                        section = "pins"
                    elif stripped.startswith("NETS "):
                        section = "nets"
                    continue
                if stripped.startswith("END "):
                    if section == "nets" and net is not None:
                        raise ReadingError(f"{self.path}:{number}: net {net} not closed")
                    section = None
                    continue
                if section == "components":
                    if not stripped.startswith("- "):
                        continue
                    words = stripped.split()
                    name, master = words[1], words[2]
                    self.master[name] = master
                    if "(" in words:
                        at = words.index("(")
                        self.location[name] = (int(words[at + 1]), int(words[at + 2]))
                    elif "UNPLACED" not in words:
                        raise ReadingError(f"{self.path}:{number}: no location for {name}")
                elif section == "pins":
                    if stripped.startswith("- "):
                        words = stripped.split()
                        port = words[1]
                        self.ports[port] = None
                    if "DIRECTION" in stripped:
                        words = stripped.split()
                        self.port_direction[port] = words[words.index("DIRECTION") + 1]
                    if "PLACED" in stripped or "FIXED" in stripped:
                        words = stripped.split()
                        at = words.index("(")
                        self.ports[port] = (int(words[at + 1]), int(words[at + 2]))
                elif section == "nets":
                    if net is None:
                        if not stripped.startswith("- "):
                            raise ReadingError(f"{self.path}:{number}: unparsed line in NETS: {stripped[:60]}")
                        net = stripped.split()[1]
                        head = []
                        length = 0
                        last = None
                        rest = stripped[2 + len(net) + 1:]
                    else:
                        rest = stripped
                    if head is not None:
                        cut = rest.find("+")
                        semicolon = rest.endswith(";")
                        part = rest if cut < 0 else rest[:cut]
                        head.append(part.rstrip(";"))
                        if cut >= 0 or semicolon:
                            self._connect(net, " ".join(head))
                            head = None
                            rest = "" if cut < 0 else rest[cut:]
                    if wires and head is None and ("ROUTED" in rest or rest.startswith("NEW")):
                        points = POINT.findall(rest)
                        last = None
                        for x, y in points:
                            if last is None:
                                last = (int(x), int(y))
                                continue
                            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                            length += abs(point[0] - last[0]) + abs(point[1] - last[1])
                            last = point
                    if stripped.endswith(";"):
                        if head is not None:
                            self._connect(net, " ".join(head))
                        if wires:
                            self.wire_length[net] = length
                        net = None
                        head = None
        for needed in ("master", "nets"):
            if not getattr(self, needed):
                raise ReadingError(f"{self.path}: no {needed} read")

    def _connect(self, net, text):
        pins = CONNECTION.findall(text)
        self.nets[net] = pins
        for inst, pin in pins:
            if inst != "PIN":
                self.pin_net[(inst.replace("\\", ""), pin)] = net

    def finish(self, directions):
        self.directions = directions
        self.master = {name.replace("\\", ""): master for name, master in self.master.items()}
        self.location = {name.replace("\\", ""): xy for name, xy in self.location.items()}
        self.driver = {}
        self.loads = {}
        for net, pins in self.nets.items():
            loads = []
            for inst, pin in pins:
                inst = inst.replace("\\", "")
                if inst == "PIN":
                    direction = self.port_direction.get(pin)
                    if direction is None:
                        raise ReadingError(f"{self.path}: no direction for port {pin}")
                    if direction == "OUTPUT":
                        loads.append(("PIN", pin))
                    else:
                        self.driver[net] = ("PIN", pin)
                    continue
                master = self.master.get(inst)
                if master is None:
                    raise ReadingError(f"{self.path}: net {net} names unknown instance {inst}")
                direction = directions.get(master, {}).get(pin)
                if direction is None:
                    raise ReadingError(f"{self.path}: no direction for {master}/{pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    loads.append((inst, pin))
            self.loads[net] = loads
        self.outputs = collections.defaultdict(list)
        for net, (inst, pin) in self.driver.items():
            self.outputs[inst].append(net)

    def um(self, inst):
        x, y = self.location[inst]
        return x / self.dbu, y / self.dbu


def box_of(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return min(xs), min(ys), max(xs), max(ys)


def centroid(points):
    return statistics.fmean(p[0] for p in points), statistics.fmean(p[1] for p in points)


def group_name(inst):
    return re.sub(r"\[\d+\]", "[*]", inst.split("$")[0])


def unit_of(inst):
    return inst.split(".")[0] if "." in inst else "top"


def is_register(layout, inst):
    return inst == "PIN" or SEQUENTIAL_MASTERS.match(layout.master[inst]) is not None


def forward_cone(layout, starts, stop, scan=False):
    """Combinational cells reached from the starts' outputs, and the register pins where it ends."""
    cells = set()
    ends = set()
    frontier = [net for start in starts for net in layout.outputs[start]]
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        for inst, pin in layout.loads.get(net, ()):
            if pin in SCAN_PINS and not scan:
                continue
            if inst == "PIN" or stop(inst):
                ends.add((inst, pin))
                continue
            if inst in cells:
                continue
            cells.add(inst)
            for out in layout.outputs[inst]:
                if out not in seen:
                    seen.add(out)
                    frontier.append(out)
    return cells, ends


def backward_cone(layout, pin_keys, stop):
    cells = set()
    starts = set()
    frontier = [layout.pin_net[key] for key in pin_keys if key in layout.pin_net]
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        driver = layout.driver.get(net)
        if driver is None:
            continue
        inst = driver[0]
        if inst == "PIN" or stop(inst):
            starts.add(driver)
            continue
        if inst in cells:
            continue
        cells.add(inst)
        for pin_name in input_pins(layout, inst):
            key = (inst, pin_name)
            if key in layout.pin_net and layout.pin_net[key] not in seen:
                seen.add(layout.pin_net[key])
                frontier.append(layout.pin_net[key])
    return cells, starts


def input_pins(layout, inst):
    return [pin for pin, direction in layout.directions[layout.master[inst]].items() if direction == "INPUT"]


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def fmt_box(box):
    return f"({box[0]:.1f}, {box[1]:.1f}) to ({box[2]:.1f}, {box[3]:.1f})"


def register(layout, base):
    matches = layout.by_base.get(base, [])
    if len(matches) != 1:
        raise ReadingError(f"{len(matches)} instances for {base}")
    return matches[0]


def read_fields(layout, slots, out):
    stop = lambda inst: is_register(layout, inst)
    rows = []
    for field, high, low in FIELDS:
        for bit in range(low, high + 1):
            k = bit - low
            copies = [register(layout, f"u_read_slots.g_slot[{s}].fields[{bit}]") for s in range(slots)]
            copy_points = [layout.um(c) for c in copies]
            target = register(layout, f"u_read_slots.rdwr_{field}[{k}]")
            cone, ends = forward_cone(layout, copies, stop)
            mux, _ = backward_cone(layout, [(target, "D")], stop)
            mux &= cone
            readers = collections.Counter(group_name(inst) if inst != "PIN" else "port " + group_name(pin)
                                          for inst, pin in ends)
            _, sources = backward_cone(layout, [(c, "D") for c in copies], stop)
            driver_groups = sorted({group_name(inst) if inst != "PIN" else f"port {pin}" for inst, pin in sources
                                    if not inst.startswith("u_core_reset") and "rst" not in inst})
            driver_regs = [inst for inst, pin in sources if inst.startswith("u_desc_unit")]
            mux_points = [layout.um(c) for c in mux] or [layout.um(target)]
            next_cells, next_ends = forward_cone(layout, [target], stop)
            next_regs = sorted({inst for inst, pin in next_ends if inst != "PIN" and inst != target})
            _, ends = forward_cone(layout, next_regs, stop)
            pins = {pin for inst, pin in ends if inst == "PIN"}
            later = sorted({inst for inst, pin in ends if inst != "PIN" and inst not in next_regs})
            _, ends = forward_cone(layout, later, stop)
            pins |= {pin for inst, pin in ends if inst == "PIN"}
            pins = sorted(pin for pin in pins if pin.startswith("xport_wr_data"))
            rows.append({
                "field": field, "bit": bit, "field_bit": k,
                "copies_box": box_of(copy_points), "copies_centroid": centroid(copy_points),
                "mux_cells": len(mux), "mux_box": box_of(mux_points), "mux_centroid": centroid(mux_points),
                "rdwr": layout.um(target),
                "driver": ";".join(driver_groups),
                "driver_at": centroid([layout.um(r) for r in driver_regs]) if driver_regs else None,
                "readers": ";".join(f"{g}:{n}" for g, n in sorted(readers.items())),
                "next": ";".join(sorted({group_name(r) for r in next_regs})),
                "next_at": centroid([layout.um(r) for r in next_regs]) if next_regs else None,
                "next_regs": next_regs,
                "pins": pins,
                "pins_at": centroid([tuple(v / layout.dbu for v in layout.ports[pin]) for pin in pins]) if pins else None,
            })
    with open(os.path.join(out, "slot_bits.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["field", "bit", "field_bit", "copies_x0", "copies_y0", "copies_x1", "copies_y1",
                         "copies_cx", "copies_cy", "mux_cells", "mux_x0", "mux_y0", "mux_x1", "mux_y1",
                         "mux_cx", "mux_cy", "rdwr_x", "rdwr_y", "driver", "driver_x", "driver_y",
                         "next", "next_x", "next_y", "wr_data_pins", "pins_x", "pins_y", "readers"])
        for row in rows:
            writer.writerow([row["field"], row["bit"], row["field_bit"],
                             *(f"{v:.2f}" for v in row["copies_box"]), *(f"{v:.2f}" for v in row["copies_centroid"]),
                             row["mux_cells"], *(f"{v:.2f}" for v in row["mux_box"]),
                             *(f"{v:.2f}" for v in row["mux_centroid"]), *(f"{v:.2f}" for v in row["rdwr"]),
                             row["driver"], *(f"{v:.2f}" for v in row["driver_at"] or ("", "")),
                             row["next"], *(f"{v:.2f}" if v != "" else "" for v in row["next_at"] or ("", "")),
                             " ".join(row["pins"]), *(f"{v:.2f}" if v != "" else "" for v in row["pins_at"] or ("", "")),
                             row["readers"]])
    return rows


def field_table(rows, out):
    lines = ["field  bits  copies box (um)                      copies centroid  spread x/y (um)  "
             "mux cells  mux centroid     rdwr centroid    rdseg driver centroid  next stage centroid  "
             "xport_wr_data pins"]
    table = []
    for field, high, low in FIELDS:
        part = [r for r in rows if r["field"] == field]
        boxes = [r["copies_box"] for r in part]
        whole = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        spread_x = statistics.median(b[2] - b[0] for b in boxes)
        spread_y = statistics.median(b[3] - b[1] for b in boxes)
        copies = centroid([r["copies_centroid"] for r in part])
        mux = centroid([r["mux_centroid"] for r in part])
        rdwr = centroid([r["rdwr"] for r in part])
        drivers = [r["driver_at"] for r in part if r["driver_at"]]
        driver = centroid(drivers) if drivers else (float("nan"), float("nan"))
        nexts = [r["next_at"] for r in part if r["next_at"]]
        after = centroid(nexts) if nexts else (float("nan"), float("nan"))
        pin_points = [r["pins_at"] for r in part if r["pins_at"]]
        pins = centroid(pin_points) if pin_points else (float("nan"), float("nan"))
        cells = sum(r["mux_cells"] for r in part)
        table.append((field, high - low + 1, whole, copies, spread_x, spread_y, cells, mux, rdwr, driver, after, pins))
        lines.append(f"{field:<10} {high - low + 1:>3}  {fmt_box(whole):<36} ({copies[0]:.1f}, {copies[1]:.1f})"
                     f"  {spread_x:.0f} / {spread_y:.0f}  {cells:>6}  ({mux[0]:.1f}, {mux[1]:.1f})"
                     f"  ({rdwr[0]:.1f}, {rdwr[1]:.1f})  ({driver[0]:.1f}, {driver[1]:.1f})"
                     f"  ({after[0]:.1f}, {after[1]:.1f})  ({pins[0]:.1f}, {pins[1]:.1f})")
    lines.append("")
    lines.append("spread: median over the field's bits of the box of one bit's copies")
    lines.append("")
    lines.append("field: median (largest) Manhattan distance of each bit, um: rdseg driver to copies, "
                 "mux to rdwr, rdwr to the next stage, next stage to the xport_wr_data pins")
    for field, high, low in FIELDS:
        part = [r for r in rows if r["field"] == field]
        spans = []
        for start, end in (("driver_at", "copies_centroid"), ("mux_centroid", "rdwr"), ("rdwr", "next_at"),
                           ("next_at", "pins_at")):
            values = [manhattan(r[start], r[end]) for r in part if r[start] and r[end]]
            spans.append(f"{statistics.median(values):.0f} ({max(values):.0f})" if values else "none")
        lines.append(f"{field}: " + ", ".join(spans))
    lines.append("")
    for field, high, low in FIELDS:
        part = [r for r in rows if r["field"] == field]
        drivers = collections.Counter(d for r in part for d in r["driver"].split(";") if d)
        readers = collections.Counter()
        for r in part:
            for item in r["readers"].split(";"):
                if item:
                    group, count = item.rsplit(":", 1)
                    readers[group] += int(count)
        nexts = collections.Counter(n for r in part for n in r["next"].split(";") if n)
        lines.append(f"{field}: drivers {dict(drivers)}")
        lines.append(f"{field}: readers of the copies {dict(readers)}")
        lines.append(f"{field}: after rdwr {dict(nexts)}")
    with open(os.path.join(out, "slot_fields.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return table


def clock_walk(layout, root_net):
    """Every clock sink with the cells from the root to it."""
    sinks = []
    stack = [(root_net, ())]
    while stack:
        net, path = stack.pop()
        for inst, pin in layout.loads.get(net, ()):
            if inst == "PIN":
                continue
            master = layout.master[inst]
            if (BUFFER_MASTERS.match(master) and pin == "A") or (GATE_MASTERS.match(master) and pin == "CLK"):
                if len(path) > 40:
                    raise ReadingError(f"clock path through {inst} deeper than 40 cells")
                for out in layout.outputs[inst]:
                    stack.append((out, path + (inst,)))
            elif pin in CLOCK_PINS:
                sinks.append((inst, pin, path))
            else:
                raise ReadingError(f"clock reaches {inst}/{pin}, neither a buffer, a gate nor a clock pin")
    if not sinks:
        raise ReadingError(f"no sink under clock net {root_net}")
    return sinks


def sink_kind(layout, inst):
    if layout.master[inst].startswith("fake"):
        return "SRAM " + group_name(inst)
    if inst.startswith("u_read_slots.g_slot["):
        return "slot fields"
    if inst.startswith("spare_"):
        return "spare flops"
    return "registers of " + unit_of(inst)


def gate_kind(inst):
    return group_name(inst).replace(".u_cell", "")


def clock_depth(layout, out, label):
    root = layout.pin_net.get(("PIN", "core_clk"))
    if root is None:
        roots = [net for net, pins in layout.nets.items() if ("PIN", "core_clk") in pins]
        if len(roots) != 1:
            raise ReadingError(f"{layout.path}: no single net on core_clk")
        root = roots[0]
    sinks = clock_walk(layout, root)
    table = collections.defaultdict(collections.Counter)
    shape = collections.defaultdict(collections.Counter)
    for inst, pin, path in sinks:
        kind = sink_kind(layout, inst)
        gates = [p for p in path if GATE_MASTERS.match(layout.master[p])]
        buffers = len(path) - len(gates)
        table[kind][len(path)] += 1
        if gates:
            before = path.index(gates[0])
            after = len(path) - before - 1
            key = f"{kind} behind {gate_kind(gates[0])}: {before} cells above the gate, {after} below"
        else:
            key = f"{kind} ungated: {buffers} buffers"
        shape[kind][key] += 1
    lines = [f"{label}: {len(sinks)} sinks of core_clk, {len({p for s in sinks for p in s[2]})} cells in the tree"]
    lines.append("sink group, sinks, levels (cells from root to sink): count")
    for kind in sorted(table):
        levels = table[kind]
        lines.append(f"  {kind}: {sum(levels.values())}, " +
                     ", ".join(f"{level}: {count}" for level, count in sorted(levels.items())))
    lines.append("paths by shape")
    for kind in sorted(shape):
        for key, count in shape[kind].most_common(6):
            lines.append(f"  {key}: {count}")
    with open(os.path.join(out, f"clock_depth_{label}.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return sinks


def slot_trees(layout, slots, out):
    rows = []
    for slot in range(slots):
        gate = register(layout, f"u_read_slots.g_slot[{slot}].u_gate.u_cell")
        nets = list(layout.outputs[gate])
        if len(nets) != 1:
            raise ReadingError(f"{gate} drives {len(nets)} nets")
        sinks = clock_walk(layout, nets[0])
        buffers = {p for s in sinks for p in s[2]}
        field_sinks = [s for s in sinks if s[0].startswith(f"u_read_slots.g_slot[{slot}].fields[")]
        others = [s for s in sinks if s not in field_sinks]
        points = [layout.um(s[0]) for s in field_sinks]
        tree_nets = set(nets) | {n for b in buffers for n in layout.outputs[b]}
        wire = sum(layout.wire_length.get(n, 0) for n in tree_nets) / layout.dbu
        depth = collections.Counter(len(s[2]) for s in sinks)
        rows.append((slot, layout.um(gate), len(field_sinks), len(others), box_of(points), centroid(points),
                     len(buffers), min(depth), max(depth), wire))
    # the other gated trees (push path, SRAM wrappers, queues), counted apart from the slots'
    slot_gates = {register(layout, f"u_read_slots.g_slot[{slot}].u_gate.u_cell") for slot in range(slots)}
    other_gates = sorted(inst for inst, master in layout.master.items()
                         if GATE_MASTERS.match(master) and inst not in slot_gates)
    other_buffers = set()
    for gate in other_gates:
        for net in layout.outputs[gate]:
            other_buffers |= {p for s in clock_walk(layout, net) for p in s[2]}
    with open(os.path.join(out, "other_gated_trees.txt"), "w") as handle:
        handle.write(f"other gated trees: {len(other_gates)} gates, {len(other_buffers)} buffers below them\n")
    with open(os.path.join(out, "slot_trees.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["slot", "gate_x", "gate_y", "field_sinks", "other_sinks", "x0", "y0", "x1", "y1",
                         "cx", "cy", "buffers", "levels_min", "levels_max", "wire_um"])
        for slot, gate, fields, others, box, middle, buffers, low, high, wire in rows:
            writer.writerow([slot, f"{gate[0]:.2f}", f"{gate[1]:.2f}", fields, others, *(f"{v:.2f}" for v in box),
                             *(f"{v:.2f}" for v in middle), buffers, low, high, f"{wire:.1f}"])
    return rows


def hold_buffers(layout, cts_path, out):
    before = set()
    with open(cts_path) as defin:
        inside = False
        for line in defin:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                before.add(line.split()[1].replace("\\", ""))
    if not before:
        raise ReadingError(f"{cts_path}: no component read")
    added = [inst for inst, master in layout.master.items() if inst not in before]
    masters = collections.Counter(layout.master[inst].split("_ASAP7")[0] for inst in added)
    prefixes = collections.Counter(re.sub(r"\d+$", "", inst) for inst in added)
    holds = sorted(inst for inst in added if HOLD_MASTERS.match(layout.master[inst]) or inst.startswith("hold"))
    if not holds:
        raise ReadingError("no hold buffer added at the route stage")
    hold_set = set(holds)
    stop = lambda inst: is_register(layout, inst)
    endpoints = collections.defaultdict(list)
    reach = {}
    for inst in holds:
        _, ends = forward_cone(layout, [inst], stop, scan=True)
        reach[inst] = ends
        for end in ends:
            endpoints[end].append(inst)
    scan_only = [inst for inst, ends in reach.items() if ends and all(pin in SCAN_PINS for _, pin in ends)]
    nowhere = [inst for inst, ends in reach.items() if not ends]
    if nowhere:
        raise ReadingError(f"{len(nowhere)} hold cells reach no endpoint, {nowhere[0]} first")
    for mode, scan in (("func", False), ("shift", True)):
        with open(os.path.join(out, f"hold_endpoints_{mode}.txt"), "w") as handle:
            for inst, pin in sorted(e for e in endpoints if (e[1] in SCAN_PINS) == scan):
                handle.write(f"{inst}/{pin}\n" if inst != "PIN" else f"{pin}\n")
    by_unit = collections.Counter()
    by_group = collections.Counter()
    buffers_by_unit = collections.Counter()
    for (inst, pin), buffers in endpoints.items():
        unit = "ports" if inst == "PIN" else unit_of(inst)
        by_unit[unit] += 1
        by_group[(unit, "port " + pin if inst == "PIN" else group_name(inst) + "/" + pin)] += 1
    for inst in holds:
        units = {("ports" if e[0] == "PIN" else unit_of(e[0])) for e in reach[inst]}
        for unit in units:
            buffers_by_unit[unit] += 1
    lines = [f"cells added at the route stage: {len(added)}; by master: " +
             ", ".join(f"{m} {n}" for m, n in masters.most_common()),
             "by name prefix: " + ", ".join(f"{p} {n}" for p, n in prefixes.most_common(8)),
             f"hold cells added: {len(holds)}; endpoints they reach: {len(endpoints)}, "
             f"{sum(1 for e in endpoints if e[1] in SCAN_PINS)} of them scan inputs; "
             f"{len(scan_only)} hold cells reach scan inputs alone",
             "unit: endpoints, hold cells in front of them"]
    for unit, count in by_unit.most_common():
        lines.append(f"  {unit}: {count}, {buffers_by_unit[unit]}")
    lines.append("endpoint groups (20 largest)")
    for (unit, group), count in by_group.most_common(20):
        lines.append(f"  {group}: {count}")
    with open(os.path.join(out, "hold_buffers.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(out, "hold_groups.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit", "group", "endpoints"])
        for (unit, group), count in by_group.most_common():
            writer.writerow([unit, group, count])
    return holds, endpoints


def write_summary(out, field_rows, trees, tree_label):
    lines = []
    for field, bits, whole, copies, spread_x, spread_y, cells, mux, rdwr, driver, after, pins in field_rows:
        lines.append(f"{field}: {bits} bits, copies {fmt_box(whole)}, centroid ({copies[0]:.1f}, {copies[1]:.1f}), "
                     f"one bit's copies span {spread_x:.0f} x {spread_y:.0f} um, {cells} mux cells at "
                     f"({mux[0]:.1f}, {mux[1]:.1f}), rdwr at ({rdwr[0]:.1f}, {rdwr[1]:.1f}), "
                     f"driver at ({driver[0]:.1f}, {driver[1]:.1f}), next stage at ({after[0]:.1f}, {after[1]:.1f}), "
                     f"xport_wr_data pins at ({pins[0]:.1f}, {pins[1]:.1f})")
    widths = [t[4][2] - t[4][0] for t in trees]
    heights = [t[4][3] - t[4][1] for t in trees]
    buffers = [t[6] for t in trees]
    wires = [t[9] for t in trees]
    lines.append(f"slot trees ({tree_label}): width {min(widths):.0f} to {max(widths):.0f} um "
                 f"(median {statistics.median(widths):.0f}), height {min(heights):.0f} to {max(heights):.0f} um, "
                 f"buffers {min(buffers)} to {max(buffers)} ({sum(buffers)} in all), "
                 f"levels below the gate {min(t[7] for t in trees)} to {max(t[8] for t in trees)}, "
                 f"wire {min(wires):.0f} to {max(wires):.0f} um ({sum(wires):.0f} in all)")
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def index_bases(layout):
    layout.by_base = collections.defaultdict(list)
    for inst in layout.master:
        layout.by_base[inst.split("$")[0]].append(inst)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", help="build folder of a layout (its route and cts stage folders are read)")
    parser.add_argument("out", help="folder for the tables")
    parser.add_argument("--block", help="build folder of the block, whose clock tree is read beside")
    parser.add_argument("--slots", type=int, default=32)
    parser.add_argument("--lef", nargs="+", default=os.environ.get("LEF_FILES", "").split())
    parser.add_argument("--stage", choices=("route", "cts"), default="route",
                        help="stage whose DEF is read; at cts the route stage's hold cells are not read")
    args = parser.parse_args()
    if not args.lef:
        raise ReadingError("no LEF file given (--lef or LEF_FILES)")
    os.makedirs(args.out, exist_ok=True)

    directions = read_lef_directions(args.lef)

    route_def = os.path.join(args.build, args.stage, f"{DESIGN}.def")
    cts_def = os.path.join(args.build, "cts", f"{DESIGN}.def")
    for path in (route_def, cts_def):
        if not os.path.isfile(path):
            raise ReadingError(f"missing {path}")
    layout = Layout(route_def, wires=args.stage == "route")
    layout.finish(directions)
    index_bases(layout)

    rows = read_fields(layout, args.slots, args.out)
    table = field_table(rows, args.out)
    trees = slot_trees(layout, args.slots, args.out)
    clock_depth(layout, args.out, "layout")
    if args.stage == "route":
        hold_buffers(layout, cts_def, args.out)
    write_summary(args.out, table, trees, f"{args.stage} stage")

    if args.block:
        block_def = os.path.join(args.block, "route", f"{DESIGN}.def")
        block = Layout(block_def)
        block.finish(directions)
        clock_depth(block, args.out, "block")


if __name__ == "__main__":
    try:
        main()
    except ReadingError as error:
        print(f"slot_reading: {error}", file=sys.stderr)
        sys.exit(1)
