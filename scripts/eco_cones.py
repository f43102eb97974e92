#!/usr/bin/env python3
"""Edit list of a functional change, from the frozen and the patched synthesized netlists."""

import argparse
import collections
import gzip
import os
import re
import subprocess
import sys

sys.setrecursionlimit(100000)

SIZE = re.compile(r"^(.*?)(?:x\d+(?:p\d+)?f?|xp\d+)_ASAP7_75t_(?:R|L|SL)$")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CONSTANT = {"TIELO": 0, "TIEHI": 1}
ALIAS = "assign"


class NetlistError(Exception):
    pass


def function_of(master):
    match = SIZE.match(master)
    return match.group(1) if match else master


def kind_of(master, macros):
    if master == ALIAS:
        return "buffer"
    if master in macros:
        return "macro"
    base = function_of(master)
    if base.startswith("ICG"):
        return "gate_clock"
    if REGISTER.match(base):
        return "register"
    if base in CONSTANT:
        return "constant"
    if base == "BUF" or re.match(r"^HB\d$", base):
        return "buffer"
    return "logic"


def register_key(name):
    # the suffix that synthesis appends tells the inferred flop kind, which a change may alter
    return name.split("$", 1)[0]


def read_liberty(paths):
    """Pin directions of every cell, with buses split into bits."""
    cells = {}
    functions = {}
    macros = set()
    header = re.compile(r'^\s*(cell|pin|bus|type)\s*\(\s*"?([^)"]*?)"?\s*\)\s*\{')
    attribute = re.compile(r"^\s*(direction|bus_type|bit_from|bit_to|memory)\s*[:(]\s*([A-Za-z0-9_]*)")
    function = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            stack = []
            types = {}
            cell = None
            for line in handle:
                found = header.match(line)
                if found:
                    group, name = found.groups()
                    stack.append([group, name, {}])
                    if group == "cell":
                        cell = name
                        cells[cell] = {}
                else:
                    text = function.match(line)
                    if text and stack:
                        stack[-1][2]["function"] = text.group(1)
                    found = attribute.match(line)
                    if found and stack:
                        stack[-1][2][found.group(1)] = found.group(2)
                        if found.group(1) == "memory" and cell:
                            macros.add(cell)
                opened = line.count("{") - (1 if found and header.match(line) else 0)
                closed = line.count("}")
                for _ in range(opened):
                    stack.append(["other", "", {}])
                for _ in range(closed):
                    if not stack:
                        raise NetlistError(f"{path}: unbalanced braces")
                    group, name, values = stack.pop()
                    if group == "type":
                        types[name] = (int(values["bit_from"]), int(values["bit_to"]))
                    elif group == "pin" and cell and len(stack) >= 1 and stack[-1][0] == "cell":
                        cells[cell][name] = values.get("direction", "")
                        if "function" in values and values.get("direction") == "output":
                            functions[(cell, name)] = values["function"]
                    elif group == "bus" and cell:
                        first, last = types[values["bus_type"]]
                        for bit in range(min(first, last), max(first, last) + 1):
                            cells[cell][f"{name}[{bit}]"] = values.get("direction", "")
                        cells[cell][name] = ("bus", first, last, values.get("direction", ""))
                    elif group == "cell":
                        cell = None
    cells[ALIAS] = {"A": "input", "Y": "output"}
    functions[(ALIAS, "Y")] = "A"
    return cells, macros, functions


