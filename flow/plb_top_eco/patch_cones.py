#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import hashlib
import random
import re
import subprocess
import sys
from collections import Counter, defaultdict
from concurrent.futures import ThreadPoolExecutor
from itertools import combinations

# PATTERNS
# Half the patterns draw each source at one half, a quarter at one eighth and
# a quarter at seven eighths, so that wide and-terms and or-terms also toggle.
HALF_BITS = 2048
SKEW_BITS = 1024
RANDOM_BITS = HALF_BITS + 2 * SKEW_BITS
WIDTH = RANDOM_BITS
MASK = (1 << WIDTH) - 1
EXTRA = defaultdict(int)          # source key to the bits of counterexamples, above the random bits


def pattern(key):
    seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "little")
    draw = random.Random(seed)
    even = draw.getrandbits(HALF_BITS)
    low = draw.getrandbits(SKEW_BITS) & draw.getrandbits(SKEW_BITS) & draw.getrandbits(SKEW_BITS)
    high = draw.getrandbits(SKEW_BITS) | draw.getrandbits(SKEW_BITS) | draw.getrandbits(SKEW_BITS)
    return even | (low << HALF_BITS) | (high << (HALF_BITS + SKEW_BITS)) | (EXTRA[key] << RANDOM_BITS)


def add_pattern(assignment):
    """Adds one pattern in which each source takes the value of a counterexample."""
    global WIDTH, MASK
    for key, value in assignment.items():
        if value:
            EXTRA[key] |= 1 << (WIDTH - RANDOM_BITS)
    WIDTH += 1
    MASK = (1 << WIDTH) - 1


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.enable_pins = set()
        self.sequential = False
        self.clock_gate = False


TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[!'*&+|^()01])")


def parse_function(text):
    """A Liberty function as a tree of ('var', name), ('const', bit), ('not', x) and ('and' | 'or' | 'xor', x, y)."""
    tokens = TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
            return inner
        if token in ("0", "1"):
            return ("const", int(token))
        if token == "!":
            return ("not", primary())
        return ("var", token)

    def unary():
        value = primary()
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    def exclusive():
        value = unary()
        while peek() == "^":
            take()
            value = ("xor", value, unary())
        return value

    def conjunction():
        value = exclusive()
        while peek() not in (None, ")", "+", "|"):
            if peek() in ("*", "&"):
                take()
            value = ("and", value, exclusive())
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = ("or", value, conjunction())
        return value

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(f"unread tokens in function {text!r}")
    return tree


def python_text(tree):
    kind = tree[0]
    if kind == "var":
        return f"v[{tree[1]!r}]"
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"(M ^ {python_text(tree[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_text(tree[1])} {operator} {python_text(tree[2])})"


def smt_text(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt_text(tree[1], names)})"
    return f"({kind} {smt_text(tree[1], names)} {smt_text(tree[2], names)})"


class Function:
    def __init__(self, text):
        self.tree = parse_function(text)
        self.code = eval(f"lambda v, M: {python_text(self.tree)}")

    def __call__(self, values, mask):
        return self.code(values, mask)


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            depth = 0
            cell = None
            cell_depth = 0
            pin = None
            pin_depth = 0
            for line in handle:
                stripped = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', stripped)
                if match and cell is None:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    cell_depth = depth
                elif cell is not None:
                    match = re.match(r'pin\s*\(\s*"?([^")\s]+)"?\s*\)', stripped)
                    if match and pin is None:
                        pin = match.group(1)
                        pin_depth = depth
                    elif re.match(r"(ff|latch|statetable)\s*\(", stripped):
                        cell.sequential = True
                    elif stripped.startswith("clock_gating_integrated_cell"):
                        cell.clock_gate = True
                    elif pin is not None:
                        match = re.match(r"direction\s*:\s*(\w+)", stripped)
                        if match:
                            cell.directions[pin] = match.group(1).upper()
                        match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                        if match:
                            cell.functions[pin] = Function(match.group(1))
                        if re.match(r"clock\s*:\s*true", stripped):
                            cell.clock_pins.add(pin)
                        if re.match(r"clock_gate_enable_pin\s*:\s*true", stripped):
                            cell.enable_pins.add(pin)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


# CONNECTION DUMPS
class Instance:
    def __init__(self, name, master, kind, x, y, status):
        self.name = name
        self.master = master
        self.kind = kind
        self.x = int(x)
        self.y = int(y)
        self.status = status
        self.pins = {}


