#!/usr/bin/env python3
"""Drop budget of a supply net from bump to pin: the solver's worst drop with every layer as drawn, and again with
the layers from the bumps down to each level made nearly ideal, so that each level's share is what the drop falls
by when it joins them, and the shares add up to the whole."""

import argparse
import csv
import os
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor

# sheet and cut resistances of the kit's extraction rules, ohm per square and per cut
OHMS = ("M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8 "
        "M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3")
GROUPS = [
    ("bump to M9 and V8", "M9 V8"),
    ("M8 and V7", "M8 V7"),
    ("M7 and V6", "M7 V6"),
    ("M6 and V5", "M6 V5"),
    ("M5 and V4", "M5 V4"),
    ("M4 and V3, macro pins", "M4 V3"),
    ("M1 to M3 rails", "M1 V1 M2 V2 M3"),
]


def drop_at(out, net, volts, instance):
    """The largest drop over one instance's supply pins in a solver's voltage file."""
    drops = [volts - float(row["Voltage"]) if net == "VDD" else float(row["Voltage"])
             for row in csv.DictReader(open(out)) if row["Instance"] == instance]
    if not drops:
        sys.exit(f"ir_layers: no pin of {instance} in {out}")
    return max(drops)


def run(args, net, label, short, volts, sources):
    out = os.path.join(args.out, f"{net}_{label.split()[0]}.csv")
    env = dict(os.environ, IR_ODB=args.odb, IR_NET=net, IR_OHMS=OHMS, IR_SHORT=short, IR_VOLTS=str(volts),
               IR_POWER=args.power, IR_MACRO_WATTS=args.macro_watts, IR_SOURCES=" ".join(f"{l} {x} {y}" for l, x, y in sources), IR_OUT=out)
    log = out.replace(".csv", ".log")
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit",
                                 os.path.join(os.path.dirname(os.path.abspath(__file__)), "ir_layers.tcl")],
                                env=env, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(out):
        sys.exit(f"ir_layers: the solver failed for {net} with {short or 'no layer'} cut, see {log}")
    worst, where = 0.0, None
    with open(out) as handle:
        for row in csv.DictReader(handle):
            drop = volts - float(row["Voltage"]) if net == "VDD" else float(row["Voltage"])
            if drop > worst:
                worst, where = drop, row["Instance"]
    if where is None:
        sys.exit(f"ir_layers: no pin voltage in {out}")
    return worst, where, out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="sign-off's layout/final.odb")
    parser.add_argument("--power", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--config", default="signoff/peafowl_smbd.toml")
    parser.add_argument("--limits", default="signoff/peafowl_smbd.limits.toml")
    parser.add_argument("--volts", type=float, default=0.63)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    sources = tomllib.load(open(args.config, "rb"))["power"]["sources"]
    # each macro's allowance of the specification comes on top of its Liberty power
    macro_mw = tomllib.load(open(args.limits, "rb"))["power"]["macro_mw"]
    args.macro_watts = " ".join(f"{cell} {mw / 1000}" for cell, mw in macro_mw.items())

    levels = [("as-drawn", "")]
    for index, (label, _) in enumerate(GROUPS):
        levels.append((label, " ".join(short for _, short in GROUPS[:index + 1])))
    jobs = [(net, label, short) for net in ("VDD", "VSS") for label, short in levels]
    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda job: run(args, job[0], job[1], job[2], args.volts, sources[job[0]]), jobs))
    table = dict(zip([(net, label) for net, label, _ in jobs], results))

    # the budget is taken at the pins of the instance that drops most as drawn
    for net in ("VDD", "VSS"):
        base, where, _ = table[(net, "as-drawn")]
        print(f"{net}: worst drop {base * 1000:.2f} mV ({100 * base / args.volts:.2f}%) at {where}")
        above = base
        for label, _ in GROUPS:
            cut = drop_at(table[(net, label)][2], net, args.volts, where)
            print(f"  {label:24s} {1000 * (above - cut):6.2f} mV  {100 * (above - cut) / base:5.1f}%")
            above = cut
        print(f"  {'left':24s} {1000 * above:6.2f} mV  {100 * above / base:5.1f}%")

if __name__ == "__main__":
    main()
