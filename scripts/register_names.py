#!/usr/bin/env python3
"""Give a netlist's registers the names that they have in another netlist of the same design.

Synthesis appends the inferred flop kind to a register's name ($_SDFFE_PP0P_ for a synchronous
reset with an enable). A change made on a routed layout keeps the layout's names, so a register
that the change took out of its reset keeps the old suffix in the layout while the new synthesis
names it $_DFFE_PP_. Registers are matched by the name before the suffix; a stem that is not
unique on both sides, or a name that is already taken, is left as it is.
"""

import argparse
import collections
import re
import sys

ESCAPED = re.compile(r"\\(\S+)")


def registers(text):
    stems = collections.defaultdict(set)
    for name in ESCAPED.findall(text):
        if "$" in name:
            stems[name.split("$", 1)[0]].add(name)
    return stems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="netlist whose registers are renamed")
    parser.add_argument("--names", required=True, help="netlist whose register names are taken")
    parser.add_argument("--spares", nargs="*", default=[],
                        help="logs of metal-only changes, whose lines say which spare flip-flop took which register")
    parser.add_argument("-o", "--output", help="where the renamed netlist goes; the netlist itself if left out")
    args = parser.parse_args()

    with open(args.names) as handle:
        wanted_names = registers(handle.read())
    with open(args.netlist) as handle:
        text = handle.read()
    present = registers(text)
    taken = set(name for names in present.values() for name in names)

    renames = {}
    for stem, names in present.items():
        wanted = wanted_names.get(stem, set())
        if len(names) != 1 or len(wanted) != 1:
            continue
        old, new = next(iter(names)), next(iter(wanted))
        if old != new and new not in taken:
            renames[old] = new
    text = ESCAPED.sub(lambda found: "\\" + renames.get(found.group(1), found.group(1)), text)

    # a spare flip-flop keeps its own name in the layout
    taken_by = re.compile(r"^eco: (\S+) \(DFFHQN\) at .* takes (\S+), for register")
    for log in args.spares:
        with open(log) as handle:
            for line in handle:
                found = taken_by.match(line)
                if not found:
                    continue
                spare, register = found.groups()
                wanted = wanted_names.get(register.split("$", 1)[0], set())
                if len(wanted) != 1:
                    continue
                new = next(iter(wanted))
                text, count = re.subn(rf"(?<![\w\\$.]){re.escape(spare)}(?![\w$.\[])", lambda _: "\\" + new + " ", text)
                if count:
                    renames[spare] = new
    with open(args.output or args.netlist, "w") as handle:
        handle.write(text)
    print(f"register_names: {len(renames)} registers take the names of {args.names}")


if __name__ == "__main__":
    sys.exit(main())
