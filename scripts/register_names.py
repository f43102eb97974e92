#!/usr/bin/env python3
"""Give a layout netlist's registers the names that synthesis of its sources gives them.

Synthesis appends the inferred flop kind to a register's name ($_SDFFE_PP0P_ for a synchronous
reset with an enable). A change made on a routed layout keeps the layout's names, so a register that
the change took out of its reset keeps the old suffix while the new synthesis names it
$_DFFE_PP_. The netlist is rewritten in place; a name whose stem is not unique on both sides, or
whose new name is already taken, is left as it is.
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
    parser.add_argument("netlist", help="layout netlist, rewritten in place")
    parser.add_argument("--synth", required=True, help="netlist of the sources' synthesis")
    args = parser.parse_args()

    with open(args.synth) as handle:
        synthesized = registers(handle.read())
    with open(args.netlist) as handle:
        text = handle.read()
    layout = registers(text)
    taken = set(name for names in layout.values() for name in names)

    renames = {}
    for stem, names in layout.items():
        wanted = synthesized.get(stem, set())
        if len(names) != 1 or len(wanted) != 1:
            continue
        old, new = next(iter(names)), next(iter(wanted))
        if old != new and new not in taken:
            renames[old] = new
    text = ESCAPED.sub(lambda found: "\\" + renames.get(found.group(1), found.group(1)), text)
    with open(args.netlist, "w") as handle:
        handle.write(text)
    print(f"register_names: {len(renames)} registers take their synthesized names")


if __name__ == "__main__":
    sys.exit(main())
