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
    print(f"eco changes: {len(base)} cells in the base layout, {len(eco)} in the ECO layout, fillers, decaps and taps left out")
    print(f"eco changes: {len(added)} added, {len(moved)} moved, {len(resized)} resized, {len(removed)} removed")
    print(f"eco changes: added, moved and resized {held}, at most {args.limit}")
    if unplaced:
        print(f"eco changes: {len(unplaced)} added cells are not placed: {' '.join(unplaced[:8])}")
    good = held <= args.limit and not unplaced
    print("ECO CHANGES PASS" if good else "ECO CHANGES FAIL")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