class Netlist:
    def __init__(self, path, library, macros):
        self.path = path
        self.library = library
        self.macros = macros
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.read(path)

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            result = []
            for part in split_concatenation(expression[1:-1]):
                result.extend(self.bits(part))
            return result
        constant = re.fullmatch(r"(\d+)'[bB]([01xXzZ]+)", expression)
        if constant:
            return [f"1'b{digit}" for digit in constant.group(2).rjust(int(constant.group(1)), "0")]
        name = expression[1:].strip() if expression.startswith("\\") else expression
        select = re.fullmatch(r"(.+?)\s*\[(\d+)(?::(\d+))?\]", name)
        if select and select.group(1) in self.widths:
            base, first, last = select.group(1), int(select.group(2)), select.group(3)
            if last is None:
                return [f"{base}[{first}]"]
            step = -1 if first > int(last) else 1
            return [f"{base}[{bit}]" for bit in range(first, int(last) + step, step)]
        if name in self.widths and self.widths[name] is not None:
            first, last = self.widths[name]
            step = -1 if first > last else 1
            return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
        return [name]

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        modules = re.findall(r"\bmodule\s", text)
        if len(modules) != 1:
            raise NetlistError(f"{path}: {len(modules)} modules, a flat netlist has one")
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in tokenize_statements(body):
            declaration = re.fullmatch(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
            if declaration:
                kind, first, last, names = declaration.groups()
                for name in names.split(","):
                    name = name.strip().lstrip("\\").strip()
                    self.widths[name] = (int(first), int(last)) if first is not None else None
                    if kind != "wire":
                        self.ports[name] = kind
                continue
            if statement.startswith("assign"):
                alias = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
                if not alias:
                    raise NetlistError(f"{path}: statement not understood: {statement[:80]}")
                targets, sources = self.bits(alias.group(1)), self.bits(alias.group(2))
                if len(targets) != len(sources):
                    raise NetlistError(f"{path}: widths differ in {statement[:80]}")
                for target, source in zip(targets, sources):
                    self.instances[f"assign {target}"] = (ALIAS, {"A": source, "Y": target})
                continue
            instance = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, re.S)
            if not instance:
                raise NetlistError(f"{path}: statement not understood: {statement[:80]}")
            master, name, connections = instance.groups()
            name = name.lstrip("\\")
            if master not in self.library and not connections.strip():
                continue
            if master not in self.library:
                raise NetlistError(f"{path}: {name} is a {master}, which no Liberty file describes")
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections, re.S):
                direction = self.library[master].get(pin)
                bits = self.bits(expression)
                if isinstance(direction, tuple):
                    _, first, last, _ = direction
                    indices = range(first, last - 1, -1) if first >= last else range(first, last + 1)
                    indices = list(indices)
                    if len(bits) != len(indices):
                        raise NetlistError(f"{path}: {name}.{pin} has {len(bits)} bits, its cell {len(indices)}")
                    for index, bit in zip(indices, bits):
                        pins[f"{pin}[{index}]"] = bit
                elif direction is None:
                    raise NetlistError(f"{path}: {master} has no pin {pin}")
                elif len(bits) > 1:
                    raise NetlistError(f"{path}: {name}.{pin} has {len(bits)} bits")
                elif bits:
                    pins[pin] = bits[0]
            self.instances[name] = (master, pins)
        for port, direction in self.ports.items():
            for bit in self.bits(port):
                if direction == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.loads[bit].append(("port", bit))
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                direction = self.library[master][pin]
                if direction == "output":
                    if net in self.driver:
                        raise NetlistError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def kind(self, name):
        return kind_of(self.instances[name][0], self.macros)

    def input_pins(self, name):
        master, pins = self.instances[name]
        return {pin: net for pin, net in pins.items() if self.library[master][pin] != "output"}

    def sinks(self):
        """Pins where a cone ends: inputs of registers, clock gates and macros, and output ports."""
        result = {}
        for name in self.instances:
            kind = self.kind(name)
            if kind in ("register", "gate_clock", "macro"):
                owner = register_key(name) if kind == "register" else name
                for pin, net in self.input_pins(name).items():
                    result[(owner, pin)] = net
        for port, direction in self.ports.items():
            if direction != "input":
                for bit in self.bits(port):
                    result[("port", bit)] = bit
        return result


def tokenize_statements(body):
    statement = []
    depth = 0
    escaped = False
    for character in body:
        if escaped:
            statement.append(character)
            escaped = not character.isspace()
            continue
        if character == "\\":
            escaped = True
        elif character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        elif character == ";" and depth == 0:
            text = " ".join("".join(statement).split())
            if text:
                yield text
            statement = []
            continue
        statement.append(character)
    if "".join(statement).strip():
        raise NetlistError("netlist ends inside a statement")


def split_concatenation(text):
    return [part for part in re.split(r"\s*,\s*", text.strip()) if part]


