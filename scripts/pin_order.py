#!/usr/bin/env python3
"""Pin order of a placed block from its DEF: edge, order along it, layer and position of each signal pin."""

import argparse
import gzip
import os
import re
import sys

# outward side of an edge, from its direction on a counter-clockwise outline
FACING = {(1, 0): "south", (0, 1): "east", (-1, 0): "north", (0, -1): "west"}
NOTCH_EDGE = {"north": "notch_floor", "south": "notch_ceiling", "east": "notch_west_face", "west": "notch_east_face"}

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class Failures:
    def __init__(self):
        self.count = 0

    def add(self, name, text):
        print(f"FAIL  {name}: {text}")
        self.count += 1


def read_def(path, failures):
    """Units, outline and PINS statements of a DEF, reading no further than END PINS."""
    opener = gzip.open if path.endswith(".gz") else open
    units = None
    outline = None
    statements = None
    with opener(path, "rt") as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                outline = [(int(x), int(y)) for x, y in POINT.findall(line)]
            elif words[0] == "PINS" and statements is None:
                statements = []
                text = []
                for line in lines:
                    if line.split()[:2] == ["END", "PINS"]:
                        break
                    text.append(line)
                else:
                    failures.add("input", "PINS has no END PINS")
                statements = [part.split() for part in " ".join(text).split(";") if part.strip()]
                break
    if units is None:
        failures.add("input", "no UNITS DISTANCE MICRONS line")
    if outline is None or len(outline) < 2:
        failures.add("input", "no DIEAREA")
        outline = None
    elif len(outline) == 2:
        (x1, y1), (x2, y2) = outline
        outline = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    if statements is None:
        failures.add("input", "no PINS section")
    return units, outline, statements or []


def outline_edges(outline, failures):
    """Edges of a rectilinear outline, counter-clockwise from its south-west corner, each as
    (name, axis, level, low, high): axis 'y' for a horizontal edge at y = level from x = low to high."""
    area = sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1]))
    if area < 0:
        outline = outline[::-1]
    start = outline.index(min(outline, key=lambda point: (point[1], point[0])))
    outline = outline[start:] + outline[:start]

    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    box = {"south": min(ys), "north": max(ys), "west": min(xs), "east": max(xs)}
    edges = []
    for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1]):
        if (x1 != x2) == (y1 != y2):
            failures.add("outline", f"edge ({x1} {y1}) to ({x2} {y2}) is not horizontal or vertical")
            continue
        direction = ((x2 > x1) - (x2 < x1), (y2 > y1) - (y2 < y1))
        facing = FACING[direction]
        if x1 == x2:
            axis, level, low, high = "x", x1, min(y1, y2), max(y1, y2)
        else:
            axis, level, low, high = "y", y1, min(x1, x2), max(x1, x2)
        name = facing if level == box[facing] else NOTCH_EDGE[facing]
        if name in [edge[0] for edge in edges]:
            failures.add("outline", f"two edges would be named {name}")
        edges.append((name, facing, axis, level, low, high))
    return edges


