#!/usr/bin/env python3
"""Cells by unit from a hierarchical cell-usage report: each module's own cells
and those of the modules below it, down to a given depth, without macros and
partitions (counted apart). Two reports side by side give the change."""
import argparse
import re
import sys

HEADER = re.compile(r"^=== (\S+) ===$")
ROW = re.compile(r"^\s+(\d+)\s+(\S+)\s+(\S+)$")
MACRO = re.compile(r"^(fakeram|fakeregfile|plb_lane$)")


def read(path):
    modules = {}
    name = None
    with open(path) as report:
        for line in report:
            if line.startswith("==="):
                # The closing summary of the whole hierarchy is no module.
                header = HEADER.match(line.rstrip("\n"))
                name = header.group(1) if header else None
                if name:
                    modules[name] = []
                continue
            row = ROW.match(line.rstrip("\n"))
            if name and row and row.group(3) not in ("cells", "ports", "port", "submodules"):
                modules[name].append((int(row.group(1)), row.group(3)))
    if not modules:
        sys.exit(f"unit_cells: no module in {path}")
    return modules


def base_name(module):
    return re.sub(r"(__[0-9a-f]+|\$v?\d+)$", "", module)


def totals(modules):
    memo = {}

    def total(module):
        if module in memo:
            return memo[module]
        cells = macros = 0
        for count, kind in modules[module]:
            if kind in modules:
                sub_cells, sub_macros = total(kind)
                cells += count * sub_cells
                macros += count * sub_macros
            elif MACRO.match(kind):
                macros += count
            else:
                cells += count
        memo[module] = (cells, macros)
        return memo[module]

    return total


def rows(modules, top, depth):
    total = totals(modules)
    out = {}

    # Instances of one module at one level add up under one row.
    def add(module, path, level):
        own = sum(count for count, kind in modules[module] if kind not in modules and not MACRO.match(kind))
        children = [(count, kind) for count, kind in modules[module] if kind in modules]
        if level == depth or not children:
            out[path] = out.get(path, 0) + total(module)[0]
            return
        out[path + " (own cells)"] = out.get(path + " (own cells)", 0) + own
        for count, kind in children:
            for _ in range(count):
                add(kind, path + " / " + base_name(kind), level + 1)

    add(top, top, 0)
    return out, total(top)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="cell-usage reports, first the one before")
    parser.add_argument("--top", default="plb_top")
    parser.add_argument("--depth", type=int, default=2)
    arguments = parser.parse_args()
    tables = []
    for path in arguments.reports:
        modules = read(path)
        if arguments.top not in modules:
            sys.exit(f"unit_cells: no module {arguments.top} in {path}")
        tables.append(rows(modules, arguments.top, arguments.depth))
    keys = sorted(set().union(*(table for table, _ in tables)))
    print("\t".join(["unit"] + arguments.reports + (["change"] if len(tables) == 2 else [])))
    for key in keys:
        values = [table.get(key, 0) for table, _ in tables]
        if not any(values):
            continue
        extra = [f"{values[1] - values[0]:+d}"] if len(values) == 2 else []
        print("\t".join([key] + [str(v) for v in values] + extra))
    values = [whole[0] for _, whole in tables]
    extra = [f"{values[1] - values[0]:+d}"] if len(values) == 2 else []
    print("\t".join(["all cells, macros and partitions apart"] + [str(v) for v in values] + extra))
    print("\t".join(["macros and partitions"] + [str(whole[1]) for _, whole in tables]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
