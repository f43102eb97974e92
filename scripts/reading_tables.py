#!/usr/bin/env python3
"""Hold endpoints by clock and data, and the staging channel's fullest gcells with the nets on them."""

import argparse
import collections
import csv
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from slot_reading import (DESIGN, Layout, ReadingError, group_name, is_register, read_lef_directions,  # noqa: E402
                          unit_of)

PATH_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
ADJUST_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[\^v]\s+)?(clock uncertainty|clock reconvergence pessimism|"
                         r"library hold time|clock source latency|input external delay|output external delay)\s*$")
EDGE_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock \S+ \((rise|fall) edge\)\s*$")
ARRIVAL_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+data (arrival|required) time\s*$")
SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")
SEPARATOR = re.compile(r"^-+$")


def parse_paths(path):
    if not os.path.isfile(path):
        raise ReadingError(f"missing {path}")
    paths = []
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.rstrip("\n")
            stripped = text.strip()
            if stripped.startswith("Startpoint:"):
                current = {"start": stripped.split()[1], "launch": [], "capture": [], "adjust": {}, "section": "launch"}
                paths.append(current)
                continue
            if current is None or not stripped or stripped.startswith("[INFO"):
                continue
            if stripped.startswith("Endpoint:"):
                current["end"] = stripped.split()[1]
            elif stripped.startswith(("(", "Path Group:", "Path Type:", "Corner:", "Delay", "Fanout")):
                continue
            elif SEPARATOR.match(stripped):
                continue
            elif (match := PATH_LINE.match(text)):
                current[current["section"]].append((float(match.group(1)), float(match.group(2)),
                                                    match.group(4), match.group(5)))
            elif (match := ADJUST_LINE.match(text)):
                if current["section"] == "capture":
                    current["adjust"][match.group(3)] = float(match.group(1))
                elif match.group(3) == "input external delay":
                    launch = current["launch"]
                    current["input_clock"] = launch[-1][1] if launch else float(match.group(2))
                    current["data_from"] = len(launch)
            elif EDGE_LINE.match(text):
                continue
            elif (match := ARRIVAL_LINE.match(text)):
                if match.group(2) == "arrival" and current["section"] == "launch":
                    current["arrival"] = float(match.group(1))
                    current["section"] = "capture"
                else:
                    current["required"] = float(match.group(1))
            elif (match := SLACK_LINE.match(text)):
                current["slack"] = float(match.group(1))
                current = None
            else:
                raise ReadingError(f"{path}:{number}: unparsed line: {stripped[:80]}")
    for item in paths:
        if "slack" not in item or "arrival" not in item:
            raise ReadingError(f"{path}: path from {item['start']} has no slack or arrival")
    return paths


def split_path(item, hold_masters):
    start = item["start"]
    launch = None
    data = []
    if "input_clock" in item:
        launch = item["input_clock"]
        data = item["launch"][item["data_from"]:]
    else:
        lines = item["launch"]
        for index, (delay, time, pin, master) in enumerate(lines):
            if pin.rsplit("/", 1)[0] == start:
                launch = time
                data = lines[index + 1:]
                break
    end_inst = item["end"]
    capture = None
    for delay, time, pin, master in item["capture"]:
        if pin.rsplit("/", 1)[0] == end_inst:
            capture = time
    hold_delay = sum(delay for delay, time, pin, master in data
                     if pin.startswith("hold") or hold_masters.match(master))
    hold_cells = sum(1 for delay, time, pin, master in data[:-1]
                     if pin.startswith("hold") or hold_masters.match(master))
    endpoint = data[-1][2] if data else item["end"]
    return launch, capture, hold_delay, hold_cells, endpoint


def hold_table(args):
    hold_masters = re.compile(r"^HB[1-4]xp67_")
    rows = []
    for mode in ("func", "shift"):
        for item in parse_paths(os.path.join(args.reading, f"hold_paths_{mode}.rpt")):
            rows.append(hold_row(args, item, mode, hold_masters))
    write_hold(args, rows)


