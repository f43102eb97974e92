#!/usr/bin/env python3
"""Run-time copies of the block's abstract (and, for OVERLAP, of the technology LEF) that let the
top place cells in the notch. The placer takes a block as its SIZE rectangle, so --cut-size gives
SIZE as the west part of the L, and the top removes its rows under the rest of the L. --overlap
adds an OVERLAP layer and the L as an OVERLAP obstruction instead, which the placer ignores."""
import argparse
import re
import sys

OVERLAP_LAYER = "LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP\n\n"


def macro_body(abstract, macro):
    body = re.search(r"^MACRO\s+" + re.escape(macro) + r"\s*$(.*?)^END\s+" + re.escape(macro) + r"\s*$",
                     abstract, re.M | re.S)
    if not body:
        sys.exit(f"abstract_lef: no MACRO {macro} in the abstract")
    return body


def outline(abstract, macro, layer_name):
    """The rectangles that close layer_name over the L, as (start of OBS body, lines, floats)."""
    body = macro_body(abstract, macro)
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body.group(1), re.M | re.S)
    if not obs:
        sys.exit(f"abstract_lef: {macro} has no OBS section")
    lines, rects, layer = [], [], None
    for line in obs.group(1).splitlines():
        name = re.match(r"^\s*LAYER\s+(\S+)", line)
        if name:
            layer = name.group(1)
        elif layer == layer_name and line.strip():
            values = re.fullmatch(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*", line)
            if not values:
                sys.exit(f"abstract_lef: unexpected shape on {layer_name}: {line.strip()}")
            lines.append(line.strip())
            rects.append(tuple(float(value) for value in values.groups()))
    if len(rects) != 2:
        sys.exit(f"abstract_lef: {macro} is closed on {layer_name} by {len(rects)} rectangles, not the two of an L")
    return body.start(1) + obs.start(1), lines, rects


def cut_size(abstract, macro, layer_name):
    _, _, rects = outline(abstract, macro, layer_name)
    size = re.search(r"^(\s*SIZE\s+)(\S+)\s+BY\s+(\S+)(\s*;)", abstract[macro_body(abstract, macro).start(1):], re.M)
    if not size:
        sys.exit(f"abstract_lef: {macro} has no SIZE")
    width, height = float(size.group(2)), float(size.group(3))
    lower, upper = sorted(rects, key=lambda rect: rect[1])
    if lower[:3] != (0.0, 0.0, width) or upper[1] != lower[3] or upper[3] != height or upper[0] != 0.0:
        sys.exit(f"abstract_lef: the outline {rects} is not an L with its notch in the north-east")
    start = macro_body(abstract, macro).start(1) + size.start()
    end = macro_body(abstract, macro).start(1) + size.end()
    text = f"{size.group(1)}{upper[2]:.3f} BY {height:.3f}{size.group(4)}"
    return abstract[:start] + text + abstract[end:], (width, height), (upper[2], height)


def add_overlap(tech, abstract, macro, layer_name):
    if re.search(r"^\s*TYPE\s+OVERLAP\s*;", tech, re.M):
        sys.exit("abstract_lef: the technology LEF already has an OVERLAP layer")
    first = re.search(r"^LAYER\s+\S+\s*$", tech, re.M)
    if not first:
        sys.exit("abstract_lef: no LAYER in the technology LEF")
    tech = tech[:first.start()] + OVERLAP_LAYER + tech[first.start():]
    start, lines, _ = outline(abstract, macro, layer_name)
    text = "    LAYER OVERLAP ;\n" + "".join(f"     {line}\n" for line in lines)
    return tech, abstract[:start] + "\n" + text + abstract[start:].lstrip("\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True, help="the block's abstract")
    parser.add_argument("--macro", default="peafowl_smbd")
    parser.add_argument("--outline-layer", default="M1", help="a layer that the abstract closes over the L")
    parser.add_argument("-o", "--output", required=True, help="the abstract's run-time copy")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--cut-size", action="store_true")
    mode.add_argument("--overlap", metavar="TECH_LEF", help="the kit's technology LEF")
    parser.add_argument("--tech-output", help="the technology LEF's run-time copy, with --overlap")
    args = parser.parse_args()

    with open(args.abstract) as source:
        abstract = source.read()
    if args.cut_size:
        abstract, old, new = cut_size(abstract, args.macro, args.outline_layer)
        print(f"abstract_lef: {args.macro} SIZE {old[0]:.3f} BY {old[1]:.3f} given as {new[0]:.3f} BY {new[1]:.3f}")
    else:
        if not args.tech_output:
            sys.exit("abstract_lef: --overlap needs --tech-output")
        with open(args.overlap) as source:
            tech, abstract = add_overlap(source.read(), abstract, args.macro, args.outline_layer)
        with open(args.tech_output, "w") as out:
            out.write(tech)
        print(f"abstract_lef: OVERLAP layer added, {args.macro} closed on it over the L")
    with open(args.output, "w") as out:
        out.write(abstract)


if __name__ == "__main__":
    main()
