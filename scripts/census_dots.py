#!/usr/bin/env python3
"""The cells of one census class, drawn as dots over a die picture.

Reads the census file (flow/plb_top/census.tcl) and the DEF's die area, and
has ImageMagick draw a dot at each listed cell of the class over the picture,
which must show the die and nothing else. A class with no cell, a missing
column, a picture whose size cannot be read or a failed drawing stops it with
an error.
"""

import argparse
import csv
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--census", required=True)
    parser.add_argument("--classes", required=True, help="class names, comma-separated, or 'hold'")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--picture", required=True, help="the die picture to draw on")
    parser.add_argument("--area", help="file with the picture's area, x0,y0,x1,y1 in um (default: the DEF's die)")
    parser.add_argument("--color", default="red")
    parser.add_argument("--radius", type=float, default=2.5)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die = None
    units = None
    with open(args.def_file) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) for value in match.groups()]
                break
    if die is None or units is None:
        print(f"census_dots: no UNITS or DIEAREA in {args.def_file}", file=sys.stderr)
        return 1
    size = subprocess.run(["magick", "identify", "-format", "%wx%h", args.picture],
                          capture_output=True, text=True).stdout.strip()
    match = re.fullmatch(r"(\d+)x(\d+)", size)
    if not match:
        print(f"census_dots: size of {args.picture} not read ('{size}')", file=sys.stderr)
        return 1
    width, height = int(match.group(1)), int(match.group(2))
    x0, y0, x1, y1 = [value / units for value in die]
    if args.area:
        try:
            x0, y0, x1, y1 = [float(value) for value in open(args.area).read().strip().split(",")]
        except (OSError, ValueError) as error:
            print(f"census_dots: area not read from {args.area}: {error}", file=sys.stderr)
            return 1
    classes = set(args.classes.split(","))

    dots = []
    with open(args.census) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for column in ("x_um", "y_um"):
            if column not in (reader.fieldnames or []):
                print(f"census_dots: {args.census} has no column {column}", file=sys.stderr)
                return 1
        for row in reader:
            kind = row.get("class", "hold")
            if kind not in classes:
                continue
            if not (x0 <= float(row["x_um"]) <= x1 and y0 <= float(row["y_um"]) <= y1):
                continue
            x = (float(row["x_um"]) - x0) / (x1 - x0) * width
            y = (y1 - float(row["y_um"])) / (y1 - y0) * height
            dots.append((x, y))
    if not dots:
        print(f"census_dots: no cell of class {args.classes} in {args.census}", file=sys.stderr)
        return 1
    # A command-line argument holds at most 128 kB, so the dots go in batches.
    command = ["magick", args.picture]
    for start in range(0, len(dots), 1000):
        batch = [f"circle {x:.1f},{y:.1f} {x + args.radius:.1f},{y:.1f}" for x, y in dots[start:start + 1000]]
        command += ["-fill", args.color, "-stroke", "none", "-draw", " ".join(batch)]
    command += ["-colors", "64", args.out]
    if subprocess.run(command).returncode != 0:
        print(f"census_dots: drawing {args.out} failed", file=sys.stderr)
        return 1
    print(f"census_dots: {len(dots)} cells of class {args.classes}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
