#!/usr/bin/env python3
"""Picture of a placed or routed DEF: standard cells coloured by unit, macros and blocks labelled
with their instance names, pins marked along each edge by port group."""

import argparse
import itertools
import re
import struct
import sys
import time
import zlib
from collections import Counter, defaultdict

import numpy as np
import klayout.db as db
import klayout.lay as lay

# DEF orientation as a KLayout transformation
ORIENTATIONS = {
    "N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135,
}
NOT_DRAWN = {"SPACER": "filler and decap", "WELLTAP": "tap", "ENDCAP": "end cap"}
# nets with more pins than this (clocks, resets, scan enable) say nothing about a cell's unit
UNIT_NET_PINS = 24

UNIT_COLOURS = [
    "#4e79a7", "#f28e2b", "#59a14f", "#e15759", "#b07aa1", "#edc948", "#76b7b2", "#ff9da7",
    "#9c755f", "#bcbd22", "#17becf", "#7f3c8d", "#3c6e2a", "#c9a0dc", "#f1ce63", "#1d4e89",
]
PIN_COLOURS = [
    "#d62728", "#1f5fbf", "#2ca02c", "#9467bd", "#e377c2", "#8c564b", "#17becf", "#ff7f0e",
    "#6b8e23", "#b8860b", "#4b0082", "#008080",
]
NO_UNIT = "#b8b8b8"
BACKGROUND = "#ffffff"
DIE = "#f3f1ec"
NOTCH = "#cfc8b8"
MACRO = "#fbf8f0"
INK = "#1a1a1a"
SPARE_USED = "#e0101a"
SPARE_MARK = 2
WIRE = "#8a8a8a"

# distances out from an edge, in pixels
TICK = 8
BRACKET = 12
LABEL_DISTANCE = 36


def rgb(colour):
    return tuple(int(colour[i:i + 2], 16) for i in (1, 3, 5))


def plain(name):
    return name.replace("\\", "")


# library

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.size = (0.0, 0.0)
        self.pins = []
        self.obstructions = []


def read_lef(paths):
    """Class, size, signal pin shapes and obstructions of every macro, in um."""
    masters = {}
    for path in paths:
        master = section = pin = None
        use, rects = "SIGNAL", []
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if master is None:
                # property definitions also start with MACRO, followed by a name and a type
                if key == "MACRO" and len(words) == 2:
                    master = masters[words[1]] = Master(words[1])
                continue
            if key == "END" and words[1:2] == [master.name]:
                master = None
            elif key == "CLASS" and section is None:
                master.kind = " ".join(words[1:])
            elif key == "SIZE" and section is None:
                master.size = (float(words[1]), float(words[3]))
            elif key == "PIN":
                section, pin, use, rects = "pin", words[1], "SIGNAL", []
            elif key == "OBS":
                section = "obs"
            elif key == "USE" and section == "pin":
                use = words[1]
            elif key == "RECT" and section:
                numbers = [float(w) for w in words[1:] if re.fullmatch(r"-?[\d.]+", w)][-4:]
                (rects if section == "pin" else master.obstructions).append(numbers)
            elif key == "END" and section == "pin" and words[1:2] == [pin]:
                if use not in ("POWER", "GROUND"):
                    master.pins.extend(rects)
                section = None
            elif key == "END" and section == "obs" and len(words) == 1:
                section = None
    return masters


# layout

class Design:
    def __init__(self):
        self.name = ""
        self.dbu = 1000
        self.die = []
        self.components = []
        self.pins = []
        self.nets = []
        self.wires = []
        self.unplaced = []


def records(lines):
    """Records of a DEF section, from '-' to ';', each joined into one line."""
    parts = []
    for line in lines:
        text = line.strip()
        if text.startswith("END "):
            return
        if text.startswith("- "):
            parts = [text]
        elif parts:
            parts.append(text)
        if parts and text.endswith(";"):
            yield " ".join(parts)
            parts = []


