#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

from check_floorplan import LEFS, PLATFORM, read_config, read_sizes

REACH_UM = 50.0                   # register centre to group centre, Manhattan (design plan, section Spare cells)
SPARE = re.compile(r"^spare_g(\d+)_([a-z0-9]+)_(\d+)$")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")

# The group's make-up is the flow's own list, read by Tcl.
KINDS_TCL = """
source [lindex $argv 0]
foreach {kind master count} $spare_kinds {
  puts "$kind $master $count"
}
"""


def spare_kinds(script=os.path.join("flow", "spares.tcl")):
    """Each kind of spare cell in a group: kind to (master, count)."""
    run = subprocess.run(["tclsh", "/dev/stdin", script], input=KINDS_TCL, capture_output=True, text=True)
    if run.returncode != 0:
        raise SystemExit(f"{script}: {run.stderr.strip()}")
    kinds = {}
    for line in run.stdout.splitlines():
        words = line.split()
        if len(words) != 3 or not words[2].isdigit():
            raise SystemExit(f"{script}: unparsed spare kind: {line}")
        kinds[words[0]] = (words[1], int(words[2]))
    if not kinds:
        raise SystemExit(f"{script}: no spare kind")
    return kinds


def pin_directions(paths):
    """Signal pins of each cell in the LEFs: master to {pin: direction}."""
    directions, name, pin = {}, None, None
    for path in paths:
        for line in open(path):
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                name = fields[1]
                directions[name] = {}
            elif len(fields) >= 2 and fields[0] == "PIN" and name:
                pin = fields[1]
            elif len(fields) >= 2 and fields[0] == "DIRECTION" and pin:
                directions[name][pin] = fields[1]
            elif len(fields) >= 2 and fields[0] == "USE" and pin and fields[1] in ("POWER", "GROUND"):
                directions[name].pop(pin, None)
            elif len(fields) >= 2 and fields[0] == "END" and fields[1] == pin:
                pin = None
    return directions


def read_def(path):
    """Components and the pins of each net. Routing is skipped, so routed DEFs read quickly."""
    scale, components, nets = None, {}, {}
    section, net, state = None, None, None
    for line in open(path):
        stripped = line.strip()
        head = stripped.split(None, 1)[0] if stripped else ""
        if head == "UNITS":
            scale = int(stripped.split()[3])
        elif head in ("COMPONENTS", "NETS", "SPECIALNETS"):
            section = head
        elif head == "END" and stripped.split()[1:2] == [section]:
            section = None
        elif section == "COMPONENTS" and head == "-":
            fields = stripped.split()
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", stripped)
            components[fields[1].replace("\\", "")] = {
                "master": fields[2],
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
                "orient": place.group(4) if place else None,
            }
        elif section == "NETS":
            text = stripped
            if head == "-":
                net = stripped.split()[1].replace("\\", "")
                nets[net] = []
                text = stripped.split(None, 2)[2] if len(stripped.split()) > 2 else ""
                state = "pins"
            if state == "pins":
                cut = min([index for index in (text.find("+"), text.find(";")) if index >= 0], default=len(text))
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text[:cut]):
                    nets[net].append((inst.replace("\\", ""), pin))
                if cut < len(text):
                    state = "rest"
            if state and stripped.endswith(";"):
                state = None
    if scale is None:
        raise SystemExit(f"{path}: no UNITS line")
    return scale, components, nets


