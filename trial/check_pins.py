#!/usr/bin/env python3
"""Fails unless every signal pin of every copy of a block in a routed DEF lies on a net whose
routed wire reaches the pin's shape. Pins come from the block's abstract; copies are placed R0."""
import argparse
import re
import sys


def read_pins(lef, macro):
    text = open(lef).read()
    body = re.search(r"^MACRO\s+" + re.escape(macro) + r"\s*$(.*?)^END\s+" + re.escape(macro) + r"\s*$", text, re.M | re.S)
    if not body:
        sys.exit(f"check_pins: no MACRO {macro} in {lef}")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body.group(1), re.M | re.S):
        name, pin = match.group(1), match.group(2)
        use = re.search(r"USE\s+(\w+)", pin)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        shapes = []
        layer = None
        for line in pin.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if found:
                shapes.append((layer, *(float(value) for value in found.groups())))
        if not shapes:
            sys.exit(f"check_pins: pin {name} has no shape")
        pins[name] = shapes
    return pins


def read_def(path, macro):
    text = open(path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    copies = {}
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components.group(1)):
        name, master, x, y, orient = match.groups()
        if master == macro:
            if orient != "N":
                sys.exit(f"check_pins: {name} is placed {orient}, only N (R0) is handled")
            copies[name] = (int(x) / units, int(y) / units)
    if not copies:
        sys.exit(f"check_pins: no instance of {macro} in {path}")

    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        sys.exit(f"check_pins: no NETS section in {path}")
    connections = {}
    wires = {}
    for statement in nets.group(1).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        head = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b", statement, maxsplit=1)[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if inst in copies:
                connections[(inst, pin)] = name
        segments = []
        routing = statement[len(head):]
        for part in re.split(r"\bNEW\b|\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b", routing):
            tokens = part.split()
            if not tokens:
                continue
            layer = tokens[0]
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part)
            last = None
            for px, py in points:
                x = last[0] if px == "*" else int(px) / units
                y = last[1] if py == "*" else int(py) / units
                if last is not None:
                    segments.append((layer, last, (x, y)))
                elif len(points) == 1:
                    segments.append((layer, (x, y), (x, y)))
                last = (x, y)
        wires[name] = segments
    return copies, connections, wires


def touches(segment, layer, x1, y1, x2, y2):
    wire_layer, (ax, ay), (bx, by) = segment
    if wire_layer != layer:
        return False
    return min(ax, bx) <= x2 and max(ax, bx) >= x1 and min(ay, by) <= y2 and max(ay, by) >= y1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--macro", default="peafowl_smbd")
    args = parser.parse_args()

    pins = read_pins(args.lef, args.macro)
    copies, connections, wires = read_def(args.def_file, args.macro)
    failures = 0
    reached = 0
    for inst, (origin_x, origin_y) in sorted(copies.items()):
        for pin, shapes in sorted(pins.items()):
            net = connections.get((inst, pin))
            if net is None:
                print(f"FAIL  unconnected  {inst}/{pin} is on no net")
                failures += 1
                continue
            if not any(touches(segment, layer, origin_x + x1, origin_y + y1, origin_x + x2, origin_y + y2)
                       for layer, x1, y1, x2, y2 in shapes for segment in wires.get(net, [])):
                print(f"FAIL  unreached  {inst}/{pin} on net {net}: no routed wire of the net meets the pin's shape")
                failures += 1
                continue
            reached += 1
    print(f"check_pins: {len(copies)} copies, {len(pins)} signal pins each, {reached} reached, {failures} failed")
    sys.exit(1 if failures or not reached else 0)


if __name__ == "__main__":
    main()
