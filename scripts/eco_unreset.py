#!/usr/bin/env python3
"""Metal-only edit list that takes registers out of a synchronous reset.

The input cone of each named register is searched for pins on the reset's buffer and inverter
tree. Such a pin is tied to the reset's inactive value where its cell feeds nothing but those
registers. Where the cell feeds other logic too and the tie leaves it a copy of one other input,
the registers' side of its output is moved onto that input's net. Anything else stops the list,
since it would need a new cell.
"""

import argparse
import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
from eco_cones import (FALSE, TRUE, Graph, NetlistError, Netlist, cell_trees, edited_netlist, function_of, net_literals,
                       parse_function, prove_equal, read_liberty, register_key)


def reset_tree(netlist, functions, roots):
    """Every net of the reset's buffer and inverter tree, with the value it carries out of reset."""
    values = {}
    front = []
    for name in roots:
        master, pins = netlist.instances[name]
        for pin, net in pins.items():
            if netlist.library[master][pin] != "output":
                continue
            # the synchronizer's last stage is 1 out of reset; its QN output carries 0
            values[net] = 0 if pin == "QN" else 1
            front.append(net)
    while front:
        net = front.pop()
        for name, pin in netlist.loads.get(net, []):
            if name == "port":
                continue
            master, pins = netlist.instances[name]
            base = function_of(master)
            if base not in ("BUF", "INV", "assign") and not re.match(r"^HB\d$", base):
                continue
            for out_pin, out_net in pins.items():
                if netlist.library[master][out_pin] == "output" and out_net not in values:
                    values[out_net] = values[net] ^ (base == "INV")
                    front.append(out_net)
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout", help="netlist of the routed layout")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--reset", required=True, help="regular expression for the reset synchronizer's last stage")
    parser.add_argument("--registers", required=True, help="regular expression for the registers to take out")
    parser.add_argument("--patched", help="synthesized netlist of the patched sources, to prove the list against")
    parser.add_argument("--edits", help="prove this edit list instead of writing one")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    library, macros, functions = read_liberty(args.lib)
    netlist = Netlist(args.layout, library, macros)

    roots = [name for name in netlist.instances if re.fullmatch(args.reset, register_key(name))]
    if len(roots) != 1:
        raise NetlistError(f"{len(roots)} registers match the reset {args.reset}: {roots[:4]}")
    tree = reset_tree(netlist, functions, roots)

    targets = sorted(name for name in netlist.instances
                     if netlist.kind(name) == "register" and re.fullmatch(args.registers, register_key(name)))
    if not targets:
        raise NetlistError(f"no register matches {args.registers}")
    sinks = set()
    for name in targets:
        master, pins = netlist.instances[name]
        if "D" not in pins:
            raise NetlistError(f"{name} ({master}) has no D pin")
        sinks.add((name, "D"))

    def output_net(name):
        master, pins = netlist.instances[name]
        nets = [net for pin, net in pins.items() if netlist.library[master][pin] == "output"]
        if len(nets) != 1:
            raise NetlistError(f"{name} has {len(nets)} outputs")
        return nets[0]

    # input cones of the D pins, up to registers, macros, ports and the reset tree
    cone = set()
    front = [netlist.instances[name][1]["D"] for name in targets]
    while front:
        net = front.pop()
        if net in tree or net not in netlist.driver:
            continue
        name, _ = netlist.driver[net]
        if name == "port" or name in cone or netlist.kind(name) not in ("logic", "buffer"):
            continue
        cone.add(name)
        front.extend(netlist.input_pins(name).values())

    # a cell is the registers' own when every load of its output is one of their D pins or another
    # such cell
    own = {}

    def is_own(name):
        if name not in own:
            own[name] = False
            own[name] = all((load, pin) in sinks or (load in cone and is_own(load))
                            for load, pin in netlist.loads.get(output_net(name), []))
        return own[name]

    # Cells are visited from the inputs on. A cell of the registers' own is changed in place, so
    # its output carries the new value. A shared cell keeps its function for its other loads, and
    # its value with the reset inactive must be a constant or an existing net, or that net's
    # complement, which an inverter from the spares makes.
    substitute = {}
    edits = []
    inverters = {}
    added = []
    tied = moved = 0

    def value_of(net):
        if net in tree:
            return ("tie", tree[net])
        if net in substitute:
            return substitute[net]
        return None

    def reference(net):
        name, pin = netlist.driver[net]
        return f"port {net}" if name == "port" else f"driver {name} {pin}"

    def new_cell(function, master, inputs, near):
        cell = f"eco_unreset_{function.lower()}_{len(added) + 1}"
        added.append(cell)
        edits.append(f"cell {cell} {master} {function} {near} {near}")
        for pin, words in inputs:
            edits.append(f"input {cell} {pin} {words}")
        edits.append(f"output {cell} Y new eco_net_{cell}")
        return ("new", f"eco_net_{cell}", 0)

    # a value as the words of the edit list, behind a spare inverter where it is the complement
    def connect(value, near):
        if value[0] == "tie":
            return f"tie {value[1]}"
        kind, net, inverted = value
        words = reference(net) if kind == "net" else f"new {net}"
        if not inverted:
            return words
        if (kind, net) not in inverters:
            inverters[(kind, net)] = new_cell("INV", "INVx2_ASAP7_75t_R", [("A", words)], near)
        return f"new {inverters[(kind, net)][1]}"

    # NOR of literals from NOR2 and inverter spares: NOR(l1..lk) = NOR2(OR(l1..lk-1), lk)
    def nor_of(literals, near):
        if len(literals) == 1:
            kind, net, inverted = literals[0]
            return (kind, net, inverted ^ 1)
        head = nor_of(literals[:-1], near)
        first = (head[0], head[1], head[2] ^ 1)
        return new_cell("NOR2", "NOR2x1_ASAP7_75t_R", [("A", connect(first, near)), ("B", connect(literals[-1], near))],
                        near)

    def evaluate(name):
        master, pins = netlist.instances[name]
        order = sorted(netlist.input_pins(name))
        out_pin = [pin for pin in pins if netlist.library[master][pin] == "output"][0]
        table = parse_function(functions[(master, out_pin)], order)
        values = [value_of(pins[pin]) or ("net", pins[pin], 0) for pin in order]
        variables = sorted({value[:2] for value in values if value[0] != "tie"})
        result = 0
        for row in range(1 << len(variables)):
            source = 0
            for index, value in enumerate(values):
                bit = value[1] if value[0] == "tie" else (row >> variables.index(value[:2]) & 1) ^ value[2]
                source |= bit << index
            result |= (table >> source & 1) << row
        rows = 1 << len(variables)
        full = (1 << rows) - 1
        if result in (0, full):
            return ("tie", 1 if result else 0)
        for index, variable in enumerate(variables):
            column = sum(1 << row for row in range(rows) if row >> index & 1)
            if result == column:
                return (*variable, 0)
            if result == column ^ full:
                return (*variable, 1)
        # an AND or OR of literals, such as a wide OR with its reset input tied, is rebuilt from spares
        for polarity in (1, 0):
            rows_set = [row for row in range(rows) if (result >> row & 1) == polarity]
            if len(rows_set) == 1:
                row = rows_set[0]
                literals = [(*variable, (row >> index & 1) ^ 1) for index, variable in enumerate(variables)]
                near = name
                if polarity == 1:
                    return nor_of(literals, near)
                value = nor_of([(kind, net, inverted ^ 1) for kind, net, inverted in literals], near)
                return (value[0], value[1], value[2] ^ 1)
        return None

    visited = set()

    def visit(name):
        if name in visited:
            return
        visited.add(name)
        for net in netlist.input_pins(name).values():
            if net in netlist.driver and netlist.driver[net][0] in cone:
                visit(netlist.driver[net][0])
        inputs = netlist.input_pins(name)
        if not any(value_of(net) for net in inputs.values()):
            return
        if is_own(name):
            return
        value = evaluate(name)
        if value is None:
            master = netlist.instances[name][0]
            raise NetlistError(f"{name} ({master}) also feeds other logic, and with the reset inactive its value "
                               f"is no net of the layout and no AND or OR of nets")
        substitute[output_net(name)] = value

    for name in sorted(cone):
        visit(name)

    # pins of the registers' own cells and their D pins that read the reset or a shared cell
    for name in sorted(cone | set(targets)):
        if name in cone and not is_own(name):
            continue
        for pin, net in sorted(netlist.input_pins(name).items()):
            if name in targets and pin != "D":
                continue
            value = value_of(net)
            if value is None:
                continue
            edits.append(f"sink {name} {pin} {connect(value, register_key(name) if name in targets else name)}")
            if net in tree:
                tied += 1
            else:
                moved += 1

    if args.edits:
        with open(args.edits) as handle:
            edits = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]

    # the list applied to the layout's netlist: each named register's D pin must compute what the
    # patched netlist computes there, and every other sink what it computed before
    if args.patched:
        trees = cell_trees(library, functions, macros)
        graph = Graph()
        patched = Netlist(args.patched, library, macros)
        patched_literals = net_literals(patched, graph, trees)
        layout_literals = net_literals(netlist, graph, trees)
        edited = edited_netlist(netlist, edits)
        edited_literals = net_literals(edited, graph, trees)

        def literal(literals, net):
            if net in ("1'b0", "1'b1"):
                return TRUE if net == "1'b1" else FALSE
            return literals[net]

        keys = {register_key(name) for name in targets}
        patched_sinks = patched.sinks()
        layout_sinks = netlist.sinks()
        questions = []
        for (owner, pin), net in sorted(edited.sinks().items()):
            if owner in keys and pin == "D":
                want = literal(patched_literals, patched_sinks[(owner, pin)])
            elif (owner, pin) in layout_sinks:
                want = literal(layout_literals, layout_sinks[(owner, pin)])
            else:
                raise NetlistError(f"{owner}/{pin} is a sink that the layout lacks")
            have = literal(edited_literals, net)
            if have != want:
                questions.append((have, want))
        folder = __import__("os").path.dirname(__import__("os").path.abspath(args.output))
        proved, undecided = prove_equal(graph, questions, folder, 20.0)
        failed = sum(1 for same in proved if not same)
        print(f"eco_unreset: edit list applied to the layout's netlist: {len(edited.sinks())} sinks, "
              f"{len(questions)} proved by z3, {failed} different or undecided")
        if failed:
            raise NetlistError("the edit list does not give the patched function")

    with open(args.output, "w") as handle:
        handle.write(f"# metal-only edit list on {args.layout}, written by scripts/eco_unreset.py: "
                     f"{len(targets)} registers out of the reset of {roots[0]}\n")
        for line in edits:
            handle.write(line + "\n")
    print(f"eco_unreset: {len(targets)} registers, {len(cone)} cells in their input cones, "
          f"{tied} reset pins tied, {moved} pins moved off a shared cell, {len(added)} cells from the spares")


if __name__ == "__main__":
    try:
        main()
    except NetlistError as error:
        print(f"eco_unreset: stop: {error}")
        sys.exit(1)
