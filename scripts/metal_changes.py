#!/usr/bin/env python3
"""Compares the metal revision's DEF with the routed ECO's: cells, spares used and moved nets."""
import argparse
import re
import sys


def sections(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not body:
        sys.exit(f"metal changes: no COMPONENTS in {path}")
    for entry in body.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        components[words[1]] = (words[2], place.groups() if place else None)
    nets = {}
    body = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not body:
        sys.exit(f"metal changes: no NETS in {path}")
    for entry in re.split(r";\s*\n", body.group(1)):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        head, _, route = entry.partition("+ ROUTED")
        pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0]))
        nets[name] = (pins, "CLOCK" in re.findall(r"\+ USE (\S+)", head), " ".join(route.split()))
    return units, components, nets


def wire_length(route, units):
    total = 0.0
    for segment in re.split(r"\bNEW\b", route):
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            total += abs(x1 - x0) + abs(y1 - y0)
    return total / units


parser = argparse.ArgumentParser()
parser.add_argument("--eco", required=True, help="routed ECO DEF")
parser.add_argument("--metal", required=True, help="metal revision DEF")
parser.add_argument("--moved", required=True, help="list of nets whose wires differ")
parser.add_argument("--spares", required=True, help="list of the spares used")
args = parser.parse_args()

units, eco_cells, eco_nets = sections(args.eco)
_, metal_cells, metal_nets = sections(args.metal)

added = sorted(set(metal_cells) - set(eco_cells))
removed = sorted(set(eco_cells) - set(metal_cells))
resized = sorted(n for n in set(eco_cells) & set(metal_cells) if eco_cells[n][0] != metal_cells[n][0])
moved = sorted(n for n in set(eco_cells) & set(metal_cells) if eco_cells[n][1] != metal_cells[n][1])
print(f"metal changes: {len(added)} cells added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved")
for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
    for name in names[:20]:
        print(f"  {kind} {name}")

rerouted = sorted(n for n in metal_nets if n not in eco_nets or metal_nets[n][2] != eco_nets[n][2])
clock_nets = [n for n in rerouted if metal_nets[n][1]]
with open(args.moved, "w") as out:
    out.write("".join(name + "\n" for name in rerouted))
print(f"metal changes: {len(rerouted)} nets with new wires, {len(clock_nets)} of them clock nets")
for name in clock_nets:
    print(f"  clock net {name}")

# A spare is used when one of its pins is on a net other than its group's tie
# net, or an output pin is on any net.
used = {}
for name, (pins, _, route) in metal_nets.items():
    for inst, pin in pins:
        if inst.startswith("spare_") and not re.fullmatch(r"spare_g\d+_low", name):
            used.setdefault(inst, []).append((pin, name, wire_length(route, units)))
with open(args.spares, "w") as out:
    out.write("# spare, master, pin, net, routed length of the net (um)\n")
    for inst in sorted(used):
        for pin, net, length in sorted(used[inst]):
            out.write(f"{inst} {metal_cells[inst][0]} {pin} {net} {length:.1f}\n")
groups = sorted({re.match(r"(spare_g\d+)_", inst).group(1) for inst in used})
print(f"metal changes: {len(used)} spares used in {len(groups)} groups ({', '.join(groups)})")

sys.exit(1 if added or removed or resized or moved else 0)
