import argparse
import fnmatch
import gzip
import hashlib
import heapq
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

WIDTH = 8192
MASK = (1 << WIDTH) - 1
# a net is offered to abc as equal to a base net only if it toggles in this many patterns each
# way, because rare functions (wide compares, decoders) look alike, or constant, over random inputs
ENTROPY = 32
# endpoints that abc may tell apart behind the replacements before the search is made again: a
# few copied cones cost less than another search (ECO 1: 12 minutes a search, 1 to 3 endpoints)
RETRY_ABOVE = 8


# liberty

def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in open_text(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": {}, "buses": {}})
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
            if match:
                pin = (match.group(1), match.group(2))
                continue
            match = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if match and pin:
                kind, name = pin
                if kind == "bus":
                    cell["buses"][name] = match.group(1)
                elif match.group(1) == "input" and name not in cell["inputs"]:
                    cell["inputs"].append(name)
                elif match.group(1) == "output":
                    cell["outputs"].setdefault(name, None)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and pin and pin[0] == "pin":
                cell["outputs"][pin[1]] = match.group(1)
    for cell in cells.values():
        inputs = set(cell["inputs"])
        functions = cell["outputs"].values()
        names = set()
        for function in functions:
            names |= set(re.findall(r"[A-Za-z_]\w*", function or ""))
        cell["combinational"] = bool(functions) and all(functions) and names <= inputs
    return cells


def compile_function(text, pins):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    out = []
    previous = None
    for token in tokens:
        operand_start = token == "(" or token == "!" or re.fullmatch(r"[A-Za-z_]\w*|[01]", token)
        if operand_start and previous in ("operand", ")"):
            out.append("&")
        if token == "!":
            out.append("~")
            previous = "!"
        elif token == "'":
            out.insert(len(out) - 1, "~")
            previous = "operand"
        elif token in ("*", "&"):
            out.append("&")
            previous = "op"
        elif token in ("+", "|"):
            out.append("|")
            previous = "op"
        elif token == "^":
            out.append("^")
            previous = "op"
        elif token in ("(", ")"):
            out.append(token)
            previous = token
        elif token == "0":
            out.append("0")
            previous = "operand"
        elif token == "1":
            out.append("m")
            previous = "operand"
        else:
            out.append(f"v[{pins.index(token)}]")
            previous = "operand"
    return eval("lambda v, m: (" + " ".join(out) + ") & m")


# verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bB][01xXzZ]+|\d+|\S")


def db_name(token):
    # the database keeps an escaped name with its brackets escaped
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.vectors = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = {}
        self.parse()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def expect(self, value):
        token = self.next()
        if token != value:
            raise SystemExit(f"eco_netlist: expected '{value}', found '{token}' at token {self.position}")

    def bits(self):
        token = self.next()
        if token == "{":
            found = []
            while True:
                found += self.bits()
                token = self.next()
                if token == "}":
                    return found
                if token != ",":
                    raise SystemExit(f"eco_netlist: bad concatenation near token {self.position}")
        match = re.fullmatch(r"(\d+)'[bB]([01xXzZ]+)", token)
        if match:
            digits = match.group(2).rjust(int(match.group(1)), "0")
            return ["1'b1" if digit == "1" else "1'b0" for digit in digits]
        name = db_name(token)
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            low = high
            if self.peek() == ":":
                self.next()
                low = int(self.next())
            self.expect("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if name in self.vectors:
            high, low = self.vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def declaration(self, kind):
        width = None
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            self.expect(":")
            low = int(self.next())
            self.expect("]")
            width = (high, low)
        while True:
            name = db_name(self.next())
            if width:
                self.vectors[name] = width
            if kind in ("input", "output"):
                bits = [f"{name}[{index}]" for index in range(min(width), max(width) + 1)] if width else [name]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
            token = self.next()
            if token == ";":
                return
            if token != ",":
                raise SystemExit(f"eco_netlist: bad declaration near token {self.position}")

    def parse(self):
        while self.next() != "module":
            pass
        self.module = self.next()
        while self.next() != ";":
            pass
        while True:
            token = self.next()
            if token == "endmodule":
                return
            if token in ("input", "output", "wire", "inout"):
                self.declaration(token)
            elif token == "assign":
                left = self.bits()
                self.expect("=")
                right = self.bits()
                self.expect(";")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            else:
                master = token
                name = db_name(self.next())
                self.expect("(")
                pins = {}
                while self.peek() != ")":
                    self.expect(".")
                    pin = self.next()
                    self.expect("(")
                    bits = self.bits() if self.peek() != ")" else []
                    self.expect(")")
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                    if self.peek() == ",":
                        self.next()
                self.expect(")")
                self.expect(";")
                self.instances[name] = (master, pins)


def register_name(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


# structure and simulation

class Graph:
    def __init__(self, netlist, cells, table):
        self.netlist = netlist
        self.cells = cells
        self.table = table
        self.drivers = {}
        self.loads = defaultdict(list)
        self.sequential = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None and not pins:
                continue
            if cell is None:
                raise SystemExit(f"eco_netlist: no liberty cell for {master} ({name})")
            if not cell["combinational"]:
                self.sequential[register_name(name)] = name
            for pin, net in pins.items():
                net = self.resolve(net)
                if self.is_output(cell, pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in netlist.inputs:
            self.drivers[port] = ("port", port)
        self.ids = {}
        self.alias = {}

    def register(self, name):
        name = register_name(name)
        return self.alias.get(name, name)

    def resolve(self, net):
        seen = 0
        while net in self.netlist.aliases and seen < 64:
            net = self.netlist.aliases[net]
            seen += 1
        return net

    @staticmethod
    def is_output(cell, pin):
        if pin in cell["outputs"]:
            return True
        base = pin.split("[")[0]
        return cell["buses"].get(base) == "output"

    def net_id(self, start, ids=None, pin_ids=None):
        # ids may hold nets already given other nodes, and pin_ids gate inputs, for the base
        # with its rewired nets and pins
        ids = self.ids if ids is None else ids
        pin_ids = pin_ids or {}
        start = self.resolve(start)
        stack = [start]
        while stack:
            net = stack[-1]
            if net in ids:
                stack.pop()
                continue
            driver = self.drivers.get(net)
            if net in ("1'b0", "1'b1"):
                ids[net] = self.table.leaf(("const", net))
            elif driver is None:
                ids[net] = self.table.leaf(("undriven", net))
            elif driver[0] == "port":
                ids[net] = self.table.leaf(("port", net))
            else:
                name, pin = driver
                master, pins = self.netlist.instances[name]
                cell = self.cells[master]
                if not cell["combinational"]:
                    ids[net] = self.table.leaf(("seq", self.register(name), pin))
                else:
                    inputs = sorted(cell["inputs"])
                    pending = [self.resolve(pins.get(p, "1'b0")) for p in inputs if (name, p) not in pin_ids]
                    pending = [n for n in pending if n not in ids]
                    if pending:
                        stack.extend(pending)
                        continue
                    children = [pin_ids[(name, p)] if (name, p) in pin_ids else ids[self.resolve(pins.get(p, "1'b0"))]
                                for p in inputs]
                    function = cell["outputs"][pin]
                    if len(inputs) == 1 and function.strip("() ") == inputs[0]:
                        ids[net] = children[0]
                    else:
                        ids[net] = self.table.gate(function, inputs, children)
            stack.pop()
        return ids[start]


class Table:
    def __init__(self):
        self.keys = {}
        self.nodes = []
        self.signatures = []
        self.functions = {}
        self.patterns = 0

    def leaf(self, key):
        if key not in self.keys:
            if key[0] == "const":
                value = MASK if key[1] == "1'b1" else 0
            else:
                seed = repr(key).encode()
                value = int.from_bytes(b"".join(hashlib.sha256(seed + bytes([k])).digest() for k in range(WIDTH // 256)), "little")
            self.keys[key] = len(self.signatures)
            self.nodes.append(key)
            self.signatures.append(value)
        return self.keys[key]

    def gate(self, function, inputs, children):
        key = ("gate", function, tuple(inputs), tuple(children))
        if key not in self.keys:
            compiled = self.functions.get((function, tuple(inputs)))
            if compiled is None:
                compiled = compile_function(function, inputs)
                self.functions[(function, tuple(inputs))] = compiled
            value = compiled([self.signatures[c] for c in children], MASK)
            self.keys[key] = len(self.signatures)
            self.nodes.append(key)
            self.signatures.append(value)
        return self.keys[key]

    def lively(self, identifier):
        ones = bin(self.signatures[identifier]).count("1")
        return ENTROPY <= ones <= WIDTH - ENTROPY


# proof
# pairs of nodes are proved equal by the combinational equivalence check of abc, on two
# circuits written as BLIF with the shared leaves as inputs

def truth_table(table, function, inputs):
    size = 1 << len(inputs)
    patterns = [sum(((j >> i) & 1) << j for j in range(size)) for i in range(len(inputs))]
    compiled = table.functions.get((function, tuple(inputs))) or compile_function(function, inputs)
    value = compiled(patterns, (1 << size) - 1)
    return [j for j in range(size) if (value >> j) & 1]


def write_blif(table, outputs, leaves, path):
    lines = [".model cones", ".inputs " + " ".join(f"l{leaf}" for leaf in leaves),
             ".outputs " + " ".join(f"o{k}" for k in range(len(outputs)))]
    written = set()
    stack = list(outputs)
    while stack:
        node = stack.pop()
        if node in written:
            continue
        written.add(node)
        key = table.nodes[node]
        if key[0] == "const":
            lines.append(f".names n{node}" + ("\n1" if key[1] == "1'b1" else ""))
        elif key[0] != "gate":
            lines.append(f".names l{node} n{node}\n1 1")
        else:
            _, function, inputs, children = key
            stack.extend(children)
            lines.append(".names " + " ".join(f"n{c}" for c in children) + f" n{node}")
            for minterm in truth_table(table, function, list(inputs)):
                lines.append("".join(str((minterm >> i) & 1) for i in range(len(inputs))) + " 1")
    for k, node in enumerate(outputs):
        lines.append(f".names n{node} o{k}\n1 1")
    lines.append(".end")
    open(path, "w").write("\n".join(lines) + "\n")


def leaves_of(table, nodes):
    found = set()
    seen = set()
    stack = list(nodes)
    while stack:
        node = stack.pop()
        if node in seen:
            continue
        seen.add(node)
        key = table.nodes[node]
        if key[0] == "gate":
            stack.extend(key[3])
        elif key[0] != "const":
            found.add(node)
    return found


def run_abc(table, pairs, folder, abc, stem, command):
    # the two sides of the pairs as BLIF over their shared leaves, then abc's command on them
    leaves = sorted(leaves_of(table, [a for a, _ in pairs] + [b for _, b in pairs]))
    write_blif(table, [a for a, _ in pairs], leaves, f"{folder}/{stem}_a.blif")
    write_blif(table, [b for _, b in pairs], leaves, f"{folder}/{stem}_b.blif")
    return subprocess.run([abc, "-c", command.format(a=f"{folder}/{stem}_a.blif", b=f"{folder}/{stem}_b.blif")],
                          capture_output=True, text=True)


def proved(table, pairs, folder, abc):
    if not pairs:
        return set()
    result = run_abc(table, pairs, folder, abc, "cec", "cec {a} {b}")
    if "Networks are equivalent" in result.stdout:
        return set(pairs)
    if "NOT EQUIVALENT" not in result.stdout:
        raise SystemExit(f"eco_netlist: abc gave no verdict\n{result.stdout}{result.stderr}")
    if len(pairs) == 1:
        return set()
    half = len(pairs) // 2
    return proved(table, pairs[:half], folder, abc) | proved(table, pairs[half:], folder, abc)


def counterexample(table, pairs, folder, abc):
    # leaf values under which the two sides of at least one pair differ, from abc's SAT solver on
    # their miter; None where abc finds none
    result = run_abc(table, pairs, folder, abc, "cex", "miter {a} {b}; sat; write_cex -n " + f"{folder}/cex.txt")
    if "UNSATISFIABLE" in result.stdout:
        return None
    if "SATISFIABLE" not in result.stdout:
        raise SystemExit(f"eco_netlist: abc gave no verdict on a miter\n{result.stdout}{result.stderr}")
    values = {}
    for line in open(f"{folder}/cex.txt"):
        match = re.match(r"l(\d+)=([01])$", line.strip())
        if match:
            values[int(match.group(1))] = int(match.group(2))
    if not values:
        raise SystemExit(f"eco_netlist: abc's counterexample has no leaf values ({folder}/cex.txt)")
    return values


def add_pattern(table, values):
    # the counterexample takes the place of one random pattern, and every gate is simulated again
    # (a gate's node always follows its children's)
    position = table.patterns % WIDTH
    table.patterns += 1
    bit = 1 << position
    for node, value in values.items():
        table.signatures[node] = (table.signatures[node] & ~bit) | (bit if value else 0)
    for node, key in enumerate(table.nodes):
        if key[0] == "gate":
            _, function, inputs, children = key
            table.signatures[node] = table.functions[(function, inputs)]([table.signatures[c] for c in children], MASK)


# buffers

def is_buffer(graph, name, pin):
    master, pins = graph.netlist.instances[name]
    cell = graph.cells[master]
    return cell["combinational"] and len(cell["inputs"]) == 1 and cell["outputs"][pin].strip("() ") == cell["inputs"][0]


def source(graph, net):
    for _ in range(64):
        driver = graph.drivers.get(net)
        if driver is None or driver[0] == "port" or not is_buffer(graph, *driver):
            return net
        master, pins = graph.netlist.instances[driver[0]]
        net = graph.resolve(pins[graph.cells[master]["inputs"][0]])
    return net


# comparison
# pins and ports left out of every comparison: the clock tree and the scan stitching belong to
# the layout, and the flow splits clock gates into clones named <gate>_split_<n>
IGNORED = ["CLK", "SE", "SI", "scan_out*"]


def endpoint_key(graph, name, pin):
    return (re.sub(r"_split_\d+$", "", graph.register(name)), pin)


def endpoints(graph, ignore):
    found = defaultdict(list)
    for name, (master, pins) in graph.netlist.instances.items():
        cell = graph.cells.get(master)
        if cell is None or cell["combinational"]:
            continue
        for pin, net in pins.items():
            if not Graph.is_output(cell, pin) and not any(fnmatch.fnmatchcase(pin, pattern) for pattern in ignore):
                found[endpoint_key(graph, name, pin)].append((name, pin, graph.resolve(net)))
    for port in graph.netlist.outputs:
        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in ignore):
            found[("port", port)].append(("port", port, graph.resolve(port)))
    return found


def tcl(value):
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = str(value)
    return "{" + text + "}" if text else "{}"


# rectification
# The base is mended where its logic first departs from the new netlist. A base net whose
# function the new netlist lacks can be replaced for all its loads, and a net that still exists
# can be replaced at those of its loads that feed such changed logic (a write address, a write
# data bit). Each replacement is the new net that brings the endpoints behind it closest to
# their new next state, and only the part of its cone that has no equal in the base is copied,
# so a changed enable costs its own few gates instead of a copy of everything it feeds.

class Evaluator:
    def __init__(self, graph, table):
        self.graph = graph
        self.gates = []
        self.readers = defaultdict(list)
        self.driver_gate = {}
        for name, (master, pins) in graph.netlist.instances.items():
            cell = graph.cells.get(master)
            if cell is None or not cell["combinational"]:
                continue
            inputs = sorted(cell["inputs"])
            nets = [graph.resolve(pins.get(pin, "1'b0")) for pin in inputs]
            for pin, function in cell["outputs"].items():
                if pin not in pins:
                    continue
                compiled = table.functions.get((function, tuple(inputs)))
                if compiled is None:
                    compiled = compile_function(function, inputs)
                    table.functions[(function, tuple(inputs))] = compiled
                index = len(self.gates)
                output = graph.resolve(pins[pin])
                self.gates.append((output, compiled, nets, name, inputs))
                self.driver_gate[output] = index
                for position, net in enumerate(nets):
                    self.readers[net].append((index, position))
        self.pinned = {}

        # levels, inputs first
        self.level = [0] * len(self.gates)
        waiting = [sum(1 for net in nets if net in self.driver_gate) for _, _, nets, _, _ in self.gates]
        ready = [index for index, count in enumerate(waiting) if count == 0]
        while ready:
            index = ready.pop()
            for reader, _ in self.readers[self.gates[index][0]]:
                self.level[reader] = max(self.level[reader], self.level[index] + 1)
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)

        self.value = {}
        for net in list(graph.drivers) + [net for net in self.readers if net not in graph.drivers]:
            self.value[net] = table.signatures[graph.net_id(net)]

    def propagate(self, nets, pins):
        # nets: net -> value for all its loads; pins: (gate, input position) -> value
        changed = dict(nets)
        queue = []
        queued = set()

        def push(index):
            if index not in queued:
                queued.add(index)
                heapq.heappush(queue, (self.level[index], index))

        for net in nets:
            for reader, _ in self.readers.get(net, []):
                push(reader)
        for index, _ in pins:
            push(index)
        while queue:
            _, index = heapq.heappop(queue)
            output, compiled, inputs, _, _ = self.gates[index]
            if output in nets:
                continue
            values = []
            for position, net in enumerate(inputs):
                value = pins.get((index, position))
                if value is None:
                    value = self.pinned.get((index, position))
                if value is None:
                    value = changed.get(net, self.value[net])
                values.append(value)
            value = compiled(values, MASK)
            if value == changed.get(output, self.value[output]):
                continue
            changed[output] = value
            for reader, _ in self.readers.get(output, []):
                push(reader)
        return changed

    def fanout(self, nets):
        found = set(nets)
        work = list(nets)
        while work:
            for reader, _ in self.readers.get(work.pop(), []):
                output = self.gates[reader][0]
                if output not in found:
                    found.add(output)
                    work.append(output)
        return found

    def fanin(self, nets):
        found = set()
        work = list(nets)
        while work:
            net = work.pop()
            if net in found:
                continue
            found.add(net)
            index = self.driver_gate.get(net)
            if index is not None:
                work.extend(self.gates[index][2])
        return found


def rectify(base, patched, table, evaluator, base_ends, patched_ends, candidates_per_net):
    readers = defaultdict(list)
    target = {}
    current = {}
    end_nets = {}
    for key, ends in base_ends.items():
        if key not in patched_ends:
            continue
        goal = table.signatures[patched.net_id(patched_ends[key][0][2])]
        for name, pin, net in ends:
            readers[net].append((name, pin))
            target[(name, pin)] = goal
            current[(name, pin)] = evaluator.value[net]
            end_nets[(name, pin)] = net
    wrong = {end for end in target if current[end] != target[end]}
    if not wrong:
        return {}, {}, wrong

    # base nets on the way to a wrong endpoint whose function the new netlist lacks, and the
    # nets that feed them
    patched_signatures = {table.signatures[patched.net_id(net)] for net in patched.drivers}
    base_signatures = set(evaluator.value.values())
    region = evaluator.fanin([end_nets[end] for end in wrong])
    changed_nets = {net for net in region if net in evaluator.driver_gate and evaluator.value[net] not in patched_signatures}
    trials = []
    for net in changed_nets:
        index = evaluator.driver_gate[net]
        if source(base, net) == net:
            trials.append((evaluator.level[index], 1, net))
        for position, input_net in enumerate(evaluator.gates[index][2]):
            if input_net not in changed_nets and input_net not in ("1'b0", "1'b1"):
                driver = evaluator.driver_gate.get(input_net)
                trials.append((evaluator.level[driver] if driver is not None else -1, 0, input_net))
    trials = sorted(set(trials))

    # new nets that can stand in for them: nets of the new netlist with no equal in the base
    pool = []
    stack = [patched_ends[endpoint_key(base, *end)][0][2] for end in wrong]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = patched.drivers.get(net)
        if driver is None or driver[0] == "port":
            continue
        master, pins = patched.netlist.instances[driver[0]]
        cell = patched.cells[master]
        if not cell["combinational"]:
            continue
        signature = table.signatures[patched.net_id(net)]
        if signature not in base_signatures and not is_buffer(patched, *driver):
            pool.append((signature, net))
        for pin in cell["inputs"]:
            stack.append(patched.resolve(pins.get(pin, "1'b0")))
    pool = list({signature: (signature, net) for signature, net in pool}.values())

    def cost(net):
        # gates of the new net's cone with no equal base net
        count = 0
        stack = [net]
        seen = set()
        while stack:
            current_net = stack.pop()
            if current_net in seen:
                continue
            seen.add(current_net)
            if table.signatures[patched.net_id(current_net)] in base_signatures:
                continue
            driver = patched.drivers.get(current_net)
            if driver is None or driver[0] == "port":
                continue
            master, pins = patched.netlist.instances[driver[0]]
            cell = patched.cells[master]
            if not cell["combinational"]:
                continue
            count += 1
            for pin in cell["inputs"]:
                stack.append(patched.resolve(pins.get(pin, "1'b0")))
        return count

    # counterparts by structure: a changed base gate and a new gate of the same function whose
    # other inputs carry the same functions vote for their differing inputs as replacements
    def key_of(function, inputs, signatures, wild):
        return (function, inputs, tuple(None if position in wild else signature for position, signature in enumerate(signatures)))

    new_gates = defaultdict(list)
    for name, (master, pins) in patched.netlist.instances.items():
        cell = patched.cells.get(master)
        if cell is None or not cell["combinational"]:
            continue
        inputs = tuple(sorted(cell["inputs"]))
        nets = [patched.resolve(pins.get(pin, "1'b0")) for pin in inputs]
        signatures = [table.signatures[patched.net_id(net)] for net in nets]
        wild = {position for position, signature in enumerate(signatures) if signature not in base_signatures}
        if wild:
            for pin, function in cell["outputs"].items():
                new_gates[key_of(function, inputs, signatures, wild)].append(nets)
    votes = defaultdict(Counter)
    for index, (output, _, nets, name, inputs) in enumerate(evaluator.gates):
        if output not in changed_nets or len(nets) > 6:
            continue
        master, pins = base.netlist.instances[name]
        function = next(f for pin, f in base.cells[master]["outputs"].items() if base.resolve(pins.get(pin, "")) == output)
        signatures = [evaluator.value[net] for net in nets]
        changed_inputs = {position for position, signature in enumerate(signatures) if signature not in patched_signatures}
        others = [position for position in range(len(nets)) if position not in changed_inputs]
        for mask in range(1 << len(others)):
            wild = changed_inputs | {position for bit, position in enumerate(others) if mask >> bit & 1}
            if not wild:
                continue
            for new_nets in new_gates.get(key_of(function, tuple(inputs), signatures, wild), []):
                for position in wild:
                    if position in changed_inputs:
                        votes[(1, source(base, nets[position]))][new_nets[position]] += 1
                    else:
                        votes[(0, nets[position])][new_nets[position]] += 1

    # and the new nets close before the new endpoints that a base net reaches
    def near_ends(net, depth):
        found = []
        for end_net in evaluator.fanout([net]):
            for end in readers.get(end_net, [])[:1]:
                if end not in target:
                    continue
                stack = [(patched_ends[endpoint_key(base, *end)][0][2], 0)]
                while stack:
                    current_net, level = stack.pop()
                    driver = patched.drivers.get(current_net)
                    if driver is None or driver[0] == "port":
                        continue
                    master, pins = patched.netlist.instances[driver[0]]
                    cell = patched.cells[master]
                    if not cell["combinational"]:
                        continue
                    if not is_buffer(patched, *driver):
                        found.append(current_net)
                        level += 1
                    if level < depth:
                        for pin in cell["inputs"]:
                            stack.append((patched.resolve(pins.get(pin, "1'b0")), level))
                if len(found) > 64:
                    return found
        return found

    # a replacement that is the replaced net ANDed or ORed with some net of its cone costs that
    # one gate and the other net's cone, and keeps the old net's path, which usually has the slack
    def cone(net, limit=600):
        found = []
        stack = [net]
        seen = set()
        while stack and len(found) < limit:
            current_net = stack.pop()
            if current_net in seen:
                continue
            seen.add(current_net)
            found.append(current_net)
            driver = patched.drivers.get(current_net)
            if driver is None or driver[0] == "port":
                continue
            master, pins = patched.netlist.instances[driver[0]]
            cell = patched.cells[master]
            if cell["combinational"]:
                stack.extend(patched.resolve(pins.get(pin, "1'b0")) for pin in cell["inputs"])
        return found

    def cheapest(candidate, signature, value):
        if not isinstance(candidate, str):
            return (1 + cost(candidate[1]), candidate)
        best = (cost(candidate), candidate)
        implied = signature & ~value & MASK == 0
        implies = value & ~signature & MASK == 0
        if not (implied or implies):
            return best
        for other in cone(candidate)[1:]:
            other_signature = table.signatures[patched.net_id(other)]
            if implied and (other_signature ^ signature) & value == 0 and 1 + cost(other) < best[0]:
                best = (1 + cost(other), ("and", other))
            if implies and (other_signature ^ signature) & ~value & MASK == 0 and 1 + cost(other) < best[0]:
                best = (1 + cost(other), ("or", other))
        return best

    def copies(net_substitutions, pin_substitutions, left):
        # gates that the patch would copy: the cones of the replacements and of the endpoints
        # still wrong, each gate once, and the formed gates
        found = set()
        formed = 0
        seeds = []
        for form in list(net_substitutions.values()) + [form for _, form in pin_substitutions.values()]:
            if isinstance(form, str):
                seeds.append(form)
            else:
                formed += 1
                seeds.append(form[1])
        seeds += [patched_ends[endpoint_key(base, *end)][0][2] for end in left]
        stack = list(seeds)
        seen = set()
        while stack:
            current_net = stack.pop()
            if current_net in seen:
                continue
            seen.add(current_net)
            if table.signatures[patched.net_id(current_net)] in base_signatures:
                continue
            driver = patched.drivers.get(current_net)
            if driver is None or driver[0] == "port":
                continue
            master, pins = patched.netlist.instances[driver[0]]
            cell = patched.cells[master]
            if not cell["combinational"]:
                continue
            found.add(driver[0])
            stack.extend(patched.resolve(pins.get(pin, "1'b0")) for pin in cell["inputs"])
        return len(found) + formed

    # The search is greedy, so it is made in three orders (inputs first, whole nets first, and
    # nearest the endpoints first) and the one that copies the fewest gates is kept.
    start_value = dict(evaluator.value)
    start_current = dict(current)
    start_wrong = set(wrong)
    orders = [trials, sorted(trials, key=lambda trial: (trial[0], -trial[1], trial[2])),
              sorted(trials, key=lambda trial: (-trial[0], trial[1], trial[2]))]

    def search(order):
        wrong = set(start_wrong)
        current = dict(start_current)
        evaluator.value = dict(start_value)
        evaluator.pinned = {}
        net_substitutions = {}
        pin_substitutions = {}
        done = set()
        for _, whole, net in order:
            if not wrong:
                break
            if (whole, net) in done:
                continue
            done.add((whole, net))
            if whole:
                sites = None
            else:
                sites = [(index, position) for index, position in evaluator.readers.get(net, [])
                         if evaluator.gates[index][0] in changed_nets and (index, position) not in evaluator.pinned]
                if not sites:
                    continue
            value = evaluator.value[net]
            offered = [candidate for candidate, _ in votes[(whole, net)].most_common(3)]
            offered += [candidate for candidate in near_ends(net, 3) if candidate not in offered]
            ranked = [(table.signatures[patched.net_id(candidate)], candidate) for candidate in offered]
            ranked = [item for item in ranked if item[0] not in base_signatures or item[0] != value]
            ranked += heapq.nsmallest(candidates_per_net, pool, key=lambda item: (item[0] ^ value).bit_count())
            # a net of the opposite polarity (a register's QN against its Q) is taken through an inverter
            ranked += [(signature ^ MASK, ("not", candidate)) for signature, candidate in ranked if isinstance(candidate, str)]
            ranked += [(signature ^ MASK, ("not", candidate)) for signature, candidate in
                       heapq.nsmallest(candidates_per_net, pool, key=lambda item: (item[0] ^ value ^ MASK).bit_count())]
            best = None
            for signature, candidate in ranked:
                if whole:
                    changed = evaluator.propagate({net: signature}, {})
                else:
                    changed = evaluator.propagate({}, {site: signature for site in sites})
                gain = 0
                fixed = 0
                broken = False
                touched = {}
                for changed_net, changed_value in changed.items():
                    for end in readers.get(changed_net, []):
                        before = (current[end] ^ target[end]).bit_count()
                        after = (changed_value ^ target[end]).bit_count()
                        if before == 0 and after > 0:
                            broken = True
                        if before > 0 and after == 0:
                            fixed += 1
                        gain += before - after
                        touched[end] = changed_value
                if broken or gain <= 0:
                    continue

                # a replacement must pay for its gates in endpoints brought to their new state, since
                # the endpoints left over each cost a copy of their cone; a cheap one may pave the way
                gates, form = cheapest(candidate, signature, value)
                if gates > 4 * fixed + 2:
                    continue
                score = (4 * fixed - gates, gain)
                if best is None or score > best[0]:
                    best = (score, form, signature, changed, touched)
            if best is None:
                continue

            # and the old net gated by a net of the chosen one's cone, where that is cheaper
            (_, _), form, _, _, _ = best
            base_cost = cost(form) if isinstance(form, str) else 1 + cost(form[1])
            if base_cost > 2 and (isinstance(form, str) or form[0] != "not"):
                seed = form if isinstance(form, str) else form[1]
                for other in cone(seed, 300)[1:]:
                    other_cost = 1 + cost(other)
                    if other_cost >= base_cost:
                        continue
                    other_signature = table.signatures[patched.net_id(other)]
                    for operation, signature in (("and", value & other_signature), ("or", value | other_signature)):
                        if whole:
                            changed = evaluator.propagate({net: signature}, {})
                        else:
                            changed = evaluator.propagate({}, {site: signature for site in sites})
                        gain = 0
                        fixed = 0
                        broken = False
                        touched = {}
                        for changed_net, changed_value in changed.items():
                            for end in readers.get(changed_net, []):
                                before = (current[end] ^ target[end]).bit_count()
                                after = (changed_value ^ target[end]).bit_count()
                                broken |= before == 0 and after > 0
                                fixed += before > 0 and after == 0
                                gain += before - after
                                touched[end] = changed_value
                        if not broken and gain >= best[0][1] and 4 * fixed - other_cost > best[0][0]:
                            best = ((4 * fixed - other_cost, gain), (operation, other), signature, changed, touched)
                            base_cost = other_cost
            _, candidate, signature, changed, touched = best
            if whole:
                net_substitutions[net] = candidate
            else:
                for index, position in sites:
                    evaluator.pinned[(index, position)] = signature
                    gate = evaluator.gates[index]
                    pin_substitutions[(gate[3], gate[4][position])] = (net, candidate)
            evaluator.value.update(changed)
            for end, value in touched.items():
                current[end] = value
                if value == target[end]:
                    wrong.discard(end)
                else:
                    wrong.add(end)
        return net_substitutions, pin_substitutions, wrong

    results = []
    for number, order in enumerate(orders):
        found = search(order)
        results.append((copies(*found), number, found))
        print(f"eco_netlist: search order {number}: {results[-1][0]} gates to copy, {len(found[2])} endpoints left")
    return min(results, key=lambda result: result[:2])[2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="netlist of the database to patch")
    parser.add_argument("patched", help="synthesised netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--out", required=True)
    parser.add_argument("--compare", action="store_true",
                        help="only list the endpoints whose next state differs, and fail if any does")
    parser.add_argument("--ignore", nargs="*", default=IGNORED,
                        help="pins and ports left out of the comparison")
    parser.add_argument("--candidates", type=int, default=8,
                        help="new nets tried for each base net that the patch may replace")
    parser.add_argument("--abc", default="yosys-abc")
    options = parser.parse_args()

    cells = read_liberty(options.liberty)
    table = Table()
    base = Graph(Netlist(options.base), cells, table)
    patched = Graph(Netlist(options.patched), cells, table)

    # registers that synthesis named after another of their nets are paired by their next state
    folder = os.path.dirname(os.path.abspath(options.out))
    for register in sorted(set(patched.sequential) - set(base.sequential)):
        name = patched.sequential[register]
        master, pins = patched.netlist.instances[name]
        if "D" not in pins:
            continue
        signature = table.signatures[patched.net_id(pins["D"])]
        for other in sorted(set(base.sequential) - set(base.alias.values()) - set(patched.sequential)):
            _, other_pins = base.netlist.instances[base.sequential[other]]
            if "D" not in other_pins or table.signatures[base.net_id(other_pins["D"])] != signature:
                continue
            if proved(table, [(base.net_id(other_pins["D"]), patched.net_id(pins["D"]))], folder, options.abc):
                patched.alias[register] = other
                base.alias[other] = other
                break
    if patched.alias:
        patched.ids = {}
        for register, other in patched.alias.items():
            patched.sequential[other] = patched.sequential.pop(register)
            print(f"eco_netlist: new register {register} is base register {other}")

    base_ends = endpoints(base, options.ignore)
    patched_ends = endpoints(patched, options.ignore)
    for key, ends in patched_ends.items():
        if len(ends) > 1:
            raise SystemExit(f"eco_netlist: {len(ends)} endpoints of the new netlist are named {key}")

    # endpoints whose next state changed
    folder = os.path.dirname(os.path.abspath(options.out))
    changed = []
    restructured = []
    for key, ends in sorted(base_ends.items()):
        if key not in patched_ends:
            continue
        new = patched.net_id(patched_ends[key][0][2])
        for name, pin, net in ends:
            old = base.net_id(net)
            if old == new:
                continue
            if table.signatures[old] != table.signatures[new]:
                changed.append((name, pin))
            else:
                restructured.append(((name, pin), old, new))
    equal = proved(table, [(old, new) for _, old, new in restructured], folder, options.abc)
    refuted = [end for end, old, new in restructured if (old, new) not in equal]
    if options.compare:
        differ = sorted(changed + refuted)
        for name, pin in differ:
            print(f"differs {name} {pin}")
        print(f"eco_netlist: {len(differ)} base endpoints differ, "
              f"{len(restructured) - len(refuted)} restructured and proved equal")
        return 1 if differ else 0

    # base nets replaced by new ones, then endpoints still apart rewired to copies of their cones
    def form_id(net, form):
        if isinstance(form, str):
            return patched.net_id(form)
        operation, other = form
        if operation == "not":
            return table.gate("!A", ("A",), (patched.net_id(other),))
        function = "(A * B)" if operation == "and" else "(A + B)"
        return table.gate(function, ("A", "B"), (base.net_id(net), patched.net_id(other)))

    def outputs_of(name):
        master, pins = base.netlist.instances[name]
        return {base.resolve(pins[output]) for output in cells[master]["outputs"] if output in pins}

    end_of = {}
    for key, ends in base_ends.items():
        for name, pin, net in ends:
            end_of[(name, pin)] = (key, net)

    # random patterns can miss a rare difference (a compare against a constant), so every
    # endpoint behind a replacement is proved by abc. Where abc tells more than RETRY_ABOVE
    # endpoints apart, its counterexamples join the simulation patterns, until the patterns tell
    # every such endpoint apart too, and the search is made again, up to three times; the
    # endpoints of the attempt with fewest endpoints still apart are then copied.
    evaluator = Evaluator(base, table)
    attempts = []
    for attempt in range(4):
        evaluator.value = {net: table.signatures[base.net_id(net)] for net in evaluator.value}
        evaluator.pinned = {}
        substitutions, pin_substitutions, wrong = rectify(base, patched, table, evaluator, base_ends, patched_ends,
                                                          options.candidates)
        rectified_ids = {net: form_id(net, form) for net, form in substitutions.items()}
        rectified_pins = {site: form_id(net, form) for site, (net, form) in pin_substitutions.items()}
        starts = set(substitutions)
        for name, pin in pin_substitutions:
            starts |= outputs_of(name)
        altered = evaluator.fanout(starts)
        pairs = []
        for end, (key, net) in sorted(end_of.items()):
            if key in patched_ends and (net in altered or end in refuted) and end not in wrong:
                pairs.append((end, base.net_id(net, rectified_ids, rectified_pins), patched.net_id(patched_ends[key][0][2])))
        equal = proved(table, [(old, new) for _, old, new in pairs], folder, options.abc)
        unproved = [end for end, old, new in pairs if (old, new) not in equal and old != new]
        attempts.append((len(unproved), attempt, substitutions, pin_substitutions, wrong, rectified_ids,
                         rectified_pins, altered, pairs, unproved))
        if len(unproved) <= RETRY_ABOVE or attempt == 3:
            break
        apart = [(old, new) for end, old, new in pairs if (old, new) not in equal and old != new]
        found = 0
        while found < 64:
            left = [(old, new) for old, new in apart if table.signatures[old] == table.signatures[new]]
            if not left:
                break
            values = counterexample(table, left, folder, options.abc)
            if values is None:
                raise SystemExit("eco_netlist: abc told endpoints apart but finds no counterexample on their miter")
            add_pattern(table, values)
            found += 1
        print(f"eco_netlist: attempt {attempt}: {len(unproved)} endpoints behind replacements told apart by abc, "
              f"{found} counterexamples added to the patterns")
    (_, attempt, substitutions, pin_substitutions, wrong, rectified_ids, rectified_pins, altered, pairs,
     unproved) = min(attempts, key=lambda item: (item[0], item[1]))
    rewired_ends = set(wrong)
    if unproved:
        print(f"eco_netlist: attempt {attempt} kept, {len(unproved)} rewired endpoints not proved, their cones are copied instead")
        rewired_ends |= set(unproved)

    # every base net by structure and by simulation, except those whose function the patch changes
    base_by_id = {}
    base_by_signature = {}
    for net in list(base.drivers):
        if net in altered:
            continue
        identifier = base.net_id(net)
        base_by_id.setdefault(identifier, net)
        if table.lively(identifier):
            base_by_signature.setdefault(table.signatures[identifier], net)

    added = sorted(k for k in patched.sequential if k not in base.sequential)
    removed = sorted(k for k in base.sequential if k not in patched.sequential
                     and re.sub(r"_split_\d+$", "", k) not in patched.sequential)
    for register in removed:
        master = base.netlist.instances[base.sequential[register]][0]
        if not re.match(r"S?DF", master):
            raise SystemExit(f"eco_netlist: {base.sequential[register]} ({master}) is removed, only flops can be")
    for register in added:
        master = patched.netlist.instances[patched.sequential[register]][0]
        if not re.match(r"DFF", master):
            raise SystemExit(f"eco_netlist: {patched.sequential[register]} ({master}) is new, only flops can be")

    # base reference of a net: its driver pin, then the input of each buffer behind it
    def reference(net):
        chain = []
        for _ in range(16):
            driver = base.drivers.get(net)
            if driver is None:
                break
            if driver[0] == "port":
                chain.append(["port", net])
                break
            name, pin = driver
            chain.append(["pin", name, pin, net])
            master, pins = base.netlist.instances[name]
            cell = cells[master]
            if not (cell["combinational"] and len(cell["inputs"]) == 1 and cell["outputs"][pin].strip("() ") == cell["inputs"][0]):
                break
            net = base.resolve(pins[cell["inputs"][0]])
        return chain

    new_cells = []
    new_pins = []
    new_nets = {}
    copied = {}
    reused = {"structure": 0, "proof": 0}

    rejected = set()

    def net_for(net):
        net = patched.resolve(net)
        identifier = patched.net_id(net)
        if identifier in base_by_id:
            reused["structure"] += 1
            return ["base"] + reference(base_by_id[identifier])
        match = base_by_signature.get(table.signatures[identifier]) if table.lively(identifier) else None
        if match is not None and identifier not in rejected:
            if proved(table, [(base.net_id(match), identifier)], folder, options.abc):
                reused["proof"] += 1
                return ["base"] + reference(match)
            rejected.add(identifier)
        if net not in new_nets:
            new_nets[net] = f"{options.prefix}_net_{len(new_nets)}"
            driver = patched.drivers.get(net)
            if driver is None or driver[0] == "port":
                raise SystemExit(f"eco_netlist: {net} has no driver in the base or the patched netlist")
            copy(driver[0])
        return ["new", new_nets[net]]

    def copy(name):
        if name in copied:
            return
        master, pins = patched.netlist.instances[name]
        cell = cells[master]
        if not cell["combinational"]:
            if register_name(name) not in added:
                raise SystemExit(f"eco_netlist: {name} is not in the base netlist")
            copied[name] = name
            return
        copied[name] = f"{options.prefix}_{len(new_cells)}"
        new_cells.append([copied[name], master])
        wiring = []
        for pin, net in sorted(pins.items()):
            if Graph.is_output(cell, pin):
                net = patched.resolve(net)
                if net not in new_nets:
                    new_nets[net] = f"{options.prefix}_net_{len(new_nets)}"
                wiring.append([copied[name], pin, ["new", new_nets[net]]])
        for pin, net in sorted(pins.items()):
            if not Graph.is_output(cell, pin):
                wiring.append([copied[name], pin, net_for(net)])
        new_pins.extend(wiring)

    # a replacement formed from the replaced net and another is a new AND or OR gate, and one of
    # the opposite polarity a new inverter
    formed = {}

    def net_of(net, form):
        if isinstance(form, str):
            return net_for(form)
        key = form if form[0] == "not" else (net, form)
        if key not in formed:
            operation, other = form
            name = f"{options.prefix}_{len(new_cells)}"
            output = f"{options.prefix}_net_{len(new_nets)}"
            new_nets[("formed", key)] = output
            if operation == "not":
                new_cells.append([name, "INVx1_ASAP7_75t_L"])
            else:
                new_cells.append([name, "AND2x2_ASAP7_75t_L" if operation == "and" else "OR2x2_ASAP7_75t_L"])
                new_pins.append([name, "A", ["base"] + reference(net)])
            new_pins.append([name, "B" if operation != "not" else "A", net_for(other)])
            new_pins.append([name, "Y", ["new", output]])
            formed[key] = output
        return ["new", formed[key]]

    # rewired endpoints and gate inputs, then replaced nets, whose loads then no longer include
    # the endpoints rewired ahead of them
    sinks = []
    for name, pin in sorted(rewired_ends):
        key, old = end_of[(name, pin)]
        new = patched_ends[key][0][2]
        if name == "port":
            sinks.append(["port", pin, net_for(new)])
        else:
            sinks.append(["pin", name, pin, net_for(new), ["base"] + reference(old)])
    for (name, pin), (net, form) in sorted(pin_substitutions.items(), key=str):
        sinks.append(["pin", name, pin, net_of(net, form), ["base"] + reference(net)])
    for net, form in sorted(substitutions.items(), key=str):
        sinks.append(["net", ["base"] + reference(net), net_of(net, form)])

    # new flops, each with a clock and its neighbours on the same clock in the base
    # base flops are grouped by the clock gate behind their clock tree, clones included
    base_clocks = defaultdict(list)
    for register, name in base.sequential.items():
        master, pins = base.netlist.instances[name]
        if "CLK" in pins and re.match(r"S?DF", master):
            leaf = table.nodes[base.net_id(pins["CLK"])]
            if leaf[0] == "seq":
                leaf = ("seq", re.sub(r"_split_\d+$", "", leaf[1]), leaf[2])
            base_clocks[leaf].append(name)
    flops = []
    for register in added:
        name = patched.sequential[register]
        master, pins = patched.netlist.instances[name]
        clock = table.nodes[patched.net_id(pins["CLK"])]
        neighbours = base_clocks.get(clock)
        if not neighbours:
            raise SystemExit(f"eco_netlist: the clock of new flop {name} clocks no base flop")
        output = patched.resolve(pins["QN"])
        new_nets.setdefault(output, f"{options.prefix}_net_{len(new_nets)}")
        flops.append([name, master, ["new", new_nets[output]], net_for(pins["D"]), neighbours])
    for register in added:
        copy(patched.sequential[register])

    removed_flops = [base.sequential[register] for register in removed]

    with open(options.out, "w") as out:
        out.write(f"set eco_cells {tcl(new_cells)}\n")
        out.write(f"set eco_pins {tcl(new_pins)}\n")
        out.write(f"set eco_nets {tcl(sorted(new_nets.values()))}\n")
        out.write(f"set eco_sinks {tcl(sinks)}\n")
        out.write(f"set eco_flops {tcl(flops)}\n")
        out.write(f"set eco_removed {tcl(removed_flops)}\n")

    print(f"eco_netlist: {len(base.netlist.instances)} base cells, {len(patched.netlist.instances)} patched cells")
    print(f"eco_netlist: {len(changed)} endpoints changed ({len(refuted)} more equal in simulation and "
          f"told apart by abc), {len(restructured) - len(refuted)} restructured and proved equal")
    print(f"eco_netlist: {len(added)} flops added, {len(removed)} removed")
    print(f"eco_netlist: {len(substitutions)} base nets replaced, {len(pin_substitutions)} gate inputs rewired, "
          f"{len(pairs) - len(unproved)} endpoints behind them proved, "
          f"{len(rewired_ends)} endpoints rewired to copied cones")
    print(f"eco_netlist: {len(new_cells)} gates copied, {len(new_nets)} new nets, "
          f"{reused['structure']} boundary nets matched by structure, {reused['proof']} by proof")
    for name, pin in sorted(changed + refuted):
        print(f"  changed {name} {pin}")
    for net, form in sorted(substitutions.items(), key=str):
        print(f"  replaced {net} by {form}")
    for (name, pin), (net, form) in sorted(pin_substitutions.items(), key=str):
        print(f"  input {name} {pin} from {net} to {form}")
    for name, pin in sorted(rewired_ends):
        print(f"  rewired {name} {pin}")
    for register in added:
        print(f"  added {register}")
    for register in removed:
        print(f"  removed {register}")


if __name__ == "__main__":
    sys.exit(main())