def parse_pin(words, failures):
    """A PINS statement as (name, direction, use, layer shapes in DEF units), or None."""
    name = words[1]
    direction = "INPUT"
    use = "SIGNAL"
    shapes = []
    place = None
    i = 2
    while i < len(words):
        if words[i] != "+":
            failures.add("unparsed", f"pin {name}: '{words[i]}'")
            return None
        key = words[i + 1] if i + 1 < len(words) else ""
        if key in ("NET", "DIRECTION", "USE"):
            value = words[i + 2]
            direction = value if key == "DIRECTION" else direction
            use = value if key == "USE" else use
            i += 3
        elif key in ("SPECIAL", "PORT"):
            i += 2
        elif key == "LAYER" and len(words) >= i + 11 and words[i + 3] == "(" and words[i + 7] == "(":
            layer = words[i + 2]
            x1, y1, x2, y2 = (int(words[i + 4]), int(words[i + 5]), int(words[i + 8]), int(words[i + 9]))
            shapes.append((layer, x1, y1, x2, y2))
            i += 11
        elif key in ("PLACED", "FIXED", "COVER") and len(words) >= i + 7 and words[i + 2] == "(":
            place = (int(words[i + 3]), int(words[i + 4]), words[i + 6])
            i += 7
        else:
            failures.add("unparsed", f"pin {name}: '+ {key}'")
            return None
    if use in ("POWER", "GROUND"):
        return name, direction, use, []
    if place is None:
        failures.add("unplaced pin", f"{name} has no placement")
        return None
    if not shapes:
        failures.add("pin shapes", f"{name} has no shape")
        return None
    x, y, orientation = place
    if orientation not in ORIENTATIONS:
        failures.add("unparsed", f"pin {name}: orientation {orientation}")
        return None
    turn = ORIENTATIONS[orientation]
    placed = []
    for layer, x1, y1, x2, y2 in shapes:
        (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
        placed.append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    return name, direction, use, placed


def edge_contact(shape, edge):
    """The span of a shape's side that lies on an edge, or None."""
    _, x1, y1, x2, y2 = shape
    name, facing, axis, level, low, high = edge
    side = {"south": y1, "north": y2, "west": x1, "east": x2}[facing]
    span = (x1, x2) if axis == "y" else (y1, y2)
    if side != level or span[0] < low or span[1] > high:
        return None
    return span


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True, help="CSV table to write")
    args = parser.parse_args()

    failures = Failures()
    if not os.path.exists(args.def_file):
        failures.add("input", f"{args.def_file} does not exist")
        return 1
    units, outline, statements = read_def(args.def_file, failures)
    if failures.count:
        return 1
    edges = outline_edges(outline, failures)

    rows = []
    supplies = []
    for words in statements:
        if words[0] != "-" or len(words) < 2:
            failures.add("unparsed", " ".join(words[:6]))
            continue
        pin = parse_pin(words, failures)
        if pin is None:
            continue
        name, direction, use, shapes = pin
        if use in ("POWER", "GROUND"):
            supplies.append(name)
            continue
        contacts = [(edge, shape, span) for shape in shapes for edge in edges
                    for span in [edge_contact(shape, edge)] if span]
        if not contacts:
            layer, x1, y1, x2, y2 = shapes[0]
            failures.add("off edge", f"{name} on {layer} at ({x1 / units:.3f} {y1 / units:.3f}) "
                         f"to ({x2 / units:.3f} {y2 / units:.3f}) touches no edge of the outline")
            continue
        if len(contacts) > 1:
            names = ", ".join(sorted({edge[0] for edge, _, _ in contacts}))
            failures.add("several edges", f"{name} touches {len(contacts)} edge sides ({names})")
            continue
        edge, shape, span = contacts[0]
        rows.append({"pin": name, "direction": direction.lower(), "edge": edge[0], "layer": shape[0],
                     "low": span[0], "high": span[1], "axis": edge[2], "level": edge[3]})
    if not rows and not failures.count:
        failures.add("no pins", "the DEF has no signal pin")

    # order along each edge: west to east, south to north
    table = []
    for edge in edges:
        on_edge = sorted((row for row in rows if row["edge"] == edge[0]), key=lambda row: (row["low"], row["high"]))
        for previous, row in zip(on_edge, on_edge[1:]):
            same_middle = previous["low"] + previous["high"] == row["low"] + row["high"]
            overlap = row["low"] < previous["high"] and previous["layer"] == row["layer"]
            if same_middle or overlap:
                middle = (row["low"] + row["high"]) / 2 / units
                failures.add("pins at one place", f"{previous['pin']} ({previous['layer']}) and {row['pin']} "
                             f"({row['layer']}) on the {edge[0]} edge at {middle:.3f} um")
        for order, row in enumerate(on_edge, 1):
            middle = (row["low"] + row["high"]) / 2
            x, y = (middle, row["level"]) if row["axis"] == "y" else (row["level"], middle)
            table.append((row["pin"], row["direction"], row["edge"], order, row["layer"], x / units, y / units))

    if failures.count:
        if os.path.exists(args.output):
            os.remove(args.output)
        return 1

    with open(args.output, "w") as out:
        out.write(f"# generated by scripts/pin_order.py from {os.path.basename(args.def_file)}; not to be edited\n")
        out.write("pin,direction,edge,order,layer,x_um,y_um\n")
        for pin, direction, edge, order, layer, x, y in table:
            out.write(f"{pin},{direction},{edge},{order},{layer},{x:.3f},{y:.3f}\n")

    counts = ", ".join(f"{edge[0]} {sum(1 for row in table if row[2] == edge[0])}" for edge in edges)
    print(f"pin order: {len(table)} signal pins ({counts}); supply pins {' '.join(supplies) or 'none'} left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
