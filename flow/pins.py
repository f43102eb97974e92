#!/usr/bin/env python3
"""Pin placement on the edges of the L: reads the netlist's ports, writes place_pin commands."""

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan import Floorplan, setting  # noqa: E402

# routing tracks from the origin of the die: (offset, pitch, width) in um
TRACKS = {
    "M4": (0.012, 0.048, 0.024),
    "M5": (0.012, 0.048, 0.024),
    "M6": (0.016, 0.064, 0.032),
    "M7": (0.016, 0.064, 0.032),
}


def read_ports(netlist, top):
    """Ports of the top module in declaration order, each bus expanded from bit 0 up."""
    text = open(netlist).read()
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        sys.exit(f"pins: module {top} not found in {netlist}")
    end = text.find("endmodule", start.end())
    ports = []
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s+)?(.+?);", re.M)
    for direction, msb, lsb, names in declaration.findall(text, start.end(), end):
        for name in (n.strip() for n in names.split(",")):
            if msb == "":
                ports.append(name)
            else:
                low, high = sorted((int(msb), int(lsb)))
                ports.extend(f"{name}[{bit}]" for bit in range(low, high + 1))
    return ports


def base_name(port):
    return port.split("[", 1)[0]


def on_track(value, layer):
    offset, pitch, _ = TRACKS[layer]
    return round(offset + round((value - offset) / pitch) * pitch, 4)


def assign(plan, ports):
    length = float(setting("PIN_LENGTH", "0.5"))
    vertical_layers = setting("PIN_LAYERS_VERTICAL_EDGE", "M4 M6").split()
    horizontal_layers = setting("PIN_LAYERS_HORIZONTAL_EDGE", "M5 M7").split()
    placed = {}
    report = []
    for name, kind, fixed, start, end, patterns in plan.pin_segments():
        members = []
        for pattern in patterns:
            members += [p for p in ports if fnmatch.fnmatchcase(base_name(p), pattern) and p not in placed and p not in members]
        if not members:
            sys.exit(f"pins: no port for segment {name} ({' '.join(patterns)})")
        step = (end - start) / len(members)
        layers = vertical_layers if kind == "vertical" else horizontal_layers
        used = set()
        for index, port in enumerate(members):
            layer = layers[index % len(layers)]
            along = on_track(start + (index + 0.5) * step, layer)
            if (layer, along) in used:
                sys.exit(f"pins: segment {name} is too dense for {layer} at {along}")
            used.add((layer, along))
            width = TRACKS[layer][2]
            # the shape lies inside the die, against the edge
            inward = 1 if fixed in (0.0,) else -1
            centre = round(fixed + inward * length / 2, 4)
            if kind == "vertical":
                placed[port] = (layer, (centre, along), (length, width))
            else:
                placed[port] = (layer, (along, centre), (width, length))
        report.append((name, len(members), abs(end - start)))
    missing = [p for p in ports if p not in placed]
    if missing:
        sys.exit(f"pins: no edge for {' '.join(missing[:10])}")
    return placed, report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default=os.environ.get("DESIGN", "peafowl_smbd"))
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    plan = Floorplan()
    placed, report = assign(plan, read_ports(args.netlist, args.top))
    with open(args.tcl, "w") as out:
        out.write("# written by flow/pins.py\n")
        for port, (layer, (x, y), (w, h)) in placed.items():
            out.write(f"place_pin -pin_name {{{port}}} -layer {layer} -location {{{x} {y}}} -pin_size {{{w} {h}}}\n")
    for name, count, length in report:
        print(f"{name:13s} {count:4d} pins over {length:6.1f} um, {count / length:.2f} per um")


if __name__ == "__main__":
    main()
