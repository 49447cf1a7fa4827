import os
from collections import defaultdict

from metal_patch import MASTERS, is_kind, tie_net
from netlist import NetlistError, database_name, netlist_name
import register_file
import simulation
import structure


class Resolver:
    """Names the nets of a patch by function in one netlist."""

    def __init__(self, design, values, signals, mask, prefixes, chains=None):
        self.design = design
        self.values = values
        self.signals = signals
        self.mask = mask
        self.prefixes = prefixes
        self.chains = chains
        self.by_value = defaultdict(list)
        for net, value in values.items():
            if not net.startswith("1'b"):
                self.by_value[value].append(net)
        self.ends = structure.endpoints(design)
        self.memo = {}
        self.flops = simulation.flops(design)

    def name(self, net):
        return database_name(self.design.netlist, net)

    def report(self, text):
        print(f"  {text}")

    # SPARES
    def spare(self, label):
        group, spare = label.split("/")
        return f"{self.prefixes[group]}_{spare}"

    def check_spares(self, patch):
        """Every spare that the patch uses is in the netlist, of its kind, on its tie net and open."""
        netlist = self.design.netlist
        for label in patch.groups:
            prefix = self.prefixes[label]
            tie = tie_net(prefix)
            driver = self.design.driver.get(tie)
            if driver is None or driver[0] == "port" or not is_kind(netlist.instances[driver[0]].master, "tielo"):
                raise NetlistError(f"group {label}: no net {tie} driven by a TIELO of {prefix}")
            count = sum(1 for name in netlist.instances if name.startswith(prefix + "_"))
            print(f"group {label}: {prefix}, {count} cells, tie net {tie}")
        for label, (pins, where) in patch.cells.items():
            name = self.spare(label)
            kind = label.split("/")[1].rsplit("_", 1)[0]
            instance = netlist.instances.get(name)
            if instance is None:
                raise NetlistError(f"{where}: no spare {name} in the netlist")
            if not is_kind(instance.master, kind):
                raise NetlistError(f"{where}: {name} is a {instance.master}, not a {MASTERS[kind]}")
            cell = self.design.cell(name)
            tie = tie_net(self.prefixes[label.split("/")[0]])
            for pin in cell.inputs:
                if instance.pins.get(pin) != tie:
                    raise NetlistError(f"{where}: {name}.{pin} is on {instance.pins.get(pin)}, not on {tie}")
            for pin in cell.outputs:
                if instance.pins.get(pin) is not None:
                    raise NetlistError(f"{where}: {name}.{pin} already drives {instance.pins[pin]}")
            unknown = [pin for pin in pins if pin not in cell.inputs]
            if unknown:
                raise NetlistError(f"{where}: {instance.master} has no input {', '.join(unknown)}")

    # FUNCTIONS
    def function_tree(self, reference):
        """The repeater tree that carries a function: root, {net: polarity and depth}, absolute polarity."""
        if reference.function not in self.signals[0]:
            raise NetlistError(f"{reference.where}: {reference.function} is no function of the register file model")
        expected = register_file.pack(self.signals, lambda s: s[reference.function])
        if expected in (0, self.mask):
            raise NetlistError(f"{reference.where}: {reference.function} is constant over the vectors, "
                               "so no net can be told from it")
        candidates = {net: 1 for net in self.by_value.get(expected, [])}
        candidates.update({net: -1 for net in self.by_value.get(self.mask ^ expected, [])})
        if not candidates:
            raise NetlistError(f"{reference.where}: no net carries {reference.function} or its complement")
        trees = {net: structure.repeater_tree(self.design, net) for net in candidates}
        roots = [net for net in candidates if not any(net in trees[other] for other in candidates if other != net)]
        if len(roots) != 1:
            listed = ", ".join(f"{self.name(net)} ({structure.describe(self.design, net)})" for net in sorted(roots))
            raise NetlistError(f"{reference.where}: {reference.function} is ambiguous, {len(roots)} nets compute it "
                               f"apart: {listed}")
        root = roots[0]
        tree = trees[root]
        for net, (sign, _) in tree.items():
            if candidates.get(net) != candidates[root] * sign:
                raise NetlistError(f"{reference.where}: {self.name(net)} follows {self.name(root)} through repeaters "
                                   f"but does not carry {reference.function}")
        return root, tree, candidates[root]

    def function_net(self, reference):
        """The net nearest the root that carries a function in the wanted polarity."""
        root, tree, polarity = self.function_tree(reference)
        wanted = -1 if reference.inverted else 1
        nets = [net for net, (sign, _) in tree.items() if sign * polarity == wanted]
        if not nets:
            raise NetlistError(f"{reference.where}: no net carries {reference.text}; its root "
                               f"{self.name(root)} has no {'inverter' if polarity == 1 else 'buffer'} behind it")
        depth = min(tree[net][1] for net in nets)
        nearest = sorted(net for net in nets if tree[net][1] == depth)
        net = nearest[0]
        others = f", {len(tree) - 1} repeated copies" if len(tree) > 1 else ""
        loads = len(self.design.loads.get(net, [])) + len(self.design.black_box_pins.get(net, []))
        self.report(f"{reference.text} -> {self.name(net)} ({structure.describe(self.design, net)}, {loads} loads"
                    f"{others})")
        return net, root, tree, nearest

    # CHAINS
    def last_flop(self, reference):
        if self.chains is None:
            raise NetlistError(f"{reference.where}: {reference.text} needs the scan chains (--chains)")
        flops = [flop for chain, flop in self.chains if chain == reference.chain]
        if not flops:
            raise NetlistError(f"{reference.where}: the scan chains have no chain {reference.chain}")
        instance = self.design.netlist.instances.get(netlist_name(flops[-1]))
        if instance is None or not self.design.cells.get(instance.master) or \
                not self.design.cell(instance.name).state:
            raise NetlistError(f"{reference.where}: the last flop of chain {reference.chain}, {flops[-1]}, "
                               "is no flop of the netlist")
        return instance

    def chain_net(self, reference):
        instance = self.last_flop(reference)
        net = instance.pins.get(reference.pin)
        if net is None:
            raise NetlistError(f"{reference.where}: {self.name(instance.name)}.{reference.pin} is open")
        if reference.pin == "SE":
            if "scan_en" not in self.values or self.values[net] != self.values["scan_en"]:
                raise NetlistError(f"{reference.where}: {self.name(net)} at {self.name(instance.name)}.SE does not "
                                   "carry scan_en")
            self.report(f"{reference.text} -> {self.name(net)} (SE of {self.name(instance.name)}, the last flop of "
                        f"chain {reference.chain}; carries scan_en)")
        else:
            self.report(f"{reference.text} -> {self.name(net)} ({reference.pin} of {self.name(instance.name)}, the "
                        f"last flop of chain {reference.chain})")
        return net

    # CLOCK LEAVES
    def check_leaf(self, reference):
        """The layout picks the leaf; here the clock must have an ungated leaf that clocks a register."""
        design = self.design
        if reference.clock not in design.netlist.directions:
            raise NetlistError(f"{reference.where}: no port {reference.clock}")
        leaves = set()
        for name in design.netlist.order:
            instance = design.netlist.instances[name]
            cell = design.cells.get(instance.master)
            if cell is None or not cell.state or "CLK" not in cell.inputs or "QN" not in cell.outputs:
                continue
            net = instance.pins.get("CLK")
            if net is not None and net not in leaves and structure.clock_source(design, net) == reference.clock:
                leaves.add(net)
        if not leaves:
            raise NetlistError(f"{reference.where}: no ungated leaf net of {reference.clock} clocks a register")
        self.report(f"{reference.text} stays for the layout, which takes the nearest of {len(leaves)} ungated "
                    f"{reference.clock} leaf nets")

    # MOVES
    def loads_within(self, source, registers):
        """Every load of the net that carries a function, if all its loads lie behind that net and its
        fan-out ends only at the D pins of the given registers."""
        net, root, tree, nearest = self.function_net(source)
        if len(nearest) > 1:
            raise NetlistError(f"{source.where}: {source.text} is ambiguous, {len(nearest)} nets carry it at the same "
                               f"depth: {', '.join(self.name(wire) for wire in nearest)}")
        behind = structure.repeater_tree(self.design, net)
        outside = [(instance, pin) for instance, pin, wire in structure.tree_sinks(self.design, tree)
                   if wire not in behind]
        if outside:
            listed = ", ".join(f"{self.name(instance)}.{pin}" for instance, pin in outside[:5])
            raise NetlistError(f"{source.where}: {source.function} also reaches {listed} other than through "
                               f"{self.name(net)}, which would keep the old function")
        allowed = set()
        for register in registers:
            if register not in self.flops:
                raise NetlistError(f"{source.where}: no flop for register {register}")
            allowed |= {f"{instance}.D" for instance, _, _ in self.flops[register]}
        loads = list(self.design.loads.get(net, [])) + list(self.design.black_box_pins.get(net, []))
        if not loads:
            raise NetlistError(f"{source.where}: {self.name(net)} drives nothing")
        reach = structure.reached_endpoints(self.design, net, self.ends, self.memo)
        stray = sorted(reach - allowed)
        if stray:
            raise NetlistError(f"{source.where}: {source.text} on {self.name(net)} reaches {len(stray)} endpoints "
                               f"beyond {' '.join(registers)}, e.g. {', '.join(stray[:3])}")
        for instance, _ in loads:
            if instance == "port":
                raise NetlistError(f"{source.where}: {self.name(net)} drives a port, whose pin cannot move")
        self.report(f"{len(loads)} loads of {self.name(net)} move; they reach {len(reach)} endpoints, all D pins of "
                    f"{' '.join(registers)}")
        return net, loads

    def load_toward(self, source, port):
        """The load on the repeater path from a chain net to a port whose own fan-out is that port alone."""
        design = self.design
        net = self.chain_net(source)
        if ("port", port) not in design.loads.get(port, []):
            raise NetlistError(f"{source.where}: no output port {port}")
        polarity = 1
        while True:
            path = []
            for instance, pin in design.loads.get(net, []):
                if instance == "port":
                    if pin == port:
                        raise NetlistError(f"{source.where}: {self.name(net)} drives {port} with no repeater between")
                    continue
                kind = structure.repeater(design, instance)
                output = design.netlist.instances[instance].pins.get(design.cell(instance).outputs[0]) \
                    if kind else None
                if output is None:
                    continue
                sinks = structure.tree_sinks(design, structure.repeater_tree(design, output))
                if any(sink == "port" and sink_pin == port for sink, sink_pin, _ in sinks):
                    path.append((instance, pin, kind, output, sinks))
            if len(path) != 1:
                raise NetlistError(f"{source.where}: {len(path)} loads of {self.name(net)} lead to {port} through "
                                   "repeaters")
            instance, pin, kind, output, sinks = path[0]
            if len(sinks) == 1:
                if polarity != 1:
                    raise NetlistError(f"{source.where}: the path to {port} inverts before {self.name(instance)}")
                self.report(f"{self.name(instance)}.{pin} on {self.name(net)} leads to {port} alone through "
                            "repeaters and moves")
                return net, [(instance, pin)]
            net = output
            polarity *= kind


