import os
import sys

from netlist import Design, NetlistError, read_liberty, read_verilog, stream
import register_file

KIT_LIBERTY = [f"/opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{flavour}_TT_*.lib*"
               for flavour in ("LVT", "RVT", "SLVT")]
BLACK_BOXES = ["plb_lane", "fakeram*", "fakeregfile*"]


def add_arguments(parser):
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist of kit cells")
    parser.add_argument("--liberty", nargs="+", default=KIT_LIBERTY, help="Liberty files or patterns")
    parser.add_argument("--black-box", nargs="*", default=BLACK_BOXES,
                        help="masters whose pins are free sources (blocks and macros)")
    parser.add_argument("--vectors", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)


def load(path, liberty, black_boxes):
    if not os.path.exists(path):
        raise NetlistError(f"{path}: no such netlist")
    netlist = read_verilog(path)
    masters = {instance.master for instance in netlist.instances.values()}
    cells = read_liberty(liberty, masters)
    design = Design(netlist, cells, black_boxes)
    if design.undriven:
        examples = [f"{net} (input {source or 'open'})" for net, sources in list(design.undriven.items())[:5]
                    for source in sources[:1]]
        raise NetlistError(f"{len(design.undriven)} gates have an undriven or open input: {', '.join(examples)}")
    return design


def flops(design):
    """Register name to (instance, output pin, inverted) of every flop; clones share a name."""
    found = {}
    for name in design.netlist.order:
        instance = design.netlist.instances[name]
        cell = design.cells.get(instance.master)
        if cell is None or not cell.state:
            continue
        for pin, inverted in (("QN", True), ("Q", False)):
            if pin in cell.outputs:
                found.setdefault(name.split("$")[0], []).append((name, pin, inverted))
                break
    return found


def source_values(design, vectors, seed, revision="eco", aliases=None, optional=()):
    """Bit vectors of every source: model words where the model names them, repeatable noise elsewhere."""
    aliases = aliases or {}
    mask = (1 << len(vectors)) - 1
    widths = {**register_file.PORTS, **register_file.REGISTERS}
    if revision == "metal":
        widths.update(register_file.METAL_REGISTERS)
    packed = register_file.pack_words(vectors, widths)

    def model_bit(name):
        name = aliases.get(name, name)
        if widths.get(name) == 1:
            return name, packed[(name, 0)]
        base, _, index = name.rpartition("[")
        if base in widths and index[:-1].isdigit():
            return base, packed[(base, int(index[:-1]))]
        return None, None

    register_of = {}
    for register, outputs in flops(design).items():
        for instance, pin, inverted in outputs:
            net = design.netlist.instances[instance].pins.get(pin)
            if net is not None:
                register_of[net] = (register, inverted)
    used = set()
    values = {}
    for net, driver in design.driver.items():
        if design.is_gate(net):
            continue
        word, value = None, None
        if driver[0] == "port":
            key = net
            word, value = model_bit(net)
        elif net in register_of:
            key, inverted = register_of[net]
            word, value = model_bit(key)
            if value is not None and inverted:
                value = mask ^ value
        elif driver[0] == "black box":
            key = f"{driver[1][0]}.{driver[1][1]}:{net}"
        else:
            key = f"{driver[0]}.{driver[1]}"
        if value is None:
            value = stream(seed, key, len(vectors))
        used.add(word)
        values[net] = value
    missing = sorted(set(widths) - used - set(optional))
    if missing:
        raise NetlistError(f"model words missing from the netlist: {', '.join(missing)}")
    return values, mask


def endpoints(design):
    """Input pins that end combinational paths (flops, clock gates, black boxes, output ports) and their nets."""
    points = {}
    for net, loads in design.loads.items():
        for instance, pin in loads:
            if instance == "port":
                points[f"port {pin}"] = net
            elif design.cell(instance).state:
                points[f"{instance}.{pin}"] = net
    for net, pins in design.black_box_pins.items():
        if design.driver.get(net, (None,))[0] != "black box":
            for instance, pin in pins:
                points[f"{instance}.{pin}"] = net
    return points


def d_net(design, register, pin="D"):
    outputs = flops(design).get(register)
    if not outputs:
        raise NetlistError(f"no flop for register {register}")
    instance = design.netlist.instances[outputs[0][0]]
    net = instance.pins.get(pin)
    if net is None:
        raise NetlistError(f"{outputs[0][0]}: pin {pin} open")
    return net


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)