def read_def(path, wires):
    design = Design()
    placed = re.compile(r"^- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    pin_layer = re.compile(r"\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)? "
                           r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
    pin_place = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    connection = re.compile(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)")
    segment = re.compile(r"(?:ROUTED|NEW) (\S+)(?: TAPER| TAPERRULE \S+| STYLE \d+| MASK \d+)* "
                         r"\( (-?\d+) (-?\d+)(?: -?\d+)? \)(?: MASK \d+)? \( (\S+) (\S+)(?: -?\d+)? \)")
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "DESIGN":
                design.name = words[1]
            elif key == "UNITS":
                design.dbu = int(words[3])
            elif key == "DIEAREA":
                points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", line)]
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
                design.die = points
            elif key == "COMPONENTS":
                for record in records(text):
                    match = placed.match(record)
                    if match:
                        name, master, x, y, orient = match.groups()
                        design.components.append((name, master, int(x), int(y), orient))
                    else:
                        design.unplaced.append(record.split()[1])
            elif key == "PINS":
                for record in records(text):
                    use = re.search(r"\+ USE (\S+)", record)
                    layer, place = pin_layer.search(record), pin_place.search(record)
                    if use and use.group(1) in ("POWER", "GROUND"):
                        continue
                    if not (layer and place):
                        design.unplaced.append(record.split()[1])
                        continue
                    box = db.Box(*(int(v) for v in layer.groups()[1:]))
                    trans = db.Trans(ORIENTATIONS[place.group(3)], int(place.group(1)), int(place.group(2)))
                    design.pins.append((record.split()[1], trans * box))
            elif key == "NETS":
                for record in records(text):
                    head, _, routing = record.partition(" + ")
                    design.nets.append(connection.findall(head))
                    if wires and routing:
                        for layer, x0, y0, x1, y1 in segment.findall(routing):
                            x1 = x0 if x1 == "*" else x1
                            y1 = y0 if y1 == "*" else y1
                            design.wires.append((int(x0), int(y0), int(x1), int(y1)))
    if not design.die:
        sys.exit(f"picture: no DIEAREA in {path}")
    return design


def placement(master, x, y, orient, dbu):
    """Transformation of a master into the DEF, with the lower-left corner of its box at (x, y)."""
    box = ORIENTATIONS[orient] * footprint(master, dbu)
    return db.Trans(ORIENTATIONS[orient], x - box.left, y - box.bottom)


def footprint(master, dbu):
    return db.Box(0, 0, round(master.size[0] * dbu), round(master.size[1] * dbu))


def outline(master, trans, dbu):
    """A macro's shape: its obstructions where they cut a corner out of its box (as the L of an
    abstract of this block does), else the box."""
    box = db.Region(footprint(master, dbu))
    shape = db.Region()
    for x0, y0, x1, y1 in master.obstructions:
        shape.insert(db.Box(round(x0 * dbu), round(y0 * dbu), round(x1 * dbu), round(y1 * dbu)))
    shape.merge()
    if shape.is_empty() or shape.bbox() != box.bbox() or shape.area() > 0.99 * box.area():
        shape = box
    return shape.transformed(trans)


# units

def hierarchy_top(name):
    parts = re.split(r"(?<!\\)[./]", name)
    return parts[0] if len(parts) > 1 else None


def assign_units(cells, blocks, nets):
    """Unit of each cell: the first level of its name, or else the unit most common among the cells
    and blocks on its nets, found outward one net at a time. A block without a level in its name is
    a unit of its own."""
    unit = {name: hierarchy_top(name) for name in cells if hierarchy_top(name)}
    unit.update({name: hierarchy_top(name) or plain(name) for name in blocks})
    named = set(unit)

    neighbours = defaultdict(list)
    for members in nets:
        instances = {instance for instance, _ in members if instance != "PIN"}
        if len(instances) < 2 or len(members) > UNIT_NET_PINS:
            continue
        for instance in instances:
            neighbours[instance].append(instances)

    open_cells = [name for name in cells if name not in unit]
    while open_cells:
        found = {}
        for name in open_cells:
            votes = Counter(unit[other] for group in neighbours.get(name, ()) for other in group
                            if other in unit)
            if votes:
                best = max(votes.values())
                found[name] = min(u for u, count in votes.items() if count == best)
        if not found:
            break
        unit.update(found)
        open_cells = [name for name in open_cells if name not in found]
    return unit, named


