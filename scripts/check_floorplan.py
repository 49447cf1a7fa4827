#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SIDES = {"N": "west", "FN": "east", "S": "east", "FS": "west"}   # edge of a fakeram's pins
# Where an edge of a block goes under each upright orientation
TURNS = {"N": {}, "FN": {"west": "east", "east": "west"}, "FS": {"north": "south", "south": "north"},
         "S": {"north": "south", "south": "north", "west": "east", "east": "west"}}
EDGES = {"left": "west", "right": "east", "bottom": "south", "top": "north"}

# TARGETS
# Pin edges, chain counts and channel widths of the requirements and the interface notes
PIN_EDGES = {
    "plb_lane": [("*", "north")],
    "plb_top": [("ld_*", "west"), ("lst_*", "east"), ("crd_*", "east"),
                ("apb_* pclk presetn clk rst_n scan_* test_mode", "south")],
}
CHAINS = {"plb_lane": 2, "plb_top": 9}
LANE_CHANNEL_MAX = 12.0


class Failures:
    def __init__(self):
        self.items = []
        self.passed = 0

    def check(self, good, text):
        if good:
            self.passed += 1
            print("pass  " + text)
        else:
            self.items.append(text)
            print("FAIL  " + text)


# SETTINGS
def read_config(path):
    """The flow's `set name value` lines; a value is a word or a braced list."""
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+", text, re.M):
        rest = text[match.end():]
        if rest.startswith("{"):
            depth = 0
            for end, char in enumerate(rest):
                depth += {"{": 1, "}": -1}.get(char, 0)
                if depth == 0:
                    break
            settings[match.group(1)] = rest[1:end]
        else:
            settings[match.group(1)] = rest.split()[0]
    return settings


def tcl_list(text):
    """Top-level words of a Tcl list, each without its own outer braces."""
    words, depth, word = [], 0, ""
    for char in text.strip():
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
        elif char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


# VIEWS
def read_sizes(paths):
    sizes, name = {}, None
    for path in paths:
        for line in open(path):
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                name = fields[1]
            elif len(fields) >= 4 and fields[0] == "SIZE" and name:
                sizes[name] = (float(fields[1]), float(fields[3]))
    return sizes


def pin_edges(path):
    """The edge that each signal pin of a block's LEF touches, unturned."""
    width = height = None
    edges, pin, use, taken = {}, None, "SIGNAL", False
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "SIZE":
            width, height = float(fields[1]), float(fields[3])
        elif fields[0] == "PIN":
            pin, use, taken = fields[1], "SIGNAL", False
        elif fields[0] == "USE" and pin:
            use = fields[1]
        elif fields[0] == "RECT" and pin and not taken and use == "SIGNAL":
            x0, y0, x1, y1 = (float(value) for value in fields[1:5])
            near = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
            edges[pin] = min(near, key=near.get)
            taken = True
        elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
            pin = None
    return edges


def glob(patterns, name):
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) for pattern in patterns.split())


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        head = stripped.split()[0] if stripped else ""
        if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = head
            continue
        if head == "END" and len(stripped.split()) > 1 and stripped.split()[1] == section:
            section = None
            continue
        if head == "UNITS":
            design["scale"] = int(stripped.split()[3])
        elif head == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
            design["die"] = numbers[:4]
        elif head == "ROW" and section is None:
            fields = stripped.split()
            design["rows"].append((int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])))
        if section is None:
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        text, statement = statement.strip(), ""
        if section == "SPECIALNETS":
            design["special_layers"].update(re.findall(r"(?:ROUTED|FIXED|NEW)\s+(M\d+|Pad)\b", text))
            continue
        if not text.startswith("-"):
            continue
        fields = text.split()
        if section == "COMPONENTS":
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            design["components"][unescape(fields[1])] = {
                "master": fields[2],
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
                "orient": place.group(4) if place else None,
            }
        elif section == "PINS":
            layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            use = re.search(r"\+ USE (\w+)", text)
            design["pins"][unescape(fields[1])] = {
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
                "use": use.group(1) if use else "SIGNAL",
            }
        elif section == "NETS":
            pins = [(unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text)]
            design["nets"][unescape(fields[1])] = pins
    return design