def hold_row(args, item, mode, hold_masters):
    launch, capture, hold_delay, hold_cells, endpoint = split_path(item, hold_masters)
    adjust = item["adjust"]
    if "/" not in item["end"] and launch is not None and capture is None:
        # an output port: its hold check is against the output delay, with no capture register
        # inside the block, so the path is listed on its own cause and not split into skew and data
        if "output external delay" not in adjust:
            raise ReadingError(f"no output external delay on the path to {item['end']}")
        # the output delay's clock follows the tree to its reference register's clock pin
        reference = item["capture"][-1][1] if item["capture"] else launch
        data = item["arrival"] - launch
        return {"mode": mode, "endpoint": item["end"], "unit": "ports", "group": "port " + item["end"],
                "start": group_name(item["start"]), "launch": launch, "capture": reference,
                "skew": reference - launch,
                "data": data, "hold_delay": hold_delay, "hold_cells": hold_cells, "bare": data - hold_delay,
                "need": -adjust["output external delay"], "without": item["slack"] - hold_delay,
                "slack": item["slack"], "cause": "output port"}
    if launch is None or capture is None:
        raise ReadingError(f"no launch or capture clock time on the path to {item['end']}")
    if "library hold time" not in adjust:
        raise ReadingError(f"no library hold time on the path to {item['end']}")
    skew = capture - launch
    data = item["arrival"] - launch
    bare = data - hold_delay
    need = adjust["library hold time"] + adjust.get("clock uncertainty", 0.0) \
        + adjust.get("clock reconvergence pessimism", 0.0)
    at_zero_skew = bare - need
    without = at_zero_skew - skew
    if without >= args.margin:
        cause = "met without them at FF"
    elif at_zero_skew >= args.margin:
        cause = "skew"
    elif skew <= 0:
        cause = "data"
    else:
        cause = "both"
    unit = unit_of(endpoint) if "/" in endpoint else "ports"
    group = group_name(endpoint.rsplit("/", 1)[0]) + "/" + re.sub(r"\[\d+\]", "[*]", endpoint.rsplit("/", 1)[-1]) \
        if "/" in endpoint else "port " + endpoint
    return {"mode": mode, "endpoint": endpoint, "unit": unit, "group": group, "start": group_name(item["start"]),
            "launch": launch, "capture": capture, "skew": skew, "data": data, "hold_delay": hold_delay,
            "hold_cells": hold_cells, "bare": bare, "need": need, "without": without,
            "slack": item["slack"], "cause": cause}


