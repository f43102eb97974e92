#!/usr/bin/env python3
"""Bump sites on the M9 mesh of a DEF, written as the supply feed points that sign-off reads."""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan import Floorplan, setting  # noqa: E402


def read_straps(path, layer):
    """Vertical shapes of one layer on VDD and VSS, from special wires and pins, as {net: [(x, y_low, y_high)]} in um."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    straps = defaultdict(list)

    def add(net, x1, y1, x2, y2):
        if abs(y2 - y1) > abs(x2 - x1):
            straps[net].append((round((x1 + x2) / 2 / units, 4), min(y1, y2) / units, max(y1, y2) / units))

    wires = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    segment = re.compile(r"(?:ROUTED|NEW)\s+" + layer + r"\s+(\d+)[^()]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)")
    for block in (wires.group(1).split(";") if wires else []):
        name = re.match(r"\s*-\s+(\S+)", block)
        for width, x1, y1, x2, y2 in segment.findall(block) if name else []:
            if x2 == "*" and y2 != "*":
                half = int(width) // 2
                add(name.group(1), int(x1) - half, int(y1), int(x1) + half, int(y2))

    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    rect = re.compile(r"\+\s+LAYER\s+" + layer + r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    place = re.compile(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\b")
    for block in (pins.group(1).split(";") if pins else []):
        net = re.search(r"\+\s+NET\s+(\S+)", block)
        for part in block.split("+ PORT")[1:] if net else []:
            origin = place.search(part)
            for x1, y1, x2, y2 in rect.findall(part) if origin else []:
                x, y = int(origin.group(1)), int(origin.group(2))
                add(net.group(1), x + int(x1), y + int(y1), x + int(x2), y + int(y2))
    return straps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M9")
    args = parser.parse_args()

    plan = Floorplan()
    pitch = float(setting("BUMP_PITCH", "50.0"))
    pad = float(setting("BUMP_PAD", "16.0"))
    straps = read_straps(args.def_file, args.layer)
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            sys.exit(f"power sources: no {args.layer} strap of {net} in {args.def_file}")

    print(f"# written by flow/power_sources.py from {os.path.basename(args.def_file)}")
    print(f"# bumps at a {pitch:g} um pitch for each rail, each as five points over a {pad:g} um pad on its strap")
    print("[power]")
    # both rails have a bump row a quarter pitch from the south edge, where the densest macros stand
    for row_offset, net in ((pitch / 4, "VDD"), (pitch / 4, "VSS")):
        points = []
        columns = sorted({x for x, _, _ in straps[net]})
        # one strap of each rail every pitch carries bumps
        for x in columns:
            y = row_offset
            while y < plan.height:
                covered = any(sx == x and low <= y - pad / 2 and high >= y + pad / 2 for sx, low, high in straps[net])
                if covered:
                    for step in (-pad / 2, -pad / 4, 0.0, pad / 4, pad / 2):
                        points.append((x, round(y + step, 3)))
                y += pitch
        if not points:
            sys.exit(f"power sources: no bump site lies on a {net} strap")
        text = ", ".join(f'["{args.layer}", {x:g}, {y:g}]' for x, y in points)
        print(f"sources.{net} = [{text}]")
        print(f"# {net}: {len(points) // 5} bumps", file=sys.stderr)


if __name__ == "__main__":
    main()
