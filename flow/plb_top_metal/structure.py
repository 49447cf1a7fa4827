import re
from collections import defaultdict

import simulation


def describe(design, net):
    driver = design.driver[net]
    if driver[0] == "port":
        return "port"
    if driver[0] == "black box":
        return f"black box {driver[1][0]}.{driver[1][1]}"
    instance = design.netlist.instances[driver[0]]
    return f"{instance.master}.{driver[1]} of {driver[0]}"


def endpoints(design):
    """Endpoint names by net."""
    ends = defaultdict(list)
    for point, net in simulation.endpoints(design).items():
        ends[net].append(point)
    return ends


def gate_loads(design, net):
    """Gate output nets that a net feeds directly."""
    result = []
    for instance, pin in design.loads.get(net, []):
        if instance == "port" or design.cell(instance).state:
            continue
        for output in design.cell(instance).outputs:
            wire = design.netlist.instances[instance].pins.get(output)
            if wire is not None:
                result.append(wire)
    return result


def reached_endpoints(design, net, ends, memo):
    """Endpoints in the fan-out of a net."""
    stack = [(net, False)]
    while stack:
        top, expanded = stack.pop()
        if top in memo:
            continue
        loads = gate_loads(design, top)
        if expanded:
            memo[top] = set(ends.get(top, [])).union(*[memo[wire] for wire in loads])
            continue
        stack.append((top, True))
        stack.extend((wire, False) for wire in loads if wire not in memo)
    return memo[net]


def repeater(design, instance):
    """+1 for a buffer, -1 for an inverter, 0 for any other cell."""
    cell = design.cell(instance)
    if cell.state or len(cell.outputs) != 1:
        return 0
    gate = design.gates.get((cell.name, cell.outputs[0]))
    if gate is None:
        return 0
    if gate.tree[0] == "var":
        return 1
    if gate.tree[0] == "not" and gate.tree[1][0] == "var":
        return -1
    return 0


def trace_sinks(design, net, polarity):
    """Load pins behind buffers and inverters: (instance, pin, master, polarity, net)."""
    sinks = []
    stack = [(net, polarity)]
    seen = set()
    while stack:
        wire, sign = stack.pop()
        if wire in seen:
            continue
        seen.add(wire)
        for instance, pin in design.loads.get(wire, []):
            if instance == "port":
                sinks.append(("port", pin, "-", sign, wire))
                continue
            kind = repeater(design, instance)
            output = design.netlist.instances[instance].pins.get(design.cell(instance).outputs[0]) if kind else None
            if output is not None:
                stack.append((output, sign * kind))
            else:
                sinks.append((instance, pin, design.netlist.instances[instance].master, sign, wire))
        for instance, pin in design.black_box_pins.get(wire, []):
            sinks.append((instance, pin, design.netlist.instances[instance].master, sign, wire))
    return sinks


def support(design, net, register_of):
    """Register and port words in the fan-in of a net."""
    words = set()
    for wire in design.fan_in([net]):
        if design.is_gate(wire):
            continue
        name = register_of.get(wire, wire)
        words.add(re.sub(r"\[\d+\]$", "", name))
    return sorted(words)



def repeater_tree(design, net):
    """Nets reached from a net through buffers and inverters: {net: (polarity, depth)}, nearest first."""
    tree = {net: (1, 0)}
    queue = [net]
    while queue:
        wire = queue.pop(0)
        sign, depth = tree[wire]
        for instance, _ in design.loads.get(wire, []):
            kind = 0 if instance == "port" else repeater(design, instance)
            if not kind:
                continue
            output = design.netlist.instances[instance].pins.get(design.cell(instance).outputs[0])
            if output is not None and output not in tree:
                tree[output] = (sign * kind, depth + 1)
                queue.append(output)
    return tree


def tree_sinks(design, tree):
    """Load pins of a repeater tree other than its own repeaters: (instance or 'port', pin, net)."""
    sinks = []
    for wire in tree:
        for instance, pin in design.loads.get(wire, []):
            if instance == "port" or not repeater(design, instance):
                sinks.append((instance, pin, wire))
            elif design.netlist.instances[instance].pins.get(design.cell(instance).outputs[0]) is None:
                sinks.append((instance, pin, wire))
        sinks.extend((instance, pin, wire) for instance, pin in design.black_box_pins.get(wire, []))
    return sinks


def clock_source(design, net):
    """The input port behind a net through buffers alone, or None (a gate, a clock gate or a tie)."""
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = design.driver.get(net)
        if driver is None or driver[0] == "black box":
            return None
        if driver[0] == "port":
            return driver[1]
        if repeater(design, driver[0]) != 1:
            return None
        net = design.gate_inputs(net)[1][0]
    return None
