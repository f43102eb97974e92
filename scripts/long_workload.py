#!/usr/bin/env python3
"""Summary of the long workload runs: one row for each slot count and seed, and one for each span of
every run, from the FIGURE lines of the bench logs. Exits 1 when a run did not pass or a figure is
missing or cannot be read."""

import argparse
import csv
import os
import re
import sys

FIGURE = re.compile(r"^FIGURE (\w+) (\S+)$")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
CASE = re.compile(r"slots(\d+)/seed(\d+)/[^/]+$")

WINDOW = ["push_gbps", "pull_gbps", "write_gbps", "writes_waiting_peak", "writes_full_us", "port_block_us",
          "port_wait", "port_wait_full", "port_wait_longest", "window_cycles", "cycles", "spans"]
SPAN = ["start_us", "cycles", "push_gbps", "pull_gbps", "write_gbps", "busy_slots", "writes_waiting",
        "writes_waiting_peak", "port_wait"]

# never reached in the window
MAY_BE_NONE = {"writes_full_us", "port_block_us"}


def number(name, text):
    if text == "none" and name in MAY_BE_NONE:
        return None
    if not NUMBER.match(text):
        raise ValueError(text)
    return float(text)


def read_run(log):
    """The figures of one run and the problems found, each a line of text."""
    problems = []
    figures = {}
    texts = {}
    folder = os.path.dirname(log)

    if not os.path.isfile(log):
        return figures, texts, [f"{log} is missing"], None
    code_file = os.path.join(folder, "exit_code")
    code = open(code_file).read().strip() if os.path.isfile(code_file) else "missing"
    if code != "0":
        problems.append(f"exit code {code}" + (" (time-out)" if code == "124" else ""))
    wall_file = os.path.join(folder, "wall_ms")
    wall_s = int(open(wall_file).read()) / 1000.0 if os.path.isfile(wall_file) else None
    if wall_s is None:
        problems.append("wall_ms is missing")

    lines = open(log, errors="replace").read().splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1] != "BENCH PASS":
        problems.append(f"bench verdict: {verdicts[-1] if verdicts else 'none'}")
    for line in lines:
        if not line.startswith("FIGURE"):
            continue
        match = FIGURE.match(line)
        if not match:
            problems.append(f"unparsed: {line}")
            continue
        name, text = match.groups()
        if name in figures:
            problems.append(f"{name} given twice")
            continue
        try:
            figures[name] = number(name, text)
            texts[name] = text
        except ValueError:
            problems.append(f"unparsed: {line}")

    for name in WINDOW:
        if name not in figures:
            problems.append(f"{name} is missing")
    if figures.get("spans"):
        for k in range(int(figures["spans"])):
            for field in SPAN:
                if f"span{k}_{field}" not in figures:
                    problems.append(f"span{k}_{field} is missing")
    elif "spans" in figures:
        problems.append("no span")
    return figures, texts, problems, wall_s


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--spans", required=True)
    args = parser.parse_args()

    rows = []
    span_rows = []
    failed = 0
    for log in args.logs:
        case = CASE.search(log)
        if not case:
            print(f"FAIL  {log}: the path names no slot count and seed")
            failed += 1
            continue
        slots, seed = int(case.group(1)), int(case.group(2))
        figures, texts, problems, wall_s = read_run(log)

        busy = None
        if not problems:
            spans = int(figures["spans"])
            for k in range(spans):
                span_rows.append([slots, seed, k] + [texts[f"span{k}_{field}"] for field in SPAN])
            weighted = sum(figures[f"span{k}_busy_slots"] * figures[f"span{k}_cycles"] for k in range(spans))
            busy = f"{weighted / sum(figures[f'span{k}_cycles'] for k in range(spans)):.2f}"

        result = "pass" if not problems else "FAIL: " + "; ".join(problems)
        wall = "" if wall_s is None else f"{wall_s:.1f}"
        rows.append([slots, seed, result] + [texts.get(name, "") for name in WINDOW[:-1]] + [busy or "", wall])
        if problems:
            failed += 1
            print(f"FAIL  slots {slots} seed {seed}: {'; '.join(problems)}")
        else:
            full = "never 16 WRITEs waiting" if figures["writes_full_us"] is None else \
                f"16 WRITEs waiting at {texts['writes_full_us']} us"
            block = "port never blocked" if figures["port_block_us"] is None else \
                f"port blocked at {texts['port_block_us']} us"
            print(f"pass  slots {slots} seed {seed}: push {texts['push_gbps']} Gb/s, pull {texts['pull_gbps']} Gb/s, "
                  f"WRITEs {texts['write_gbps']} Gb/s, {full}, {block}, port waiting {texts['port_wait']}, {wall} s")

    with open(args.output, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["slots", "seed", "result"] + WINDOW[:-1] + ["busy_slots", "wall_s"])
        writer.writerows(rows)
    with open(args.spans, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["slots", "seed", "span"] + SPAN)
        writer.writerows(span_rows)

    print(f"long_workload: {len(args.logs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
