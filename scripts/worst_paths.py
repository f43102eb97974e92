#!/usr/bin/env python3
"""The worst setup paths of each mode on sign-off's layout and parasitics at the slow corner, as a table of
stages with the cell and wire delay of each path, for a run record."""

import argparse
import glob
import os
import re
import subprocess
import sys


def libraries(run):
    """Sign-off's list of slow-corner Liberty files, as its timing script names them."""
    text = open(os.path.join(run, "timing", "func", "SS", "sta.tcl")).read()
    found = re.search(r'set ::so::libs \[list (.*?)\]\n', text)
    if not found:
        sys.exit("worst_paths: no Liberty list in sign-off's timing script")
    return re.findall(r'"([^"]+)"', found.group(1))


def parse(report):
    """Paths of a report_checks report with input pins: slack, ends, stages, and the cell delay (output pin
    lines) and wire delay (input pin lines) of the data path, and the clock skew between its two ends."""
    number = r"-?\d+\.\d+"
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", open(report).read()):
        start = re.search(r"Startpoint: (\S+)", block)
        end = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(r"(" + number + r")\s+slack \((MET|VIOLATED)\)", block)
        if not (start and end and slack) or "data arrival time" not in block:
            continue
        arrival, required = block.split("data arrival time", 1)
        cell = wire = 0.0
        stages = 0
        launch = capture = None
        in_data = False
        for line in arrival.splitlines():
            values = re.findall(number, line)
            if not re.search(r" [\^v] ", line) or len(values) < 3:
                continue
            pin = line.split(" ^ " if " ^ " in line else " v ")[1].split()[0]
            if not in_data:
                if pin == start.group(1) or pin.startswith(start.group(1) + "/"):
                    in_data = True
                    launch = float(values[-1]) if pin != start.group(1) else 0.0
                continue
            if len(values) == 4:
                cell += float(values[2])
                stages += 1
            else:
                wire += float(values[1])
        for line in required.splitlines():
            values = re.findall(number, line)
            if re.search(r" [\^v] ", line) and end.group(1).split("/")[0] in line and len(values) >= 3:
                capture = float(values[-1])
        paths.append(dict(slack=float(slack.group(1)), start=start.group(1), end=end.group(1), stages=stages,
                          cell=cell, wire=wire, launch=launch, capture=capture))
    return sorted(paths, key=lambda path: path["slack"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="a sign-off run's folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--modes", nargs="+", default=["func:constraints/func.sdc", "shift:constraints/shift.sdc"])
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    odb = os.path.join(args.run, "layout", "final.odb")
    spef = os.path.join(args.run, "parasitics", "SS.spef")
    for path in (odb, spef):
        if not os.path.exists(path):
            sys.exit(f"worst_paths: {path} is missing")
    libs = libraries(args.run)

    for mode in args.modes:
        name, sdc = mode.split(":")
        report = os.path.join(args.out, f"{name}_setup.rpt")
        env = dict(os.environ, PATHS_LIBS=" ".join(libs), PATHS_ODB=odb, PATHS_SPEF=spef, PATHS_SDC=sdc,
                   PATHS_COUNT=str(args.count), PATHS_OUT=report,
                   SIGNOFF_CORNER="SS", SIGNOFF_ROLE="slow", SIGNOFF_MODE=name)
        with open(report.replace(".rpt", ".log"), "w") as log:
            status = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit",
                                     os.path.join(os.path.dirname(os.path.abspath(__file__)), "worst_paths.tcl")],
                                    env=env, stdout=log, stderr=subprocess.STDOUT).returncode
        if status or not os.path.exists(report):
            sys.exit(f"worst_paths: the timer failed in mode {name}")
        paths = parse(report)
        if len(paths) < args.count:
            sys.exit(f"worst_paths: {len(paths)} paths parsed in mode {name}, {args.count} expected")
        print(f"{name}, SS")
        print(f"{'slack ps':>9} {'stages':>6} {'cell ps':>8} {'wire ps':>8} {'launch ps':>9}  startpoint -> endpoint")
        for path in paths[:args.count]:
            launch = "" if path["launch"] is None else f"{path['launch']:.1f}"
            print(f"{path['slack']:9.1f} {path['stages']:6d} {path['cell']:8.1f} {path['wire']:8.1f} {launch:>9}  "
                  f"{path['start']} -> {path['end']}")
        print()


if __name__ == "__main__":
    main()