def read_chains(path):
    if not os.path.exists(path):
        raise NetlistError(f"{path}: no such scan chain list")
    chains = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2:
            raise NetlistError(f"{path}:{number}: unparsed line: {line.strip()}")
        chains.append((words[0], words[1]))
    return chains


def resolve(resolver, patch):
    """The resolved lines, each under a comment with the patch line that it comes from."""
    resolver.check_spares(patch)
    lines = []
    used_outputs = set()

    def spare_output(reference):
        name = resolver.spare(reference.spare)
        cell = resolver.design.cells[resolver.design.netlist.instances[name].master]
        if reference.pin not in cell.outputs:
            raise NetlistError(f"{reference.where}: {name} has no output {reference.pin}")
        used_outputs.add((name, reference.pin))
        return f"{name}.{reference.pin}"

    for label, (pins, where) in patch.cells.items():
        name = resolver.spare(label)
        text = " ".join(f"{pin}={reference.text}" for pin, reference in pins.items())
        print(f"\ncell {label} ({name}): {text}")
        lines.append(f"# {label}: {text}")
        for pin, reference in pins.items():
            if reference.kind == "spare":
                net = spare_output(reference)
            elif reference.kind == "leaf":
                resolver.check_leaf(reference)
                net = reference.text
            elif reference.kind == "chain":
                net = resolver.name(resolver.chain_net(reference))
            else:
                net = resolver.name(resolver.function_net(reference)[0])
            lines.append(f"input {name} {pin} {net}")
        cell = resolver.design.cell(name)
        low = [pin for pin in cell.inputs if pin not in pins]
        if low:
            resolver.report(f"{', '.join(low)} stay on the tie net")

    moved = set()
    for source, target, mode, words, where in patch.moves:
        print(f"\nmove {source.text} to {target.text} {mode} {' '.join(words)}")
        lines.append(f"# {source.text} -> {target.text} {mode} {' '.join(words)}")
        new = spare_output(target)
        if mode == "within":
            net, loads = resolver.loads_within(source, words)
        else:
            net, loads = resolver.load_toward(source, words[0])
        for instance, pin in loads:
            if (instance, pin) in moved:
                raise NetlistError(f"{where}: {resolver.name(instance)}.{pin} moves twice")
            moved.add((instance, pin))
            lines.append(f"move {resolver.name(instance)} {pin} {resolver.name(net)} {new}")

    for label in patch.cells:
        name = resolver.spare(label)
        for pin in resolver.design.cell(name).outputs:
            if (name, pin) not in used_outputs:
                raise NetlistError(f"{patch.cells[label][1]}: the output {pin} of {name} drives nothing")
    return lines
