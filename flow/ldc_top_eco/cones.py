"""Registers and pins whose fan-in function differs between two synthesized netlists of the
top, the cone of each in the patched netlist, and the bounds of the change."""
import argparse
import collections
import hashlib
import json
import math
import multiprocessing
import os
import random
import re
import subprocess
import sys
import tempfile

NET = r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bB][01]+"
NET_TOKEN = re.compile(NET)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|" + NET + r")?\s*\)")
HEADER = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", re.S)
GENERATED = re.compile(r"^_\d+_$")
DRIVE = re.compile(r"_\d+$")

# Cells that only pass their input on. Synthesis buffers are left out of the copy, and
# a cone is compared through them.
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
TIE = {"sg13g2_tielo": "0", "sg13g2_tiehi": "1"}
SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr|s?dfb|dl|s?lgcp|s?edf)")


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def read_library(paths):
    """Pin directions of every cell in the Liberty files, buses by name, and the function
    of each combinational output."""
    directions = {}
    functions = {}
    cell = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
    pin = re.compile(r"^\s*(pin|bus)\s*\(\s*\"?([\w\[\]$]+)\"?\s*\)")
    direction = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")
    function = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
    for path in paths:
        current = None
        name = None
        last_pin = None
        with open(path) as handle:
            for line in handle:
                match = cell.match(line)
                if match:
                    name = match.group(1)
                    current = directions.setdefault(name, {})
                    last_pin = None
                    continue
                match = pin.match(line)
                if match and current is not None:
                    last_pin = re.sub(r"\[\d+\]$", "", match.group(2))
                    continue
                match = direction.match(line)
                if match and current is not None and last_pin is not None:
                    current.setdefault(last_pin, match.group(1))
                    continue
                match = function.match(line)
                if match and current is not None and last_pin is not None:
                    functions.setdefault(name, {}).setdefault(last_pin, match.group(1))
    return directions, functions


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.instances = {}       # name: (master, {pin: net})
        self.ports = {}           # bit name: direction
        self.drivers = {}         # net: (instance or None for a port, pin)
        self.loads = collections.defaultdict(list)
        self.read(path, directions)

    def read(self, path, directions):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text.split(");", 1)[1] if "module" in text else text
        body = body.rsplit("endmodule", 1)[0]
        statements = re.split(r";\s*\n", body)
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, high, low, names = declaration.groups()
                if kind in ("input", "output", "inout"):
                    for name in [net_name(n.strip()) for n in names.split(",")]:
                        if high is None:
                            self.ports[name] = kind
                        else:
                            for bit in range(int(low), int(high) + 1):
                                self.ports[f"{name}[{bit}]"] = kind
                continue
            if statement.startswith("assign"):
                raise SystemExit(f"cones: {path} has an assign, which this reader does not take: {statement[:80]}")
            header = HEADER.match(statement)
            if not header:
                raise SystemExit(f"cones: {path}: unread statement: {statement[:80]}")
            master, name, rest = header.groups()
            name = net_name(name)
            if master not in directions:
                raise SystemExit(f"cones: {path}: no Liberty view of {master} ({name})")
            pins = {}
            for pin, expression in PIN.findall(rest):
                if not expression:
                    continue
                if expression.startswith("{"):
                    bits = [net_name(token) for token in NET_TOKEN.findall(expression[1:-1])]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                else:
                    pins[pin] = net_name(expression)
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                if re.match(r"\d+'", net):
                    raise SystemExit(f"cones: {path}: constant {net} on {name}/{pin}")
                direction = directions[master].get(re.sub(r"\[\d+\]$", "", pin))
                if direction is None:
                    raise SystemExit(f"cones: {path}: {master} has no pin {pin}")
                if direction == "output":
                    if net in self.drivers:
                        raise SystemExit(f"cones: {path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = (None, port)
        for name, (master, pins) in self.instances.items():
            if GENERATED.match(name) and SEQUENTIAL.match(master):
                raise SystemExit(f"cones: {path}: {name} is a {master} without a register name")


def is_boundary(name):
    return not GENERATED.match(name)


def register_key(name):
    """A register by its RTL name: synthesis appends the kind of flop after a dollar sign."""
    return name.split("$", 1)[0]


# FUNCTIONS
# Every net is simulated on random words over the boundary signals, which are the ports
# and the outputs of registers, clock gates, muxes, lanes and macros, each drawn from its
# name so that both netlists see the same values. A quarter of each word has every
# signal at 1 with even odds, the rest in four parts at 7 in 8, 1 in 8, 15 in 16 and
# 1 in 16, so that wide gates and decoders still toggle. Each net also has its support,
# the set of boundary signals that its cone reaches. Two nets with one word and one
# support are taken to compute the same function. That is no proof, and a difference in
# a rare case of a wide condition can pass it: the equivalence check of the ECO's layout
# is the proof, and such a difference fails there. A word with fewer than TRUSTED ones
# or zeros says too little, and such a net is copied from the patch rather than taken
# from release 1.0.
WIDTH = 4096
MASK = (1 << WIDTH) - 1
TRUSTED = 64
BOUNDARIES = {}


def biased(source, bits, draws, dense):
    """bits random bits, each 1 with odds of 1 in 2**draws, or each 0 with them where dense."""
    value = source.getrandbits(bits)
    for _ in range(draws - 1):
        value &= source.getrandbits(bits)
    return ~value & ((1 << bits) - 1) if dense else value


def boundary_word(name):
    source = random.Random(hashlib.sha256(name.encode()).digest())
    part = WIDTH // 4
    eighth = (WIDTH - part) // 4
    parts = [(part, source.getrandbits(part)),
             (eighth, biased(source, eighth, 3, True)), (eighth, biased(source, eighth, 3, False)),
             (eighth, biased(source, eighth, 4, True)), (eighth, biased(source, eighth, 4, False))]
    word = 0
    shift = 0
    for bits, value in parts:
        word |= value << shift
        shift += bits
    return word


def boundary_bit(name):
    return 1 << BOUNDARIES.setdefault(name, len(BOUNDARIES))


def trusted(word):
    ones = bin(word).count("1")
    return TRUSTED <= ones <= WIDTH - TRUSTED


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return names, compile(expression, text, "eval")


def parse_function(text):
    """A Liberty function as a tree: ('var', pin), ('not', x), ('and'|'or'|'xor', [x..])."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()'01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def sum_of():
        terms = [xor_of()]
        while peek() == "+":
            take()
            terms.append(xor_of())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def xor_of():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def product():
        terms = [factor()]
        while peek() == "*" or (peek() is not None and peek() not in "+^)"):
            if peek() == "*":
                take()
            terms.append(factor())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = sum_of()
            take()
        elif token in ("0", "1"):
            node = ("const", token == "1")
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = sum_of()
    if position != len(tokens):
        raise SystemExit(f"cones: cannot read the function {text!r}")
    return tree


class Clauses:
    """Tseitin clauses of the cones of nets in two netlists over shared boundary signals,
    for the solver that cones.py is given."""

    def __init__(self, functions):
        self.functions = {master: {pin: parse_function(text) for pin, text in pins.items()}
                          for master, pins in functions.items()}
        self.count = 0
        self.clauses = []
        self.boundaries = {}
        self.nets = {}
        self.true = self.new()
        self.clauses.append([self.true])

    def new(self):
        self.count += 1
        return self.count

    def gate(self, kind, inputs):
        out = self.new()
        if kind == "and":
            for literal in inputs:
                self.clauses.append([-out, literal])
            self.clauses.append([out] + [-literal for literal in inputs])
        elif kind == "or":
            for literal in inputs:
                self.clauses.append([out, -literal])
            self.clauses.append([-out] + inputs)
        else:
            if len(inputs) != 2:
                raise SystemExit("cones: only two-input exclusive or is encoded")
            first, second = inputs
            self.clauses += [[-out, first, second], [-out, -first, -second], [out, -first, second], [out, first, -second]]
        return out

    def encode(self, tree, pins):
        kind = tree[0]
        if kind == "var":
            return pins[tree[1]]
        if kind == "const":
            return self.true if tree[1] else -self.true
        if kind == "not":
            return -self.encode(tree[1], pins)
        return self.gate(kind, [self.encode(child, pins) for child in tree[1]])

    def net(self, words, net):
        """The literal of a net, with its cone encoded, down to the boundary signals."""
        netlist = words.netlist
        key = (id(netlist), net)
        stack = [net]
        while stack:
            current = stack[-1]
            if (id(netlist), current) in self.nets:
                stack.pop()
                continue
            driver = netlist.drivers.get(current)
            if driver is None or driver[0] is None or is_boundary(driver[0]):
                name = ("undriven " + current if driver is None else
                        "port " + driver[1] if driver[0] is None else words.boundary(*driver))
                if name not in self.boundaries:
                    self.boundaries[name] = self.new()
                self.nets[(id(netlist), current)] = self.boundaries[name]
                stack.pop()
                continue
            instance, pin = driver
            master, pins = netlist.instances[instance]
            if master in TIE:
                self.nets[(id(netlist), current)] = self.true if TIE[master] == "1" else -self.true
                stack.pop()
                continue
            tree = self.functions[master][pin]
            names = sorted(set(re.findall(r"'var', '(\w+)'", repr(tree))))
            missing = [pins[name] for name in names if (id(netlist), pins[name]) not in self.nets]
            if missing:
                stack.extend(missing)
                continue
            literals = {name: self.nets[(id(netlist), pins[name])] for name in names}
            self.nets[(id(netlist), current)] = self.encode(tree, literals)
            stack.pop()
        return self.nets[key]


PROOF = None


def prove_pair(pair):
    solver, functions, first, second = PROOF
    return same_function(solver, functions, first, pair[0], second, pair[1])


def same_function(solver, functions, first, first_net, second, second_net):
    """Asks the solver whether two nets can differ; True where they never do. The solver
    exits 10 where the clauses are satisfiable and 20 where they are not."""
    clauses = Clauses(functions)
    left = clauses.net(first, first_net)
    right = clauses.net(second, second_net)
    clauses.clauses += [[left, right], [-left, -right]]
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "cone.cnf")
        with open(path, "w") as handle:
            handle.write(f"p cnf {clauses.count} {len(clauses.clauses)}\n")
            for clause in clauses.clauses:
                handle.write(" ".join(map(str, clause)) + " 0\n")
        result = subprocess.run(solver + [path, os.path.join(folder, "cone.lrat")], capture_output=True, text=True)
    if result.returncode == 20:
        return True
    if result.returncode == 10:
        return False
    raise SystemExit(f"cones: the solver stopped with exit {result.returncode} on {first_net} and {second_net}")


class Words:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = {}
        for master, pins in functions.items():
            self.functions[master] = {pin: compile_function(text) for pin, text in pins.items()}
        self.words = {}
        self.supports = {}

    def boundary(self, instance, pin):
        return f"{register_key(instance)}/{pin}"

    def leaf(self, net, name):
        self.words[net] = boundary_word(name)
        self.supports[net] = boundary_bit(name)

    def key(self, net):
        """The net's word and support."""
        self.word(net)
        return self.words[net], self.supports[net]

    def word(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.words:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                self.leaf(current, "undriven " + current)
                stack.pop()
                continue
            instance, pin = driver
            if instance is None:
                self.leaf(current, "port " + pin)
                stack.pop()
                continue
            master, pins = self.netlist.instances[instance]
            if is_boundary(instance):
                self.leaf(current, self.boundary(instance, pin))
                stack.pop()
                continue
            names, code = self.functions[master][pin]
            missing = [pins[name] for name in names if pins[name] not in self.words]
            if missing:
                stack.extend(missing)
                continue
            values = {name: self.words[pins[name]] for name in names}
            self.words[current] = eval(code, {}, values) & MASK
            support = 0
            for name in names:
                support |= self.supports[pins[name]]
            self.supports[current] = support
            stack.pop()
        return self.words[net]

    def constant(self, net):
        """The value of a net that a tie drives, through buffers, or None."""
        while True:
            driver = self.netlist.drivers.get(net)
            if driver is None or driver[0] is None:
                return None
            master, pins = self.netlist.instances[driver[0]]
            if master in TIE:
                return TIE[master]
            if not BUFFER.match(master) or is_boundary(driver[0]):
                return None
            net = pins["A"]

    def cone_gates(self, nets):
        """Generated gates behind the nets, up to the boundaries."""
        found = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.netlist.drivers.get(net)
            if driver is None or driver[0] is None or is_boundary(driver[0]):
                continue
            instance = driver[0]
            found.add(instance)
            master, pins = self.netlist.instances[instance]
            for pin, other in pins.items():
                if self.netlist.drivers.get(other) != (instance, pin):
                    stack.append(other)
        return found


def endpoints(netlist):
    """Input pins of every boundary instance and every output port, each with its net."""
    points = {}
    for name, (master, pins) in netlist.instances.items():
        if not is_boundary(name):
            continue
        for pin, net in pins.items():
            if netlist.drivers.get(net) == (name, pin):
                continue
            points[(register_key(name), pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            points[("port", port)] = port
    return points


def tcl(value):
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = str(value)
    if text and re.fullmatch(r"[\w.:/+-]+", text):
        return text
    if "{" in text or "}" in text or "\\" in text:
        raise SystemExit(f"cones: cannot quote {text!r} for Tcl")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="release 1.0's synthesized netlist")
    parser.add_argument("--patched", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--solver", required=True, help="a SAT solver's command, given a CNF file and a proof file")
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()
    solver = args.solver.split()

    directions, functions = read_library(args.lib)
    base = Netlist(args.base, directions)
    patched = Netlist(args.patched, directions)
    base_words = Words(base, functions)
    patched_words = Words(patched, functions)

    def by_key(netlist):
        keys = {}
        for name in netlist.instances:
            if is_boundary(name):
                key = register_key(name)
                if key in keys:
                    raise SystemExit(f"cones: {netlist.path}: {keys[key]} and {name} share the name {key}")
                keys[key] = name
        return keys

    base_names = by_key(base)
    patched_names = by_key(patched)

    # BOUNDARIES
    added = sorted(set(patched_names) - set(base_names))
    removed = sorted(set(base_names) - set(patched_names))
    for key in set(base_names) & set(patched_names):
        old, new = base.instances[base_names[key]][0], patched.instances[patched_names[key]][0]
        if DRIVE.sub("", old) != DRIVE.sub("", new):
            raise SystemExit(f"cones: {key} is a {old} in release 1.0 and a {new} in the patch")
    for key in added + removed:
        master = (patched.instances[patched_names[key]] if key in patched_names else base.instances[base_names[key]])[0]
        if not re.match(r"^sg13g2_dfrbpq?_\d+$", master):
            raise SystemExit(f"cones: {key} ({master}) is added or removed; only plain registers may be")

    base_points = endpoints(base)
    patched_points = endpoints(patched)
    # A point whose words differ has changed. One whose words agree goes to the solver,
    # since a wide condition can change the function in cases that no word holds.
    changed = {}
    asked = []
    for point, net in sorted(patched_points.items()):
        key, pin = point
        if key in added and pin == "CLK":
            continue
        if point in base_points and base_words.word(base_points[point]) == patched_words.word(net):
            base_words.key(base_points[point])
            patched_words.key(net)
            asked.append((point, base_points[point], net))
            continue
        changed[point] = net
    global PROOF
    PROOF = (solver, functions, base_words, patched_words)
    with multiprocessing.get_context("fork").Pool(args.threads) as pool:
        answers = pool.map(prove_pair, [(first, second) for point, first, second in asked], chunksize=64)
    for (point, first, second), same in zip(asked, answers):
        if not same:
            changed[point] = second
    for key, pin in changed:
        if key in base_names and pin in ("CLK", "GATE_CLK"):
            raise SystemExit(f"cones: the clock of {key} changes, which the ECO does not take")

    # REFERENCES
    # Every function that release 1.0 computes already, by the net that computes it:
    # a port, a boundary output or a gate. A net of the patch with the same word and
    # support is taken from there once the solver has proved the two equal.
    known = {}
    for port, direction in base.ports.items():
        if direction == "input":
            known.setdefault(base_words.key(port), (["port", port], port))
    for name, (master, pins) in base.instances.items():
        if is_boundary(name):
            for pin, net in pins.items():
                if base.drivers.get(net) == (name, pin) and trusted(base_words.word(net)):
                    known.setdefault(base_words.key(net), (["out", name, pin], net))
    for name, (master, pins) in sorted(base.instances.items()):
        if is_boundary(name) or master in TIE or BUFFER.match(master):
            continue
        for pin, net in pins.items():
            if base.drivers.get(net) == (name, pin) and trusted(base_words.word(net)):
                known.setdefault(base_words.key(net), (["gate", name, pin, DRIVE.sub("", master)], net))

    # CONES
    # A net of the patch whose function release 1.0 has is taken from there, and only
    # the gates behind the others are copied.
    cells = {}
    order = []
    reused = {}
    proved = {}

    def resolve(net):
        word = patched_words.word(net)
        constant = patched_words.constant(net)
        if constant is not None:
            return ["const", constant]
        if trusted(word) and patched_words.key(net) in known:
            reference, base_net = known[patched_words.key(net)]
            if net not in proved:
                proved[net] = same_function(solver, functions, base_words, base_net, patched_words, net)
            if proved[net]:
                reused[tuple(reference)] = reference
                return reference
        instance, pin = patched.drivers[net]
        if instance is None:
            raise SystemExit(f"cones: port {pin} of the patch is not in release 1.0")
        master, pins = patched.instances[instance]
        if is_boundary(instance):
            if register_key(instance) not in added:
                raise SystemExit(f"cones: {instance}/{pin} has no counterpart in release 1.0")
            return ["out", instance, pin]
        if BUFFER.match(master):
            return resolve(pins["A"])
        if instance not in cells:
            inputs = [[other, resolve(pins[other])] for other in sorted(pins) if other != pin]
            cells[instance] = [instance, master, pin, inputs]
            order.append(instance)
        return ["cell", instance]

    points = []
    owners = collections.defaultdict(collections.Counter)
    for (key, pin), net in sorted(changed.items()):
        before = len(order)
        source = resolve(net)
        instance = "port" if key == "port" else base_names.get(key, patched_names.get(key))
        points.append([instance, pin, source])
        for name in order[before:]:
            owners[(key, pin)][cells[name][1]] += 1
    registers = []
    for key in added:
        name = patched_names[key]
        master, pins = patched.instances[name]
        root = resolve(pins["CLK"])
        if root[0] not in ("out", "port"):
            raise SystemExit(f"cones: the clock of the new register {name} comes from no named cell or port")
        registers.append([name, master, root])

    # OLD CONES
    # Gates of release 1.0 that only the changed points read, less those that the patch
    # takes again, which the ECO frees.
    kept_points = [net for point, net in base_points.items() if point not in changed]
    base_changed = [base_points[point] for point in changed if point in base_points]
    for key in removed:
        master, pins = base.instances[base_names[key]]
        base_changed += [net for pin, net in pins.items() if base.drivers.get(net) != (base_names[key], pin)]
    taken = {reference[1] for reference in reused.values() if reference[0] == "gate"}
    freed = base_words.cone_gates(base_changed) - base_words.cone_gates(kept_points) - taken
    freed_masters = collections.Counter(base.instances[name][0] for name in freed)

    # FALLBACKS
    # Layout may have dropped or merged a gate of release 1.0 that a cone takes. Each
    # such gate can then be rebuilt from its own inputs in release 1.0, a few levels deep.
    def base_source(net):
        while True:
            driver = base.drivers.get(net)
            if driver is None:
                raise SystemExit(f"cones: net {net} of release 1.0 is undriven")
            instance, pin = driver
            if instance is None:
                return ["port", pin]
            master, pins = base.instances[instance]
            if is_boundary(instance):
                return ["out", instance, pin]
            if master in TIE:
                return ["const", TIE[master]]
            if not BUFFER.match(master):
                return ["gate", instance, pin, DRIVE.sub("", master)]
            net = pins["A"]

    fallbacks = {}
    level = [reference[1] for reference in reused.values() if reference[0] == "gate"]
    for depth in range(4):
        following = []
        for name in level:
            if name in fallbacks:
                continue
            master, pins = base.instances[name]
            output = [p for p, n in pins.items() if base.drivers.get(n) == (name, p)][0]
            inputs = [[pin, base_source(net)] for pin, net in sorted(pins.items()) if pin != output]
            fallbacks[name] = [name, master, output, inputs]
            following += [source[1] for pin, source in inputs if source[0] == "gate"]
        level = following

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "cones.tcl"), "w") as handle:
        handle.write("set eco_fallbacks {\n" + "".join(f"    {tcl(item)}\n" for item in fallbacks.values()) + "}\n")
        handle.write("set eco_registers {\n" + "".join(f"    {tcl(item)}\n" for item in registers) + "}\n")
        handle.write("set eco_removed {\n" + "".join(f"    {tcl(base_names[key])}\n" for key in removed) + "}\n")
        handle.write("set eco_cells {\n" + "".join(f"    {tcl(cells[name])}\n" for name in order) + "}\n")
        handle.write("set eco_points {\n" + "".join(f"    {tcl(item)}\n" for item in points) + "}\n")

    # BOUNDS
    # Each copied gate, new register and constant may add a cell, with room for the
    # ties and diodes that the layout needs. The freed gates go with the buffers and
    # diodes that layout put on their nets. Every added cell reroutes its nets and the
    # nets that it joins, which the pins bound, and the router repairs as many wires
    # of neighbouring nets again.
    masters = collections.Counter(cells[name][1] for name in order)
    ties = sum(1 for name in order for pin, source in cells[name][3] if source[0] == "const") + \
        sum(1 for item in points if item[2][0] == "const")
    added_cells = len(order) + len(registers) + ties
    pins = sum(len(cells[name][3]) + 1 for name in order) + 5 * len(registers) + len(points)
    bounds = {
        "cells_added": math.ceil(1.25 * added_cells) + 8,
        "cells_removed": 2 * (len(freed) + len(removed)) + 8,
        "cells_moved": 0,
        "nets_rerouted": 2 * (pins + 2 * len(registers) + 16),
    }
    with open(os.path.join(args.out, "bounds.json"), "w") as handle:
        json.dump(bounds, handle, indent=2)
        handle.write("\n")

    lines = [f"# Cones of {args.patched} against {args.base}",
             f"registers added {len(added)}, removed {len(removed)}; points changed {len(changed)}; "
             f"points proved unchanged by the solver {len(asked) - sum(1 for same in answers if not same)} of {len(asked)}",
             f"gates copied {len(order)} (synthesis buffers left out); nets taken from release 1.0 {len(reused)}; "
             f"ties {ties}; release 1.0 gates freed {len(freed)}"]
    lines.append("new registers:")
    lines += [f"  {name} {master} clock {' '.join(root)}" for name, master, root in registers]
    lines.append("removed registers:")
    lines += [f"  {base_names[key]}" for key in removed]
    lines.append("changed points, with the gates copied for each:")
    for (key, pin), net in sorted(changed.items()):
        where = f"port {pin}" if key == "port" else f"{key}/{pin}"
        counts = ", ".join(f"{master} {count}" for master, count in sorted(owners[(key, pin)].items()))
        lines.append(f"  {where}: {counts or 'none, taken from release 1.0'}")
    lines.append("gates copied by master:")
    lines += [f"  {master} {count}" for master, count in sorted(masters.items())]
    lines.append("release 1.0 gates freed by master:")
    lines += [f"  {master} {count}" for master, count in sorted(freed_masters.items())]
    lines.append("bounds: " + ", ".join(f"{key} {value}" for key, value in bounds.items()))
    with open(os.path.join(args.out, "cones.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[1:3] + lines[-1:]))


if __name__ == "__main__":
    main()