# text

class Font:
    """One size of KLayout's monospaced bitmap font, cut into a mask for each character."""

    def __init__(self, view, layout, size):
        first, last, pitch = 32, 127, 40
        shapes = layout.top_cell().shapes(layout.layer(1, 0))
        shapes.clear()
        for code in range(first, last):
            shapes.insert(db.Text(chr(code), db.Trans((code - first) * pitch, 0)))
        shapes.insert(db.Text("|" + " " * 10 + "|", db.Trans(0, -80)))
        view.set_config("default-font-size", str(size))
        width, height = (last - first) * pitch + 20, 160
        area = db.DBox(-0.1, -1.0, width / 100 - 0.1, height / 100 - 1.0)
        pixels = view.get_pixels_with_options(width, height, 0, 1, 0.0, area)
        image = np.frombuffer(pixels.to_bytes()[8:], dtype=np.uint8).reshape(height, width, 4)
        ink = image[:, :, :3].min(axis=2) < 128

        # two bars 11 advances apart give the advance
        bars = np.nonzero(ink[100:].any(axis=0))[0]
        self.advance = round((bars.max() - bars.min()) / 11)
        rows = np.nonzero(ink[:100].any(axis=1))[0]
        top, bottom = rows.min() - 1, rows.max() + 2
        self.height = bottom - top
        cells = {chr(code): ink[top:bottom, 10 + (code - first) * pitch - 4:10 + (code - first) * pitch + 24]
                 for code in range(first, last)}
        columns = np.concatenate([np.nonzero(c.any(axis=0))[0] for c in cells.values()])
        start = columns.min()
        if columns.max() >= start + self.advance:
            sys.exit(f"picture: font size {size} is wider than its advance")
        self.glyphs = {char: cell[:, start:start + self.advance] for char, cell in cells.items()}

    def mask(self, text):
        glyphs = [self.glyphs.get(char, self.glyphs["?"]) for char in text]
        return np.hstack(glyphs) if glyphs else np.zeros((self.height, 0), dtype=bool)


def fonts(sizes):
    layout = db.Layout()
    layout.dbu = 0.01
    cell = layout.create_cell("glyphs")
    layout.layer(1, 0)
    # a shape on a hidden layer gives the view an extent, without which texts are drawn as dots
    cell.shapes(layout.layer(2, 0)).insert(db.Box(-10000, -10000, 1000000, 10000))
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.add_missing_layers()
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current()
        properties.visible = properties.source_layer == 1
        view.set_layer_properties(layers, properties)
        layers.next()
    return [Font(view, layout, size) for size in sizes]


def text_block(font, lines):
    masks = [font.mask(line) for line in lines]
    width = max(m.shape[1] for m in masks)
    out = np.zeros((len(masks) * font.height, width), dtype=bool)
    for index, mask in enumerate(masks):
        x = (width - mask.shape[1]) // 2
        out[index * font.height:(index + 1) * font.height, x:x + mask.shape[1]] = mask
    return out


def line_splits(name, count):
    """The name in `count` lines broken after dots, its longest line as short as it can be."""
    pieces = re.findall(r"[^.]+\.?", name)
    if count > len(pieces):
        return None
    best = None
    for cuts in itertools.combinations(range(1, len(pieces)), count - 1):
        bounds = (0,) + cuts + (len(pieces),)
        lines = ["".join(pieces[a:b]) for a, b in zip(bounds, bounds[1:])]
        if best is None or max(map(len, lines)) < max(map(len, best)):
            best = lines
    return best


def label_mask(name, master, room, fonts, overhang):
    """The name in the larger font and fewest lines that fit the room, level before turned. The
    larger font may stand out of a narrow macro by `overhang` pixels before the smaller is tried."""
    for font, slack in ((fonts[0], 0), (fonts[0], overhang), (fonts[1], overhang)):
        for turn in (False, True):
            for count in range(1, 5):
                lines = line_splits(name, count)
                if lines is None:
                    break
                mask = text_block(font, lines + ([f"({master})"] if master else []))
                if turn:
                    mask = np.rot90(mask)
                if mask.shape[1] <= room[0] + slack and mask.shape[0] <= room[1] + slack:
                    return mask
    return mask


