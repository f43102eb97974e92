#!/usr/bin/env python3
"""Writes a copy of a routed DEF with the wiring of one net removed, as a bad case for check_pins.py."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--net", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    nets = re.search(r"^NETS\s+\d+\s*;.*?^END NETS", text, re.M | re.S)
    start = re.search(r"^\s*-\s+" + re.escape(args.net) + r"\s", text[nets.start():nets.end()], re.M)
    if not start:
        sys.exit(f"cut_wire: no net {args.net}")
    begin = nets.start() + start.start()
    end = text.index(";", begin)
    statement = text[begin:end]
    cut = re.split(r"\+\s+ROUTED\b", statement, maxsplit=1)
    if len(cut) != 2:
        sys.exit(f"cut_wire: net {args.net} has no routed wire")
    with open(args.output, "w") as out:
        out.write(text[:begin] + cut[0].rstrip() + "\n" + text[end:])
    print(f"cut_wire: wiring of {args.net} removed")


if __name__ == "__main__":
    main()
