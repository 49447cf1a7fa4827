import fnmatch
import glob
import gzip
import hashlib
import random
import re
from collections import defaultdict


class NetlistError(Exception):
    pass


# LIBERTY
LIBERTY_TOKEN = re.compile(r"""
    (?P<space>(?:\s|\\\n|/\*.*?\*/)+)
  | (?P<open>[A-Za-z_][\w.]*\s*\((?:[^()"]|"[^"]*")*\)\s*\{)
  | (?P<complex>[A-Za-z_][\w.]*\s*\((?:[^()"]|"[^"]*"|\\\n|\s)*\)\s*;?)
  | (?P<simple>[A-Za-z_][\w.]*[ \t]*:[ \t]*(?:"[^"]*"|[^;{}\n]*?)[ \t]*(?:;|(?=\n)))
  | (?P<close>\})
""", re.X | re.S)
GROUP_HEAD = re.compile(r'([A-Za-z_][\w.]*)\s*\((.*)\)\s*\{', re.S)
SIMPLE = re.compile(r'([A-Za-z_][\w.]*)\s*:\s*"?(.*?)"?\s*;?$', re.S)
STATE_GROUPS = ("ff", "ff_bank", "latch", "latch_bank", "statetable")


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = False

    @property
    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def read_liberty(patterns, wanted=None):
    """Cells of the Liberty files that the patterns match; only those in wanted, when given."""
    paths = sorted({path for pattern in patterns for path in glob.glob(pattern)})
    if not paths:
        raise NetlistError(f"no Liberty file matches {' '.join(patterns)}")
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        read_liberty_text(text, path, cells, wanted)
    return cells


def read_liberty_text(text, path, cells, wanted):
    stack = []
    cell = None
    pin = None
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "open":
            head = GROUP_HEAD.match(match.group())
            group, argument = head.group(1), head.group(2).strip().strip('"')
            stack.append(group)
            if group == "cell" and len(stack) == 2:
                cell = Cell(argument) if wanted is None or argument in wanted else None
            elif cell is not None and len(stack) == 3:
                if group == "pin":
                    pin = argument
                elif group in STATE_GROUPS:
                    cell.state = True
            continue
        if kind == "close":
            if not stack:
                raise NetlistError(f"{path}: unbalanced brace at offset {match.start()}")
            group = stack.pop()
            if group == "cell" and len(stack) == 1:
                if cell is not None:
                    cells[cell.name] = cell
                cell = None
            elif group == "pin" and len(stack) == 2:
                pin = None
            continue
        if kind == "simple" and cell is not None and pin is not None and len(stack) == 3:
            attribute = SIMPLE.match(match.group().strip())
            if attribute is None:
                raise NetlistError(f"{path}: unparsed attribute {match.group().strip()!r}")
            name, value = attribute.group(1), attribute.group(2)
            if name == "direction":
                cell.directions[pin] = value.strip()
            elif name == "function":
                cell.functions[pin] = value
            elif name == "state_function":
                cell.state = True
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise NetlistError(f"{path}:{line}: unparsed Liberty text {text[position:position + 60]!r}")
    if stack:
        raise NetlistError(f"{path}: {len(stack)} groups left open")


FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[!'*&+|^()01])")


def parse_function(text):
    """A Liberty function as a tree: ('var', pin), ('const', bit), ('not', x), ('and'|'or'|'xor', x, y)."""
    tokens = []
    position = 0
    while position < len(text.rstrip()):
        match = FUNCTION_TOKEN.match(text, position)
        if match is None:
            raise NetlistError(f"unparsed function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        if index >= len(tokens):
            raise NetlistError(f"function ends early: {text!r}")
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise NetlistError(f"unbalanced function {text!r}")
            value = inner
        elif token in ("0", "1"):
            value = ("const", int(token))
        elif token == "!":
            value = ("not", primary())
        elif re.match(r"[A-Za-z_]", token):
            value = ("var", token)
        else:
            raise NetlistError(f"unexpected {token!r} in function {text!r}")
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = ("xor", value, primary())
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
    if index != len(tokens):
        raise NetlistError(f"unread tokens in function {text!r}")
    return tree


def tree_text(tree, variable, true, false, negate, operators):
    kind = tree[0]
    if kind == "var":
        return variable(tree[1])
    if kind == "const":
        return true if tree[1] else false
    if kind == "not":
        return negate(tree_text(tree[1], variable, true, false, negate, operators))
    left = tree_text(tree[1], variable, true, false, negate, operators)
    right = tree_text(tree[2], variable, true, false, negate, operators)
    return f"({left} {operators[kind]} {right})"


def tree_variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*[tree_variables(branch) for branch in tree[1:]])


class Gate:
    """A combinational output pin of a cell, evaluated on bit vectors."""

    def __init__(self, cell, pin):
        self.tree = parse_function(cell.functions[pin])
        self.pins = sorted(tree_variables(self.tree))
        unknown = [name for name in self.pins if cell.directions.get(name) != "input"]
        if unknown:
            raise NetlistError(f"{cell.name}.{pin}: function uses {', '.join(unknown)}, no input pin")
        arguments = ", ".join(f"p_{name}" for name in self.pins)
        body = tree_text(self.tree, lambda name: f"p_{name}", "M", "0", lambda inner: f"(M ^ {inner})",
                         {"and": "&", "or": "|", "xor": "^"})
        self.evaluate = eval(f"lambda M{', ' if arguments else ''}{arguments}: {body}")

    def verilog(self, nets):
        return tree_text(self.tree, lambda name: nets[name], "1'b1", "1'b0", lambda inner: f"~{inner}",
                         {"and": "&", "or": "|", "xor": "^"})


# VERILOG
VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<punct>[()\[\]{}.,;:=#])
""", re.X | re.S)
BINARY = re.compile(r"(\d+)'[bB]([01_]+)$")


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.wires = {}
        self.instances = {}
        self.order = []
        self.escaped = set()


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    position = 0
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        tokens.append((kind, value, match.start()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise NetlistError(f"{path}:{line}: unparsed Verilog text {text[position:position + 60]!r}")

    def where(index):
        offset = tokens[min(index, len(tokens) - 1)][2]
        return f"{path}:{text.count(chr(10), 0, offset) + 1}"

    netlist = Netlist()
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(tokens) or tokens[index][1] != value or tokens[index][0] == "escaped":
            found = tokens[index][1] if index < len(tokens) else "end of file"
            raise NetlistError(f"{where(index)}: expected {value!r}, found {found!r}")
        index += 1

    def identifier():
        nonlocal index
        kind, value, _ = tokens[index]
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{where(index)}: expected a name, found {value!r}")
        index += 1
        if kind == "escaped":
            netlist.escaped.add(value)
        return value

    def bit_range():
        nonlocal index
        if tokens[index][1] != "[":
            return None
        expect("[")
        high = int(tokens[index][1])
        index += 1
        expect(":")
        low = int(tokens[index][1])
        index += 1
        expect("]")
        return high, low

    def net_reference():
        nonlocal index
        kind, value, _ = tokens[index]
        if kind == "number":
            constant = BINARY.match(value)
            if constant is None:
                raise NetlistError(f"{where(index)}: unsupported constant {value!r}")
            index += 1
            width, bits = int(constant.group(1)), constant.group(2).replace("_", "")
            return [f"1'b{bit}" for bit in bits.rjust(width, "0")[-width:]]
        if value == "{" and kind == "punct":
            index += 1
            nets = net_reference()
            while tokens[index][1] == ",":
                index += 1
                nets += net_reference()
            expect("}")
            return nets
        name = identifier()
        if tokens[index][1] == "[" and tokens[index][0] == "punct":
            expect("[")
            bit = int(tokens[index][1])
            index += 1
            expect("]")
            return [f"{name}[{bit}]"]
        span = netlist.wires.get(name, netlist.ranges.get(name))
        if span is not None:
            high, low = span
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    expect("module")
    netlist.module = identifier()
    expect("(")
    while tokens[index][1] != ")":
        netlist.ports.append(identifier())
        if tokens[index][1] == ",":
            index += 1
    expect(")")
    expect(";")
    while True:
        if index >= len(tokens):
            raise NetlistError(f"{path}: no endmodule")
        kind, value, _ = tokens[index]
        if kind == "name" and value == "endmodule":
            index += 1
            break
        if kind == "name" and value in ("input", "output", "inout", "wire"):
            index += 1
            span = bit_range()
            names = [identifier()]
            while tokens[index][1] == ",":
                index += 1
                names.append(identifier())
            expect(";")
            for name in names:
                if value == "wire":
                    netlist.wires[name] = span
                else:
                    netlist.directions[name] = value
                    netlist.ranges[name] = span
            continue
        if kind == "name" and value == "assign":
            raise NetlistError(f"{where(index)}: assign statements are not supported")
        master = identifier()
        name = identifier()
        if name in netlist.instances:
            raise NetlistError(f"{where(index)}: instance {name} twice")
        instance = Instance(name, master)
        expect("(")
        while tokens[index][1] != ")":
            expect(".")
            pin = identifier()
            expect("(")
            if tokens[index][1] == ")":
                net = None
            else:
                net = net_reference()
                net = net[0] if len(net) == 1 else net
            expect(")")
            if pin in instance.pins:
                raise NetlistError(f"{where(index)}: pin {name}.{pin} twice")
            instance.pins[pin] = net
            if tokens[index][1] == ",":
                index += 1
        expect(")")
        expect(";")
        netlist.instances[name] = instance
        netlist.order.append(name)
    if index != len(tokens):
        raise NetlistError(f"{where(index)}: text after endmodule")
    missing = [port for port in netlist.ports if port not in netlist.directions]
    if missing:
        raise NetlistError(f"{path}: ports without direction: {', '.join(missing[:5])}")
    return netlist


def database_name(netlist, name):
    """A name as the layout database writes it: brackets of an escaped Verilog name take a backslash."""
    if name in netlist.escaped:
        return re.sub(r"([\[\]])", r"\\\1", name)
    return name


def netlist_name(name):
    """The inverse of database_name."""
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return f"\\{name} "


def reference_text(net):
    if net is None:
        return ""
    if isinstance(net, list):
        return "{" + ",\n    ".join(reference_text(bit) for bit in net) + "}"
    if net.startswith("1'b"):
        return net
    match = re.fullmatch(r"(.*)\[(\d+)\]", net)
    if match and not re.fullmatch(r"[A-Za-z_][\w$]*", net):
        return f"{escape(match.group(1))}[{match.group(2)}]"
    return escape(net)


def write_verilog(netlist, path, first_line):
    with open(path, "w") as handle:
        handle.write(f"// {first_line}\n")
        handle.write(f"module {escape(netlist.module)} (")
        handle.write(",\n    ".join(escape(port) for port in netlist.ports))
        handle.write(");\n")
        for port in netlist.ports:
            span = netlist.ranges[port]
            width = f"[{span[0]}:{span[1]}] " if span else ""
            handle.write(f" {netlist.directions[port]} {width}{escape(port)};\n")
        handle.write("\n")
        for wire, span in netlist.wires.items():
            width = f"[{span[0]}:{span[1]}] " if span else ""
            handle.write(f" wire {width}{escape(wire)};\n")
        handle.write("\n")
        for name in netlist.order:
            instance = netlist.instances[name]
            pins = ",\n    ".join(f".{pin}({reference_text(net)})" for pin, net in instance.pins.items())
            handle.write(f" {instance.master} {escape(name)} ({pins});\n")
        handle.write("endmodule\n")


# DESIGN
class Design:
    """A netlist bound to its cells: drivers, loads and the order of evaluation."""

    def __init__(self, netlist, cells, black_boxes=()):
        self.netlist = netlist
        self.cells = cells
        self.gates = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.black_box_pins = defaultdict(list)
        self.state_outputs = {}
        self.physical = []
        unknown = defaultdict(list)
        for port in netlist.ports:
            for net in self.port_bits(port):
                if netlist.directions[port] == "input":
                    self.claim(net, ("port", port))
                elif netlist.directions[port] == "output":
                    self.loads[net].append(("port", net))
                else:
                    raise NetlistError(f"inout port {port} is not supported")
        for name in netlist.order:
            instance = netlist.instances[name]
            cell = cells.get(instance.master)
            if cell is None:
                if any(fnmatch.fnmatchcase(instance.master, pattern) for pattern in black_boxes):
                    for pin, net in instance.pins.items():
                        for bit in (net if isinstance(net, list) else [net]):
                            if bit is not None and not bit.startswith("1'b"):
                                self.black_box_pins[bit].append((name, pin))
                    continue
                if not instance.pins:
                    self.physical.append(name)
                    continue
                unknown[instance.master].append(name)
                continue
            for pin, net in instance.pins.items():
                if isinstance(net, list):
                    raise NetlistError(f"{name}.{pin}: a kit cell pin takes one net")
                direction = cell.directions.get(pin)
                if direction is None:
                    raise NetlistError(f"{name}: {instance.master} has no pin {pin}")
                if net is None or net.startswith("1'b"):
                    if direction == "output" or net is None:
                        continue
                if direction == "output":
                    self.claim(net, (name, pin))
                    if cell.state:
                        self.state_outputs[net] = (name, pin)
                    elif pin not in cell.functions:
                        raise NetlistError(f"{name}: {instance.master}.{pin} has no Liberty function")
                    else:
                        key = (instance.master, pin)
                        if key not in self.gates:
                            self.gates[key] = Gate(cell, pin)
                else:
                    self.loads[net].append((name, pin))
        if unknown:
            lines = [f"{master} ({len(names)} instances, e.g. {names[0]})" for master, names in sorted(unknown.items())]
            raise NetlistError("cells without a Liberty function: " + "; ".join(lines))
        for net, pins in self.black_box_pins.items():
            if net not in self.driver:
                self.driver[net] = ("black box", pins[0])
                self.state_outputs[net] = pins[0]
        self.sort()

    def port_bits(self, port):
        span = self.netlist.ranges[port]
        if span is None:
            return [port]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{port}[{bit}]" for bit in range(high, low + step, step)]

    def claim(self, net, driver):
        if net in self.driver:
            raise NetlistError(f"net {net} has two drivers: {self.driver[net]} and {driver}")
        self.driver[net] = driver

    def cell(self, name):
        return self.cells[self.netlist.instances[name].master]

    def is_gate(self, net):
        driver = self.driver.get(net)
        return driver is not None and driver[0] not in ("port", "black box") and net not in self.state_outputs

    def gate_inputs(self, net):
        name, pin = self.driver[net]
        instance = self.netlist.instances[name]
        gate = self.gates[(instance.master, pin)]
        return gate, [instance.pins.get(input_pin) for input_pin in gate.pins]

    def sort(self):
        """Gate output nets in an order that puts every input before its use."""
        self.undriven = defaultdict(list)
        order = []
        state = {}
        for root in list(self.driver):
            if state.get(root) == 2 or not self.is_gate(root):
                continue
            stack = [(root, False)]
            while stack:
                net, expanded = stack.pop()
                if expanded:
                    state[net] = 2
                    order.append(net)
                    continue
                if state.get(net) == 2:
                    continue
                if state.get(net) == 1:
                    raise NetlistError(f"combinational loop through net {net}")
                state[net] = 1
                stack.append((net, True))
                _, inputs = self.gate_inputs(net)
                for source in inputs:
                    if source is None:
                        self.undriven[net].append(None)
                    elif source.startswith("1'b") or not self.is_gate(source):
                        if not source.startswith("1'b") and source not in self.driver:
                            self.undriven[net].append(source)
                        continue
                    elif state.get(source) != 2:
                        if state.get(source) == 1:
                            raise NetlistError(f"combinational loop through net {source}")
                        stack.append((source, False))
        self.order = order

    def fan_in(self, nets):
        """Gate output nets and sources in the fan-in of nets."""
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen or net is None or net.startswith("1'b"):
                continue
            seen.add(net)
            if self.is_gate(net):
                stack.extend(self.gate_inputs(net)[1])
        return seen

    def simulate(self, sources, mask):
        """Values of every net, from the values of the sources (ports, state outputs, black-box nets)."""
        values = {"1'b0": 0, "1'b1": mask}
        missing = []
        for net, driver in self.driver.items():
            if not self.is_gate(net):
                if net not in sources:
                    missing.append(net)
                    continue
                values[net] = sources[net]
        for net in self.order:
            gate, inputs = self.gate_inputs(net)
            values[net] = gate.evaluate(mask, *[values[source] for source in inputs])
        return values, missing


def stream(seed, name, width):
    """A repeatable random bit vector for a source, the same in every netlist that has it."""
    digest = hashlib.sha256(f"{seed}:{name}".encode()).digest()
    return random.Random(int.from_bytes(digest[:8], "little")).getrandbits(width)