def main():
    parser = argparse.ArgumentParser(description="Holds a placed level and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True, help="the chain list that stitching wrote")
    parser.add_argument("--unlegalized", action="store_true", help="a global placement: rows are not yet legal")
    parser.add_argument("--build", help="the folder that holds each hardened block's build (default: the one above the DEF's)")
    args = parser.parse_args()

    failures = Failures()
    config = read_config(os.path.join("flow", args.level, "config.tcl"))
    limits = tomllib.load(open(os.path.join("signoff", args.level + ".limits.toml"), "rb"))
    macros = tcl_list(config["macros"])
    blocks = tcl_list(config.get("blocks", ""))
    build = args.build or os.path.dirname(os.path.dirname(os.path.abspath(args.def_file)))
    block_lefs = {block: os.path.join(build, block, "views", block + ".lef") for block in blocks}
    missing = [path for path in block_lefs.values() if not os.path.exists(path)]
    if missing:
        print("FAIL  no abstract " + " ".join(missing))
        return 1
    sizes = read_sizes([os.path.join(PLATFORM, "lef", name) for name in LEFS]
                       + [os.path.join(PLATFORM, "lef", name + ".lef") for name in macros]
                       + list(block_lefs.values()))
    design = read_def(args.def_file)
    scale = design["scale"]
    die = [value / scale for value in design["die"]]
    margin = float(config["core_margin"])
    core = [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]
    core_width, core_height = core[2] - core[0], core[3] - core[1]

    # OUTLINE AND UTILIZATION
    # The core is the one fixed in the settings. Hardened blocks are neither the
    # level's own area nor part of its core.
    fixed_width, fixed_height = float(config["core_width"]), float(config["core_height"])
    failures.check(abs(core_width - fixed_width) < 1e-3 and abs(core_height - fixed_height) < 1e-3,
                   f"core {core_width:.3f} x {core_height:.3f} um is the fixed {fixed_width:.3f} x {fixed_height:.3f} um")
    aspect = float(config["aspect"])
    failures.check(abs(core_width / core_height - aspect) <= 0.02 * aspect,
                   f"core {core_width:.2f} x {core_height:.2f} um has the aspect {aspect}")
    used, block_area = 0.0, 0.0
    unknown = set()
    for component in design["components"].values():
        if component["master"] not in sizes:
            unknown.add(component["master"])
            continue
        width, height = sizes[component["master"]]
        if component["master"] in blocks:
            block_area += width * height
        elif not component["master"].startswith(("FILLER", "DECAP")):
            used += width * height
    failures.check(not unknown, "every master has a LEF size" + (": missing " + " ".join(sorted(unknown)) if unknown else ""))
    utilization = 100.0 * used / (core_width * core_height - block_area)
    target = float(config["utilization"])
    failures.check(utilization <= target + 0.5,
                   f"utilization {utilization:.1f}% of {core_width * core_height - block_area:.0f} um2"
                   + (" (core less blocks)" if blocks else "") + f" within the target of {target}%")
    cells = [component["master"] for component in design["components"].values()
             if component["master"] not in macros and component["master"] not in blocks
             and not component["master"].startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = 100.0 * sum(master.endswith("_SL") for master in cells) / max(len(cells), 1)
    slvt_max = float(config["slvt_share_max"])
    failures.check(cells and slvt <= slvt_max, f"SLVT cells {slvt:.1f}% of {len(cells)}, at most {slvt_max}%")

    # MACROS AND BLOCKS
    halo = float(config["macro_halo"])
    row_min = float(config["tap_row_min"])
    boxes, lanes = [], []
    for name, component in sorted(design["components"].items()):
        if component["master"] not in macros and component["master"] not in blocks:
            continue
        if component["x"] is None:
            failures.check(False, f"{name} is placed")
            continue
        width, height = sizes[component["master"]]
        x, y = component["x"] / scale, component["y"] / scale
        box = (name, component["orient"], x, y, x + width, y + height)
        (lanes if component["master"] in blocks else boxes).append(box)
        failures.check(component["status"] in ("FIXED", "FIRM"), f"{name} is fixed")
        failures.check(component["orient"] in SIDES, f"{name} stands upright ({component['orient']})")
        failures.check(x >= core[0] - 1e-3 and x + width <= core[2] + 1e-3 and y >= core[1] - 1e-3
                       and y + height <= core[3] + 1e-3, f"{name} lies inside the core")
    everything = boxes + lanes
    overlaps = [(a[0], b[0]) for index, a in enumerate(everything) for b in everything[index + 1:]
                if a[2] < b[4] - 1e-3 and b[2] < a[4] - 1e-3 and a[3] < b[5] - 1e-3 and b[3] < a[5] - 1e-3]
    failures.check(not overlaps, "no macro or block overlaps another" + (": " + " ".join("/".join(pair) for pair in overlaps) if overlaps else ""))
    for name, orient, left, bottom, right, top in boxes:
        side = SIDES.get(orient)
        if side is None:
            continue
        # Room in front of the pin edge, up to the core edge or the next macro or block beside it
        if side == "west":
            front = left - core[0]
            for other in everything:
                if other[0] != name and other[4] <= left + 1e-3 and other[5] > bottom and other[3] < top:
                    front = min(front, left - other[4])
        else:
            front = core[2] - right
            for other in everything:
                if other[0] != name and other[2] >= right - 1e-3 and other[5] > bottom and other[3] < top:
                    front = min(front, other[2] - right)
        failures.check(front >= 2 * halo + row_min - 1e-3,
                       f"{name} faces its pins {side} onto {front:.1f} um of rows (at least {2 * halo + row_min:.1f})")

    # LANE BLOCK
    # Every lane's pin edge faces the horizontal channel, and no channel between lanes is wider than the limit.
    if blocks:
        failures.check(len(lanes) > 1, f"{len(lanes)} hardened blocks placed")
    if len(lanes) > 1:
        middle = (min(box[3] for box in lanes) + max(box[5] for box in lanes)) / 2
        for name, orient, left, bottom, right, top in lanes:
            edges = pin_edges(block_lefs[design["components"][name]["master"]])
            turned = {TURNS.get(orient, {}).get(edge, edge) for edge in edges.values()}
            facing = "north" if (bottom + top) / 2 < middle else "south"
            failures.check(orient in TURNS and turned == {facing},
                           f"{name} ({orient}) has its pins on the {'/'.join(sorted(turned))} edge, toward the channel in the {facing}")
        gaps = []
        for index, a in enumerate(lanes):
            for b in lanes[index + 1:]:
                if a[3] < b[5] - 1e-3 and b[3] < a[5] - 1e-3:
                    gaps.append(("column", max(a[2], b[2]) - min(a[4], b[4])))
                elif a[2] < b[4] - 1e-3 and b[2] < a[4] - 1e-3:
                    gaps.append(("row", max(a[3], b[3]) - min(a[5], b[5])))
        for kind in ("row", "column"):
            widths = [gap for gap_kind, gap in gaps if gap_kind == kind]
            failures.check(widths and 0 < min(widths) and max(widths) <= LANE_CHANNEL_MAX + 1e-3,
                           f"channel between lane {kind}s {max(widths, default=0):.2f} um, at most {LANE_CHANNEL_MAX} um")

    # KEEP-OUTS
    short_rows, rows_in_halo = 0, 0
    for x, y, count, step in design["rows"]:
        left, bottom = x / scale, y / scale
        right, top = left + count * step / scale, bottom + 0.27
        if right - left < row_min - 1e-3:
            short_rows += 1
        for name, orient, mleft, mbottom, mright, mtop in everything:
            if left < mright + halo - 1e-3 and right > mleft - halo + 1e-3 and bottom < mtop + halo - 1e-3 and top > mbottom - halo + 1e-3:
                rows_in_halo += 1
    failures.check(short_rows == 0, f"no row is shorter than {row_min} um ({short_rows} found)")
    failures.check(rows_in_halo == 0, f"no row enters a macro or block halo of {halo} um ({rows_in_halo} found)")
    if not args.unlegalized:
        inside = []
        for name, component in design["components"].items():
            if component["master"] in macros or component["master"] in blocks or component["x"] is None \
                    or component["master"] not in sizes:
                continue
            width, height = sizes[component["master"]]
            x, y = component["x"] / scale, component["y"] / scale
            for mname, orient, mleft, mbottom, mright, mtop in everything:
                if x < mright + halo - 1e-3 and x + width > mleft - halo + 1e-3 and y < mtop + halo - 1e-3 and y + height > mbottom - halo + 1e-3:
                    inside.append(name)
        failures.check(not inside, f"no cell stands in a macro or block halo ({len(inside)} found)")

    # PINS
    regions = [tcl_list(region) for region in tcl_list(config["pin_regions"])]
    max_layer = config["max_layer"]
    supply_layer = config["supply_pin_layer"]
    wrong_side, wrong_region, too_high, unplaced, off_target = [], [], [], [], []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            unplaced.append(name)
            continue
        x, y = pin["x"] / scale, pin["y"] / scale
        if LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index(max_layer):
            too_high.append(name)
        matched = [region for region in regions
                   if any(re.fullmatch(pattern.replace("[", r"\[").replace("]", r"\]").replace("*", ".*"), name)
                          for pattern in tcl_list(region[0]))]
        if not matched:
            wrong_region.append(name)
            continue
        edge, start, end = matched[0][1], float(matched[0][2]), float(matched[0][3])
        on_edge = {"top": abs(y - die[3]) < 0.1, "bottom": abs(y - die[1]) < 0.1,
                   "left": abs(x - die[0]) < 0.1, "right": abs(x - die[2]) < 0.1}
        along, length = (x, die[2]) if edge in ("top", "bottom") else (y, die[3])
        if not on_edge[edge]:
            wrong_side.append(name)
        elif not start * length - 0.1 <= along <= end * length + 0.1:
            wrong_region.append(name)
        wanted = [side for patterns, side in PIN_EDGES.get(args.level, []) if glob(patterns, name)]
        if not wanted or not any(on_edge[key] and EDGES[key] == wanted[0] for key in on_edge):
            off_target.append(name)
    failures.check(not unplaced, f"every pin is placed ({len(unplaced)} not)")
    failures.check(args.level in PIN_EDGES and not off_target,
                   "every signal pin is on the edge that the targets give it" + (": " + " ".join(off_target[:8]) if off_target else ""))
    failures.check(not wrong_side, "every signal pin is on the edge of its settings" + (": " + " ".join(wrong_side[:8]) if wrong_side else ""))
    failures.check(not wrong_region, "every signal pin is in its stretch of the edge" + (": " + " ".join(wrong_region[:8]) if wrong_region else ""))
    failures.check(not too_high, f"no signal pin above {max_layer}")
    supply_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    failures.check(len(supply_pins) >= 2 and all(pin["layer"] == supply_layer for pin in supply_pins.values()),
                   f"supply pins on {supply_layer}")

    # ROUTING LAYERS
    routing = limits.get("routing", {})
    failures.check(max_layer == routing.get("top_layer"), f"the flow routes up to {max_layer}, the limit is {routing.get('top_layer')}")
    failures.check(supply_layer == routing.get("top_supply_layer"),
                   f"supply pins on {supply_layer}, the limit is {routing.get('top_supply_layer')}")
    highest = max(design["special_layers"], key=LAYER_ORDER.index, default=None)
    failures.check(highest is not None and LAYER_ORDER.index(highest) <= LAYER_ORDER.index(routing.get("top_supply_layer", "M1")),
                   f"the power grid reaches {highest}, no higher than {routing.get('top_supply_layer')}")

    # SCAN CHAINS
    chains = [tcl_list(chain) for chain in tcl_list(config["scan_chains"])]
    avoid = config.get("scan_avoid_tail", "").replace(".", r"\.").replace("*", ".*")
    # Block chains that a chain passes first, each as instance, input and output
    segments_of = [[tuple(tcl_list(segment)) for segment in tcl_list(chain[3])] if len(chain) == 4 else []
                   for chain in chains]
    block_inputs = {segment[:2] for segments in segments_of for segment in segments}
    loads = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            loads[(inst, pin)] = net
    def follow(net, seen):
        """The flops, block pins and ports that a net reaches through buffers and inverters, which repair puts in."""
        reached = []
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                reached.append(("port", pin))
                continue
            master = design["components"].get(inst, {}).get("master", "")
            if pin == "SI" and master.startswith("SDFH"):
                reached.append(("flop", inst))
            elif (inst, pin) in block_inputs:
                reached.append(("block", (inst, pin)))
            elif pin == "A" and master.startswith(("BUF", "HB", "INV")) and inst not in seen:
                seen.add(inst)
                output = loads.get((inst, "Y"))
                if output:
                    reached.extend(follow(output, seen))
        return reached

    listed = {}
    for line in open(args.chains):
        index, name = line.split(None, 1)
        listed.setdefault(int(index), []).append(unescape(name.strip()))
    scan_flops = {name for name, component in design["components"].items() if component["master"].startswith("SDFH")}
    # Spare flops (spare_*) have their clock tied low and join no chain, until
    # a fix in metal wires one in and its stitching list names it.
    stitched = {name for names in listed.values() for name in names}
    flops = {name for name in scan_flops if not name.startswith("spare_") or name in stitched}
    print(f"note  {len(scan_flops) - len(flops)} spare flops left out of the chains")
    failures.check(len(chains) == CHAINS.get(args.level), f"{len(chains)} chains set, {CHAINS.get(args.level)} in the targets")
    failures.check(len(listed) == len(chains), f"{len(listed)} chains stitched, {len(chains)} set")
    covered = set()
    for index, chain in enumerate(chains):
        if len(chain) not in (3, 4):
            failures.check(False, f"chain {index}: {len(chain)} fields in its setting")
            continue
        scan_in, scan_out, segments = chain[0], chain[1], segments_of[index]
        start = loads.get(("PIN", scan_in))
        if start is None:
            failures.check(False, f"chain {index}: no net on {scan_in}")
            continue
        walked, passed, net, ends = [], [], start, None
        while True:
            reached = follow(net, set())
            flops_reached = [name for kind, name in reached if kind == "flop" and name not in walked]
            block_pins = [pin for kind, pin in reached if kind == "block"]
            if len(flops_reached) + len(block_pins) > 1:
                ends = "a fork"
                break
            if block_pins:
                instance, pin = block_pins[0]
                segment = segments[len(passed)] if len(passed) < len(segments) else None
                if walked or segment is None or (instance, pin) != segment[:2]:
                    ends = f"{instance}/{pin}"
                    break
                passed.append(segment)
                net = loads.get((instance, segment[2]))
                if net is None:
                    ends = f"an open {instance}/{segment[2]}"
                    break
                continue
            if flops_reached:
                walked.append(flops_reached[0])
                net = loads.get((flops_reached[0], "QN"))
                if net is None:
                    ends = "an open QN"
                    break
                continue
            ports = [name for kind, name in reached if kind == "port"]
            ends = scan_out if scan_out in ports else (ports[0] if ports else "nothing")
            break
        through = "".join(f"{instance} ({input_pin} to {output_pin}) and " for instance, input_pin, output_pin in passed)
        failures.check(ends == scan_out and passed == segments,
                       f"chain {index} runs from {scan_in} through {through}{len(walked)} flops to {ends}"
                       + (f" ({len(segments) - len(passed)} block chains missed)" if passed != segments else ""))
        failures.check(walked == listed.get(index, []), f"chain {index} is the stitched order")
        failures.check(not (walked and avoid and re.fullmatch(avoid, walked[-1])),
                       f"chain {index} does not end on a synchronizer's first stage")
        covered.update(walked)
    failures.check(covered == flops, f"every scan flop is on a chain ({len(covered)} of {len(flops)})")

    print(f"{failures.passed} passed, {len(failures.items)} failed")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
