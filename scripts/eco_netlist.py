import argparse
import fnmatch
import gzip
import hashlib
import os
import re
import subprocess
import sys
from collections import defaultdict

WIDTH = 2048
MASK = (1 << WIDTH) - 1
# a net is offered to abc as equal to a base net only if it toggles in this many patterns each
# way, because rare functions (wide compares, decoders) look alike, or constant, over random inputs
ENTROPY = 32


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

    def net_id(self, start):
        start = self.resolve(start)
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.ids:
                stack.pop()
                continue
            driver = self.drivers.get(net)
            if net in ("1'b0", "1'b1"):
                self.ids[net] = self.table.leaf(("const", net))
            elif driver is None:
                self.ids[net] = self.table.leaf(("undriven", net))
            elif driver[0] == "port":
                self.ids[net] = self.table.leaf(("port", net))
            else:
                name, pin = driver
                master, pins = self.netlist.instances[name]
                cell = self.cells[master]
                if not cell["combinational"]:
                    self.ids[net] = self.table.leaf(("seq", register_name(name), pin))
                else:
                    inputs = sorted(cell["inputs"])
                    pending = [self.resolve(pins.get(p, "1'b0")) for p in inputs]
                    pending = [n for n in pending if n not in self.ids]
                    if pending:
                        stack.extend(pending)
                        continue
                    children = [self.ids[self.resolve(pins.get(p, "1'b0"))] for p in inputs]
                    function = cell["outputs"][pin]
                    if len(inputs) == 1 and function.strip("() ") == inputs[0]:
                        self.ids[net] = children[0]
                    else:
                        self.ids[net] = self.table.gate(function, inputs, children)
            stack.pop()
        return self.ids[start]


class Table:
    def __init__(self):
        self.keys = {}
        self.nodes = []
        self.signatures = []
        self.functions = {}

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


def proved(table, pairs, folder, abc):
    if not pairs:
        return set()
    leaves = sorted(leaves_of(table, [a for a, _ in pairs] + [b for _, b in pairs]))
    write_blif(table, [a for a, _ in pairs], leaves, f"{folder}/cec_a.blif")
    write_blif(table, [b for _, b in pairs], leaves, f"{folder}/cec_b.blif")
    result = subprocess.run([abc, "-c", f"cec {folder}/cec_a.blif {folder}/cec_b.blif"],
                            capture_output=True, text=True)
    if "Networks are equivalent" in result.stdout:
        return set(pairs)
    if "NOT EQUIVALENT" not in result.stdout:
        raise SystemExit(f"eco_netlist: abc gave no verdict\n{result.stdout}{result.stderr}")
    if len(pairs) == 1:
        return set()
    half = len(pairs) // 2
    return proved(table, pairs[:half], folder, abc) | proved(table, pairs[half:], folder, abc)


# cone matching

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


def buffer_tree(graph, net):
    nets = [net]
    for current in nets:
        for name, pin in graph.loads.get(current, []):
            master, pins = graph.netlist.instances[name]
            cell = graph.cells[master]
            if cell["combinational"] and len(cell["inputs"]) == 1:
                output = next(iter(cell["outputs"]))
                if is_buffer(graph, name, output):
                    nets.append(graph.resolve(pins[output]))
    return nets


def all_loads(graph, net):
    loads = []
    outputs = set(graph.netlist.outputs)
    for current in buffer_tree(graph, net):
        if current in outputs:
            loads.append(("port", current))
        for name, pin in graph.loads.get(current, []):
            master, pins = graph.netlist.instances[name]
            cell = graph.cells[master]
            output = next(iter(cell["outputs"]), None)
            if not (cell["combinational"] and len(cell["inputs"]) == 1 and is_buffer(graph, name, output)):
                loads.append((name, pin))
    return loads


def match_cones(base, patched, starts, forbidden):
    matched = {}
    descended = set()
    rewires = []
    work = [((name, pin), base_net, patched_net) for name, pin, base_net, patched_net in starts]
    while work:
        load, base_net, patched_net = work.pop()
        base_net = source(base, base_net)
        patched_net = source(patched, patched_net)
        new = patched.net_id(patched_net)
        if base.net_id(base_net) == new:
            continue
        base_driver = base.drivers.get(base_net)
        patched_driver = patched.drivers.get(patched_net)
        same = False
        if base_net not in forbidden and base_driver and patched_driver and "port" not in (base_driver[0], patched_driver[0]):
            base_cell = base.cells[base.netlist.instances[base_driver[0]][0]]
            patched_cell = patched.cells[patched.netlist.instances[patched_driver[0]][0]]
            same = (base_cell["combinational"] and patched_cell["combinational"]
                    and base_driver[1] == patched_driver[1]
                    and len(base_cell["outputs"]) == 1
                    and base_cell["inputs"] == patched_cell["inputs"]
                    and base_cell["outputs"][base_driver[1]] == patched_cell["outputs"][patched_driver[1]])
        if not same:
            rewires.append((load, patched_net))
            continue
        if base_net in matched:
            if patched.net_id(matched[base_net]) != new:
                forbidden.add(base_net)
                return match_cones(base, patched, starts, forbidden)
            continue
        matched[base_net] = patched_net
        descended.add(base_driver[0])
        base_pins = base.netlist.instances[base_driver[0]][1]
        patched_pins = patched.netlist.instances[patched_driver[0]][1]
        for pin in base.cells[base.netlist.instances[base_driver[0]][0]]["inputs"]:
            work.append(((base_driver[0], pin), base.resolve(base_pins.get(pin, "1'b0")),
                         patched.resolve(patched_pins.get(pin, "1'b0"))))
    return matched, rewires, descended


# comparison

