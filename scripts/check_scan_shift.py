#!/usr/bin/env python3
"""Traces the scan chains of a flat netlist and writes their lengths and polarities for the shift testbench."""

import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDFH\w+_ASAP7_75t_(R|L|SL)$")
LOCKUP_LATCH = re.compile(r"^DLL\w+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w+_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w+_ASAP7_75t_(R|L|SL)$")


def read_netlist(path):
    """Instances as (master, {pin: net}), with the nets that assign statements join taken as one."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    aliases = {}
    module_seen = False
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word == "module":
            if module_seen:
                raise ValueError("more than one module: the netlist must be flat")
            module_seen = True
            continue
        if word in ("input", "output", "inout", "wire", "endmodule", "supply0", "supply1"):
            continue
        if word == "assign":
            match = re.fullmatch(r"assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)", statement)
            if not match:
                raise ValueError(f"unparsed assign: {statement[:80]}")
            aliases[match.group(1)] = match.group(2)
            continue
        match = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
        if not match:
            raise ValueError(f"unparsed statement: {statement[:80]}")
        master, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
            pins[pin] = net.strip()
        instances[name] = (master, pins)
    if not module_seen:
        raise ValueError("no module")
    return instances, aliases


def trace(instances, aliases, chain_count):
    """Each chain from scan_in[k] as the ordered list of its scan flops and latches, and its inversions."""
    def root(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            loads[root(net)].append((name, pin))
    port_of = {root(f"scan_out[{k}]"): k for k in range(chain_count)}

    def next_stages(net):
        """Scan inputs and scan_out ports reached from a net through buffers and inverters, with inversions."""
        found, ends, stack, seen = [], [], [(root(net), 0)], set()
        while stack:
            current, inversions = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in port_of:
                ends.append((port_of[current], inversions))
            for name, pin in loads.get(current, []):
                master, pins = instances[name]
                if (pin == "SI" and SCAN_FLOP.match(master)) or (pin == "D" and LOCKUP_LATCH.match(master)):
                    found.append((name, inversions))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)) and "Y" in pins:
                    stack.append((root(pins["Y"]), inversions + (1 if INVERTER.match(master) else 0)))
        return found, ends

    chains = {}
    problems = []
    for k in range(chain_count):
        net = f"scan_in[{k}]"
        order, inversions, seen = [], 0, set()
        while True:
            found, ends = next_stages(net)
            if len(found) == 1 and not ends:
                name, step = found[0]
                if name in seen:
                    problems.append(f"chain {k} loops at {name}")
                    break
                seen.add(name)
                order.append(name)
                master, pins = instances[name]
                inversions += step
                if SCAN_FLOP.match(master):
                    inversions += 1
                    net = pins.get("QN")
                else:
                    net = pins.get("Q")
                if net is None:
                    problems.append(f"chain {k} stops at {name}, whose output is open")
                    break
            elif not found and len(ends) == 1 and ends[0][0] == k:
                inversions += ends[0][1]
                chains[k] = (order, inversions % 2)
                break
            else:
                problems.append(f"chain {k} forks or stops after {len(order)} stages "
                                f"({len(found)} scan inputs, ports {[e[0] for e in ends]})")
                break
    return chains, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--svh", required=True, help="SystemVerilog include with the traced lengths")
    args = parser.parse_args()

    try:
        instances, aliases = read_netlist(args.netlist)
    except (OSError, ValueError) as error:
        print(f"FAIL  scan trace: {error}")
        return 1

    chains, problems = trace(instances, aliases, args.chains)
    flops = sum(1 for master, _ in instances.values() if SCAN_FLOP.match(master))
    chained = sum(1 for order, _ in chains.values() for name in order if SCAN_FLOP.match(instances[name][0]))
    for problem in problems:
        print(f"FAIL  scan trace: {problem}")
    if not problems and chained != flops:
        problems.append(f"{chained} of {flops} scan flops lie on the chains")
        print(f"FAIL  scan trace: {problems[-1]}")
    if problems:
        return 1

    print("chain  flops  latches  inverted")
    lengths, inverted = [], []
    for k in range(args.chains):
        order, parity = chains[k]
        length = sum(1 for name in order if SCAN_FLOP.match(instances[name][0]))
        lengths.append(length)
        inverted.append(parity)
        print(f"{k:5d}  {length:5d}  {len(order) - length:7d}  {parity:8d}")
    print(f"pass  scan trace: {args.chains} chains hold all {flops} scan flops")

    with open(args.svh, "w") as out:
        out.write(f"// written by scripts/check_scan_shift.py from {args.netlist}\n")
        out.write(f"localparam int CHAINS = {args.chains};\n")
        out.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        out.write(f"localparam bit INVERTED [CHAINS] = '{{{', '.join(map(str, inverted))}}};\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