class Design:
    def __init__(self, path, cells, registers):
        self.cells = cells
        self.ports = {}
        self.instances = {}
        self.registers = registers
        instance = None
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "B":
                    name, direction, net = fields[1:4]
                    if direction in ("INOUT",):
                        continue
                    self.ports[name] = (direction, net)
                elif fields[0] == "I":
                    instance = Instance(*fields[1:7])
                    self.instances[instance.name] = instance
                elif fields[0] == "P":
                    pin, direction, net = fields[1:4]
                    instance.pins[pin] = (direction, net)
        self.connect()

    def connect(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (direction, net) in self.ports.items():
            if net == "-":
                continue
            if direction == "INPUT":
                self.driver[net] = ("PORT", name)
            else:
                self.loads[net].append(("PORT", name))
        for instance in self.instances.values():
            for pin, (direction, net) in instance.pins.items():
                if net == "-":
                    continue
                if direction == "OUTPUT":
                    self.driver[net] = (instance.name, pin)
                else:
                    self.loads[net].append((instance.name, pin))
        # Registers go by their RTL name; others by the instance name less its type tag.
        self.register_of = {}
        for instance in self.instances.values():
            cell = self.cells.get(instance.master)
            if cell is not None and cell.sequential and not cell.clock_gate:
                self.register_of[instance.name] = self.registers.get(instance.name, instance.name.split("$")[0])
        self.instance_of = {name: instance for instance, name in self.register_of.items()}
        self.values = {}

    def cell(self, instance):
        return self.cells.get(self.instances[instance].master)

    def is_logic(self, instance):
        cell = self.cell(instance)
        return cell is not None and not cell.sequential and not cell.clock_gate and bool(cell.functions)

    def source_key(self, net):
        """The source that a net's value is drawn from, or None for logic."""
        if net not in self.driver:
            return ("undriven", net), False
        instance, pin = self.driver[net]
        if instance == "PORT":
            return ("port", pin), False
        if instance in self.register_of:
            return ("register", self.register_of[instance]), pin.startswith("QN")
        if self.is_logic(instance):
            return None, False
        return ("pin", instance, pin), False

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            key, inverted = self.source_key(top)
            if key is not None:
                value = pattern(key)
                self.values[top] = (MASK ^ value) if inverted else value
                stack.pop()
                continue
            instance, pin = self.driver[top]
            inputs = {name: wire for name, (direction, wire) in self.instances[instance].pins.items()
                      if direction != "OUTPUT"}
            missing = [wire for wire in inputs.values() if wire != "-" and wire not in self.values]
            if missing:
                stack.extend(missing)
                continue
            known = {name: (self.values[wire] if wire != "-" else 0) for name, wire in inputs.items()}
            self.values[top] = self.cell(instance).functions[pin](known, MASK)
            stack.pop()
        return self.values[net]

    def support(self, net, memo):
        """The sources in a net's fan-in, as a set of keys."""
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            key, _ = self.source_key(top)
            if key is not None:
                memo[top] = frozenset([key])
                stack.pop()
                continue
            instance, _ = self.driver[top]
            inputs = [wire for direction, wire in self.instances[instance].pins.values()
                      if direction != "OUTPUT" and wire != "-"]
            missing = [wire for wire in inputs if wire not in memo]
            if missing:
                stack.extend(missing)
                continue
            memo[top] = frozenset().union(*[memo[wire] for wire in inputs])
            stack.pop()
        return memo[net]

    def is_clock(self, net, buffers, clocks):
        gates, port = self.clock_path(net, buffers)
        return bool(gates) or port in clocks

    def clock_path(self, net, buffers):
        """The clock gates that a clock net passes, nearest first, and the port that it comes from."""
        gates = []
        for _ in range(64):
            if net not in self.driver:
                return gates, None
            instance, pin = self.driver[net]
            if instance == "PORT":
                return gates, pin
            cell = self.cell(instance)
            if cell is not None and cell.clock_gate:
                gates.append(instance)
                net = self.instances[instance].pins[next(iter(cell.clock_pins))][1]
                continue
            if not re.match(buffers, self.instances[instance].master):
                return gates, None
            net = next(wire for name, (direction, wire) in self.instances[instance].pins.items()
                       if direction != "OUTPUT")
        return gates, None

    def enable_net(self, gate):
        cell = self.cell(gate)
        return self.instances[gate].pins[next(iter(cell.enable_pins))][1]

    def enable(self, gates):
        """The value that lets a clock through a row of clock gates, in functional mode."""
        value = MASK
        for gate in gates:
            value &= self.value(self.enable_net(gate))
        return value

    def register_clock(self, instance, buffers):
        pin = next(iter(self.cell(instance).clock_pins))
        return self.clock_path(self.instances[instance].pins[pin][1], buffers)


# PROOF
def smt_cone(design, net, prefix, sources, declarations, definitions, names, replaced=None):
    """Defines a net and its fan-in for the solver; returns the net's name there.

    replaced maps nets of this design to a (design, net, inverted) that drives them instead."""
    stack = [net]
    while stack:
        top = stack[-1]
        if (prefix, top) in names:
            stack.pop()
            continue
        if replaced and top in replaced:
            other, other_net, inverted = replaced[top]
            name = smt_cone(other, other_net, "n", sources, declarations, definitions, names)
            names[(prefix, top)] = f"(not {name})" if inverted else name
            stack.pop()
            continue
        key, inverted = design.source_key(top)
        if key is not None:
            if key not in sources:
                sources[key] = f"s{len(sources)}"
                declarations.append(f"(declare-const {sources[key]} Bool)")
            names[(prefix, top)] = f"(not {sources[key]})" if inverted else sources[key]
            stack.pop()
            continue
        instance, pin = design.driver[top]
        pins = design.instances[instance].pins
        missing = [wire for direction, wire in pins.values()
                   if direction != "OUTPUT" and wire != "-" and (prefix, wire) not in names]
        if missing:
            stack.extend(missing)
            continue
        inputs = {name: (names[(prefix, wire)] if wire != "-" else "false")
                  for name, (direction, wire) in pins.items() if direction != "OUTPUT"}
        name = f"{prefix}{len(names)}"
        definitions.append(f"(define-fun {name} () Bool {smt_text(design.cell(instance).functions[pin].tree, inputs)})")
        names[(prefix, top)] = name
        stack.pop()
    return names[(prefix, net)]


def prove_equal(base, base_net, new, new_net, seconds=30, replaced=None):
    """True if equal for all source values, else a counterexample, or None if the solver gave up."""
    sources = {}
    declarations = []
    definitions = []
    names = {}
    left = smt_cone(base, base_net, "b", sources, declarations, definitions, names, replaced)
    right = smt_cone(new, new_net, "n", sources, declarations, definitions, names)
    script = "\n".join(["(set-option :produce-models true)", *declarations, *definitions,
                        f"(assert (not (= {left} {right})))", "(check-sat)",
                        f"(get-value ({' '.join(sources.values()) or 'true'}))", ""])
    try:
        result = subprocess.run(["z3", "-in", f"-T:{seconds}"], input=script, capture_output=True,
                                text=True, timeout=seconds + 30)
    except (OSError, subprocess.TimeoutExpired):
        return None
    lines = result.stdout.split("\n", 1)
    if lines[0].strip() == "unsat":
        return True
    if lines[0].strip() != "sat":
        return None
    values = dict(re.findall(r"\((s\d+) (true|false)\)", lines[1]))
    return {key: values.get(name) == "true" for key, name in sources.items()}


def prove_many(base, new, pairs, seconds=30):
    """The solver on many end points in one session: for each pair of nets,
    True if equal, a counterexample, or None where the solver gave up."""
    sources = {}
    declarations = []
    definitions = []
    names = {}
    queries = []
    for base_net, new_net in pairs:
        left = smt_cone(base, base_net, "b", sources, declarations, definitions, names)
        right = smt_cone(new, new_net, "n", sources, declarations, definitions, names)
        queries.append(f"(push)(assert (not (= {left} {right})))(check-sat)(pop)")
    script = "\n".join([f"(set-option :timeout {seconds * 1000})", *declarations, *definitions, *queries, ""])
    try:
        result = subprocess.run(["z3", "-in"], input=script, capture_output=True, text=True,
                                timeout=seconds * len(pairs) + 120)
    except (OSError, subprocess.TimeoutExpired):
        return [None] * len(pairs)
    answers = [line.strip() for line in result.stdout.split("\n") if line.strip() in ("sat", "unsat", "unknown")]
    if len(answers) != len(pairs):
        return [None] * len(pairs)
    results = []
    for (base_net, new_net), answer in zip(pairs, answers):
        if answer == "unsat":
            results.append(True)
        elif answer == "sat":
            # The counterexample itself comes from a session of its own.
            results.append(prove_equal(base, base_net, new, new_net, seconds))
        else:
            results.append(None)
    return results


def read_registers(paths):
    registers = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                if line.startswith("#"):
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) >= 3 and fields[1] == "kept":
                    # The database escapes the brackets of a name that a netlist gave escaped.
                    instance = fields[2].replace("[", "\\[").replace("]", "\\]")
                    registers[instance] = fields[0]
    return registers


