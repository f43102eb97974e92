#!/usr/bin/env python3
"""Compare the boundary paths of the trial top level timed with the block's timing models
against the same paths timed flat, corner by corner, and fail on any path whose model slack
is further from the flat slack than the bar allows."""
import argparse
import csv
import sys

COLUMNS = ["check", "pin", "direction", "startpoint", "endpoint", "start_clock", "end_clock",
           "constraint", "slack_ps", "arrival_ps", "required_ps", "margin_ps"]


class TableError(Exception):
    pass


def path_key(row):
    # an input pin is matched by its top-side start point, an output pin by its top-side end point
    if row["direction"] == "input":
        return (row["check"], row["pin"], "from", row["startpoint"])
    if row["direction"] == "output":
        return (row["check"], row["pin"], "to", row["endpoint"])
    raise TableError(f"direction {row['direction']!r}")


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")
    body = [(number, line) for number, line in enumerate(lines, 1) if not line.startswith("#")]
    if not body or body[0][1].split(",") != COLUMNS:
        raise TableError(f"{path}: the header is not {','.join(COLUMNS)}")
    rows = {}
    problems = []
    for number, line in body[1:]:
        fields = next(csv.reader([line]), [])
        if len(fields) != len(COLUMNS):
            problems.append(f"{path}:{number}: unparsed line: {line}")
            continue
        row = dict(zip(COLUMNS, fields))
        try:
            if row["check"] not in ("setup", "hold"):
                raise TableError(f"check {row['check']!r}")
            key = path_key(row)
            if row["constraint"] == "unconstrained":
                raise TableError("an unconstrained path")
            if row["constraint"] == "untimed":
                if key[3] != "-" or any(row[column] != "-" for column in COLUMNS[8:]):
                    raise TableError("an untimed pin with a path")
                row["slack"] = None
            else:
                if key[3] == "-":
                    raise TableError("a path without its top-side point")
                row["slack"] = float(row["slack_ps"])
                row["arrival"] = float(row["arrival_ps"])
                row["required"] = float(row["required_ps"])
                if row["margin_ps"] != "-":
                    float(row["margin_ps"])
        except (TableError, ValueError) as error:
            problems.append(f"{path}:{number}: unparsed line ({error}): {line}")
            continue
        if key in rows:
            problems.append(f"{path}:{number}: a second path for {describe(key)}")
            continue
        rows[key] = row
    if not rows and not problems:
        problems.append(f"{path}: the table holds no path")
    return rows, problems


def describe(key):
    check, pin, way, point = key
    return f"{check} {pin} {way} {point}"


def compare(corner, model_path, flat_path, optimism_limit, pessimism_limit):
    failures = []
    tables = []
    for path in (model_path, flat_path):
        try:
            rows, problems = read_table(path)
        except TableError as error:
            rows, problems = {}, [str(error)]
        failures += [f"FAIL  table {corner} {problem}" for problem in problems]
        tables.append(rows)
    model, flat = tables

    for key in sorted(model.keys() - flat.keys()):
        failures.append(f"FAIL  model only {corner} {describe(key)}: no such path in the flat table")
    for key in sorted(flat.keys() - model.keys()):
        failures.append(f"FAIL  flat only {corner} {describe(key)}: no such path in the model table")

    counts = {"setup": 0, "hold": 0}
    untimed = {"setup": 0, "hold": 0}
    worst = {"optimism": None, "pessimism": None}
    for key in sorted(model.keys() & flat.keys()):
        check = key[0]
        # an untimed pin's key has no top-side point, so it matches only an untimed pin
        if model[key]["slack"] is None:
            untimed[check] += 1
            continue
        kinds = [(row["start_clock"], row["end_clock"], row["constraint"]) for row in (model[key], flat[key])]
        if kinds[0] != kinds[1]:
            failures.append(f"FAIL  other check {corner} {describe(key)}: model {' '.join(kinds[0])}, "
                            f"flat {' '.join(kinds[1])}")
            continue
        model_slack, flat_slack = model[key]["slack"], flat[key]["slack"]
        counts[check] += 1
        difference = model_slack - flat_slack
        kind = "optimism" if difference > 0 else "pessimism"
        if worst[kind] is None or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, key)
        limit = optimism_limit if kind == "optimism" else pessimism_limit
        if abs(difference) > limit:
            arrival = model[key]["arrival"] - flat[key]["arrival"]
            required = model[key]["required"] - flat[key]["required"]
            failures.append(f"FAIL  {kind} {corner} {describe(key)}: model {model_slack:.1f} ps, "
                            f"flat {flat_slack:.1f} ps, {difference:+.1f} ps against {limit:g} ps "
                            f"(arrival {arrival:+.1f}, required {required:+.1f})")

    print(f"{corner}: {counts['setup']} setup and {counts['hold']} hold boundary paths compared, "
          f"{untimed['setup']} setup and {untimed['hold']} hold untimed in both tables")
    for kind in ("optimism", "pessimism"):
        if worst[kind] is None:
            print(f"{corner}: no path with {kind}")
        else:
            difference, key = worst[kind]
            print(f"{corner}: worst {kind} {difference:+.1f} ps, {describe(key)}")
    if not model or not flat or not any(counts.values()):
        failures.append(f"FAIL  empty {corner}: no boundary path compared")
    for line in failures:
        print(line)
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "MODEL", "FLAT"),
                        help="a corner and its model and flat tables")
    parser.add_argument("--optimism", type=float, required=True, help="largest optimism allowed, in ps")
    parser.add_argument("--pessimism", type=float, required=True, help="largest pessimism allowed, in ps")
    args = parser.parse_args()

    failures = []
    for corner, model_path, flat_path in args.corner:
        failures += compare(corner, model_path, flat_path, args.optimism, args.pessimism)
    if failures:
        print(f"correlate: {len(failures)} failures")
        return 1
    print(f"correlate: every boundary path within +{args.optimism:g} and -{args.pessimism:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