def parse_function(text, pins):
    """Truth table of a Liberty function over the given pin order, as an integer bit mask."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()&|]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    rows = 1 << len(pins)
    full = (1 << rows) - 1
    columns = []
    for index in range(len(pins)):
        mask = 0
        for row in range(rows):
            if row >> index & 1:
                mask |= 1 << row
        columns.append(mask)

    def primary():
        token = take()
        if token == "!":
            return full ^ primary()
        if token == "(":
            value = either()
            if take() != ")":
                raise NetlistError(f"function {text!r}: ')' missing")
            return value
        if token in pins:
            value = columns[pins.index(token)]
        elif token in ("0", "1"):
            value = full if token == "1" else 0
        else:
            raise NetlistError(f"function {text!r}: unknown term {token}")
        while peek() == "'":
            take()
            value ^= full
        return value

    def product():
        value = primary()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value &= primary()
        return value

    def difference():
        value = product()
        while peek() == "^":
            take()
            value ^= product()
        return value

    def either():
        value = difference()
        while peek() in ("+", "|"):
            take()
            value |= difference()
        return value

    value = either()
    if position != len(tokens):
        raise NetlistError(f"function {text!r} not understood")
    return value


def cofactor(table, count, variable, value):
    result = 0
    for row in range(1 << count):
        source = row & ~(1 << variable) | (value << variable)
        if table >> source & 1:
            result |= 1 << row
    return result


def depends(table, count, variable):
    return cofactor(table, count, variable, 0) != cofactor(table, count, variable, 1)


def restrict(table, count, keep):
    """The table over the variables in keep, the others taken at 0 (they must not matter)."""
    result = 0
    for row in range(1 << len(keep)):
        source = 0
        for index, variable in enumerate(keep):
            if row >> index & 1:
                source |= 1 << variable
        if table >> source & 1:
            result |= 1 << row
    return result


def decompose(table, variables):
    """Disjoint-support decomposition into AND and XOR nodes, with what is left as a prime node."""
    count = len(variables)
    full = (1 << (1 << count)) - 1
    essential = [index for index in range(count) if depends(table, count, index)]
    if len(essential) < count:
        table = restrict(table, count, essential)
        variables = [variables[index] for index in essential]
        count = len(variables)
        full = (1 << (1 << count)) - 1
    if count == 0:
        return ("constant", table & 1)
    if count == 1:
        return ("literal", variables[0], 0 if table == 0b10 else 1)

    def split(subset):
        inside = [index for index in range(count) if subset >> index & 1]
        outside = [index for index in range(count) if not subset >> index & 1]
        return inside, outside

    for negate in (0, 1):
        target = table ^ (full if negate else 0)
        for subset in range(1, (1 << count) - 1):
            if not subset & 1:
                continue
            inside, outside = split(subset)
            first = exists(target, count, outside)
            second = exists(target, count, inside)
            if first & second == target:
                return ("and", negate, [decompose(restrict(first, count, inside), [variables[i] for i in inside]),
                                        decompose(restrict(second, count, outside), [variables[i] for i in outside])])
    for subset in range(1, (1 << count) - 1):
        if not subset & 1:
            continue
        inside, outside = split(subset)
        first = 0
        second = 0
        for row in range(1 << count):
            if table >> (row & subset) & 1:
                first |= 1 << row
            if table >> (row & ~subset) & 1:
                second |= 1 << row
        base = table & 1
        if first ^ second ^ (full if base else 0) == table:
            return ("xor", base, [decompose(restrict(first, count, inside), [variables[i] for i in inside]),
                                  decompose(restrict(second, count, outside), [variables[i] for i in outside])])
    return ("prime", table, list(variables))


def exists(table, count, variables):
    for variable in variables:
        table = cofactor(table, count, variable, 0) | cofactor(table, count, variable, 1)
    return table


FALSE = 0
TRUE = 1


class Graph:
    """Hash-consed AND and XOR nodes over literals (node * 2 + inversion), flattened where they nest."""

    def __init__(self):
        self.table = {("constant",): 0}
        self.nodes = [("constant",)]

    def node(self, key):
        if key not in self.table:
            self.table[key] = len(self.nodes)
            self.nodes.append(key)
        return self.table[key]

    def leaf(self, *key):
        return 2 * self.node(("leaf",) + key)

    def conjunction(self, literals):
        flat = set()
        for literal in literals:
            if literal == TRUE:
                continue
            if literal == FALSE:
                return FALSE
            key = self.nodes[literal >> 1]
            if not literal & 1 and key[0] == "and":
                flat.update(key[1])
            else:
                flat.add(literal)
        if any(literal ^ 1 in flat for literal in flat):
            return FALSE
        if not flat:
            return TRUE
        if len(flat) == 1:
            return next(iter(flat))
        return 2 * self.node(("and", frozenset(flat)))

    def parity(self, literals):
        odd = set()
        inverted = 0
        for literal in literals:
            inverted ^= literal & 1
            base = literal & ~1
            if base == FALSE:
                continue
            key = self.nodes[base >> 1]
            for item in (key[1] if key[0] == "xor" else (base,)):
                odd ^= {item}
        if not odd:
            return inverted
        if len(odd) == 1:
            return next(iter(odd)) ^ inverted
        return 2 * self.node(("xor", frozenset(odd))) ^ inverted

    def build(self, tree, inputs):
        kind = tree[0]
        if kind == "constant":
            return TRUE if tree[1] else FALSE
        if kind == "literal":
            return inputs[tree[1]] ^ tree[2]
        if kind == "and":
            return self.conjunction([self.build(child, inputs) for child in tree[2]]) ^ tree[1]
        if kind == "xor":
            return self.parity([self.build(child, inputs) for child in tree[2]]) ^ tree[1]
        return 2 * self.node(("prime", tree[1], tuple(inputs[pin] for pin in tree[2])))


def cell_trees(library, functions, macros):
    """Decomposed function of every output pin of every combinational cell."""
    trees = {}
    cache = {}
    for (cell, pin), text in functions.items():
        if kind_of(cell, macros) not in ("logic", "buffer"):
            continue
        inputs = sorted(p for p, d in library[cell].items() if d == "input" and not isinstance(d, tuple))
        key = (text, tuple(inputs))
        if key not in cache:
            cache[key] = decompose(parse_function(text, inputs), inputs)
        trees[(cell, pin)] = cache[key]
    return trees


def net_literals(netlist, graph, trees):
    result = {}

    def leaf(net):
        if net in ("1'b0", "1'b1"):
            return TRUE if net == "1'b1" else FALSE
        if net in ("1'bx", "1'bz", "1'bX", "1'bZ"):
            return graph.leaf("open")
        driver = netlist.driver.get(net)
        if driver is None:
            return graph.leaf("undriven", net)
        name, pin = driver
        if name == "port":
            return graph.leaf("port", pin)
        kind = netlist.kind(name)
        if kind == "register":
            return graph.leaf("register", register_key(name), pin)
        if kind in ("macro", "gate_clock"):
            return graph.leaf(kind, name, pin)
        if kind == "constant":
            return TRUE if CONSTANT[function_of(netlist.instances[name][0])] else FALSE
        if (netlist.instances[name][0], pin) not in trees:
            raise NetlistError(f"{netlist.path}: {name} ({netlist.instances[name][0]}) has no function for {pin}")
        return None

    def finish(net):
        name, pin = netlist.driver[net]
        master = netlist.instances[name][0]
        inputs = {p: result[n] for p, n in netlist.input_pins(name).items()}
        result[net] = graph.build(trees[(master, pin)], inputs)

    active = set()
    for start in list(netlist.driver) + [n for n in netlist.loads if n not in netlist.driver]:
        if start in result:
            continue
        frames = [(start, None)]
        while frames:
            net, waiting = frames[-1]
            if waiting is None:
                value = leaf(net)
                if value is not None:
                    result[net] = value
                    frames.pop()
                    continue
                active.add(net)
                waiting = iter(netlist.input_pins(netlist.driver[net][0]).values())
                frames[-1] = (net, waiting)
            following = next((n for n in waiting if n not in result), None)
            if following is None:
                finish(net)
                active.discard(net)
                frames.pop()
            elif following in active:
                raise NetlistError(f"{netlist.path}: combinational loop through net {following}")
            else:
                frames.append((following, None))
    return result


def prove_equal(graph, pairs, folder, seconds):
    """Which literal pairs z3 proves equal; a pair it cannot decide counts as different."""
    needed = set()
    stack = [literal >> 1 for pair in pairs for literal in pair]
    while stack:
        node = stack.pop()
        if node in needed:
            continue
        needed.add(node)
        key = graph.nodes[node]
        if key[0] in ("and", "xor"):
            stack.extend(literal >> 1 for literal in key[1])
        elif key[0] == "prime":
            stack.extend(literal >> 1 for literal in key[2])

    def term(literal):
        base = "false" if literal >> 1 == 0 else f"n{literal >> 1}"
        return f"(not {base})" if literal & 1 else base

    def shannon(table, inputs, count):
        if table == 0:
            return "false"
        if table == (1 << (1 << count)) - 1:
            return "true"
        variable = count - 1
        half = 1 << variable
        low = table & ((1 << half) - 1)
        high = table >> half
        return f"(ite {term(inputs[variable])} {shannon(high, inputs, variable)} {shannon(low, inputs, variable)})"

    path = f"{folder}/cones.smt2"
    with open(path, "w") as handle:
        handle.write(f"(set-option :timeout {int(seconds * 1000)})\n")
        for node in sorted(needed):
            key = graph.nodes[node]
            if key[0] == "constant":
                continue
            if key[0] == "leaf":
                handle.write(f"(declare-const n{node} Bool)\n")
            elif key[0] == "and":
                handle.write(f"(define-fun n{node} () Bool (and {' '.join(term(l) for l in sorted(key[1]))}))\n")
            elif key[0] == "xor":
                items = sorted(key[1])
                text = term(items[0])
                for literal in items[1:]:
                    text = f"(xor {text} {term(literal)})"
                handle.write(f"(define-fun n{node} () Bool {text})\n")
            else:
                pins = list(key[2])
                handle.write(f"(define-fun n{node} () Bool {shannon(key[1], pins, len(pins))})\n")
        for first, second in pairs:
            handle.write(f"(push)\n(assert (distinct {term(first)} {term(second)}))\n(check-sat)\n(pop)\n")
    try:
        run = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True,
                             timeout=seconds * max(len(pairs), 1) + 60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise NetlistError(f"z3 did not run: {error}")
    answers = run.stdout.split()
    if len(answers) != len(pairs) or any(a not in ("sat", "unsat", "unknown") for a in answers):
        raise NetlistError(f"z3 gave {len(answers)} answers for {len(pairs)} questions: {run.stderr.strip()[:200]}")
    return [answer == "unsat" for answer in answers], answers.count("unknown")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("frozen", help="synthesized netlist of the signed-off design")
    parser.add_argument("patched", help="synthesized netlist of the patched design")
    parser.add_argument("--layout", required=True, help="netlist of the signed-off layout, whose nets the edits name")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the cells and macros")
    parser.add_argument("--proof-seconds", type=float, default=20.0, help="limit of each equivalence question")
    parser.add_argument("-o", "--output", required=True, help="edit list")
    args = parser.parse_args()

    try:
        library, macros, functions = read_liberty(args.lib)
        trees = cell_trees(library, functions, macros)
        frozen = Netlist(args.frozen, library, macros)
        patched = Netlist(args.patched, library, macros)
        layout = Netlist(args.layout, library, macros)
        graph = Graph()
        frozen_literals = net_literals(frozen, graph, trees)
        patched_literals = net_literals(patched, graph, trees)
        layout_literals = net_literals(layout, graph, trees)
    except (NetlistError, KeyError) as error:
        print(f"eco_cones: {error}", file=sys.stderr)
        return 1

    def literal_of(literals, net):
        if net in ("1'b0", "1'b1"):
            return TRUE if net == "1'b1" else FALSE
        return literals[net]

    # the layout's nets that carry each literal, registers' and ports' before gates', inverters' and
    # buffers'; they are taken from the layout's own netlist because repair rebuilt some cones there,
    # so that a gate can keep its synthesized name and compute something else
    standing = collections.defaultdict(list)
    for net, literal in layout_literals.items():
        driver = layout.driver.get(net)
        if driver is None or net.startswith("1'b"):
            continue
        kind = "port" if driver[0] == "port" else layout.kind(driver[0])
        if kind == "buffer" and layout.instances[driver[0]][0] == ALIAS:
            continue
        function = "" if driver[0] == "port" else function_of(layout.instances[driver[0]][0])
        rank = {"buffer": 3, "logic": 2 if function == "INV" else 1}.get(kind, 0)
        standing[literal].append((rank, net))
    for literal in standing:
        standing[literal].sort()

    frozen_sinks = frozen.sinks()
    patched_sinks = patched.sinks()
    register_names = {register_key(n): n for n in frozen.instances if frozen.kind(n) == "register"}
    new_registers = {register_key(n): n for n in patched.instances if patched.kind(n) == "register"}
    added_registers = sorted(k for k in new_registers if k not in register_names)
    removed_registers = sorted(k for k in register_names if k not in new_registers)

    changed = {}
    for sink, net in sorted(patched_sinks.items()):
        old = frozen_sinks.get(sink)
        if old is None or literal_of(frozen_literals, old) != literal_of(patched_literals, net):
            changed[sink] = net
    removed_sinks = sorted(s for s in frozen_sinks if s not in patched_sinks)

    # synthesis restructures logic far from the change, so a sink whose two cones differ in form is
    # kept when z3 proves them equal
    questions = [sink for sink in changed if sink in frozen_sinks]
    pairs = [(literal_of(frozen_literals, frozen_sinks[sink]), literal_of(patched_literals, changed[sink]))
             for sink in questions]
    try:
        equal, undecided = prove_equal(graph, pairs, os.path.dirname(os.path.abspath(args.output)), args.proof_seconds)
    except NetlistError as error:
        print(f"eco_cones: {error}", file=sys.stderr)
        return 1
    restructured = [sink for sink, same in zip(questions, equal) if same]
    for sink in restructured:
        del changed[sink]
    print(f"eco_cones: {len(restructured)} sinks differ in form only (proved equal), {undecided} undecided and "
          f"taken as changed")

    problems = []
    for owner, pin in changed:
        if owner == "port" or owner in added_registers:
            continue
        if owner not in register_names and owner not in frozen.instances:
            problems.append(f"{owner} is a new clock gate or macro")
        elif pin in ("CLK", "clk"):
            problems.append(f"the clock of {owner} changes")
    for owner in added_registers:
        master = patched.instances[new_registers[owner]][0]
        if function_of(master) != "DFFHQN":
            problems.append(f"new register {new_registers[owner]} is a {master}")
    for owner, pin in removed_sinks:
        if owner != "port" and owner not in removed_registers:
            problems.append(f"pin {pin} of {owner} is no longer connected")
    if problems:
        for problem in problems:
            print(f"eco_cones: not handled: {problem}", file=sys.stderr)
        return 1

    # the patched gates whose output the layout lacks in either polarity, from each changed sink back
    lines = []
    used = []
    cells = {}

    def source(net):
        """Edit-list reference to a net of the patched netlist, adding what it needs first."""
        literal = literal_of(patched_literals, net)
        if literal in (TRUE, FALSE):
            return f"tie {literal}"
        if literal in standing or literal ^ 1 in standing:
            return frozen_reference(literal)
        driver = patched.driver.get(net)
        if driver is None or driver[0] == "port":
            raise NetlistError(f"net {net} of the patched netlist has no driver in the frozen design")
        name, pin = driver
        kind = patched.kind(name)
        if kind == "register":
            return f"new {output_name(net)}"
        if kind == "buffer":
            return source(next(iter(patched.input_pins(name).values())))
        if kind != "logic":
            raise NetlistError(f"{name} ({kind}) would have to be added")
        if name not in cells:
            master, pins = patched.instances[name]
            cells[name] = master
            connections = [(p, source(n)) for p, n in sorted(pins.items()) if library[master][p] != "output"]
            lines.append(f"cell {cell_name(name)} {master} {function_of(master)}")
            for input_pin, reference in connections:
                lines.append(f"input {cell_name(name)} {input_pin} {reference}")
            for output_pin, output_net in sorted(pins.items()):
                if library[master][output_pin] == "output":
                    lines.append(f"output {cell_name(name)} {output_pin} new {output_name(output_net)}")
        return f"new {output_name(net)}"

    def frozen_reference(literal):
        """Layout nets of the literal, then of its complement behind an inverter, in order of choice."""
        choices = sorted([(rank, 0, net) for rank, net in standing.get(literal, [])] +
                         [(rank + 10, 1, net) for rank, net in standing.get(literal ^ 1, [])])[:6]
        alternatives = []
        for _, inverse, net in choices:
            driver = layout.driver[net]
            prefix = "invert_" if inverse else ""
            if driver[0] == "port":
                alternatives.append(f"{prefix}port {driver[1]}")
            else:
                alternatives.append(f"{prefix}driver {driver[0]} {driver[1]}")
            used.append(net)
        return " ".join(alternatives)

    sink_lines = []
    try:
        for owner in added_registers:
            name = new_registers[owner]
            master, pins = patched.instances[name]
            clock = literal_of(patched_literals, pins["CLK"])
            siblings = [n for n in register_names.values()
                        if literal_of(frozen_literals, frozen.instances[n][1]["CLK"]) == clock]
            if not siblings:
                raise NetlistError(f"no frozen register shares the clock of {name}")
            sibling = max(siblings, key=lambda n: (len(common_prefix(n, name)), n))
            lines.append(f"register {name} {master} {sibling}")
            for pin, net in sorted(pins.items()):
                if library[master][pin] == "output":
                    lines.append(f"output {name} {pin} new {output_name(net)}")
        for (owner, pin), net in sorted(changed.items()):
            if owner in added_registers and pin == "CLK":
                continue
            reference = source(net)
            if owner == "port":
                sink_lines.append(f"port {pin} {reference}")
            else:
                sink_lines.append(f"sink {register_names.get(owner, new_registers.get(owner, owner))} {pin} {reference}")
    except NetlistError as error:
        print(f"eco_cones: {error}", file=sys.stderr)
        return 1

    # dead layout cells: those that fed a sink before and feed none once the edits are in
    def fan_in(starts):
        reached = set()
        stack = list(starts)
        while stack:
            net = stack.pop()
            driver = layout.driver.get(net)
            if driver is None or driver[0] == "port" or driver[0] in reached:
                continue
            if layout.kind(driver[0]) in ("logic", "buffer", "constant"):
                reached.add(driver[0])
                stack.extend(layout.input_pins(driver[0]).values())
        return reached

    layout_sinks = layout.sinks()
    kept = [net for sink, net in layout_sinks.items() if sink not in changed and sink[0] not in removed_registers]
    dead = sorted(n for n in fan_in(layout_sinks.values()) - fan_in(kept + used) if not n.startswith(ALIAS))

    changed_registers = sorted({owner for owner, pin in changed if owner in register_names})
    with open(args.output, "w") as handle:
        handle.write(f"# edit list from {args.frozen} to {args.patched} on {args.layout}, written by scripts/eco_cones.py\n")
        for owner in changed_registers:
            handle.write(f"# changed cone: {register_names[owner]}\n")
        for line in lines + sink_lines:
            handle.write(line + "\n")
        for owner in removed_registers:
            handle.write(f"remove {register_names[owner]}\n")
        for name in dead:
            handle.write(f"dead {name}\n")

    kinds = collections.Counter(function_of(master) for master in cells.values())
    print(f"eco_cones: {len(changed)} sinks changed, {len(changed_registers)} of them registers' cones, "
          f"{len(added_registers)} registers added, {len(removed_registers)} removed")
    print(f"eco_cones: {len(cells)} cells to add "
          f"({', '.join(f'{n} {f}' for f, n in sorted(kinds.items()))}), {len(dead)} frozen cells dead")
    for owner in changed_registers[:20]:
        print(f"eco_cones: changed cone of {register_names[owner]}")
    if len(changed_registers) > 20:
        print(f"eco_cones: and {len(changed_registers) - 20} more, listed in the edit list")
    return 0


def cell_name(name):
    return f"eco_{name.strip('_')}"


def output_name(net):
    return f"eco_net_{net.strip('_').replace('[', '_').replace(']', '')}"


def common_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return first[:length]


if __name__ == "__main__":
    sys.exit(main())
