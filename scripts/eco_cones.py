#!/usr/bin/env python3
"""Edit list of a functional change, from the frozen and the patched synthesized netlists."""

import argparse
import collections
import gzip
import os
import random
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
        self.connect()

    def connect(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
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


def smt_term(literal):
    base = "false" if literal >> 1 == 0 else f"n{literal >> 1}"
    return f"(not {base})" if literal & 1 else base


def smt_definitions(graph, literals):
    """SMT-LIB definitions of the cones of the literals, and the leaf nodes they declare."""
    needed = set()
    stack = [literal >> 1 for literal in literals]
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

    def shannon(table, inputs, count):
        if table == 0:
            return "false"
        if table == (1 << (1 << count)) - 1:
            return "true"
        variable = count - 1
        half = 1 << variable
        low = table & ((1 << half) - 1)
        high = table >> half
        return f"(ite {smt_term(inputs[variable])} {shannon(high, inputs, variable)} {shannon(low, inputs, variable)})"

    lines = []
    leaves = []
    for node in sorted(needed):
        key = graph.nodes[node]
        if key[0] == "constant":
            continue
        if key[0] == "leaf":
            lines.append(f"(declare-const n{node} Bool)")
            leaves.append(node)
        elif key[0] == "and":
            lines.append(f"(define-fun n{node} () Bool (and {' '.join(smt_term(l) for l in sorted(key[1]))}))")
        elif key[0] == "xor":
            items = sorted(key[1])
            text = smt_term(items[0])
            for literal in items[1:]:
                text = f"(xor {text} {smt_term(literal)})"
            lines.append(f"(define-fun n{node} () Bool {text})")
        else:
            pins = list(key[2])
            lines.append(f"(define-fun n{node} () Bool {shannon(key[1], pins, len(pins))})")
    return lines, leaves


def prove_equal(graph, pairs, folder, seconds):
    """Which literal pairs z3 proves equal; a pair it cannot decide counts as different."""
    term = smt_term
    definitions, _ = smt_definitions(graph, [literal for pair in pairs for literal in pair])
    path = f"{folder}/cones.smt2"
    with open(path, "w") as handle:
        handle.write(f"(set-option :timeout {int(seconds * 1000)})\n")
        for line in definitions:
            handle.write(line + "\n")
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


def difference_models(graph, first, second, count, seconds):
    """Up to count assignments of the leaves under which the two literals differ, from z3."""
    definitions, leaves = smt_definitions(graph, [first, second])
    if not leaves:
        return []
    names = " ".join(f"n{node}" for node in leaves)
    try:
        solver = subprocess.Popen(["z3", "-in", "-smt2"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                  text=True, bufsize=1)
    except OSError as error:
        raise NetlistError(f"z3 did not run: {error}")
    models = []
    try:
        solver.stdin.write(f"(set-option :timeout {int(seconds * 1000)})\n(set-option :random-seed 1)\n")
        solver.stdin.write("\n".join(definitions) + "\n")
        solver.stdin.write(f"(assert (distinct {smt_term(first)} {smt_term(second)}))\n")
        for _ in range(count):
            solver.stdin.write("(check-sat)\n")
            solver.stdin.flush()
            if solver.stdout.readline().strip() != "sat":
                break
            solver.stdin.write(f"(get-value ({names}))\n")
            solver.stdin.flush()
            text = ""
            while text.count("(") == 0 or text.count("(") != text.count(")"):
                line = solver.stdout.readline()
                if not line:
                    raise NetlistError("z3 ended while giving a model")
                text += line
            model = {int(node): value == "true" for node, value in re.findall(r"\(n(\d+) (true|false)\)", text)}
            models.append(model)
            # the next model differs in at least a quarter of the leaves that this one sets
            chosen = sorted(model)[::4] or sorted(model)
            solver.stdin.write(f"(assert (not (and {' '.join(smt_term(2 * n + (0 if model[n] else 1)) for n in chosen)})))\n")
    finally:
        solver.stdin.close()
        solver.kill()
        solver.wait()
    return models


def edited_netlist(layout, edits):
    """The layout's netlist with a metal-only edit list applied, for checking the list."""
    edited = Netlist.__new__(Netlist)
    edited.path = f"{layout.path} with its edit list"
    edited.library, edited.macros, edited.ports, edited.widths = layout.library, layout.macros, layout.ports, layout.widths
    edited.instances = {name: (master, dict(pins)) for name, (master, pins) in layout.instances.items()}

    def net_of(words):
        words = words.split()
        if words[0] == "tie":
            return f"1'b{words[1]}"
        if words[0] == "new":
            return words[1]
        index = 0
        while index < len(words):
            if words[index] == "port":
                return words[index + 1]
            instance = layout.instances.get(words[index + 1])
            if instance and words[index + 2] in instance[1]:
                return instance[1][words[index + 2]]
            index += 3
        raise NetlistError(f"edit list reference {' '.join(words)} names no layout net")

    for line in edits:
        words = line.split(" ", 3)
        if words[0] == "cell":
            edited.instances[words[1]] = (words[2], {})
        elif words[0] == "register":
            sibling = layout.instances[words[3].split()[0]][1]
            edited.instances[words[1]] = (words[2], {"CLK": sibling.get("CLK")})
        elif words[0] in ("input", "output", "sink"):
            edited.instances[words[1]][1][words[2]] = net_of(words[3])
        elif words[0] == "port":
            port, reference = line.split(" ", 2)[1:]
            net = net_of(reference)
            driver = layout.driver.get(port)
            name = driver[0] if driver else None
            if name and name.startswith("port_") and "A" in edited.instances[name][1]:
                edited.instances[name][1]["A"] = net
            else:
                if name and name != "port":
                    edited.instances[name][1][driver[1]] = f"{port} (left open)"
                edited.instances[f"assign {port}"] = (ALIAS, {"A": net, "Y": port})
    edited.connect()
    return edited


def dead_cells(layout, changed, removed_registers, used):
    """Layout cells that fed a sink before and feed none once the edits are in."""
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
    return sorted(n for n in fan_in(layout_sinks.values()) - fan_in(kept + used) if not n.startswith(ALIAS))


# spare kinds of the metal-only mode, with their input pins; every spare drives Y
SPARE_PINS = {
    "INV": ["A"],
    "BUF": ["A"],
    "NAND2": ["A", "B"],
    "NOR2": ["A", "B"],
    "AOI21": ["A1", "A2", "B"],
    "OAI21": ["A1", "A2", "B"],
    "AO22": ["A1", "A2", "B1", "B2"],
    "XOR2": ["A", "B"],
}
SPARE_REGISTER = "DFFHQN"
STOP = 3


def clock_root(netlist, net):
    """Port at the root of a clock net, through buffers, inverters and clock gates, or None."""
    for _ in range(100):
        driver = netlist.driver.get(net)
        if driver is None:
            return None
        name, pin = driver
        if name == "port":
            return pin
        inputs = netlist.input_pins(name)
        if "CLK" in inputs and netlist.kind(name) == "gate_clock":
            net = inputs["CLK"]
        elif len(inputs) == 1 and function_of(netlist.instances[name][0]) in ("BUF", "INV", ALIAS):
            net = next(iter(inputs.values()))
        else:
            return None
    return None


def spare_inventory(layout):
    """Free spares of the layout (output open) by kind, flops by kind and clock domain."""
    free = collections.Counter()
    masters = {}
    for name, (master, pins) in sorted(layout.instances.items()):
        if not name.startswith("spare_") or any(layout.library[master][p] == "output" for p in pins):
            continue
        kind = function_of(master)
        if kind in CONSTANT:
            free[(kind, "")] += 1
            continue
        domain = clock_root(layout, pins["CLK"]) if "CLK" in pins else ""
        free[(kind, domain or "")] += 1
        masters.setdefault(kind, collections.Counter())[master] += 1
    return free, {kind: counts.most_common(1)[0][0] for kind, counts in masters.items()}


class Network:
    """One cell output as AND and XOR nodes of two inputs over its variables, for covering."""

    def __init__(self):
        self.nodes = [("constant",)]
        self.leaves = {}

    def leaf(self, variable):
        if variable not in self.leaves:
            self.leaves[variable] = len(self.nodes)
            self.nodes.append(("leaf", variable))
        return (self.leaves[variable], 0)

    def gate(self, kind, first, second):
        for one, other in ((first, second), (second, first)):
            if one[0] == 0:
                if kind == "xor":
                    return (other[0], other[1] ^ one[1])
                return other if one[1] else (0, 0)
        if first == second:
            return (0, 0) if kind == "xor" else first
        if first[0] == second[0]:
            return (0, 1) if kind == "xor" else (0, 0)
        self.nodes.append((kind, first, second))
        return (len(self.nodes) - 1, 0)

    def fold(self, kind, edges):
        while len(edges) > 1:
            paired = [self.gate(kind, edges[i], edges[i + 1]) for i in range(0, len(edges) - 1, 2)]
            edges = paired + edges[len(edges) - len(edges) % 2:]
        return edges[0]

    def build(self, tree):
        kind = tree[0]
        if kind == "constant":
            return (0, tree[1])
        if kind == "literal":
            edge = self.leaf(tree[1])
            return (edge[0], tree[2])
        if kind in ("and", "xor"):
            edge = self.fold(kind, [self.build(child) for child in tree[2]])
            return (edge[0], edge[1] ^ tree[1])
        return self.shannon(tree[1], tree[2])

    def shannon(self, table, variables):
        # a function that has no disjoint split becomes a multiplexer on the variable that leaves
        # the smallest network
        count = len(variables)
        best = None
        for index in range(count):
            rest = [v for v in variables if v != variables[index]]
            keep = [i for i in range(count) if i != index]
            halves = [decompose(restrict(cofactor(table, count, index, value), count, keep), rest) for value in (0, 1)]
            trial = Network()
            trial.leaves = dict(self.leaves)
            trial.nodes = list(self.nodes)
            trial.multiplex(variables[index], halves)
            size = len(trial.nodes)
            if best is None or size < best[0]:
                best = (size, index, halves)
        _, index, halves = best
        return self.multiplex(variables[index], halves)

    def multiplex(self, variable, halves):
        select = self.leaf(variable)
        low = self.gate("and", (select[0], 1), self.build(halves[0]))
        high = self.gate("and", select, self.build(halves[1]))
        edge = self.gate("and", (low[0], low[1] ^ 1), (high[0], high[1] ^ 1))
        return (edge[0], edge[1] ^ 1)


def cover(network, available):
    """Cheapest spare gates for every node in either polarity; available gives each leaf's own."""
    best = {}

    def cost(edge, polarity):
        return best[(edge[0], polarity ^ edge[1])][0]

    def inner_and(edge):
        node = network.nodes[edge[0]]
        return node[1:] if edge[1] and node[0] == "and" else None

    for index, node in enumerate(network.nodes):
        kind = node[0]
        options = {0: [], 1: []}
        if kind == "constant":
            options = {0: [(0, None)], 1: [(0, None)]}
        elif kind == "leaf":
            own = available[node[1]]
            options[own].append((0, None))
        elif kind == "xor":
            first, second = node[1:]
            for polarity in (0, 1):
                for flip in (0, 1):
                    inputs = [(first, flip), (second, polarity ^ flip)]
                    options[polarity].append(("XOR2", inputs))
        else:
            first, second = node[1:]
            options[1].append(("NAND2", [(first, 0), (second, 0)]))
            options[0].append(("NOR2", [(first, 1), (second, 1)]))
            for one, other in ((first, second), (second, first)):
                pair = inner_and(one)
                if pair:
                    options[1].append(("OAI21", [(pair[0], 1), (pair[1], 1), (other, 0)]))
                    options[0].append(("AOI21", [(pair[0], 0), (pair[1], 0), (other, 1)]))
            if inner_and(first) and inner_and(second):
                (a, b), (c, d) = inner_and(first), inner_and(second)
                options[1].append(("AO22", [(a, 0), (b, 0), (c, 0), (d, 0)]))
        for polarity in (0, 1):
            for option in options[polarity]:
                if option[1] is None:
                    total = option[0]
                else:
                    total = 1 + sum(cost(edge, q) for edge, q in option[1])
                if (index, polarity) not in best or total < best[(index, polarity)][0]:
                    best[(index, polarity)] = (total, option)
        for polarity in (0, 1):
            other = best.get((index, 1 - polarity))
            if other and ((index, polarity) not in best or other[0] + 1 < best[(index, polarity)][0]):
                best[(index, polarity)] = (other[0] + 1, ("INV", [((index, 0), 1 - polarity)]))
    return best


def simulate(graph, width, seed=1, fixed=None):
    """Values of every graph node under the same random patterns, as integers of width bits; fixed
    gives the patterns of some leaves."""
    generator = random.Random(seed)
    fixed = fixed or {}
    mask = (1 << width) - 1
    values = []

    def value(literal):
        return values[literal >> 1] ^ (mask if literal & 1 else 0)

    for key in graph.nodes:
        if key[0] == "constant":
            values.append(0)
        elif key[0] == "leaf":
            values.append(fixed.get(len(values), generator.getrandbits(width)))
        elif key[0] == "and":
            result = mask
            for literal in key[1]:
                result &= value(literal)
            values.append(result)
        elif key[0] == "xor":
            result = 0
            for literal in key[1]:
                result ^= value(literal)
            values.append(result)
        else:
            inputs = [value(literal) for literal in key[2]]
            result = 0
            for row in range(1 << len(inputs)):
                if key[1] >> row & 1:
                    term = mask
                    for bit, input_value in enumerate(inputs):
                        term &= input_value if row >> bit & 1 else input_value ^ mask
                    result |= term
            values.append(result)
    return values, mask


def metal_edit_list(context, args):
    """Edit list of the metal-only mode: the changed cones on the spare kinds, or a stop report."""
    c = context
    graph = c.graph
    lines = []
    used = []
    stops = []
    needs = collections.defaultdict(collections.Counter)
    origins = {}
    made_by = collections.defaultdict(collections.Counter)
    mapped = {}
    inverses = {}
    counter = collections.Counter()
    cone = [""]
    origin = [""]
    patches = []
    free, spare_masters = spare_inventory(c.layout)

    def standing_base(base):
        return base in c.standing or base ^ 1 in c.standing

    patched_net_of = {}
    for net, literal in sorted(c.patched_literals.items()):
        driver = c.patched.driver.get(net)
        if driver and driver[0] != "port" and c.patched.kind(driver[0]) in ("logic", "register"):
            patched_net_of.setdefault(literal, net)

    # synthesis of the patched design rebuilds shared decode logic in another form, so a cone
    # node that no layout net carries in the same form is matched by simulation and then proved
    # equal to a layout net by z3, in either polarity
    values, mask = simulate(graph, 2048)

    def value(literal):
        return values[literal >> 1] ^ (mask if literal & 1 else 0)

    signature = collections.defaultdict(list)
    for net, literal in c.layout_literals.items():
        driver = c.layout.driver.get(net)
        if driver is None or net.startswith("1'b") or literal in (TRUE, FALSE):
            continue
        if driver[0] != "port" and c.layout.instances[driver[0]][0] == ALIAS:
            continue
        signature[min(value(literal), value(literal ^ 1))].append((net, literal))

    def children(base):
        key = graph.nodes[base >> 1]
        if key[0] in ("and", "xor"):
            return list(key[1])
        if key[0] == "prime":
            return list(key[2])
        return []

    questions = []
    seen = set()
    stack = [c.literal_of(c.patched_literals, net) & ~1 for net in c.changed.values()]
    while stack:
        base = stack.pop()
        if base in seen or base == FALSE or standing_base(base):
            continue
        seen.add(base)
        found = signature.get(min(value(base), value(base ^ 1)), [])
        for layout_net, layout_literal in sorted(found)[:4]:
            target = layout_literal if value(layout_literal) == value(base) else layout_literal ^ 1
            questions.append((base, target, layout_net))
        stack.extend(literal & ~1 for literal in children(base))
    matches = collections.defaultdict(list)
    undecided = 0
    if questions:
        try:
            equal, undecided = prove_equal(graph, [(q[0], q[1]) for q in questions],
                                           os.path.dirname(os.path.abspath(args.output)), args.proof_seconds)
        except NetlistError as error:
            print(f"eco_cones: {error}", file=sys.stderr)
            return 1
        for (base, target, layout_net), same in zip(questions, equal):
            if same:
                matches[base].append((target & 1, layout_net))

    # and nodes that layout nets carry, by the literals they join, so that a wide and of the
    # patched cone is built from the layout's own partial products
    products = collections.defaultdict(list)
    for base in {literal & ~1 for literal in c.standing}:
        key = graph.nodes[base >> 1]
        if key[0] == "and":
            for literal in key[1]:
                products[literal].append(base)

    def cover_product(literals):
        left = set(literals)
        parts = []
        while True:
            best = None
            for literal in sorted(left):
                for base in products.get(literal, []):
                    members = graph.nodes[base >> 1][1]
                    if members <= literals and members != literals:
                        gain = len(members & left)
                        if gain > 1 and (best is None or gain > best[0]):
                            best = (gain, base)
            if best is None:
                return parts + sorted(left)
            parts.append(best[1])
            left -= graph.nodes[best[1] >> 1][1]

    def net_reference(net):
        driver = c.layout.driver[net]
        used.append(net)
        return f"port {driver[1]}" if driver[0] == "port" else f"driver {driver[0]} {driver[1]}"

    def add_gate(kind, inputs):
        base = re.sub(r"[^A-Za-z0-9_]", "_", cell_name(origin[0]))
        counter[base] += 1
        name = f"{base}_{kind.lower()}_{counter[base]}"
        lines.append(f"cell {name} {spare_masters.get(kind, kind)} {kind} {origin[0]} {cone[0]}")
        for pin, words in zip(SPARE_PINS[kind], inputs):
            lines.append(f"input {name} {pin} {words}")
        lines.append(f"output {name} Y new eco_net_{name[4:]}")
        needs[cone[0]][kind] += 1
        made_by[origin[0]][kind] += 1
        return f"new eco_net_{name[4:]}"

    def inverse(words):
        if words.startswith("tie "):
            return f"tie {1 - int(words.split()[1])}"
        if words not in inverses:
            inverses[words] = add_gate("INV", [words])
        return inverses[words]

    def signal(literal):
        """Reference to a literal as (words, polarity): the words carry the literal, or its
        complement where polarity is 1."""
        if literal in (TRUE, FALSE):
            return (f"tie {literal}", 0)
        base = literal & ~1
        if base not in mapped:
            mapped[base] = node_signal(base)
        words, polarity = mapped[base]
        return (words, polarity ^ (literal & 1))

    def map_network(network, root, variables):
        """Spare gates for a network over literals of the graph, as (words, polarity)."""
        leaves = {index: signal(variable) for index, variable in enumerate(variables)}
        best = cover(network, {index: leaves[index][1] for index in leaves})
        made = {}

        def emit(index, polarity):
            if (index, polarity) not in made:
                node = network.nodes[index]
                option = best[(index, polarity)][1]
                if node[0] == "constant":
                    words = f"tie {polarity}"
                elif option[1] is None:
                    words = leaves[node[1]][0]
                elif node[0] == "leaf":
                    words = inverse(leaves[node[1]][0])
                else:
                    kind, inputs = option
                    words = add_gate(kind, [emit(e[0], q ^ e[1]) for e, q in inputs])
                made[(index, polarity)] = words
            return made[(index, polarity)]

        if root[0] == 0:
            return (f"tie {root[1]}", 0)
        if network.nodes[root[0]][0] == "leaf":
            words, polarity = leaves[network.nodes[root[0]][1]]
            return (words, polarity ^ root[1])
        return (emit(root[0], root[1]), 0)

    def function_network(table, literals):
        """Network of a truth table over literals, with constants and repeated variables folded."""
        variables = []
        terms = []
        for literal in literals:
            if literal in (TRUE, FALSE):
                terms.append((None, literal))
                continue
            if literal & ~1 not in variables:
                variables.append(literal & ~1)
            terms.append((variables.index(literal & ~1), literal & 1))
        reduced = 0
        for row in range(1 << len(variables)):
            source_row = 0
            for index, (variable, inverted) in enumerate(terms):
                bit = inverted if variable is None else (row >> variable & 1) ^ inverted
                source_row |= bit << index
            if table >> source_row & 1:
                reduced |= 1 << row
        network = Network()
        root = network.build(decompose(reduced, list(range(len(variables)))))
        return network, root, variables

    active = set()

    def node_signal(base):
        if base in c.standing:
            return (" ".join(net_reference(net) for _, net in c.standing[base][:6]), 0)
        if base ^ 1 in c.standing:
            return (" ".join(net_reference(net) for _, net in c.standing[base ^ 1][:6]), 1)
        if base in matches:
            polarity = min(matches[base])[0]
            return (" ".join(net_reference(net) for inverse_net, net in sorted(matches[base])
                             if inverse_net == polarity), polarity)
        key = graph.nodes[base >> 1]
        net = patched_net_of.get(base, patched_net_of.get(base ^ 1))
        driver = c.patched.driver.get(net) if net else None
        if key[0] == "leaf":
            if key[1] == "register" and net and c.patched.kind(driver[0]) == "register":
                return (f"new {output_name(net)}", int(c.patched_literals[net] != base))
            stops.append(f"cone {cone[0]}: {' '.join(map(str, key[1:]))} is in no layout net and no spare can make it")
            return ("tie 0", 0)
        outer = origin[0]
        parts = cover_product(key[1]) if key[0] == "and" else []
        wide = any(part not in key[1] and len(graph.nodes[part >> 1][1]) > 2 for part in parts)
        if driver and c.patched.kind(driver[0]) == "logic" and base not in active and not wide:
            # a node that a patched cell drives is built from that cell's function
            active.add(base)
            name, pin = driver
            master, pins = c.patched.instances[name]
            origin[0] = name
            origins.setdefault(name, master)
            inputs = sorted(p for p, d in c.library[master].items() if d == "input" and not isinstance(d, tuple))
            table = parse_function(c.functions[(master, pin)], inputs)
            words, polarity = map_network(*function_network(
                table, [c.literal_of(c.patched_literals, pins[p]) for p in inputs]))
            origin[0] = outer
            active.discard(base)
            return (words, polarity ^ int(c.patched_literals[net] != base))
        network = Network()
        variables = []

        def edge(literal):
            if literal in (TRUE, FALSE):
                return (0, literal)
            if literal & ~1 not in variables:
                variables.append(literal & ~1)
            leaf = network.leaf(variables.index(literal & ~1))
            return (leaf[0], literal & 1)

        if driver and c.patched.kind(driver[0]) == "logic":
            origin[0] = driver[0]
            origins.setdefault(driver[0], c.patched.instances[driver[0]][0])
        if key[0] == "and":
            root = network.fold("and", [edge(literal) for literal in parts])
        elif key[0] == "xor":
            root = network.fold("xor", [edge(literal) for literal in sorted(key[1])])
        else:
            network, root, variables = function_network(key[1], list(key[2]))
        result = map_network(network, root, variables)
        origin[0] = outer
        return result

    # A changed sink is first patched at a net M of its old cone in the layout, whose loads move to
    # one of x, M | x, M & x or (c ? v : M), with x, c and v from the patched cone or the old cone's
    # own nets. Simulation ranks the candidates, z3 proves the sink's new function, and the cheapest
    # proved one is built. A sink with none keeps the remap of its whole patched cone.
    def evaluate(tree, inputs):
        kind = tree[0]
        if kind == "constant":
            return mask if tree[1] else 0
        if kind == "literal":
            return inputs[tree[1]] ^ (mask if tree[2] else 0)
        if kind in ("and", "xor"):
            result = mask if kind == "and" else 0
            for child in tree[2]:
                if kind == "and":
                    result &= evaluate(child, inputs)
                else:
                    result ^= evaluate(child, inputs)
            return result ^ (mask if tree[1] else 0)
        values_in = [inputs[p] for p in tree[2]]
        result = 0
        for row in range(1 << len(values_in)):
            if tree[1] >> row & 1:
                term = mask
                for bit, input_value in enumerate(values_in):
                    term &= input_value if row >> bit & 1 else input_value ^ mask
                result |= term
        return result

    def sub_dag(base):
        reached = set()
        stack = [base]
        while stack:
            node = stack.pop()
            if node in reached or node == FALSE or standing_base(node) or node in matches:
                continue
            if graph.nodes[node >> 1][0] == "leaf":
                continue
            reached.add(node)
            stack.extend(literal & ~1 for literal in children(node))
        return reached

    def patch_candidates(sink_net, sink_load, target):
        layout = c.layout

        # random patterns seldom meet the enables of a deep cone, so half of them are z3's models
        # of the difference between the old and the new function, each with a few leaves flipped
        models = difference_models(graph, c.layout_literals[sink_net], target, 32, args.proof_seconds)
        generator = random.Random(2)
        fixed = {}
        for node in sorted(set().union(*models)) if models else []:
            bits = generator.getrandbits(1024)
            for column in range(1024):
                bit = models[column % len(models)].get(node, generator.random() < 0.5)
                if generator.random() < 1 / 16:
                    bit = not bit
                bits |= int(bit) << (1024 + column)
            fixed[node] = bits
        guided, _ = simulate(graph, 2048, seed=3, fixed=fixed)

        def local(literal):
            return guided[literal >> 1] ^ (mask if literal & 1 else 0)
        cells = set()
        frontier = [(sink_net, 0)]
        while frontier:
            net, level = frontier.pop()
            driver = layout.driver.get(net)
            if driver is None or driver[0] == "port" or driver[0] in cells or level >= 8 or len(cells) >= 300:
                continue
            if layout.kind(driver[0]) not in ("logic", "buffer") or layout.instances[driver[0]][0] == ALIAS:
                continue
            cells.add(driver[0])
            frontier.extend((n, level + 1) for n in layout.input_pins(driver[0]).values())
        order = []
        placed = set()
        for start in sorted(cells):
            stack = [(start, False)]
            while stack:
                cell, expanded = stack.pop()
                if expanded:
                    if cell not in placed:
                        placed.add(cell)
                        order.append(cell)
                    continue
                if cell in placed:
                    continue
                stack.append((cell, True))
                for net in layout.input_pins(cell).values():
                    driver = layout.driver.get(net)
                    if driver and driver[0] in cells and driver[0] not in placed:
                        stack.append((driver[0], False))
        outputs = {cell: [(p, n) for p, n in layout.instances[cell][1].items()
                          if layout.library[layout.instances[cell][0]][p] == "output"] for cell in order}

        # nets whose every load leads to this sink alone, so that all of them can move
        exclusive = {sink_net: layout.loads.get(sink_net, []) == [sink_load]}
        for cell in reversed(order):
            for _, net in outputs[cell]:
                if net == sink_net:
                    continue
                exclusive[net] = all(name in cells and all(exclusive.get(n, False) for _, n in outputs[name])
                                     for name, _ in layout.loads.get(net, [])) and bool(layout.loads.get(net))

        def base_local(net):
            return local(c.layout_literals[net])

        def forced(point, level):
            current = {point: level}
            for cell in order:
                inputs = layout.input_pins(cell)
                if not any(n in current for n in inputs.values()):
                    continue
                master = layout.instances[cell][0]
                pins = {p: current[n] if n in current else base_local(n) for p, n in inputs.items()}
                for pin, net in outputs[cell]:
                    if net != point:
                        current[net] = evaluate(c.trees[(master, pin)], pins)
            return current.get(sink_net, base_local(sink_net))

        goal = local(target)
        pool = {}
        for node in sub_dag(target & ~1) | {target & ~1}:
            cost = 2 * len(sub_dag(node))
            for literal in (node, node ^ 1):
                pool[literal] = cost
            for literal in children(node):
                if literal & ~1 not in pool:
                    extra = 2 * len(sub_dag(literal & ~1))
                    pool[literal & ~1] = pool[literal | 1] = extra
        for cell in order:
            for net in list(layout.input_pins(cell).values()) + [n for _, n in outputs[cell]]:
                literal = c.layout_literals.get(net)
                if literal is not None and literal not in (TRUE, FALSE) and standing_base(literal & ~1):
                    pool[literal & ~1] = pool[literal | 1] = 0
        pool = sorted((cost, literal, local(literal)) for literal, cost in pool.items() if literal not in (TRUE, FALSE))

        found = []
        points = [sink_net] + [n for cell in reversed(order) for _, n in outputs[cell] if n != sink_net and exclusive.get(n)]
        for rank, point in enumerate(points):
            if point == sink_net:
                low, high = 0, mask
            else:
                low, high = forced(point, 0), forced(point, mask)
            care = low ^ high
            if (~care & (low ^ goal)) & mask:
                continue
            on = care & ~(high ^ goal)
            off = care & (high ^ goal)
            own = base_local(point)
            wrong = (on & ~own) | (off & own)
            for cost, literal, bits in pool:
                if not bits & off and not on & ~bits:
                    found.append((cost, rank, "net", point, (literal,)))
                if not own & off and not on & ~own & ~bits and not off & bits:
                    found.append((cost + 1, rank, "or", point, (literal,)))
                if not on & ~own and not on & ~bits and not off & own & bits:
                    found.append((cost + 1, rank, "and", point, (literal,)))
            if rank < 12:
                covers = [(cost, literal, bits) for cost, literal, bits in pool if not wrong & ~bits]
                for select_cost, select, select_bits in covers:
                    for cost, literal, bits in pool:
                        if not care & select_bits & (bits ^ on):
                            found.append((select_cost + cost + 2, rank, "mux", point, (select, literal)))
                            break
        found.sort()
        return found[:8], order, outputs

    def patch_literal(kind, point_literal, operands):
        if kind == "net":
            return operands[0]
        if kind == "or":
            return graph.conjunction([point_literal ^ 1, operands[0] ^ 1]) ^ 1
        if kind == "and":
            return graph.conjunction([point_literal, operands[0]])
        select, data = operands
        return graph.conjunction([graph.conjunction([select, data]) ^ 1,
                                  graph.conjunction([select ^ 1, point_literal]) ^ 1]) ^ 1

    def rebuilt(order, outputs, point, literal, sink_net):
        current = {point: literal}
        for cell in order:
            inputs = c.layout.input_pins(cell)
            if not any(n in current for n in inputs.values()):
                continue
            master = c.layout.instances[cell][0]
            pins = {p: current.get(n, c.layout_literals[n]) for p, n in inputs.items()}
            for pin, net in outputs[cell]:
                if net != point:
                    current[net] = graph.build(c.trees[(master, pin)], pins)
        return current.get(sink_net, c.layout_literals[sink_net])

    def build_patch(kind, point, operands):
        network = Network()
        variables = []

        def edge(literal):
            if literal & ~1 not in variables:
                variables.append(literal & ~1)
            leaf = network.leaf(variables.index(literal & ~1))
            return (leaf[0], literal & 1)

        point_edge = edge(c.layout_literals[point])
        if kind == "net":
            root = edge(operands[0])
        elif kind == "or":
            other = edge(operands[0])
            inner = network.gate("and", (point_edge[0], point_edge[1] ^ 1), (other[0], other[1] ^ 1))
            root = (inner[0], inner[1] ^ 1)
        elif kind == "and":
            root = network.gate("and", point_edge, edge(operands[0]))
        else:
            select, data = edge(operands[0]), edge(operands[1])
            chosen = network.gate("and", select, data)
            kept = network.gate("and", (select[0], select[1] ^ 1), point_edge)
            inner = network.gate("and", (chosen[0], chosen[1] ^ 1), (kept[0], kept[1] ^ 1))
            root = (inner[0], inner[1] ^ 1)
        words, polarity = map_network(network, root, variables)
        return inverse(words) if polarity else words

    def patch_sink(owner, pin, net):
        """Sink lines of a patch in the old cone, or None where no candidate is proved."""
        if owner == "port":
            sink_net, sink_load = pin, ("port", pin)
        else:
            name = c.register_names[owner]
            sink_net, sink_load = c.layout.instances[name][1].get(pin), (name, pin)
        if sink_net is None or sink_net not in c.layout_literals:
            return None
        target = c.literal_of(c.patched_literals, net)
        found, order, outputs = patch_candidates(sink_net, sink_load, target)
        if not found:
            return None
        pairs = []
        for _, _, kind, point, operands in found:
            literal = patch_literal(kind, c.layout_literals[point], operands)
            pairs.append((rebuilt(order, outputs, point, literal, sink_net), target))
        equal, _ = prove_equal(graph, pairs, os.path.dirname(os.path.abspath(args.output)), args.proof_seconds)
        for (cost, _, kind, point, operands), same in zip(found, equal):
            if not same:
                continue
            words = build_patch(kind, point, operands)
            used.extend([sink_net, point])
            driver = c.layout.driver.get(point)
            patches.append(f"cone {cone[0]}: patched at net {point} ({driver[0] if driver else 'port'}) by "
                           f"{'a net of the cone' if kind == 'net' else kind}, estimated {cost} gates")
            if point == sink_net:
                return [f"port {pin} {words}" if owner == "port" else f"sink {sink_load[0]} {pin} {words}"]
            return [f"sink {load} {load_pin} {words}" for load, load_pin in c.layout.loads[point]]
        return None

    def wanted(net):
        words, polarity = signal(c.literal_of(c.patched_literals, net))
        return inverse(words) if polarity else words

    sink_lines = []
    try:
        for owner in c.added_registers:
            name = c.new_registers[owner]
            master, pins = c.patched.instances[name]
            cone[0] = owner
            domain = clock_root(c.patched, pins["CLK"]) or "unknown"
            kind = function_of(master)
            if kind != SPARE_REGISTER:
                stops.append(f"cone {owner}: new register {name} is a {master}, and no spare is of kind {kind}")
                continue
            clock = c.literal_of(c.patched_literals, pins["CLK"])
            siblings = [n for n in c.register_names.values()
                        if c.literal_of(c.frozen_literals, c.frozen.instances[n][1]["CLK"]) == clock]
            if not siblings:
                raise NetlistError(f"no frozen register shares the clock of {name}")
            sibling = max(siblings, key=lambda n: (len(common_prefix(n, name)), n))
            lines.append(f"register {name} {spare_masters.get(kind, master)} {sibling} {domain}")
            needs[owner][f"{kind} on {domain}"] += 1
            for pin, net in sorted(pins.items()):
                if c.library[master][pin] == "output":
                    lines.append(f"output {name} {pin} new {output_name(net)}")
        for (owner, pin), net in sorted(c.changed.items()):
            if owner in c.added_registers and pin == "CLK":
                continue
            cone[0] = f"{owner}/{pin}" if owner != "port" else pin
            origin[0] = f"port_{pin}" if owner == "port" else owner
            patched_lines = patch_sink(owner, pin, net) if owner not in c.added_registers else None
            if patched_lines:
                sink_lines.extend(patched_lines)
            elif owner == "port":
                sink_lines.append(f"port {pin} {wanted(net)}")
            else:
                target = c.register_names.get(owner, c.new_registers.get(owner, owner))
                sink_lines.append(f"sink {target} {pin} {wanted(net)}")
    except NetlistError as error:
        print(f"eco_cones: {error}", file=sys.stderr)
        return 1
    print(f"eco_cones: {len(seen)} cone nodes in no layout net's form, {len(questions)} candidate nets by "
          f"simulation, {len(matches)} nodes proved equal to a layout net, {undecided} undecided")

    # every kind that the change needs, against the free spares of the whole layout
    total = collections.Counter()
    for kinds in needs.values():
        total.update(kinds)
    for cone_name in sorted(needs):
        for kind, number in sorted(needs[cone_name].items()):
            base, _, domain = kind.partition(" on ")
            have = free[(base, domain)]
            if total[kind] > have:
                stops.append(f"cone {cone_name}: needs {number} {kind} of {total[kind]} in the change, "
                             f"the layout has {have} free")
    for patch in patches:
        print(f"eco_cones: {patch}")
    if stops:
        for stop in stops:
            print(f"eco_cones: stop: {stop}")
        return STOP

    # the list itself, applied to the layout's netlist: every changed sink must compute the patched
    # function and every other sink its old one
    try:
        edited = edited_netlist(c.layout, lines + sink_lines)
        edited_literals = net_literals(edited, graph, c.trees)
    except (NetlistError, KeyError) as error:
        print(f"eco_cones: the edit list does not apply to the layout: {error}", file=sys.stderr)
        return 1
    questions = []
    kept = 0
    pins = [(("port", bit), bit, bit) for port, direction in edited.ports.items() if direction != "input"
            for bit in edited.bits(port)]
    for name, (master, connections) in edited.instances.items():
        kind = edited.kind(name)
        if kind in ("register", "gate_clock", "macro"):
            owner = register_key(name) if kind == "register" else name
            for pin, net in edited.input_pins(name).items():
                old = c.layout.instances[name][1].get(pin) if name in c.layout.instances else None
                pins.append(((owner, pin), net, old))
    for key, net, old in pins:
        if key in c.changed:
            if key[0] in c.added_registers and key[1] == "CLK":
                continue
            questions.append((c.literal_of(edited_literals, net), c.literal_of(c.patched_literals, c.changed[key])))
        elif old is None:
            print(f"eco_cones: the edit list does not apply to the layout: {key[0]}/{key[1]} is new and "
                  f"not in the change", file=sys.stderr)
            return 1
        elif c.literal_of(edited_literals, net) != c.literal_of(c.layout_literals, old):
            questions.append((c.literal_of(edited_literals, net), c.literal_of(c.layout_literals, old)))
        else:
            kept += 1
    different = [pair for pair in questions if pair[0] != pair[1]]
    proved, _ = prove_equal(graph, different, os.path.dirname(os.path.abspath(args.output)), args.proof_seconds)
    failed = sum(1 for same in proved if not same)
    print(f"eco_cones: edit list applied to the layout's netlist: {len(questions) + kept} sinks, "
          f"{len(questions)} of them changed or rebuilt, {len(different)} proved by z3, {failed} different")
    if failed:
        print("eco_cones: the edit list does not give the patched function", file=sys.stderr)
        return 1

    dead = dead_cells(c.layout, c.changed, c.removed_registers, used)
    changed_registers = sorted({owner for owner, pin in c.changed if owner in c.register_names})
    with open(args.output, "w") as handle:
        handle.write(f"# metal-only edit list from {args.frozen} to {args.patched} on {args.layout}, "
                     f"written by scripts/eco_cones.py\n")
        for owner in changed_registers:
            handle.write(f"# changed cone: {c.register_names[owner]}\n")
        for line in lines + sink_lines:
            handle.write(line + "\n")
        for name in sorted(set(dead) | {c.register_names[owner] for owner in c.removed_registers}):
            handle.write(f"dead {name}\n")

    gates = sum(n for k, n in total.items() if " on " not in k)
    print(f"eco_cones: {len(c.changed)} sinks changed, {len(changed_registers)} of them registers' cones, "
          f"{len(c.added_registers)} registers added, {len(c.removed_registers)} removed and left in place")
    print(f"eco_cones: {gates} spare gates ({', '.join(f'{n} {k}' for k, n in sorted(total.items()))}), "
          f"{len(dead)} layout cells dead")
    for name in sorted(made_by):
        master = origins.get(name, "sink")
        print(f"eco_cones: cone cell {name} ({master}): "
              f"{', '.join(f'{n} {k}' for k, n in sorted(made_by[name].items()))}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("frozen", help="synthesized netlist of the signed-off design")
    parser.add_argument("patched", help="synthesized netlist of the patched design")
    parser.add_argument("--layout", required=True, help="netlist of the signed-off layout, whose nets the edits name")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the cells and macros")
    parser.add_argument("--proof-seconds", type=float, default=20.0, help="limit of each equivalence question")
    parser.add_argument("--mode", choices=("late", "metal"), default="late",
                        help="late: new cells where no spare is near; metal: the spare kinds only")
    parser.add_argument("--leave", help="registers whose changed inputs another edit list maps (a regular expression)")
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
    if args.leave:
        left = [sink for sink in changed if re.fullmatch(args.leave, sink[0])]
        for sink in left:
            del changed[sink]
        print(f"eco_cones: {len(left)} changed register inputs left to another edit list")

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
        if function_of(master) != "DFFHQN" and args.mode == "late":
            problems.append(f"new register {new_registers[owner]} is a {master}")
    for owner, pin in removed_sinks:
        if owner != "port" and owner not in removed_registers:
            problems.append(f"pin {pin} of {owner} is no longer connected")
    if problems:
        for problem in problems:
            if args.mode == "metal":
                print(f"eco_cones: stop: {problem}")
            else:
                print(f"eco_cones: not handled: {problem}", file=sys.stderr)
        return STOP if args.mode == "metal" else 1

    if args.mode == "metal":
        context = argparse.Namespace(
            library=library, functions=functions, frozen=frozen, patched=patched, layout=layout,
            graph=graph, trees=trees, frozen_literals=frozen_literals, patched_literals=patched_literals,
            layout_literals=layout_literals, standing=standing,
            literal_of=literal_of, changed=changed, register_names=register_names,
            new_registers=new_registers, added_registers=added_registers, removed_registers=removed_registers)
        return metal_edit_list(context, args)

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

    dead = dead_cells(layout, changed, removed_registers, used)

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
