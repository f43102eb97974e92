#!/usr/bin/env python3
"""The patched copy's design.json with its source paths taken from the project's root, as sign-off reads them."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design")
    parser.add_argument("folder", help="the patched copy, relative to the project's root")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    design = json.load(open(args.design))

    def moved(path):
        target = os.path.join(args.folder, path)
        if not os.path.exists(target):
            sys.exit(f"eco_design: {target} is missing")
        return target

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc", [])]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench.get(key, [])]
    json.dump(design, open(args.output, "w"), indent=2)
    open(args.output, "a").write("\n")


if __name__ == "__main__":
    main()
