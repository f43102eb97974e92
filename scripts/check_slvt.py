#!/usr/bin/env python3
"""Holds the share of SLVT standard cells in a netlist or DEF to the thermal budget."""

import argparse
import gzip
import re
import sys
from collections import Counter

SLVT_MAX_PCT = 32.0
MACROS = ("fakeram_256x128", "fakeram7_64x256", "fakeregfile_128x64")
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")

# physical-only cells hold no logic and would dilute the share
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def verilog_masters(text):
    """Master of every instance in a flat structural Verilog netlist."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    masters = []
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", statement)
        if match and match.group(1) not in KEYWORDS:
            masters.append(match.group(1))
    return masters


def def_masters(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise ValueError(f"COMPONENTS declares {section.group(1)} instances, {len(masters)} read")
    return masters


def check(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    masters = def_masters(text) if re.search(r"\.def(\.gz)?$", path) else verilog_masters(text)
    if not masters:
        raise ValueError("no instances read")

    counts = Counter()
    unknown = Counter()
    for master in masters:
        if master in MACROS:
            counts["macro"] += 1
        elif PHYSICAL.match(master):
            counts["physical"] += 1
        elif CELL.match(master):
            counts[CELL.match(master).group(1)] += 1
        else:
            unknown[master] += 1
    if unknown:
        names = ", ".join(f"{name} ({count})" for name, count in unknown.most_common(5))
        raise ValueError(f"cells of no known flavour: {names}")

    cells = counts["R"] + counts["L"] + counts["SL"]
    if cells == 0:
        raise ValueError("no standard cells")
    share = 100.0 * counts["SL"] / cells
    return share, cells, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="Verilog netlists or DEF files")
    args = parser.parse_args()

    failures = 0
    for path in args.netlists:
        try:
            share, cells, counts = check(path)
        except (OSError, ValueError, UnicodeDecodeError) as error:
            print(f"FAIL  slvt inputs: {path}: {error}")
            failures += 1
            continue
        ok = share <= SLVT_MAX_PCT
        print(f"{'pass' if ok else 'FAIL'}  slvt share: {path}: {counts['SL']} of {cells} standard cells, "
              f"{share:.1f}% (at most {SLVT_MAX_PCT:g}%); R {counts['R']}, L {counts['L']}, "
              f"{counts['physical']} physical-only cells and {counts['macro']} macros not counted")
        failures += not ok

    print(f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
