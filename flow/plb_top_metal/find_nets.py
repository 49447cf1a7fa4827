#!/usr/bin/env python3
import argparse
import os
import re
from collections import defaultdict

from metal_patch import Patch
from netlist import NetlistError
import register_file
import resolve
import simulation
from structure import describe, endpoints, reached_endpoints, support, trace_sinks

# TARGETS
# Each target is a signal of the register file's RTL; the flop named beside it
# (if any) must have exactly this function at its D pin, which checks the model.
TARGETS = [
    ("z_ok", None),
    ("xy_ok", None),
    ("x_ok", None),
    ("y_ok", None),
    ("range_ok", None),
    ("grid[10]", None),
    ("start_request", None),
    ("respond", "u_regs.response_ready"),
    ("respond_write", None),
    ("respond_read", None),
    ("running", None),
    ("busy", None),
    ("idle", None),
    ("idle_z_ok", None),
    ("idle_range_ok", None),
    ("core_reset", None),
    ("presetn", None),
    ("write_commit", None),
    ("start_accept", None),
    ("presetn_keep", None),
    ("mapped", None),
    ("write_refused", None),
    ("pslverr_d", "u_regs.pslverr"),
    ("write_ok_d", "u_regs.write_ok"),
    ("prdata_d[1]", "u_regs.prdata[1]"),
    ("prdata_d[6]", "u_regs.prdata[6]"),
    ("paddr_id", None),
    ("paddr_ctrl", None),
    ("paddr_status", None),
    ("read_value[1]", None),
    ("read_value[6]", None),
    ("start_free", None),
    ("write_start_free", None),
    ("respond_write_start", None),
    ("config_refused_set", None),
    ("respond_read_id", None),
    ("respond_read_status", None),
]
SELF_CHECKS = [(f"prdata_d[{index}]", f"u_regs.prdata[{index}]") for index in range(32)]


