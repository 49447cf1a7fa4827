#!/usr/bin/env python3
import argparse
import sys

from check_floorplan import read_def

# The fill stage puts back every filler that no new cell covers and fills the
# other gaps anew, so physical-only cells stay out of the count.
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def cells(path):
    components = read_def(path)["components"]
    return {name: component for name, component in components.items()
            if not component["master"].startswith(PHYSICAL)}


def split_spares(design):
    """The spare cells (spare_*) apart from the rest."""
    spares = {name: component for name, component in design.items() if name.startswith("spare_")}
    return {name: component for name, component in design.items() if name not in spares}, spares


def place(component):
    return component["status"], component["x"], component["y"], component["orient"]


def main():
    parser = argparse.ArgumentParser(description="Counts the cells that an ECO adds, removes, resizes or moves against the base layout.")
    parser.add_argument("--base", required=True, help="the base revision's routed DEF")
    parser.add_argument("--eco", required=True, help="the ECO revision's final DEF")
    parser.add_argument("--limit", type=int, required=True, help="most cells added, moved or resized")
    parser.add_argument("--list", help="file for every changed cell, a line each")
    args = parser.parse_args()

    base = cells(args.base)
    eco = cells(args.eco)
    if not base or not eco:
        print(f"eco changes: no cell in {args.base if not base else args.eco}")
        print("ECO CHANGES FAIL")
        return 1

    # SPARES
    # The ECO neither uses nor moves a spare cell, so the spares stay out of
    # the counts, and every one must stand as in the base.
    base, base_spares = split_spares(base)
    eco, eco_spares = split_spares(eco)
    disturbed = sorted(name for name in set(base_spares) | set(eco_spares)
                       if name not in base_spares or name not in eco_spares
                       or (base_spares[name]["master"], *place(base_spares[name]))
                       != (eco_spares[name]["master"], *place(eco_spares[name])))

    # CHANGES
    # A cell is matched by its name. One that is both resized and moved counts once.
    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    resized, moved = [], []
    for name in sorted(set(base) & set(eco)):
        if base[name]["master"] != eco[name]["master"]:
            resized.append(name)
        elif place(base[name]) != place(eco[name]):
            moved.append(name)
    unplaced = [name for name in added if eco[name]["status"] == "UNPLACED"]

    if args.list:
        with open(args.list, "w") as out:
            for kind, names, design in (("added", added, eco), ("removed", removed, base)):
                for name in names:
                    out.write(f"{kind} {name} {design[name]['master']}\n")
            for kind, names in (("resized", resized), ("moved", moved)):
                for name in names:
                    before, after = base[name], eco[name]
                    out.write(f"{kind} {name} {before['master']} {before['x']} {before['y']} {before['orient']}"
                              f" to {after['master']} {after['x']} {after['y']} {after['orient']}\n")

    # LIMIT
    # Removed cells leave a gap that fillers close, and no other cell moves for
    # them, so they are counted but not held to the limit.
    held = len(added) + len(moved) + len(resized)
    print(f"eco changes: {len(base)} cells in the base layout, {len(eco)} in the ECO layout, fillers, decaps, taps and spares left out")
    print(f"eco changes: {len(added)} added, {len(moved)} moved, {len(resized)} resized, {len(removed)} removed")
    print(f"eco changes: added, moved and resized {held}, at most {args.limit}")
    if unplaced:
        print(f"eco changes: {len(unplaced)} added cells are not placed: {' '.join(unplaced[:8])}")
    print(f"eco changes: {len(base_spares)} spare cells in the base, {len(disturbed)} of them changed"
          + (": " + " ".join(disturbed[:8]) if disturbed else ""))
    good = held <= args.limit and not unplaced and not disturbed
    print("ECO CHANGES PASS" if good else "ECO CHANGES FAIL")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