# canvas

class Canvas:
    def __init__(self, width, height):
        self.palette = []
        self.index = {}
        self.pixels = np.full((height, width), self.colour(BACKGROUND), dtype=np.uint8)

    def colour(self, colour):
        if colour not in self.index:
            if len(self.palette) == 256:
                sys.exit("picture: more than 256 colours")
            self.index[colour] = len(self.palette)
            self.palette.append(rgb(colour))
        return self.index[colour]

    def rect(self, x0, y0, x1, y1, colour):
        height, width = self.pixels.shape
        x0, x1 = max(0, round(x0)), min(width, round(x1))
        y0, y1 = max(0, round(y0)), min(height, round(y1))
        if x1 > x0 and y1 > y0:
            self.pixels[y0:y1, x0:x1] = self.colour(colour)

    def line(self, x0, y0, x1, y1, colour, width=1):
        steps = int(max(abs(x1 - x0), abs(y1 - y0)) * 2) + 2
        xs = np.rint(np.linspace(x0, x1, steps)).astype(int)
        ys = np.rint(np.linspace(y0, y1, steps)).astype(int)
        height, canvas_width = self.pixels.shape
        for dx, dy in itertools.product(range(-(width // 2), width - width // 2), repeat=2):
            keep = (xs + dx >= 0) & (xs + dx < canvas_width) & (ys + dy >= 0) & (ys + dy < height)
            self.pixels[ys[keep] + dy, xs[keep] + dx] = self.colour(colour)

    def mask(self, x, y, mask, colour):
        height, width = self.pixels.shape
        x, y = round(x), round(y)
        x0, y0 = max(0, x), max(0, y)
        x1, y1 = min(width, x + mask.shape[1]), min(height, y + mask.shape[0])
        if x1 > x0 and y1 > y0:
            window = self.pixels[y0:y1, x0:x1]
            window[mask[y0 - y:y1 - y, x0 - x:x1 - x]] = self.colour(colour)

    def write_png(self, path):
        height, width = self.pixels.shape
        raw = b"".join(b"\x00" + row.tobytes() for row in self.pixels)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n")
            out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
            out.write(chunk(b"PLTE", b"".join(bytes(c) for c in self.palette)))
            out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            out.write(chunk(b"IEND", b""))


# pins

def port_groups(names):
    """Port group of each pin: the port's name without its bus index and last word (stor_* for
    stor_tdata[3]) where another port shares that stem, else the port's own name."""
    bases = {name: re.sub(r"\[\d+\]$", "", plain(name)) for name in names}
    stems = {base: base.rsplit("_", 1)[0] if "_" in base else None for base in set(bases.values())}
    shared = Counter(stem for stem in stems.values() if stem)
    return {name: (stems[base] + "_*" if stems[base] and shared[stems[base]] > 1 else base)
            for name, base in bases.items()}


def edges_of(die):
    """Edges of the die polygon as (name, start, end, outward normal); an edge inside the bounding
    box is a face of the notch."""
    points = die
    ring = list(zip(points, points[1:] + points[:1]))
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in ring)
    xs, ys = [x for x, _ in points], [y for _, y in points]
    edges = []
    for (x0, y0), (x1, y1) in ring:
        if (x0, y0) == (x1, y1):
            continue
        dx, dy = int(np.sign(x1 - x0)), int(np.sign(y1 - y0))
        normal = (dy, -dx) if area > 0 else (-dy, dx)
        side = {(-1, 0): "west", (1, 0): "east", (0, 1): "north", (0, -1): "south"}.get(normal, "slanted")
        if (x0 == x1 and x0 in (min(xs), max(xs))) or (y0 == y1 and y0 in (min(ys), max(ys))):
            name = f"{side} edge"
        else:
            name = {"east": "notch west face", "west": "notch east face",
                    "north": "notch floor", "south": "notch ceiling"}.get(side, "inner edge")
        edges.append((name, (x0, y0), (x1, y1), normal))
    return edges


def nearest_edge(edges, point):
    def distance(edge):
        (x0, y0), (x1, y1) = edge[1], edge[2]
        x = min(max(point[0], min(x0, x1)), max(x0, x1))
        y = min(max(point[1], min(y0, y1)), max(y0, y1))
        return abs(point[0] - x) + abs(point[1] - y)
    return min(edges, key=distance)


def pin_runs(design, edges):
    """Pins of each edge in runs of one port group along it, and a colour for each group that
    differs from the run before it."""
    groups = port_groups([name for name, _ in design.pins])
    pins_on = defaultdict(list)
    for name, shape in design.pins:
        pins_on[nearest_edge(edges, (shape.center().x, shape.center().y))].append((name, shape))
    runs, colours = {}, {}
    for edge in edges:
        vertical = edge[1][0] == edge[2][0]
        runs[edge] = []
        for name, shape in sorted(pins_on[edge], key=lambda p: p[1].center().y if vertical else p[1].center().x):
            group = groups[name]
            if runs[edge] and runs[edge][-1][0] == group:
                runs[edge][-1][1].append(shape)
                continue
            if group not in colours:
                previous = colours.get(runs[edge][-1][0]) if runs[edge] else None
                free = [c for c in PIN_COLOURS if c not in colours.values() and c != previous]
                colours[group] = (free or [c for c in PIN_COLOURS if c != previous])[0]
            runs[edge].append((group, [shape], plain(name)))
    return runs, colours


def spread(items, low, high, gap):
    """Centres for labels of (wanted centre, size) along a line, in order and `gap` apart, each
    cluster of touching labels centred on the mean of its wishes and kept within low and high."""
    clusters = []
    for index in sorted(range(len(items)), key=lambda i: items[i][0]):
        clusters.append([[index], items[index][0] - items[index][1] / 2])
        while len(clusters) > 1:
            (first, start_first), (second, start_second) = clusters[-2], clusters[-1]
            if start_first + sum(items[i][1] + gap for i in first) <= start_second:
                break
            members = first + second
            offsets = np.cumsum([0] + [items[i][1] + gap for i in members[:-1]])
            wishes = [items[i][0] - items[i][1] / 2 - offset for i, offset in zip(members, offsets)]
            clusters[-2:] = [[members, float(np.mean(wishes))]]
    centres = [0.0] * len(items)
    for members, start in clusters:
        total = sum(items[i][1] + gap for i in members) - gap
        start = min(max(start, low), max(low, high - total))
        for i in members:
            centres[i] = start + items[i][1] / 2
            start += items[i][1] + gap
    return centres


# picture

def draw(args):
    started = time.time()
    masters = read_lef(args.lef)
    design = read_def(args.def_file, args.wires)
    dbu = design.dbu
    missing = sorted({master for _, master, *_ in design.components if master not in masters})
    if missing:
        sys.exit(f"picture: no LEF for {' '.join(missing[:10])}")

    cells, macros, skipped = [], [], Counter()
    for name, master_name, x, y, orient in design.components:
        master = masters[master_name]
        kind = master.kind.split() + [""]
        if kind[0] == "CORE" and kind[1] in NOT_DRAWN:
            skipped[NOT_DRAWN[kind[1]]] += 1
        elif kind[0] in ("BLOCK", "RING", "PAD"):
            macros.append((name, master, placement(master, x, y, orient, dbu)))
        else:
            cells.append((name, placement(master, x, y, orient, dbu) * footprint(master, dbu)))
    unit, named = assign_units([name for name, _ in cells], [name for name, *_ in macros], design.nets)
    units = sorted({unit[name] for name, _ in cells if name in unit} | {unit[name] for name, *_ in macros})
    colour_of = {u: UNIT_COLOURS[i % len(UNIT_COLOURS)] for i, u in enumerate(units)}
    print(f"picture: read in {time.time() - started:.1f} s: {len(cells)} cells, {len(macros)} macros, "
          f"{len(design.pins)} pins, {len(design.wires)} wire segments")
    if design.unplaced:
        print(f"picture: {len(design.unplaced)} instances and pins without a place are not drawn: "
              f"{' '.join(design.unplaced[:5])}", file=sys.stderr)

    small, normal, heading, large = fonts((1, 2, 3, 4))
    die = db.Polygon([db.Point(x, y) for x, y in design.die])
    frame = die.bbox()
    scale = args.die_width / frame.width()
    edges = edges_of(design.die)
    runs, group_colour = pin_runs(design, edges)
    labels = {(edge, index): normal.mask(first if len(shapes) == 1 else f"{group} ({len(shapes)})")
              for edge in edges for index, (group, shapes, first) in enumerate(runs[edge])}

    # margins for the pin labels of the outer edges, the title, the legend and the caption
    reach = dict.fromkeys(("west", "east", "north", "south"), 20)
    for (edge, _), mask in labels.items():
        side = edge[0].split()[0]
        if edge[0].endswith(" edge"):
            across = mask.shape[1] if side in ("west", "east") else mask.shape[0]
            reach[side] = max(reach[side], LABEL_DISTANCE + across + 12)
    notes = caption(args, skipped, len(design.unplaced))
    left = 30 + reach["west"]
    top = 20 + large.height + 24 + reach["north"]
    die_width, die_height = round(frame.width() * scale), round(frame.height() * scale)
    legend_left = left + die_width + reach["east"] + 30
    legend_width = 46 * normal.advance
    bottom = top + die_height + reach["south"] + 20
    legend_height = 5 * (heading.height + 18) + (len(units) + len(edges) + 14) * (normal.height + 2)
    canvas = Canvas(legend_left + legend_width,
                    max(bottom + len(notes) * (normal.height + 2), top + legend_height) + 20)

    def px(x):
        return left + (x - frame.left) * scale

    def py(y):
        return top + (frame.top - y) * scale

    def fill(region, colour):
        for polygon in region.each():
            for piece in polygon.decompose_trapezoids():
                box = piece.bbox()
                canvas.rect(px(box.left), py(box.top), px(box.right), py(box.bottom), colour)

    def trace(region, colour, width):
        for polygon in region.each():
            for edge in polygon.each_edge():
                canvas.line(px(edge.p1.x), py(edge.p1.y), px(edge.p2.x), py(edge.p2.y), colour, width)

    # die, and the notch hatched
    die_region = db.Region(die)
    notch = db.Region(frame) - die_region
    fill(die_region, DIE)
    fill(notch, NOTCH)
    rows, columns = np.indices(canvas.pixels.shape)
    hatch_gap = (canvas.pixels == canvas.colour(NOTCH)) & ((rows + columns) % 14 >= 2)
    canvas.pixels[hatch_gap] = canvas.colour(BACKGROUND)

    for x0, y0, x1, y1 in design.wires:
        canvas.line(px(x0), py(y0), px(x1), py(y1), WIRE)

    # standard cells
    by_name, by_nets = Counter(), Counter()
    for name, box in cells:
        owner = unit.get(name)
        (by_name if name in named else by_nets)[owner] += 1
        x0, y0 = round(px(box.left)), round(py(box.top))
        canvas.rect(x0, y0, max(round(px(box.right)), x0 + 1), max(round(py(box.bottom)), y0 + 1),
                    colour_of[owner] if owner else NO_UNIT)

    # spare cells on top: a square for each, black while free and red once a change has joined it
    spare_boxes = {name: box for name, box in cells if name.startswith("spare_")}
    used = set()
    for net in design.nets:
        # a group's own tie net joins only spares, one of them by a tie cell's output
        tie_net = all(inst.startswith("spare_") for inst, _ in net) and any(pin in ("L", "H") for _, pin in net)
        if not tie_net:
            used.update(inst for inst, pin in net if inst in spare_boxes and pin != "CLK")
    for name, box in spare_boxes.items():
        x, y = px(box.center().x), py(box.center().y)
        canvas.rect(x - SPARE_MARK, y - SPARE_MARK, x + SPARE_MARK + 1, y + SPARE_MARK + 1,
                    SPARE_USED if name in used else INK)

    # macros and blocks, their signal pins in black
    places = []
    for name, master, trans in macros:
        shape = outline(master, trans, dbu)
        fill(shape, MACRO)
        trace(shape, colour_of[unit[name]], 3)
        for x0, y0, x1, y1 in master.pins:
            box = trans * db.Box(round(x0 * dbu), round(y0 * dbu), round(x1 * dbu), round(y1 * dbu))
            x, y = px(box.center().x), py(box.center().y)
            half_width, half_height = max(1.0, box.width() * scale / 2), max(1.0, box.height() * scale / 2)
            canvas.rect(x - half_width, y - half_height, x + half_width, y + half_height, INK)
        places.append((name, master, shape))

    for name, master, shape in places:
        room = max((piece.bbox() for polygon in shape.each() for piece in polygon.decompose_trapezoids()),
                   key=lambda box: box.area())
        size = (room.width() * scale - 8, room.height() * scale - 8)
        if hierarchy_top(name):
            text = label_mask(plain(name), None, size, (normal, small), 20)
        else:
            text = label_mask(plain(name), master.name, size, (large, normal), 20)
        x = px(room.center().x) - text.shape[1] / 2
        y = py(room.center().y) - text.shape[0] / 2
        if text.shape[1] > size[0] or text.shape[0] > size[1]:
            canvas.rect(x - 4, y - 4, x + text.shape[1] + 4, y + text.shape[0] + 4, colour_of[unit[name]])
            canvas.rect(x - 3, y - 3, x + text.shape[1] + 3, y + text.shape[0] + 3, MACRO)
        canvas.mask(x, y, text, INK)

    trace(die_region, INK, 2)

    # pins: a tick each, a bracket over each run, and a label led out to a free place
    for edge in edges:
        name, (x0, y0), (x1, y1), (normal_x, normal_y) = edge
        vertical = x0 == x1
        edge_px = px(x0) if vertical else py(y0)
        out = normal_x if vertical else -normal_y
        tick = sorted((edge_px, edge_px + out * TICK))
        bracket = edge_px + out * BRACKET
        label_px = edge_px + out * LABEL_DISTANCE
        items, spans = [], []
        for index, (group, shapes, _) in enumerate(runs[edge]):
            colour = group_colour[group]
            along = sorted(py(s.center().y) if vertical else px(s.center().x) for s in shapes)
            for at in along:
                if vertical:
                    canvas.rect(tick[0], round(at), tick[1] + 1, round(at) + 1, colour)
                else:
                    canvas.rect(round(at), tick[0], round(at) + 1, tick[1] + 1, colour)
            first, last = along[0] - 1, along[-1] + 1
            if vertical:
                canvas.rect(bracket - 1, first, bracket + 1, last + 1, colour)
            else:
                canvas.rect(first, bracket - 1, last + 1, bracket + 1, colour)
            mask = labels[(edge, index)]
            items.append(((first + last) / 2, mask.shape[0] + 4 if vertical else mask.shape[1] + 16))
            spans.append(((first + last) / 2, mask, colour))
        low, high = (py(max(y0, y1)), py(min(y0, y1))) if vertical else (px(min(x0, x1)), px(max(x0, x1)))
        if name.endswith(" edge"):
            low, high = low - 200, high + 200
        for (middle, mask, colour), centre in zip(spans, spread(items, low, high, 6)):
            if vertical:
                canvas.line(bracket, middle, bracket + out * 10, middle, colour, 2)
                canvas.line(bracket + out * 10, middle, label_px - out * 4, centre, colour)
                canvas.mask(label_px if out > 0 else label_px - mask.shape[1], centre - mask.shape[0] / 2, mask, INK)
            else:
                canvas.line(middle, bracket, middle, bracket + out * 8, colour, 2)
                canvas.line(middle, bracket + out * 8, centre, label_px - out * 4, colour)
                canvas.mask(centre - mask.shape[1] / 2, label_px if out > 0 else label_px - mask.shape[0], mask, INK)

    if args.notch_label:
        text = large.mask(args.notch_label)
        for polygon in notch.each():
            centre = polygon.bbox().center()
            x, y = px(centre.x) - text.shape[1] / 2, py(centre.y) - text.shape[0] / 2
            canvas.rect(x - 10, y - 6, x + text.shape[1] + 10, y + text.shape[0] + 6, BACKGROUND)
            canvas.mask(x, y, text, INK)

    canvas.mask(left, 20, large.mask(args.title or f"{design.name}: {args.def_file}"), INK)

    # legend
    x, y = legend_left, top

    def write(text, font=normal, indent=0, space=2):
        nonlocal y
        canvas.mask(x + indent, y, font.mask(text), INK)
        y += font.height + space

    write("Cells by unit", heading, space=4)
    write(f"{'':16}{'by name':>9}{'by nets':>9}", indent=30)
    for owner in units + [None]:
        if owner is None and not by_nets[None]:
            continue
        canvas.rect(x, y + 3, x + 22, y + normal.height - 3, colour_of[owner] if owner else NO_UNIT)
        write(f"{owner or 'no unit found':<16}{by_name[owner]:>9,}{by_nets[owner]:>9,}", indent=30)
    y += 14
    if spare_boxes:
        write("Spare cells", heading, space=4)
        write(f"a square each: black free ({len(spare_boxes) - len(used):,}),")
        write(f"red joined by a change ({len(used):,});")
        # the array's groups (spare_g*) and the cluster that the clock-tree stage adds (spare_cc_*)
        array = sum(1 for name in spare_boxes if name.startswith("spare_g"))
        cluster = sum(1 for name in spare_boxes if name.startswith("spare_cc_"))
        write(f"array {array:,}, cluster {cluster:,}" +
              (f", other {len(spare_boxes) - array - cluster:,}" if len(spare_boxes) > array + cluster else ""))
        y += 14
    write("Macros", heading, space=4)
    write("outlined in the colour of their unit,")
    write("signal pins in black, labelled with")
    write("the DEF instance name")
    y += 14
    write("Pins", heading, space=4)
    for edge in edges:
        if runs[edge]:
            write(f"{edge[0]:<20}{sum(len(shapes) for _, shapes, _ in runs[edge]):>5}")
    write("a tick each, coloured by port group;", space=2)
    write("labels give the group, with its pin")
    write("count, or the port of a single pin")
    if not notch.is_empty():
        y += 14
        write("Notch", heading, space=4)
        write("hatched: outside the die")

    y = bottom
    for line in notes:
        canvas.mask(left, y, normal.mask(line), INK)
        y += normal.height + 2

    canvas.write_png(args.output)
    height, width = canvas.pixels.shape
    print(f"picture: {args.output}, {width} x {height} pixels, {len(canvas.palette)} colours, "
          f"{sum(by_name.values())} cells named by unit, {sum(by_nets.values()) - by_nets[None]} by their nets, "
          f"{by_nets[None]} without a unit, {len(spare_boxes)} spares of which {len(used)} joined, "
          f"{time.time() - started:.1f} s")


def caption(args, skipped, unplaced):
    dropped = [f"{count:,} {kind} cells" for kind, count in sorted(skipped.items())]
    if unplaced:
        dropped.append(f"{unplaced:,} instances or pins without a place")
    wires = "Signal wires in grey, 1 pixel wide, under the cells and macros. Not drawn: supply wires" if args.wires else \
        "Not drawn: supply and signal wires"
    return [
        f"Drawn by scripts/picture.py from {args.def_file}.",
        f"{wires}{''.join(', ' + item for item in dropped)}.",
        "A cell whose name has no unit (a flat name from synthesis, a buffer of the flow) takes the unit",
        f"most common among the cells and macros on its nets of up to {UNIT_NET_PINS} pins.",
        "Macro labels are the DEF instance names without escape backslashes.",
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and block LEFs")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--title")
    parser.add_argument("--die-width", type=int, default=2100, help="width of the die's bounding box in pixels")
    parser.add_argument("--notch-label", default="notch: transport engine", help="empty for none")
    parser.add_argument("--wires", action="store_true",
                        help="draw the signal wires, as for a top level whose blocks are macros")
    draw(parser.parse_args())


if __name__ == "__main__":
    main()
