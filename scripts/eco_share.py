#!/usr/bin/env python3
"""Share of placed instances that a change added, removed, resized or moved, from two DEF files."""

import argparse
import fnmatch
import re
import sys

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER|FIRM|LOCKED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


class DefError(Exception):
    pass


def placed_instances(path, excluded):
    """Name to (master, x, y, orientation) of every placed component that no pattern excludes."""
    instances = {}
    declared = None
    inside = False
    statement = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not inside:
                found = re.match(r"COMPONENTS\s+(\d+)\s*;", text)
                if found:
                    if declared is not None:
                        raise DefError(f"{path}:{number}: a second COMPONENTS section")
                    declared = int(found.group(1))
                    inside = True
                    count = 0
                continue
            if text.startswith("END COMPONENTS"):
                inside = False
                if statement:
                    raise DefError(f"{path}:{number}: component statement without ';'")
                if count != declared:
                    raise DefError(f"{path}: COMPONENTS declares {declared}, the section holds {count}")
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            found = COMPONENT.match(statement.strip())
            if not found:
                raise DefError(f"{path}:{number}: component not understood: {statement.strip()[:80]}")
            count += 1
            name, master, rest = found.groups()
            statement = ""
            if any(fnmatch.fnmatchcase(master, pattern) for pattern in excluded):
                continue
            placement = PLACEMENT.search(rest)
            if placement is None:
                if "UNPLACED" in rest:
                    continue
                raise DefError(f"{path}:{number}: component {name} has no placement")
            _, x, y, orientation = placement.groups()
            instances[name.replace("\\", "")] = (master, int(x), int(y), orientation)
    if declared is None:
        raise DefError(f"{path}: no COMPONENTS section")
    if inside:
        raise DefError(f"{path}: COMPONENTS section not ended")
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("frozen", help="DEF of the signed-off layout")
    parser.add_argument("changed", help="DEF after the change")
    parser.add_argument("--max", type=float, default=2.0, help="largest share in percent")
    parser.add_argument("--exclude", nargs="*", default=["FILLER*", "TAPCELL*"],
                        help="masters of fill and tap cells, which are not counted")
    args = parser.parse_args()

    try:
        frozen = placed_instances(args.frozen, args.exclude)
        changed = placed_instances(args.changed, args.exclude)
    except (DefError, OSError) as error:
        print(f"FAIL  inputs: {error}")
        return 1
    if not frozen:
        print(f"FAIL  inputs: {args.frozen} has no placed instance to count over")
        return 1

    # instances pair by name, so a cell taken out and put back under its old name counts as
    # resized or moved, or not at all; one that is several of the four counts once
    added = sorted(set(changed) - set(frozen))
    removed = sorted(set(frozen) - set(changed))
    common = set(frozen) & set(changed)
    resized = sorted(name for name in common if frozen[name][0] != changed[name][0])
    moved = sorted(name for name in common if frozen[name][1:] != changed[name][1:])
    total = len(added) + len(removed) + len(set(resized) | set(moved))
    share = 100.0 * total / len(frozen)

    print(f"frozen design: {len(frozen)} placed instances, fill and taps ({' '.join(args.exclude)}) left out")
    print(f"changed design: {len(changed)} placed instances")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        example = f" (such as {', '.join(names[:3])})" if names else ""
        print(f"{label:8s} {len(names):7d}{example}")
    print(f"changed  {total:7d} instances, each counted once")
    verdict = "pass" if share <= args.max else "FAIL"
    print(f"{verdict}  share of changed instances: {share:.2f}% against {args.max:g}%")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
