#!/usr/bin/env python3
"""Copy a timing model with the setup arcs of one pin made faster: every value of the pin's
setup_rising and setup_falling tables is lowered by the given amount."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="the model's Liberty")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--faster", type=float, required=True, help="in the library's time unit")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    lines = open(args.model).read().split("\n")
    pin_start = f'pin("{args.pin}") {{'
    in_pin = in_setup = in_values = False
    depth = 0
    edited = 0
    for number, line in enumerate(lines):
        if not in_pin:
            if line.strip() == pin_start:
                in_pin, depth = True, 0
            else:
                continue
        depth += line.count("{") - line.count("}")
        if depth <= 0:
            break
        if re.match(r"\s*timing\(\)\s*\{", line):
            in_setup = False
        if re.match(r"\s*timing_type\s*:\s*setup_(rising|falling)\s*;", line):
            in_setup = True
        if in_setup and "values(" in line:
            in_values = True
        if in_values:
            lines[number] = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?",
                                   lambda value: f"{float(value.group(0)) - args.faster:.2f}", line)
            edited += 1
            in_values = ");" not in line
    if not in_pin:
        sys.exit(f"correlation_faster_arc: no pin {args.pin} in {args.model}")
    if not edited:
        sys.exit(f"correlation_faster_arc: no setup table on {args.pin}")
    open(args.output, "w").write("\n".join(lines))
    print(f"correlation_faster_arc: {edited} table lines of {args.pin} lowered by {args.faster:g}")


if __name__ == "__main__":
    main()