# END POINTS
def end_points(design, ignore_pins, ignore_ports, buffers, clocks):
    """Each compared end point: key to (instance or PORT, pin, net)."""
    points = {}
    for name, (direction, net) in design.ports.items():
        if direction == "OUTPUT" and not any(fnmatch.fnmatchcase(name, p) for p in ignore_ports):
            points[("port", name)] = ("PORT", name, net)
    for name, instance in design.instances.items():
        cell = design.cells.get(instance.master)
        for pin, (direction, net) in instance.pins.items():
            if direction == "OUTPUT" or net == "-":
                continue
            if cell is not None and pin in cell.clock_pins:
                continue
            if cell is None or instance.kind == "BLOCK":
                if any(fnmatch.fnmatchcase(pin, p) for p in ignore_pins):
                    continue
                if design.is_clock(net, buffers, clocks):
                    continue
                points[("pin", name, pin)] = (name, pin, net)
            elif name in design.register_of:
                if pin in ("SE", "SI"):
                    continue
                points[("register", design.register_of[name], pin)] = (name, pin, net)
    return points


def compare_clocks(base, new, buffers):
    """Registers of both designs must pass clock gates that let the clock through alike.

    Returns the clock gate enables of the routed design that change, as
    (gate, net of the new netlist), and the faults found."""
    faults = []
    by_gate = defaultdict(list)
    for register, instance in sorted(new.instance_of.items()):
        if register not in base.instance_of:
            continue
        new_gates, new_port = new.register_clock(instance, buffers)
        base_gates, base_port = base.register_clock(base.instance_of[register], buffers)
        if new_port != base_port:
            faults.append(f"register {register} is clocked from {base_port} and now from {new_port}")
            continue
        if new.enable(new_gates) == base.enable(base_gates):
            continue
        if not base_gates or not new_gates or new.enable(new_gates[1:]) != base.enable(base_gates[1:]):
            faults.append(f"register {register} needs a clock gate of its own")
            continue
        by_gate[base_gates[0]].append((register, new_gates[0]))
    changes = []
    for gate, items in sorted(by_gate.items()):
        registers = {register for register, _ in items}
        behind = {register for instance, register in base.register_of.items()
                  if register in new.instance_of and base.register_clock(instance, buffers)[0][:1] == [gate]}
        values = {new.value(new.enable_net(new_gate)) for _, new_gate in items}
        if registers != behind or len(values) != 1:
            faults.append(f"the registers behind clock gate {gate} now need several enables")
            continue
        changes.append((gate, new.enable_net(items[0][1])))
    return changes, faults


def clock_choices(base, new, instance, buffers):
    """The clock gates and ports of the routed design whose leaves can clock a new register."""
    new_gates, port = new.register_clock(instance, buffers)
    wanted = new.enable(new_gates)
    choices = []
    if wanted == MASK and port is not None:
        choices.append(("port", port))
    gates = {name for name, inst in base.instances.items()
             if base.cell(name) is not None and base.cell(name).clock_gate}
    for gate in sorted(gates):
        path, gate_port = base.clock_path(base.instances[gate].pins[
            next(p for p, (d, _) in base.instances[gate].pins.items() if d == "OUTPUT")][1], buffers)
        if gate_port == port and base.enable(path) == wanted:
            choices.append(("gate", gate))
    return choices


# PATCH
class Patch:
    def __init__(self, base, new, buffers, clocks, inverter, excluded=frozenset()):
        self.base = base
        self.new = new
        self.buffers = buffers
        self.inverter = inverter
        self.base_support = {}
        self.new_support = {}
        self.by_value = defaultdict(list)
        for net in base.driver:
            if net in excluded or base.is_clock(net, buffers, clocks):
                continue
            self.by_value[base.value(net)].append(net)
        self.anchor = None
        self.net_ref = {}
        self.cell_done = {}
        self.cells = []
        self.pins = []
        self.flops = []
        self.counts = Counter()
        self.reused = 0
        self.inverted = 0

    def fresh(self, kind):
        self.counts[kind] += 1
        return f"eco_{kind}_{self.counts[kind]}"

    def rank(self, net):
        """Prefers nets away from ports, then those driven nearest to the end point being patched."""
        driver = self.base.driver.get(net, ("PORT", ""))
        on_port = driver[0] == "PORT" or any(load[0] == "PORT" for load in self.base.loads[net])
        distance = 0
        if driver[0] != "PORT" and self.anchor is not None:
            instance = self.base.instances[driver[0]]
            distance = abs(instance.x - self.anchor[0]) + abs(instance.y - self.anchor[1])
        return (on_port, distance, net)

    def place_near(self, instance):
        """Nets that the following copies reuse are taken near this instance of the routed design."""
        self.anchor = None
        if instance in self.base.instances:
            self.anchor = (self.base.instances[instance].x, self.base.instances[instance].y)

    def match(self, value, support):
        candidates = [net for net in self.by_value.get(value, [])
                      if self.base.support(net, self.base_support) == support]
        return min(candidates, key=self.rank) if candidates else None

    def realize(self, net):
        """The routed design's net, or a new one, that carries a net of the new netlist."""
        if net in self.net_ref:
            return self.net_ref[net]
        key, _ = self.new.source_key(net)
        if key is not None and key[0] == "register" and key[1] not in self.base.instance_of:
            self.net_ref[net] = ("new", self.flop_output(net))
            return self.net_ref[net]
        value = self.new.value(net)
        support = self.new.support(net, self.new_support)
        driver = self.new.driver.get(net)
        tie = driver is not None and driver[0] != "PORT" and not support and self.new.is_logic(driver[0])
        found = None if tie else self.match(value, support)
        if found is not None:
            self.reused += 1
            self.net_ref[net] = ("db", found)
            return self.net_ref[net]
        found = None if tie else self.match(MASK ^ value, support)
        if found is not None:
            self.inverted += 1
            name = self.fresh("cell")
            output = self.fresh("net")
            self.cells.append((name, self.inverter))
            self.pins.append((name, "A", ("db", found)))
            self.pins.append((name, "Y", ("new", output)))
            self.net_ref[net] = ("new", output)
            return self.net_ref[net]
        if key is not None:
            raise SystemExit(f"patch: source {key} of net {net} has no net in the routed design")
        instance, _ = driver
        self.copy_cell(instance)
        return self.net_ref[net]

    def copy_cell(self, instance):
        name = self.fresh("cell")
        self.cells.append((name, self.new.instances[instance].master))
        for pin, (direction, net) in sorted(self.new.instances[instance].pins.items()):
            if net == "-":
                continue
            if direction == "OUTPUT":
                output = self.fresh("net")
                self.net_ref[net] = ("new", output)
                self.pins.append((name, pin, ("new", output)))
        for pin, (direction, net) in sorted(self.new.instances[instance].pins.items()):
            if net != "-" and direction != "OUTPUT":
                self.pins.append((name, pin, self.realize(net)))

    def flop_output(self, net):
        instance, pin = self.new.driver[net]
        if instance in self.cell_done:
            return self.cell_done[instance][pin]
        outputs = {}
        for name, (direction, wire) in self.new.instances[instance].pins.items():
            if direction == "OUTPUT" and wire != "-":
                outputs[name] = self.fresh("net")
                self.net_ref[wire] = ("new", outputs[name])
                self.pins.append((instance, name, ("new", outputs[name])))
        self.cell_done[instance] = outputs
        self.flops.append(instance)
        return outputs[pin]