def main():
    parser = argparse.ArgumentParser(description="Holds a placed level's spare cell groups to the design plan's rules.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--groups", type=int, help="fewest groups (default: spare_groups of the level's settings)")
    parser.add_argument("--placed", help="an earlier DEF of the level, whose spares must stand unchanged")
    args = parser.parse_args()

    if args.groups is None:
        config = os.path.join("flow", args.level, "config.tcl")
        if not os.path.exists(config) or "spare_groups" not in read_config(config):
            print(f"spares {args.level}: FAIL, no spare_groups in {config}")
            return 1
        args.groups = int(read_config(config)["spare_groups"])
    kinds = spare_kinds()
    cell_lefs = [os.path.join(PLATFORM, "lef", name) for name in LEFS]
    sizes = read_sizes(cell_lefs)
    directions = pin_directions(cell_lefs[1:])
    scale, components, nets = read_def(args.def_file)
    misses = []

    def miss(text):
        misses.append(text)
        print("miss: " + text)

    def centre(component):
        width, height = sizes[component["master"]]
        return component["x"] / scale + width / 2, component["y"] / scale + height / 2

    # GROUPS
    # The DEF has no FIRM: the database's FIRM is written as FIXED.
    groups = {}
    for name, component in sorted(components.items()):
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match or match.group(2) not in kinds:
            miss(f"spare {name} is of no kind of the group")
            continue
        groups.setdefault(int(match.group(1)), {})[name] = component
        if component["status"] != "FIXED" or component["x"] is None:
            miss(f"spare {name} is {component['status']}, not fixed")
    if len(groups) < args.groups:
        miss(f"{len(groups)} spare groups, at least {args.groups} wanted")

    # TIES AND OPEN OUTPUTS
    net_of = {}
    for net, pins in nets.items():
        for pin in pins:
            net_of[pin] = net
    centres = {}
    for group, members in sorted(groups.items()):
        tag = f"spare_g{group:02d}"
        for kind, (master, count) in kinds.items():
            for index in range(count):
                name = f"{tag}_{kind}_{index}"
                if name not in members:
                    miss(f"group {tag} has no {name}")
                elif members[name]["master"] != master:
                    miss(f"{name} is {members[name]['master']}, not {master}")
        ties = [name for name in members if SPARE.match(name).group(2) == "tielo"]
        tie_pin = (ties[0], "L") if ties else None
        low = net_of.get(tie_pin)
        if low is None:
            miss(f"group {tag} has no tie net")
        expected = set()
        for name, component in members.items():
            for pin, direction in directions.get(component["master"], {}).items():
                if direction == "INPUT":
                    expected.add((name, pin))
                    if net_of.get((name, pin)) != low:
                        miss(f"{name}/{pin} is on {net_of.get((name, pin), 'no net')}, not on the group's tie net")
                elif (name, pin) != tie_pin and (name, pin) in net_of:
                    miss(f"{name}/{pin} drives {net_of[(name, pin)]}, not left open")
        if low is not None:
            others = [f"{inst}/{pin}" for inst, pin in nets[low] if (inst, pin) not in expected and inst not in ties]
            if others:
                miss(f"the tie net {low} of group {tag} also reaches {' '.join(others[:4])}")
        placed = [centre(component) for component in members.values() if component["x"] is not None]
        if placed:
            centres[tag] = (sum(x for x, _ in placed) / len(placed), sum(y for _, y in placed) / len(placed))

    # REACH
    # Every register of the level, spares, clock gates, macros and hardened blocks aside.
    registers = 0
    farthest = 0.0
    for name, component in sorted(components.items()):
        if not REGISTER.match(component["master"]) or name.startswith("spare_") or component["x"] is None:
            continue
        registers += 1
        x, y = centre(component)
        distance, nearest = min(((abs(x - cx) + abs(y - cy), tag) for tag, (cx, cy) in centres.items()),
                                default=(float("inf"), "none"))
        farthest = max(farthest, distance)
        if distance > REACH_UM:
            miss(f"register {name} at ({x:.1f}, {y:.1f}) is {distance:.1f} um from the nearest group centre "
                 f"({nearest}), over {REACH_UM:.0f} um")

    if not registers:
        miss(f"no placed register in {args.def_file}")

    # PLACES SINCE AN EARLIER STAGE
    compared = ""
    if args.placed:
        _, earlier, _ = read_def(args.placed)
        spares = [name for name in components if name.startswith("spare_")]
        before = [name for name in earlier if name.startswith("spare_")]
        for name in sorted(set(before) | set(spares)):
            if name not in components or name not in earlier:
                miss(f"spare {name} is only in {args.def_file if name in components else args.placed}")
                continue
            was, now = earlier[name], components[name]
            if (was["master"], was["x"], was["y"], was["orient"]) != (now["master"], now["x"], now["y"], now["orient"]):
                miss(f"spare {name} was {was['master']} at ({was['x']}, {was['y']}) {was['orient']} in {args.placed}, "
                     f"now {now['master']} at ({now['x']}, {now['y']}) {now['orient']}")
        compared = f", places compared with {os.path.basename(args.placed)}"

    cells = sum(count for _, count in kinds.values())
    print(f"spares {args.level}: {'FAIL' if misses else 'PASS'}, {len(groups)} groups of {cells} cells, "
          f"{registers} registers at most {farthest:.1f} um from a group centre (limit {REACH_UM:.0f}), "
          f"{len(misses)} {'miss' if len(misses) == 1 else 'misses'}{compared}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