def main():
    parser = argparse.ArgumentParser(description="Finds the nets of a netlist that carry given register-file functions, "
                                                 "or resolves a patch written in those functions.")
    simulation.add_arguments(parser)
    parser.add_argument("--targets", nargs="*", help="target names (all when left out)")
    parser.add_argument("--sinks", nargs="*", default=["u_regs.box_z[15]", "u_regs.rlist[15]"],
                        help="registers whose sinks are listed")
    parser.add_argument("--cone", nargs="*", default=["u_regs.pslverr", "u_regs.write_ok"],
                        help="flops whose D cone a sink may feed alone")
    parser.add_argument("--show", type=int, default=0, help="nets listed for each target (0 for all)")
    parser.add_argument("--patch", help="patch by function to resolve (with --resolve)")
    parser.add_argument("--resolve", metavar="FILE", help="the patch with the netlist's names, for the layout")
    parser.add_argument("--chains", help="scan chain list: a line per flop, chain and database name, in order")
    parser.add_argument("--group", nargs="*", default=[], metavar="LABEL=PREFIX",
                        help="spare group of each patch label (regs=spare_g00)")
    arguments = parser.parse_args()

    patch = None
    prefixes = {}
    if bool(arguments.patch) != bool(arguments.resolve):
        simulation.fail("--patch and --resolve go together")
    if arguments.patch:
        if os.path.exists(arguments.resolve):
            os.remove(arguments.resolve)
        patch = Patch(arguments.patch)
        for item in arguments.group:
            label, equals, prefix = item.partition("=")
            if not equals or not re.fullmatch(r"spare_g\d+", prefix):
                simulation.fail(f"unparsed group {item!r}")
            prefixes[label] = prefix
        missing = [label for label in patch.groups if label not in prefixes]
        if missing:
            simulation.fail(f"no spare group given for {', '.join(missing)} (--group LABEL=spare_gNN)")

    names = [name for name, _ in TARGETS]
    wanted = arguments.targets or names
    unknown = [name for name in wanted if name not in names]
    if unknown:
        simulation.fail(f"unknown targets: {', '.join(unknown)}")

    design = simulation.load(arguments.netlist, arguments.liberty, arguments.black_box)
    vectors = register_file.draw_vectors(arguments.seed, arguments.vectors)
    sources, mask = simulation.source_values(design, vectors, arguments.seed)
    values, missing = design.simulate(sources, mask)
    if missing:
        simulation.fail(f"sources without a value: {', '.join(missing[:5])}")
    print(f"netlist: {arguments.netlist}: {len(design.netlist.instances)} instances, "
          f"{len(design.order)} gate nets, {len(design.state_outputs)} state and block nets, "
          f"{len(design.physical)} physical cells")
    print(f"vectors: {arguments.vectors}, seed {arguments.seed}")

    by_value = defaultdict(list)
    for net, value in values.items():
        if not net.startswith("1'b"):
            by_value[value].append(net)
    signals = [register_file.signals(words) for words in vectors]

    # MODEL CHECK
    failures = 0
    for target, register in SELF_CHECKS + [(name, register) for name, register in TARGETS if register]:
        net = simulation.d_net(design, register)
        expected = register_file.pack(signals, lambda s: s[target])
        if values.get(net) != expected:
            differ = bin((values.get(net) or 0) ^ expected).count("1")
            print(f"model check: {register}.D ({net}) differs from {target} in {differ} vectors")
            failures += 1
    print(f"model check: {len(SELF_CHECKS) + sum(1 for _, register in TARGETS if register) - failures} flop D "
          f"functions agree with the model, {failures} differ")
    if failures:
        simulation.fail("the model disagrees with the netlist")

    # PATCH
    if patch:
        chains = resolve.read_chains(arguments.chains) if arguments.chains else None
        resolver = resolve.Resolver(design, values, signals, mask, prefixes, chains)
        lines = resolve.resolve(resolver, patch)
        header = (f"# Generated by flow/plb_top_metal/find_nets.py from {arguments.netlist} "
                  f"and {arguments.patch}")
        with open(arguments.resolve + ".part", "w") as handle:
            handle.write("\n".join([header] + lines) + "\n")
        os.replace(arguments.resolve + ".part", arguments.resolve)
        inputs = sum(1 for line in lines if line.startswith("input "))
        moves = sum(1 for line in lines if line.startswith("move "))
        print(f"\nfind_nets: {arguments.resolve}: {len(patch.cells)} spares, {inputs} spare inputs, {moves} pins moved")
        return

    # TARGETS
    found = 0
    for target in wanted:
        expected = register_file.pack(signals, lambda s: s[target])
        ones = bin(expected).count("1")
        if expected in (0, mask):
            simulation.fail(f"target {target} is constant over the vectors; no net can be told from it")
        matches = [(net, "+") for net in by_value.get(expected, [])]
        matches += [(net, "-") for net in by_value.get(mask ^ expected, [])]
        print(f"\ntarget {target}: {ones} of {arguments.vectors} vectors true, {len(matches)} nets")
        for net, polarity in sorted(matches, key=lambda match: (match[1], len(design.loads.get(match[0], [])) == 0,
                                                                 match[0]))[:arguments.show or None]:
            loads = len(design.loads.get(net, [])) + len(design.black_box_pins.get(net, []))
            print(f"  {polarity} {net}  ({describe(design, net)}, {loads} loads)")
        if arguments.show and len(matches) > arguments.show:
            print(f"  ... {len(matches) - arguments.show} more")
        found += bool(matches)

    # SINKS
    ends = endpoints(design)
    memo = {}
    flops = simulation.flops(design)
    cone = set()
    for register in arguments.cone:
        if register not in flops:
            simulation.fail(f"no flop for register {register}")
        cone |= {f"{instance}.D" for instance, _, _ in flops[register]}
    register_of = {design.netlist.instances[instance].pins[pin]: register
                   for register, outputs in flops.items() for instance, pin, _ in outputs
                   if design.netlist.instances[instance].pins.get(pin)}
    for register in arguments.sinks:
        if register not in flops:
            simulation.fail(f"no flop for register {register}")
        for instance, pin, inverted in flops[register]:
            net = design.netlist.instances[instance].pins[pin]
            sinks = trace_sinks(design, net, -1 if inverted else 1)
            print(f"\nsinks of {register} ({instance}.{pin}, net {net}): {len(sinks)}")
            for sink, sink_pin, master, sign, wire in sorted(sinks):
                words = []
                if sink == "port" or design.cells.get(master) is None or design.cell(sink).state:
                    reach = {f"{sink}.{sink_pin}"}
                else:
                    reach = set()
                    for output in design.cell(sink).outputs:
                        output_net = design.netlist.instances[sink].pins.get(output)
                        if output_net is None:
                            continue
                        reach |= reached_endpoints(design, output_net, ends, memo)
                        words = support(design, output_net, register_of)
                alone = "only the D cone of " + " and ".join(arguments.cone) if reach and reach <= cone else \
                    f"{len(reach)} endpoints"
                print(f"  {'+' if sign > 0 else '-'} {sink}.{sink_pin} ({master}) on {wire}: {alone}")
                if words and reach <= cone:
                    print(f"      output depends on {', '.join(words)}")
    print(f"\nfind_nets: {len(wanted)} targets, {found} with a net, {len(wanted) - found} without")


if __name__ == "__main__":
    try:
        main()
    except NetlistError as error:
        simulation.fail(str(error))