# INNER NETS
class Rectifier:
    """Finds nets of the routed design whose driver can change, so that several
    changed end points behind them take their new values at once.

    A net is tried with 0 and with 1 in every pattern. Where an end point
    behind it sees the difference, the new value must give that end point its
    target, and end points that did not change must keep theirs. A net of the
    new netlist, or its complement, that meets every such demand drives the
    net's loads in place of its old driver."""

    def __init__(self, base, new, points, targets, new_nets, limit=3000):
        self.base = base
        self.new = new
        self.points = points          # (instance or PORT, pin) to the end point's current value's net
        self.targets = targets        # (instance or PORT, pin) to the target value, for changed end points
        self.new_nets = new_nets      # (instance or PORT, pin) to the new netlist's net of that end point
        self.limit = limit
        self.levels = {}
        self.tainted = set()
        self.cost_memo = {}
        self.replaced = {}
        self.counterexamples = []
        self.held_cells = set()       # routed cells that the kept cones changed

    def level(self, net):
        if net in self.levels:
            return self.levels[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.levels:
                stack.pop()
                continue
            key, _ = self.base.source_key(top)
            if key is not None:
                self.levels[top] = 0
                stack.pop()
                continue
            instance, _ = self.base.driver[top]
            inputs = [wire for direction, wire in self.base.instances[instance].pins.values()
                      if direction != "OUTPUT" and wire != "-"]
            missing = [wire for wire in inputs if wire not in self.levels]
            if missing:
                stack.extend(missing)
                continue
            self.levels[top] = 1 + max((self.levels[wire] for wire in inputs), default=0)
            stack.pop()
        return self.levels[net]

    def fanout(self, net):
        """The logic cells behind a net in order, and the end points that it reaches."""
        cells = set()
        reached = set()
        queue = [net]
        seen = {net}
        while queue:
            current = queue.pop()
            for instance, pin in self.base.loads[current]:
                if (instance, pin) in self.points:
                    reached.add((instance, pin))
                if instance == "PORT" or not self.base.is_logic(instance) or instance in cells:
                    continue
                cells.add(instance)
                if len(cells) > self.limit:
                    return None, None
                for name, (direction, wire) in self.base.instances[instance].pins.items():
                    if direction == "OUTPUT" and wire != "-" and wire not in seen:
                        seen.add(wire)
                        queue.append(wire)
        order = sorted(cells, key=lambda instance: max(
            self.level(wire) for direction, wire in self.base.instances[instance].pins.values()
            if direction == "OUTPUT" and wire != "-"))
        return order, reached

    def simulate(self, net, value, order):
        values = {net: value}
        for instance in order:
            inst = self.base.instances[instance]
            known = {name: values.get(wire, self.base.value(wire)) if wire != "-" else 0
                     for name, (direction, wire) in inst.pins.items() if direction != "OUTPUT"}
            for name, (direction, wire) in inst.pins.items():
                if direction == "OUTPUT" and wire != "-":
                    values[wire] = self.base.cell(instance).functions[name](known, MASK)
        return values

    def point_value(self, point, values):
        net = self.points[point]
        return values.get(net, self.base.value(net))

    def cost(self, net, patch):
        """Cells that copying a net of the new netlist would take, roughly."""
        if net in self.cost_memo:
            return self.cost_memo[net]
        key, _ = self.new.source_key(net)
        if key is not None:
            cells = frozenset()
        elif patch.match(self.new.value(net), self.new.support(net, patch.new_support)) is not None:
            cells = frozenset()
        else:
            instance, _ = self.new.driver[net]
            cells = frozenset([instance])
            for direction, wire in self.new.instances[instance].pins.values():
                if direction != "OUTPUT" and wire != "-":
                    cells = cells | self.cost(wire, patch)
                    if len(cells) > 400:
                        break
        self.cost_memo[net] = cells
        return cells

    def cone(self, net):
        """Nets of the new netlist in a net's fan-in."""
        nets = set()
        stack = [net]
        while stack:
            top = stack.pop()
            if top in nets or top == "-":
                continue
            nets.add(top)
            key, _ = self.new.source_key(top)
            if key is None:
                instance, _ = self.new.driver[top]
                stack.extend(wire for direction, wire in self.new.instances[instance].pins.values()
                             if direction != "OUTPUT")
        return nets

    def run(self, patch):
        substitutions = []
        # CANDIDATES
        # Logic nets in the fan-in of changed end points, those that reach most of them first
        reach_count = Counter()
        for point in self.targets:
            seen = set()
            stack = [self.points[point]]
            while stack:
                net = stack.pop()
                if net in seen or net == "-":
                    continue
                seen.add(net)
                driver = self.base.driver.get(net)
                if driver is None or driver[0] == "PORT" or not self.base.is_logic(driver[0]):
                    continue
                reach_count[net] += 1
                stack.extend(wire for direction, wire in self.base.instances[driver[0]].pins.values()
                             if direction != "OUTPUT")
        candidates = sorted(reach_count, key=lambda net: (-reach_count[net], -self.level(net), net))
        cones = {}
        for net in candidates:
            if not self.targets:
                break
            if net in self.tainted or not any(True for _ in self.base.loads[net]):
                continue
            order, reached = self.fanout(net)
            if order is None or not (reached & set(self.targets)) or self.held_cells.intersection(order):
                continue
            low = self.simulate(net, 0, order)
            high = self.simulate(net, MASK, order)
            must_one = 0
            must_zero = 0
            fixed = []
            for point in sorted(reached, key=lambda point: point in self.targets):
                d0 = self.point_value(point, low)
                d1 = self.point_value(point, high)
                target = self.targets.get(point, self.point_value(point, {}))
                seen_here = d0 ^ d1
                if ~seen_here & (d0 ^ target) & MASK:
                    if point in self.targets:
                        continue
                    fixed = []
                    break
                one = seen_here & (target ^ d0)
                zero = seen_here & ~(target ^ d0) & MASK
                if (one & must_zero) or (zero & must_one):
                    if point in self.targets:
                        continue
                    fixed = []
                    break
                must_one |= one
                must_zero |= zero
                if point in self.targets:
                    fixed.append(point)
            if not fixed:
                continue
            # A net of the new netlist behind the fixed end points that meets every demand
            pool = set()
            for point in fixed:
                eco_net = self.new_nets[point]
                if eco_net not in cones:
                    cones[eco_net] = self.cone(eco_net)
                pool |= cones[eco_net]
            best = None
            for eco_net in sorted(pool):
                value = self.new.value(eco_net)
                for inverted, candidate in ((False, value), (True, MASK ^ value)):
                    if (candidate & must_zero) or (~candidate & must_one & MASK):
                        continue
                    cost = len(self.cost(eco_net, patch)) + inverted
                    if best is None or cost < best[0]:
                        best = (cost, eco_net, inverted, candidate)
            if best is None:
                continue
            cost, eco_net, inverted, value = best
            # The solver confirms the fixed end points, and a counterexample
            # becomes a pattern that the following candidates meet.
            replaced = dict(self.replaced)
            replaced[net] = (self.new, eco_net, inverted)
            refuted = False
            for point in fixed:
                result = prove_equal(self.base, self.points[point], self.new, self.new_nets[point],
                                     replaced=replaced)
                if result is not True:
                    refuted = True
                    if isinstance(result, dict):
                        self.counterexamples.append(result)
                    break
            if refuted:
                continue
            self.replaced = replaced
            values = self.simulate(net, value, order)
            # Commit: the routed design's values behind the net follow the new driver.
            self.base.values.update(values)
            self.tainted |= set(values)
            for point in fixed:
                if self.point_value(point, {}) == self.targets[point]:
                    del self.targets[point]
            substitutions.append((net, eco_net, inverted, len(fixed), cost))
        return substitutions


# KEPT NETS
AUTO_NAME = re.compile(r"^_\d+_$")
INDEX = re.compile(r"^(.*?)(\\?\[(\d+)\\?\])$")


def split_index(name):
    match = INDEX.match(name)
    return (match.group(1), int(match.group(3))) if match else (name, None)


class Resourcer:
    """Feeds named nets of the new netlist into the routed logic in place of registers.

    A net that synthesis kept by name (an ECO-friendly RTL marks them) can
    stand where the routed logic reads a register of the same index: each
    bit of the net's bus replaces the same bit of one register bus in its
    support. Where that makes the routed cone of a changed end point give the
    target, the cone is kept. Its cells that feed only such end points take
    the new net on their pins, and cells that also feed others are copied."""

    def __init__(self, rectifier, patch):
        self.rectifier = rectifier
        self.base = rectifier.base
        self.new = rectifier.new
        self.patch = patch
        self.new_support = patch.new_support
        self.base_support = {}
        self.moved = set()            # pins that earlier cones take off their routed nets

    def options(self):
        """Each family of kept nets with each register bus that it can replace: leaf key to new net."""
        new = self.new
        ports = {net for _, net in new.ports.values()}
        families = defaultdict(dict)
        for net, (instance, _) in new.driver.items():
            if instance == "PORT" or net in ports or AUTO_NAME.match(net) or not new.is_logic(instance):
                continue
            family, index = split_index(net)
            if index is not None:
                families[family][index] = net
        buses = defaultdict(dict)
        for register in self.base.instance_of:
            bus, index = split_index(register)
            if index is not None:
                buses[bus][index] = register
        options = []
        for family, nets in sorted(families.items()):
            supports = {index: {key[1] for key in new.support(net, self.new_support) if key[0] == "register"}
                        for index, net in nets.items()}
            for bus, registers in sorted(buses.items()):
                if all(index in registers and registers[index] in supports[index] for index in nets):
                    options.append((family, bus, {("register", registers[index]): net for index, net in nets.items()}))
        return options

    def value(self, net, leaves, memo):
        """A net's value in the routed design with some registers' values replaced."""
        base = self.base
        stack = [net]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            key, inverted = base.source_key(top)
            if key is not None:
                if key in leaves:
                    value = self.new.value(leaves[key])
                    memo[top] = (MASK ^ value) if inverted else value
                else:
                    memo[top] = base.value(top)
                stack.pop()
                continue
            instance, pin = base.driver[top]
            inputs = {name: wire for name, (direction, wire) in base.instances[instance].pins.items()
                      if direction != "OUTPUT"}
            missing = [wire for wire in inputs.values() if wire != "-" and wire not in memo]
            if missing:
                stack.extend(missing)
                continue
            known = {name: (memo[wire] if wire != "-" else 0) for name, wire in inputs.items()}
            memo[top] = base.cell(instance).functions[pin](known, MASK)
            stack.pop()
        return memo[net]

    def only_fixed(self, net, fixed, memo):
        """True if every load behind a net through logic is one of the fixed end points."""
        base = self.base
        stack = [net]
        seen = set()
        while stack:
            top = stack.pop()
            if top in seen:
                continue
            seen.add(top)
            if top in memo:
                if not memo[top]:
                    memo[net] = False
                    return False
                continue
            for instance, pin in base.loads[top]:
                if (instance, pin) in fixed or (instance, pin) in self.moved:
                    continue
                if instance == "PORT" or (instance, pin) in self.rectifier.points or not base.is_logic(instance):
                    memo[net] = False
                    return False
                stack.extend(wire for direction, wire in base.instances[instance].pins.values()
                             if direction == "OUTPUT" and wire != "-")
        memo[net] = True
        return True

    def run(self):
        base = self.base
        rectifier = self.rectifier
        options = self.options()
        if not options:
            return []
        for family, bus, _ in options:
            print(f"patch: kept nets {family} can stand for {bus}")

        # END POINTS
        # Each changed end point takes the first option, or pair of options,
        # under which its routed cone gives the target.
        memos = defaultdict(dict)
        by_choice = defaultdict(list)
        for point in sorted(rectifier.targets):
            net = rectifier.points[point]
            support = base.support(net, self.base_support)
            usable = [index for index, (_, _, leaves) in enumerate(options) if support & set(leaves)]
            tries = [(index,) for index in usable] + list(combinations(usable, 2))
            for choice in tries:
                leaves = {}
                for index in choice:
                    leaves.update(options[index][2])
                if len(leaves) != sum(len(options[index][2]) for index in choice):
                    continue
                if self.value(net, leaves, memos[choice]) == rectifier.targets[point]:
                    by_choice[choice].append(point)
                    break

        # CONES
        plans = []
        for choice, points in sorted(by_choice.items()):
            leaves = {}
            for index in choice:
                leaves.update(options[index][2])
            fixed = set(points)
            memo = memos[choice]
            # Cells between a replaced register and the fixed end points
            region = set()
            stack = [rectifier.points[point] for point in points]
            seen = set()
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                driver = base.driver.get(net)
                if driver is None or driver[0] == "PORT" or not base.is_logic(driver[0]):
                    continue
                if not (base.support(net, self.base_support) & set(leaves)):
                    continue
                region.add(driver[0])
                stack.extend(wire for direction, wire in base.instances[driver[0]].pins.values()
                             if direction != "OUTPUT" and wire != "-")
            only = {}
            in_place = set()
            copied = set()
            for cell in region:
                outputs = [wire for direction, wire in base.instances[cell].pins.values()
                           if direction == "OUTPUT" and wire != "-"]
                if all(self.only_fixed(wire, fixed, only) for wire in outputs):
                    in_place.add(cell)
                else:
                    copied.add(cell)
            if rectifier.held_cells & in_place:
                continue
            plans.append((choice, points, leaves, in_place, copied))
            # Cells shared with the following cones now feed only those, so
            # that a later cone can keep them in place.
            for cell in copied:
                for direction, wire in base.instances[cell].pins.values():
                    if direction == "OUTPUT" and wire != "-":
                        self.moved |= {load for load in base.loads[wire] if load[0] in in_place or load in fixed}
            # The routed design's values behind the kept cells follow the new nets.
            changed = {wire: memo[wire] for cell in in_place
                       for direction, wire in base.instances[cell].pins.values()
                       if direction == "OUTPUT" and wire in memo}
            base.values.update(changed)
            rectifier.tainted |= set(changed)
            rectifier.held_cells |= in_place
            for point in points:
                del rectifier.targets[point]
            names = " and ".join(f"{options[index][0]} for {options[index][1]}" for index in choice)
            print(f"patch: {len(points)} end points through their routed cones with {names}, "
                  f"{len(in_place)} cells kept, {len(copied)} copied")
        return plans


def emit_resourced(patch, base, points, plans):
    """Writes the copies and pin moves of the kept cones into the patch; returns the moved pins."""
    sinks = []
    complements = {}
    inverse = {}

    def leaf(net, leaves):
        key, inverted = base.source_key(net)
        reference = patch.realize(leaves[key])
        if not inverted:
            return reference
        if leaves[key] not in complements:
            output = patch.fresh("net")
            name = patch.fresh("cell")
            patch.cells.append((name, patch.inverter))
            patch.pins.append((name, "A", reference))
            patch.pins.append((name, "Y", ("new", output)))
            complements[leaves[key]] = ("new", output)
            inverse[("new", output)] = reference
        return complements[leaves[key]]

    for choice, fixed, leaves, in_place, copied in plans:
        # Buffers of the routed design are not copied: their loads take the
        # buffer's input, and repair buffers the new nets where they need it.
        passed = {}
        for cell in sorted(copied):
            if re.match(patch.buffers, base.instances[cell].master):
                pins = base.instances[cell].pins.values()
                output = next(net for direction, net in pins if direction == "OUTPUT")
                passed[output] = next(net for direction, net in pins if direction != "OUTPUT")
        copied = {cell for cell in copied if not re.match(patch.buffers, base.instances[cell].master)}
        # An inverter behind the complement of a new net is not copied: its
        # loads take the net itself.
        direct = {}
        for cell in sorted(copied):
            pins = base.instances[cell].pins
            if base.instances[cell].master.startswith("INV"):
                key, _ = base.source_key(pins["A"][1])
                if key in leaves and leaf(pins["A"][1], leaves) in inverse:
                    direct[pins["Y"][1]] = inverse[leaf(pins["A"][1], leaves)]
        copied = {cell for cell in copied if base.instances[cell].pins.get("Y", ("", ""))[1] not in direct}
        copy_of = {}
        for cell in sorted(copied):
            copy_of[cell] = patch.fresh("cell")
            patch.cells.append((copy_of[cell], base.instances[cell].master, cell))
        output_of = {}
        for cell in copied:
            for pin, (direction, net) in base.instances[cell].pins.items():
                if direction == "OUTPUT" and net != "-":
                    output_of[net] = ("new", patch.fresh("net"))
                    patch.pins.append((copy_of[cell], pin, output_of[net]))

        def source(net):
            while net in passed and net not in output_of and net not in direct:
                net = passed[net]
            if net in direct:
                return direct[net]
            if net in output_of:
                return output_of[net]
            key, _ = base.source_key(net)
            if key in leaves:
                return leaf(net, leaves)
            return None

        for cell in sorted(copied):
            patch.place_near(cell)
            for pin, (direction, net) in sorted(base.instances[cell].pins.items()):
                if direction != "OUTPUT" and net != "-":
                    patch.pins.append((copy_of[cell], pin, source(net) or ("db", net)))
        for cell in sorted(in_place):
            patch.place_near(cell)
            for pin, (direction, net) in sorted(base.instances[cell].pins.items()):
                if direction != "OUTPUT" and net != "-" and source(net) is not None:
                    sinks.append((cell, pin, source(net)))
        for point in fixed:
            reference = source(points[point])
            if reference is not None:
                sinks.append((*point, reference))
    return sinks


def sink_point(design, instance, pin, net, buffers):
    """Steps back from an end point through buffers that feed it alone, to keep their delay."""
    for _ in range(32):
        driver = design.driver.get(net)
        if driver is None or driver[0] == "PORT":
            break
        if not re.match(buffers, design.instances[driver[0]].master) or len(design.loads[net]) != 1:
            break
        instance = driver[0]
        pin, net = next((name, wire) for name, (direction, wire) in design.instances[instance].pins.items()
                        if direction != "OUTPUT")
    return instance, pin


def compare(base, new, base_points, new_points, proved, unproved, everything=True):
    """End points of the new netlist that differ from the routed design's, and those it adds.

    Random values miss a change that shows under rare conditions, such as one
    address. End points that agree on every pattern go to the solver, those
    that read other sources first, and each counterexample becomes a pattern.
    A patched model is compared without the second step, because its caller
    proves every end point behind the patch."""
    for round in range(4):
        changed = []
        added = []
        doubtful = []
        new_support = {}
        base_support = {}
        for key, (instance, pin, net) in sorted(new_points.items()):
            if key not in base_points:
                added.append(key)
                continue
            base_net = base_points[key][2]
            if new.value(net) != base.value(base_net):
                changed.append(key)
            elif key not in proved and \
                    new.support(net, new_support) != base.support(base_net, base_support):
                doubtful.append(key)
        counterexamples = 0
        for key in doubtful:
            result = prove_equal(base, base_points[key][2], new, new_points[key][2])
            if result is True:
                proved.add(key)
                continue
            changed.append(key)
            if result is None:
                unproved.add(key)
            elif counterexamples < 64:
                add_pattern(result)
                counterexamples += 1
        # End points that agree on every pattern and read the same sources
        # go to the solver too, many in one session, once no pattern is added.
        # Where the solver gives up, the end point gets a longer try alone.
        rest = []
        if everything and not counterexamples:
            rest = [key for key in sorted(new_points) if key in base_points and key not in proved
                    and key not in changed and key not in doubtful]
            chunks = [rest[start:start + 1000] for start in range(0, len(rest), 1000)]
            with ThreadPoolExecutor(max_workers=4) as pool:
                answers = pool.map(lambda chunk: prove_many(
                    base, new, [(base_points[key][2], new_points[key][2]) for key in chunk]), chunks)
            for chunk, results in zip(chunks, answers):
                for key, result in zip(chunk, results):
                    if result is None:
                        result = prove_equal(base, base_points[key][2], new, new_points[key][2], seconds=600)
                    if result is True:
                        proved.add(key)
                        continue
                    changed.append(key)
                    if result is None:
                        unproved.add(key)
                    elif counterexamples < 64:
                        add_pattern(result)
                        counterexamples += 1
        print(f"patch: round {round + 1}, {len(doubtful) + len(rest)} end points sent to the solver, "
              f"{counterexamples} counterexamples added as patterns")
        if not counterexamples:
            break
        base.values = {}
        new.values = {}
    return sorted(changed), added


def build_patch(base, new, base_points, new_points, changed, gate_changes, buffers, clocks, inverter):
    """Inner nets to drive anew, then end points to rewire, and the cells that both take."""
    points = {}
    targets = {}
    new_nets = {}
    for key, (instance, pin, net) in base_points.items():
        points[(instance, pin)] = net
    for gate in base.instances:
        cell = base.cell(gate)
        if cell is not None and cell.clock_gate:
            pin = next(iter(cell.enable_pins))
            points[(gate, pin)] = base.instances[gate].pins[pin][1]
    for key in changed:
        instance, pin, _ = base_points[key]
        targets[(instance, pin)] = new.value(new_points[key][2])
        new_nets[(instance, pin)] = new_points[key][2]
    for gate, net in gate_changes:
        pin = next(iter(base.cell(gate).enable_pins))
        targets[(gate, pin)] = new.value(net)
        new_nets[(gate, pin)] = net
    rectifier = Rectifier(base, new, points, targets, new_nets)
    first = Patch(base, new, buffers, clocks, inverter)
    plans = Resourcer(rectifier, first).run()
    substitutions = rectifier.run(first)

    # CONES
    # Nets behind a new driver carry other values now, so no copied cone may end on them.
    patch = Patch(base, new, buffers, clocks, inverter, frozenset(rectifier.tainted))
    sinks = []
    moves = []
    for net, eco_net, inverted, fixed, _ in substitutions:
        before = len(patch.cells)
        patch.place_near(base.driver[net][0])
        reference = patch.realize(eco_net)
        if inverted:
            output = patch.fresh("net")
            name = patch.fresh("cell")
            patch.cells.append((name, patch.inverter))
            patch.pins.append((name, "A", reference))
            patch.pins.append((name, "Y", ("new", output)))
            reference = ("new", output)
        moves.append((net, reference))
        print(f"patch: net {net} driven anew for {fixed} end points, {len(patch.cells) - before} cells")
    sinks.extend(emit_resourced(patch, base, points, plans))
    for (instance, pin), target in sorted(rectifier.targets.items()):
        before = len(patch.cells)
        patch.place_near(instance)
        reference = patch.realize(new_nets[(instance, pin)])
        sinks.append((*sink_point(base, instance, pin, points[(instance, pin)], buffers), reference))
        print(f"patch: end point {instance}/{pin} rewired, {len(patch.cells) - before} cells")
    # New registers pull in the cones of their own inputs, and a new register can feed another.
    done = 0
    while done < len(patch.flops):
        instance = patch.flops[done]
        patch.place_near(None)
        for pin, (direction, net) in sorted(new.instances[instance].pins.items()):
            if direction != "OUTPUT" and net != "-" and pin not in new.cell(instance).clock_pins:
                patch.pins.append((instance, pin, patch.realize(net)))
        done += 1
    return patch, sinks, moves, rectifier.counterexamples


def touched_points(design, points, patch, sinks, moves):
    """End points that a new or rewired net reaches through logic."""
    by_pin = {(instance, pin): key for key, (instance, pin, _) in points.items()}
    start = {net for _, _, (kind, net) in patch.pins if kind == "new"} | {net for _, (_, net) in moves}
    reached = {by_pin[(instance, pin)] for instance, pin, _ in sinks if (instance, pin) in by_pin}
    for instance, pin, _ in sinks:
        if instance != "PORT" and (instance, pin) not in by_pin and design.is_logic(instance):
            start |= {wire for direction, wire in design.instances[instance].pins.values()
                      if direction == "OUTPUT" and wire != "-"}
    seen = set()
    stack = list(start)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design.loads[net]:
            if (instance, pin) in by_pin:
                reached.add(by_pin[(instance, pin)])
            if instance != "PORT" and design.is_logic(instance):
                stack.extend(wire for direction, wire in design.instances[instance].pins.values()
                             if direction == "OUTPUT" and wire != "-")
    return sorted(reached)


def apply_patch(design, new, patch, sinks, moves):
    """The routed design's model with the patch applied, clocks of new flops aside."""
    for name, master, *_ in patch.cells:
        design.instances[name] = Instance(name, master, "CORE", 0, 0, "NONE")
    for flop in patch.flops:
        design.instances[flop] = Instance(flop, new.instances[flop].master, "CORE", 0, 0, "NONE")
    for instance, pin, (_, net) in patch.pins:
        design.instances[instance].pins[pin] = (design.cell(instance).directions.get(pin, "INPUT"), net)
    for instance, pin, (_, net) in sinks:
        if instance == "PORT":
            design.ports[pin] = ("OUTPUT", net)
        else:
            design.instances[instance].pins[pin] = (design.instances[instance].pins[pin][0], net)
    for old, (_, net) in moves:
        for instance, pin in list(design.loads[old]):
            if instance == "PORT":
                design.ports[pin] = ("OUTPUT", net)
            else:
                design.instances[instance].pins[pin] = (design.instances[instance].pins[pin][0], net)
    design.connect()


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description="Finds the cells and connections that take a routed design to a new netlist.")
    parser.add_argument("--base", required=True, help="dump of the routed design")
    parser.add_argument("--base-registers", nargs="*", default=[],
                        help="register records of the routed design's synthesis")
    parser.add_argument("--new", required=True, help="dump of the new netlist")
    parser.add_argument("--new-registers", nargs="*", default=[], help="register records of the new synthesis")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--ignore-pins", nargs="*", default=[], help="block and macro pins left out")
    parser.add_argument("--ignore-ports", nargs="*", default=[], help="output ports left out")
    parser.add_argument("--clocks", nargs="+", default=[], help="clock ports")
    parser.add_argument("--buffers", default=r"^(BUF|HB)", help="masters that only pass a signal on")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--patch", help="patch to write")
    parser.add_argument("--check", action="store_true", help="only compare the end points, and fail where one differs")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    base_registers = read_registers(arguments.base_registers)
    new_registers = read_registers(arguments.new_registers)
    base = Design(arguments.base, cells, base_registers)
    new = Design(arguments.new, cells, new_registers)
    buffers = arguments.buffers
    clocks = arguments.clocks
    base_points = end_points(base, arguments.ignore_pins, arguments.ignore_ports, buffers, clocks)
    new_points = end_points(new, arguments.ignore_pins, arguments.ignore_ports, buffers, clocks)
    proved = set()
    unproved = set()

    # Each try builds the patch, applies it to a model of the routed design and
    # compares again. Counterexamples that the comparison finds become patterns
    # of the next try.
    for attempt in range(4):
        changed, added = compare(base, new, base_points, new_points, proved, unproved)
        gate_changes, clock_faults = compare_clocks(base, new, buffers)
        if attempt == 0:
            for fault in clock_faults:
                print(f"patch: {fault}")
            for gate, _ in gate_changes:
                print(f"patch: changed clock gate enable {gate}")
            removed = sorted(set(base.instance_of) - set(new.instance_of))
            for register in removed:
                print(f"patch: register {register} of the routed design is not in the new netlist")
            for key in sorted(unproved):
                print("patch: the solver gave up on", " ".join(key[1:]))
            print(f"patch: {len(new_points)} end points compared, {len(changed)} changed, {len(added)} new, "
                  f"{len(gate_changes)} clock gate enables changed")
            for key in changed:
                print("patch: changed", " ".join(key[1:]))
            for key in added:
                print("patch: new", " ".join(key[1:]))

            if arguments.check:
                faults = len(changed) + len([key for key in added if key[0] != "register"]) + len(removed)
                faults += len(gate_changes) + len(clock_faults) + len(unproved)
                new_flops = [key for key in added if key[0] == "register"]
                if new_flops:
                    print(f"patch: {len(new_flops)} register pins have no register in the routed design")
                    faults += len(new_flops)
                print(f"patch: check {'failed' if faults else 'passed'}")
                return 1 if faults else 0
            if clock_faults:
                raise SystemExit("patch: the frozen clock tree cannot follow the new clock gates")

        patch, sinks, moves, refuted = build_patch(base, new, base_points, new_points, changed, gate_changes,
                                          buffers, clocks, arguments.inverter)
        model = Design(arguments.base, cells, {**base_registers, **new_registers})
        apply_patch(model, new, patch, sinks, moves)
        model_points = end_points(model, arguments.ignore_pins, arguments.ignore_ports, buffers, clocks)
        width = WIDTH
        wrong, _ = compare(model, new, model_points, new_points, set(), set(), everything=False)
        for counterexample in refuted[:64]:
            add_pattern(counterexample)
        # Every end point behind a new or rewired net is proved by the solver,
        # since a copied cone may end on a net that agrees on every pattern only.
        if not wrong:
            counterexamples = []
            keys = [key for key in touched_points(model, model_points, patch, sinks, moves) if key in new_points]
            with ThreadPoolExecutor(max_workers=4) as pool:
                results = pool.map(lambda key: prove_equal(model, model_points[key][2], new, new_points[key][2]), keys)
            results = list(results)
            # A cone that the solver gave up on gets a longer try.
            for index, key in enumerate(keys):
                if results[index] is None:
                    results[index] = prove_equal(model, model_points[key][2], new, new_points[key][2], seconds=600)
            for key, result in zip(keys, results):
                if result is not True:
                    wrong.append(key)
                    if isinstance(result, dict) and len(counterexamples) < 64:
                        counterexamples.append(result)
            for counterexample in counterexamples:
                add_pattern(counterexample)
            print(f"patch: try {attempt + 1}, the solver refutes {len(wrong)} of {len(keys)} end points behind the patch")
        print(f"patch: try {attempt + 1}, {len(patch.cells)} cells, {len(wrong)} end points still differ")
        base.values = {}
        new.values = {}
        if not wrong:
            break
        if WIDTH == width:
            raise SystemExit("patch: the patched design differs from the new netlist: " +
                             ", ".join(" ".join(key[1:]) for key in wrong[:10]))
    else:
        raise SystemExit("patch: no patch matched the new netlist in four tries")

    unread = {key[1] for key in added if key[0] == "register"} - {new.register_of[flop] for flop in patch.flops}
    for register in sorted(unread):
        print(f"patch: new register {register} feeds no changed end point and is left out")
    for key in added:
        if key[0] == "register" and key[1] not in base.instance_of:
            continue
        raise SystemExit(f"patch: end point {key} has no place in the routed design")

    # WRITE
    flop_clocks = {}
    for instance in patch.flops:
        flop_clocks[instance] = clock_choices(base, new, instance, buffers)
        if not flop_clocks[instance]:
            raise SystemExit(f"patch: no clock gate of the routed design lets the clock of {instance} through")
    with open(arguments.patch, "w") as out:
        for name, master, *twin in patch.cells:
            print("cell", name, master, *twin, sep="\t", file=out)
        for instance in patch.flops:
            print("flop", instance, new.instances[instance].master,
                  *[f"{kind}:{source}" for kind, source in flop_clocks[instance]], sep="\t", file=out)
        for instance, pin, (kind, net) in patch.pins:
            print("pin", instance, pin, kind, net, sep="\t", file=out)
        for instance, pin, (kind, net) in sinks:
            print("sink", instance, pin, kind, net, sep="\t", file=out)
        for net, (kind, new_net) in moves:
            print("move", net, kind, new_net, sep="\t", file=out)
    print(f"patch: {len(patch.cells)} cells and {len(patch.flops)} registers to add, "
          f"{len(moves)} nets and {len(sinks)} end points to rewire, {patch.reused} nets of the routed design reused, "
          f"{patch.inverted} of them through an inverter")
    return 0


if __name__ == "__main__":
    sys.exit(main())
