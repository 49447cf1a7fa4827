#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

# The chain settings are Tcl lists, so Tcl itself reads them.
CHAINS_TCL = """
source [lindex $argv 0]
foreach chain $scan_chains {
  puts "chain [lindex $chain 0]"
  foreach segment [lindex $chain 3] {
    puts "segment [join $segment]"
  }
}
"""


def chain_settings(level):
    """Each chain's scan input and the block chains (instance, input, output) that it passes first."""
    config = os.path.join("flow", level, "config.tcl")
    run = subprocess.run(["tclsh", "/dev/stdin", config], input=CHAINS_TCL, capture_output=True, text=True)
    if run.returncode != 0:
        raise SystemExit(f"{config}: {run.stderr.strip()}")
    chains = []
    for line in run.stdout.splitlines():
        words = line.split()
        if words[0] == "chain" and len(words) == 2:
            chains.append((words[1], []))
        elif words[0] == "segment" and len(words) == 4 and chains:
            chains[-1][1].append(tuple(words[1:]))
        else:
            raise SystemExit(f"{config}: unparsed chain setting: {line}")
    return chains


def stitched(build, level, path=None):
    """Flops of each chain, as stitching listed them. Spare flops (spare_*) are in no chain and no list."""
    counts = {}
    path = path or os.path.join(build, level, "scan_chains.txt")
    for line in open(path):
        fields = line.split(None, 1)
        if len(fields) != 2 or not fields[0].isdigit():
            raise SystemExit(f"{path}: unparsed line: {line.rstrip()}")
        counts[int(fields[0])] = counts.get(int(fields[0]), 0) + 1
    return counts


def master_of(netlist, instance):
    match = re.search(r"^\s*(\w+)\s+\\?" + re.escape(instance) + r"\s*\(", open(netlist).read(), re.M)
    if not match:
        raise SystemExit(f"{netlist}: no instance {instance}")
    return match.group(1)


def lengths(build, level, netlist, chains=None):
    """Length of each chain of a level, counting the block chains that it passes first."""
    own = stitched(build, level, chains)
    result = []
    for index, (scan_in, segments) in enumerate(chain_settings(level)):
        length = own.get(index, 0)
        for instance, input_pin, _ in segments:
            block = master_of(netlist, instance)
            inputs = [block_in for block_in, _ in chain_settings(block)]
            if input_pin not in inputs:
                raise SystemExit(f"{block} has no chain from {input_pin}")
            # A block's own chains pass no further block, so its netlist is not read.
            length += lengths(build, block, None)[inputs.index(input_pin)]
        result.append(length)
    return result


def main():
    parser = argparse.ArgumentParser(description="Writes the expected length of each scan chain as simulator plusargs.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, help="the stitched netlist, to name the blocks that chains pass")
    parser.add_argument("--build", default="build")
    parser.add_argument("--chains", help="the level's own chain list (default: BUILD/LEVEL/scan_chains.txt)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    found = lengths(args.build, args.level, args.netlist, args.chains)
    if not found or min(found) < 1:
        print(f"scan: a chain of {args.level} has no flop: {found}")
        return 1
    with open(args.out, "w") as out:
        for index, length in enumerate(found):
            out.write(f"+length{index}={length}\n")
    print(f"scan: {args.level} chains of " + ", ".join(str(length) for length in found) + " flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