def endpoints(graph):
    found = {}
    for name, (master, pins) in graph.netlist.instances.items():
        cell = graph.cells.get(master)
        if cell is None or cell["combinational"]:
            continue
        for pin, net in pins.items():
            if not Graph.is_output(cell, pin):
                found[(register_name(name), pin)] = (name, pin, graph.resolve(net))
    for port in graph.netlist.outputs:
        found[("port", port)] = ("port", port, graph.resolve(port))
    return found


def tcl(value):
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = str(value)
    return "{" + text + "}" if text else "{}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("patched")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--out", required=True)
    parser.add_argument("--compare", action="store_true",
                        help="only list the endpoints whose next state differs, and fail if any does")
    parser.add_argument("--ignore", nargs="*", default=[],
                        help="pins and ports that --compare leaves out (CLK, scan_out*)")
    parser.add_argument("--abc", default="yosys-abc")
    options = parser.parse_args()

    cells = read_liberty(options.liberty)
    table = Table()
    base = Graph(Netlist(options.base), cells, table)
    patched = Graph(Netlist(options.patched), cells, table)

    base_ends = endpoints(base)
    patched_ends = endpoints(patched)
    for graph, ends in ((base, base_ends), (patched, patched_ends)):
        for key, (_, _, net) in ends.items():
            graph.net_id(net)

    # endpoints whose next state changed
    folder = os.path.dirname(os.path.abspath(options.out))
    changed = []
    restructured = []
    for key, (name, pin, net) in sorted(patched_ends.items()):
        if key not in base_ends:
            continue
        old = base.net_id(base_ends[key][2])
        new = patched.net_id(net)
        if old == new:
            continue
        if table.signatures[old] != table.signatures[new]:
            changed.append(key)
        else:
            restructured.append((key, old, new))
    equal = proved(table, [(old, new) for _, old, new in restructured], folder, options.abc)
    refuted = [key for key, old, new in restructured if (old, new) not in equal]
    if options.compare:
        differ = sorted(key for key in changed + refuted
                        if not any(fnmatch.fnmatchcase(key[1], pattern) for pattern in options.ignore))
        for key in differ:
            print(f"differs {key[0]} {key[1]}")
        print(f"eco_netlist: {len(differ)} of {len(patched_ends)} endpoints differ, "
              f"{len(restructured) - len(refuted)} restructured and proved equal")
        return 1 if differ else 0
    changed += refuted

    # base gates kept with a new input
    # the changed cones are matched from their endpoints back while the gates have the same
    # function, and only the nets where they part are rewired. A base net is taken over only
    # if every load of it is a matched gate or a changed endpoint, else the cone is copied.
    changed_loads = set()
    for key in changed:
        name, pin, _ = base_ends[key]
        changed_loads.add(("port", pin) if name == "port" else (name, pin))
    forbidden = set()
    for _ in range(1000):
        matched, rewires, descended = match_cones(base, patched, [base_ends[key] + (patched_ends[key][2],) for key in changed],
                                                  forbidden)
        broken = set()
        for net in matched:
            for load in all_loads(base, net):
                if load[0] != "port" and load[0] in descended:
                    continue
                if load not in changed_loads:
                    broken.add(net)
        if not broken:
            break
        forbidden |= broken
    else:
        raise SystemExit("eco_netlist: cone matching did not settle")
    taken = set()
    for net in matched:
        taken |= set(buffer_tree(base, net))

    # every base net by structure and by simulation, except those taken over
    base_by_id = {}
    base_by_signature = {}
    for net in list(base.drivers):
        if net in taken:
            continue
        identifier = base.net_id(net)
        base_by_id.setdefault(identifier, net)
        if table.lively(identifier):
            base_by_signature.setdefault(table.signatures[identifier], net)

    added = sorted(k for k in patched.sequential if k not in base.sequential)
    removed = sorted(k for k in base.sequential if k not in patched.sequential)
    for register in removed:
        master = base.netlist.instances[base.sequential[register]][0]
        if not re.match(r"DFF", master):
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

    # rewired pins of kept gates, registers, macros and ports
    sinks = []
    for (name, pin), net in rewires:
        if name == "port":
            sinks.append(["port", pin, net_for(net)])
        else:
            old = base.resolve(base.netlist.instances[name][1].get(pin, "1'b0"))
            sinks.append(["pin", name, pin, net_for(net), ["base"] + reference(old)])

    # new flops, each with a clock and its neighbours on the same clock in the base
    base_clocks = defaultdict(list)
    for register, name in base.sequential.items():
        master, pins = base.netlist.instances[name]
        if "CLK" in pins and re.match(r"DFF", master):
            base_clocks[base.net_id(pins["CLK"])].append(name)
    flops = []
    for register in added:
        name = patched.sequential[register]
        master, pins = patched.netlist.instances[name]
        clock = patched.net_id(pins["CLK"])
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
    print(f"eco_netlist: {len(changed)} endpoints changed ({len(refuted)} of them equal in simulation and "
          f"told apart by abc), {len(restructured) - len(refuted)} restructured and proved equal")
    print(f"eco_netlist: {len(added)} flops added, {len(removed)} removed")
    print(f"eco_netlist: {len(matched)} base gates kept in the changed cones, {len(rewires)} pins rewired")
    print(f"eco_netlist: {len(new_cells)} gates copied, {len(new_nets)} new nets, "
          f"{reused['structure']} boundary nets matched by structure, {reused['proof']} by proof")
    for key in changed:
        print(f"  changed {key[0]} {key[1]}")
    for register in added:
        print(f"  added {register}")
    for register in removed:
        print(f"  removed {register}")


if __name__ == "__main__":
    sys.exit(main())
