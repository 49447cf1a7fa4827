#!/usr/bin/env python3
"""Summary of the top's census of added cells (flow/plb_top/census.tcl).

Reads buffers_SS.tsv (timing-repair, design-rule and port buffers at SS) and
hold_FF.tsv (hold buffers at FF) from a census folder and prints the tables of
the run record *Top area recovery*: each class by region, span, fanout, driver
unit, slack at sign-off's slow corner, and the hold buffers by endpoint pin,
by the clock-gate branches of their launch and capture registers and by the
skew between them.

A missing file, a missing column, an empty file or a row whose numbers do not
parse stops it with an error.
"""

import argparse
import collections
import csv
import os
import sys

BUFFER_COLUMNS = ["name", "class", "region", "fanout", "net_hpwl_um", "driver_unit", "load_units",
                  "ends_kind", "tree_hpwl_um", "tree_region_west", "tree_region_east", "slack_ps", "delay_ps"]
HOLD_COLUMNS = ["name", "region", "startpoint", "endpoint", "slack_ps", "launch_branch", "capture_branch",
                "launch_leaf", "capture_leaf", "skew_ps"]


class CensusError(Exception):
    pass


def read(path, columns):
    if not os.path.exists(path):
        raise CensusError(f"{path}: missing")
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = [column for column in columns if column not in (reader.fieldnames or [])]
        if missing:
            raise CensusError(f"{path}: no column {', '.join(missing)}")
        rows = list(reader)
    if not rows:
        raise CensusError(f"{path}: no rows")
    return rows


def number(row, column, path):
    value = row[column]
    if value == "":
        return None
    try:
        return float(value)
    except ValueError:
        raise CensusError(f"{path}: {row['name']}: {column} '{value}' is not a number")


def table(title, counter, total=None, order=None):
    print(f"\n{title}")
    keys = order if order else [key for key, _ in counter.most_common()]
    for key in keys:
        share = f" ({100.0 * counter[key] / total:.1f}%)" if total else ""
        print(f"  {key:<44} {counter[key]:>7}{share}")


def slack_bin(value):
    if value is None:
        return "untimed"
    for limit in (50, 100, 200, 500):
        if value < limit:
            return f"under {limit} ps"
    return "500 ps or more"


SLACK_ORDER = ["under 50 ps", "under 100 ps", "under 200 ps", "under 500 ps", "500 ps or more", "untimed"]


def span(row):
    west, east = row["tree_region_west"], row["tree_region_east"]
    if west == "west" and east == "east":
        return "west strip to east strip, across the lane block"
    if "channel_h" in (west, east) or row["region"] == "channel_h":
        return "into or along the horizontal channel"
    if "lane" in (west, east) or "channel_v" in (west, east):
        return "from a strip to lane pins"
    if west == east:
        return f"within the {west} side"
    return f"{west} to {east}"


def buffers(path):
    rows = read(path, BUFFER_COLUMNS)
    by_class = collections.defaultdict(list)
    for row in rows:
        by_class[row["class"]].append(row)
    print(f"buffers at SS: {len(rows)} ({path})")
    for name, label in (("repair", "timing-repair buffers"), ("design_rule", "design-rule buffers"),
                        ("port", "port buffers")):
        members = by_class.get(name, [])
        if not members:
            raise CensusError(f"{path}: no {label}")
        total = len(members)
        print(f"\n== {label}: {total}")
        slacks = [number(row, "slack_ps", path) for row in members]
        delays = [number(row, "delay_ps", path) for row in members]
        table("worst slack through the buffer, SS, extracted wires", collections.Counter(map(slack_bin, slacks)),
              total, SLACK_ORDER)
        # A buffer whose path has more slack than twice the tree's own delay
        # would meet with it taken out, unless the bare wire is far slower.
        spare = sum(1 for slack, delay in zip(slacks, delays)
                    if slack is not None and delay is not None and slack > 200.0)
        print(f"  over 200 ps of slack at SS: {spare} of {total}")
        table("where the buffer stands", collections.Counter(row["region"] for row in members), total)
        table("span of its buffer tree", collections.Counter(span(row) for row in members), total)
        table("fanout of its own net", collections.Counter(
            str(min(int(row["fanout"]), 16)) + ("+" if int(row["fanout"]) >= 16 else "") for row in members), total)
        table("unit of the tree's driver", collections.Counter(row["driver_unit"] for row in members), total)
        table("kind of the tree's loads", collections.Counter(
            "mixed" if "," in row["ends_kind"] else row["ends_kind"].split(":")[0] for row in members), total)
        lengths = sorted(number(row, "tree_hpwl_um", path) for row in members)
        quartiles = [lengths[int(len(lengths) * q)] for q in (0.25, 0.5, 0.75)]
        print(f"\n  tree span (driver to loads, half perimeter), quartiles: "
              + ", ".join(f"{value:.0f} um" for value in quartiles))


def hold(path):
    rows = read(path, HOLD_COLUMNS)
    total = len(rows)
    print(f"\n== hold buffers at FF: {total} ({path})")

    def endpoint(row):
        pin = row["endpoint"].rsplit("/", 1)[-1]
        if ".u_macro/" in row["endpoint"]:
            return "SRAM input"
        if pin in ("SI", "D", "SE"):
            return f"register {pin}"
        return f"other ({pin})"

    def branches(row):
        if row["launch_branch"] == "port":
            return "from an input port"
        if row["launch_leaf"] == row["capture_leaf"] and row["launch_leaf"] != "-":
            return "same leaf net"
        if row["launch_branch"] == row["capture_branch"]:
            return "same clock gate, other leaf"
        return "other clock gate"

    table("endpoint of the worst hold path through the buffer", collections.Counter(map(endpoint, rows)), total)
    table("launch and capture branches", collections.Counter(map(branches, rows)), total)
    pairs = collections.Counter((endpoint(row), branches(row)) for row in rows)
    print("\nendpoint by branches")
    for (end, kind), count in sorted(pairs.items()):
        print(f"  {end:<16} {kind:<30} {count:>7}")
    for end in ("register SI", "register D", "SRAM input"):
        skews = sorted(value for value in (number(row, "skew_ps", path) for row in rows if endpoint(row) == end)
                       if value is not None)
        if skews:
            quartiles = [skews[int(len(skews) * q)] for q in (0.05, 0.25, 0.5, 0.75, 0.95)]
            print(f"  skew, capture less launch, FF, {end}: 5/25/50/75/95% "
                  + " / ".join(f"{value:.1f}" for value in quartiles) + " ps")
    slacks = sorted(value for value in (number(row, "slack_ps", path) for row in rows) if value is not None)
    quartiles = [slacks[int(len(slacks) * q)] for q in (0.05, 0.25, 0.5, 0.75, 0.95)]
    print("  hold slack at FF of the worst path through the buffer: 5/25/50/75/95% "
          + " / ".join(f"{value:.1f}" for value in quartiles) + " ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="the census folder, reports/census of a top build")
    args = parser.parse_args()
    print(f"# Written by scripts/census.py from the census files in {args.folder}.")
    try:
        buffers(os.path.join(args.folder, "buffers_SS.tsv"))
        hold(os.path.join(args.folder, "hold_FF.tsv"))
    except CensusError as error:
        print(f"census: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