def write_hold(args, rows):
    with open(os.path.join(args.reading, "hold_endpoints.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        keys = ["mode", "endpoint", "unit", "group", "start", "launch", "capture", "skew", "data", "hold_delay", "hold_cells",
                "bare", "need", "without", "slack", "cause"]
        writer.writerow(keys)
        for row in rows:
            writer.writerow([f"{row[k]:.1f}" if isinstance(row[k], float) else row[k] for k in keys])
    lines = [f"{len(rows)} endpoints behind the route stage's hold cells, FF, margin {args.margin} ps, "
             f"{sum(1 for r in rows if r['mode'] == 'shift')} of them scan inputs timed in shift mode",
             "skew: capture clock minus launch clock; bare: data path less its hold cells; "
             "need: hold time, uncertainty and CRPR; without: slack without hold cells",
             "cause: skew (would meet the margin at zero skew), data (misses at zero skew and skew <= 0), "
             "both (misses at zero skew and skew > 0)"]
    lines.append("unit: endpoints, causes, median skew / bare data / hold-cell delay (ps)")
    for unit, items in sorted(collections.Counter(r["unit"] for r in rows).items(), key=lambda x: -x[1]):
        part = [r for r in rows if r["unit"] == unit]
        causes = collections.Counter(r["cause"] for r in part)
        lines.append(f"  {unit}: {len(part)}, {dict(causes)}, {statistics.median(r['skew'] for r in part):.1f} / "
                     f"{statistics.median(r['bare'] for r in part):.1f} / "
                     f"{statistics.median(r['hold_delay'] for r in part):.1f}")
    lines.append("group: endpoints, causes, median skew / bare data / hold-cell delay (ps), launch group")
    for group, count in collections.Counter(r["group"] for r in rows).most_common(args.groups):
        part = [r for r in rows if r["group"] == group]
        causes = collections.Counter(r["cause"] for r in part)
        starts = collections.Counter(r["start"] for r in part).most_common(2)
        lines.append(f"  {group}: {count}, {dict(causes)}, {statistics.median(r['skew'] for r in part):.1f} / "
                     f"{statistics.median(r['bare'] for r in part):.1f} / "
                     f"{statistics.median(r['hold_delay'] for r in part):.1f}, from {starts}")
    causes = collections.Counter(r["cause"] for r in rows)
    lines.append(f"all: {dict(causes)}")
    with open(os.path.join(args.reading, "hold_causes.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def load_layout(args):
    directions = read_lef_directions(args.lef)
    layout = Layout(os.path.join(args.build, "route", f"{DESIGN}.def"))
    layout.finish(directions)
    return layout


def reach_registers(layout, inst, forward, limit=400):
    """Groups of the first registers and ports reached from a cell, forward or backward."""
    if inst not in layout.master:
        return set()
    if "." in inst or is_register(layout, inst):
        return {group_name(inst)}
    found = set()
    seen = {inst}
    frontier = [inst]
    while frontier and len(seen) < limit:
        cell = frontier.pop()
        if forward:
            nexts = [(i, pin) for net in layout.outputs[cell] for i, pin in layout.loads.get(net, ())
                     if pin not in ("SI", "SE")]
        else:
            nexts = []
            for pin, direction in layout.directions[layout.master[cell]].items():
                net = layout.pin_net.get((cell, pin))
                if direction == "INPUT" and net in layout.driver:
                    nexts.append(layout.driver[net])
        for other, pin in nexts:
            if other == "PIN":
                found.add("port " + re.sub(r"\[\d+\]", "[*]", pin))
            elif other in seen:
                continue
            elif "." in other or is_register(layout, other):
                seen.add(other)
                found.add(group_name(other))
            else:
                seen.add(other)
                frontier.append(other)
    return {group for group in found if not group.startswith(("u_core_reset", "port core_rst_n", "port scan_en"))}


def label(groups, limit=2):
    names = sorted(groups)
    if not names:
        return "?"
    return ", ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")


def channel_table(args):
    gcells_path = os.path.join(args.reading, "channel_gcells.tsv")
    guides_path = os.path.join(args.reading, "channel_guides.tsv")
    nets_path = os.path.join(args.reading, "channel_nets.tsv")
    for path in (gcells_path, guides_path, nets_path):
        if not os.path.isfile(path):
            raise ReadingError(f"missing {path}")
    gcells = {}
    columns = set()
    rows = set()
    with open(gcells_path) as handle:
        for record in csv.DictReader(handle, delimiter="\t"):
            key = (record["layer"], int(record["column"]), int(record["row"]))
            gcells[key] = (float(record["capacity"]), float(record["usage"]),
                           int(record["x0"]), int(record["y0"]), int(record["x1"]), int(record["y1"]))
            columns.add((int(record["column"]), int(record["x0"]), int(record["x1"])))
            rows.add((int(record["row"]), int(record["y0"]), int(record["y1"])))
    if not gcells:
        raise ReadingError(f"{gcells_path}: no gcell")
    columns = sorted(columns)
    rows = sorted(rows)

    nets_on = collections.defaultdict(set)
    with open(guides_path) as handle:
        for record in csv.DictReader(handle, delimiter="\t"):
            x0, y0, x1, y1 = (int(record[k]) for k in ("x0", "y0", "x1", "y1"))
            for i, left, right in columns:
                if right <= x0 or left >= x1:
                    continue
                for j, bottom, top in rows:
                    if top <= y0 or bottom >= y1:
                        continue
                    nets_on[(record["layer"], i, j)].add(record["net"])
    pins = {}
    with open(nets_path) as handle:
        for record in csv.DictReader(handle, delimiter="\t"):
            pins[record["net"]] = (record["driver"], record["driver_master"], record["sinks"].split())

    full = [key for key, (capacity, usage, *_) in gcells.items() if capacity > 0 and usage >= capacity]
    over = [key for key in full if gcells[key][1] > gcells[key][0]]
    layers = sorted({key[0] for key in gcells})
    dbu = args.dbu
    lines = [f"{len(gcells)} gcell layers in the channel, {len(full)} at capacity, {len(over)} over"]
    lines.append("layer: gcells at capacity of all, columns (x um) holding most of them")
    for layer in layers:
        mine = [key for key in full if key[0] == layer]
        total = sum(1 for key in gcells if key[0] == layer)
        by_column = collections.Counter(key[1] for key in mine)
        spots = ", ".join(f"x {gcells[(layer, c, rows[0][0])][2] / dbu:.2f}: {n}" for c, n in by_column.most_common(4))
        lines.append(f"  {layer}: {len(mine)} of {total} ({100.0 * len(mine) / total:.1f}%), {spots}")

    ranked = sorted(full, key=lambda key: (-(gcells[key][1] - gcells[key][0]), -len(nets_on[key])))
    worst = ranked[:args.worst]
    for layer in layers:
        worst += [key for key in ranked if key[0] == layer and key not in worst][:2]
    layout = load_layout(args)
    cache = {}

    def reach(name, forward):
        key = (name, forward)
        if key not in cache:
            if name.startswith("port "):
                cache[key] = {"port " + re.sub(r"\[\d+\]", "[*]", name.split()[1])}
            else:
                cache[key] = reach_registers(layout, name.replace("\\", "").rsplit("/", 1)[0], forward)
        return cache[key]

    def describe(net):
        if net.startswith("clknet") or net == "core_clk":
            return {"clock tree"}, {"clock tree"}
        driver, master, sinks = pins.get(net, ("-", "-", []))
        if driver == "-":
            return set(), set()
        sources = reach(driver, False)
        targets = set()
        for sink in sinks:
            targets |= reach(sink, True)
        return sources, targets

    def units(groups):
        return {group.split(".")[0] if not group.startswith("port ") else "ports" for group in groups}

    lines.append(f"worst {len(worst)} gcells ({args.worst} overall, then two of each layer): layer, box (um), "
                 "capacity, usage, nets with a guide there")
    for key in worst:
        capacity, usage, x0, y0, x1, y1 = gcells[key]
        lines.append(f"  {key[0]} ({x0 / dbu:.2f}, {y0 / dbu:.2f}) to ({x1 / dbu:.2f}, {y1 / dbu:.2f}): "
                     f"{capacity:.0f}, {usage:.0f}, {len(nets_on[key])}")
    pairs = collections.Counter()
    unit_pairs = collections.Counter()
    kinds = collections.Counter()
    with open(os.path.join(args.reading, "channel_worst_nets.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["layer", "x0", "y0", "net", "driver", "driver_master", "sources", "sinks"])
        for key in worst:
            for net in sorted(nets_on[key]):
                sources, targets = describe(net)
                driver, master, sinks = pins.get(net, ("-", "-", []))
                pairs[(label(sources), label(targets))] += 1
                unit_pairs[(label(units(sources), 4), label(units(targets), 4))] += 1
                kinds[master.split("_ASAP7")[0]] += 1
                writer.writerow([key[0], f"{gcells[key][2] / dbu:.2f}", f"{gcells[key][3] / dbu:.2f}", net,
                                 driver.replace("\\", ""), master, " ".join(sorted(sources)),
                                 " ".join(sorted(targets))])
    overall = {net for key in worst[:args.worst] for net in nets_on[key]}
    lines.append(f"{len(overall)} nets on the {args.worst} worst gcells overall, by source units -> sink units: " +
                 ", ".join(f"{s} -> {t}: {n}" for (s, t), n in collections.Counter(
                     (label(units(describe(net)[0]), 4), label(units(describe(net)[1]), 4))
                     for net in overall).most_common(8)))
    lines.append("nets over the worst gcells, by source units -> sink units")
    for (source, sink), count in unit_pairs.most_common(args.groups):
        lines.append(f"  {source} -> {sink}: {count}")
    lines.append("nets over the worst gcells, by source registers -> sink registers")
    for (source, sink), count in pairs.most_common(args.groups):
        lines.append(f"  {source} -> {sink}: {count}")
    lines.append("their drivers by master: " + ", ".join(f"{m} {n}" for m, n in kinds.most_common(10)))

    every = collections.Counter()
    for key in full:
        for net in nets_on[key]:
            every[net] += 1
    by_units = collections.Counter()
    by_groups = collections.Counter()
    with open(os.path.join(args.reading, "channel_full_nets.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["net", "full_gcells", "source_units", "sink_units", "sources", "sinks"])
        for net in sorted(every):
            sources, targets = describe(net)
            by_units[(label(units(sources), 4), label(units(targets), 4))] += 1
            by_groups[(label(sources), label(targets))] += 1
            writer.writerow([net, every[net], " ".join(sorted(units(sources))), " ".join(sorted(units(targets))),
                             " ".join(sorted(sources)), " ".join(sorted(targets))])
    lines.append(f"all {len(every)} nets with a guide on a gcell at capacity, by source units -> sink units")
    for (source, sink), count in by_units.most_common(args.groups):
        lines.append(f"  {source} -> {sink}: {count}")
    lines.append("the same, by source registers -> sink registers")
    for (source, sink), count in by_groups.most_common(args.groups):
        lines.append(f"  {source} -> {sink}: {count}")
    with open(os.path.join(args.reading, "channel_nets.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", choices=["hold", "channel"])
    parser.add_argument("build", help="build folder of the layout read")
    parser.add_argument("reading", help="folder that the router sessions wrote into")
    parser.add_argument("--margin", type=float, default=5.0, help="hold margin of the route stage's repair, ps")
    parser.add_argument("--groups", type=int, default=20)
    parser.add_argument("--worst", type=int, default=12)
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--lef", nargs="+", default=os.environ.get("LEF_FILES", "").split())
    args = parser.parse_args()
    if args.table == "hold":
        hold_table(args)
    else:
        if not args.lef:
            raise ReadingError("no LEF file given (--lef or LEF_FILES)")
        channel_table(args)


if __name__ == "__main__":
    try:
        main()
    except ReadingError as error:
        print(f"reading_tables: {error}", file=sys.stderr)
        sys.exit(1)
