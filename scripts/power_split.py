#!/usr/bin/env python3
"""Per-instance power of two sign-off runs side by side, split by top-level unit, with the cells
outside the units (tree, repair and port buffers) split by cell family and the macros apart."""

import argparse
import csv
import re
import sys
from collections import defaultdict

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(message):
    sys.exit(f"power_split: {message}")


def group_of(instance, cell):
    if cell.startswith("fake"):
        return "macros"
    if "." in instance:
        return instance.split(".")[0]
    family = re.match(r"[A-Z]+[0-9]*", cell)
    if not family:
        fail(f"cell {cell} of {instance} has no family")
    return "top cells " + family.group(0)


def load(path):
    groups = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    rows = 0
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != HEADER:
            fail(f"{path}: header is not {' '.join(HEADER)}")
        for line, row in enumerate(reader, start=2):
            if len(row) != len(HEADER):
                fail(f"{path}:{line}: {len(row)} fields")
            try:
                values = [float(value) for value in row[2:]]
            except ValueError:
                fail(f"{path}:{line}: a power is not a number")
            entry = groups[group_of(row[0], row[1])]
            for index, value in enumerate(values):
                entry[index] += value
            entry[4] += 1
            rows += 1
    if rows == 0:
        fail(f"{path}: no instance")
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="instances.tsv of the reference run")
    parser.add_argument("after", help="instances.tsv of the run read")
    parser.add_argument("--rows", type=int, default=20)
    args = parser.parse_args()

    before = load(args.before)
    after = load(args.after)
    empty = [0.0, 0.0, 0.0, 0.0, 0]
    totals = [sum(group[3] for group in side.values()) * 1e3 for side in (before, after)]
    print(f"instances total: {totals[0]:.3f} mW, {totals[1]:.3f} mW, {totals[1] - totals[0]:+.3f} mW")
    print(f"{'group':24s} {'before_mw':>9s} {'cells':>6s} {'after_mw':>9s} {'cells':>6s} "
          f"{'delta_mw':>9s} {'internal':>9s} {'switching':>9s} {'leakage':>9s}")
    names = sorted(set(before) | set(after),
                   key=lambda name: -abs(after.get(name, empty)[3] - before.get(name, empty)[3]))
    for name in names[:args.rows]:
        old = before.get(name, empty)
        new = after.get(name, empty)
        delta = [(new[index] - old[index]) * 1e3 for index in range(4)]
        print(f"{name:24s} {old[3] * 1e3:9.3f} {old[4]:6d} {new[3] * 1e3:9.3f} {new[4]:6d} "
              f"{delta[3]:+9.3f} {delta[0]:+9.3f} {delta[1]:+9.3f} {delta[2]:+9.3f}")


if __name__ == "__main__":
    main()
