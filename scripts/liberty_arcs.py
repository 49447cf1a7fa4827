#!/usr/bin/env python3
"""Arcs of a block's Liberty timing view, each with the worse of its tables.

For every timing group of every pin, prints the pin, the related pin, the
timing type, and the largest value of its rising and of its falling table
(rise_constraint and fall_constraint for checks, cell_rise and cell_fall for
delays), with the worse of the two and the table that gives it. A check's
larger value is the worse one, and so is a delay's larger value. The last
column is the least value of both tables, which bounds a clock tree path from
below. The integration notes quote the columns "worst" and "least".

A view that names no pin, a timing group without a table, or a table value
that is not a number stops the script with an error: no arc is skipped.
"""

import argparse
import re
import sys

TABLES = {
    "rise_constraint": "rise",
    "fall_constraint": "fall",
    "cell_rise": "rise",
    "cell_fall": "fall",
}


class LibertyError(Exception):
    pass


def groups(text, start, end):
    """Yield (name, argument, body_start, body_end) of the groups directly inside text[start:end]."""
    pattern = re.compile(r'([A-Za-z_][A-Za-z0-9_]*)\s*\(([^)]*)\)\s*\{')
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth and index < end:
            char = text[index]
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            index += 1
        if depth:
            raise LibertyError(f"unbalanced braces after {match.group(1)}({match.group(2)})")
        yield match.group(1), match.group(2).strip().strip('"'), match.end(), index - 1
        position = index


def attribute(text, start, end, name):
    match = re.compile(r'\b' + name + r'\s*:\s*"?([^";]+)"?\s*;').search(text, start, end)
    return match.group(1).strip() if match else None


def table_values(text, start, end, where):
    match = re.compile(r'values\s*\((.*?)\)\s*;', re.S).search(text, start, end)
    if not match:
        raise LibertyError(f"{where}: table without values")
    numbers = []
    for item in re.split(r'[",\s\\]+', match.group(1)):
        if not item:
            continue
        try:
            numbers.append(float(item))
        except ValueError:
            raise LibertyError(f"{where}: value '{item}' is not a number")
    if not numbers:
        raise LibertyError(f"{where}: empty table")
    return numbers


def pins_of(text):
    """Yield (pin, start, end) for every pin group, inside buses too."""
    for name, argument, start, end in groups(text, 0, len(text)):
        if name != "library":
            continue
        for cell_name, cell_argument, cell_start, cell_end in groups(text, start, end):
            if cell_name != "cell":
                continue
            for group, pin, pin_start, pin_end in groups(text, cell_start, cell_end):
                if group == "pin":
                    yield pin, pin_start, pin_end
                elif group == "bus":
                    for inner, inner_pin, inner_start, inner_end in groups(text, pin_start, pin_end):
                        if inner == "pin":
                            yield inner_pin, inner_start, inner_end


def arcs(text):
    found = []
    pins = 0
    for pin, start, end in pins_of(text):
        pins += 1
        for group, _, timing_start, timing_end in groups(text, start, end):
            if group != "timing":
                continue
            related = attribute(text, timing_start, timing_end, "related_pin") or "-"
            kind = attribute(text, timing_start, timing_end, "timing_type") or "combinational"
            where = f"{pin} from {related} ({kind})"
            worst = {}
            least = None
            for table, _, table_start, table_end in groups(text, timing_start, timing_end):
                if table in TABLES:
                    values = table_values(text, table_start, table_end, f"{where}, {table}")
                    value = max(values)
                    edge = TABLES[table]
                    worst[edge] = max(worst.get(edge, value), value)
                    least = min(values) if least is None else min(least, min(values))
            if not worst:
                raise LibertyError(f"{where}: timing group without a delay or constraint table")
            edge = max(worst, key=worst.get)
            found.append((pin, related, kind, worst.get("rise"), worst.get("fall"), worst[edge], edge, least))
    if pins == 0:
        raise LibertyError("no pin found")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("liberty", help="the block's Liberty view")
    parser.add_argument("--pin", action="append", default=[], help="report only these pins (repeatable)")
    args = parser.parse_args()
    try:
        with open(args.liberty) as handle:
            text = handle.read()
        rows = arcs(text)
    except (OSError, LibertyError) as error:
        print(f"liberty_arcs: {args.liberty}: {error}", file=sys.stderr)
        return 1
    if args.pin:
        rows = [row for row in rows if row[0] in args.pin]
        missing = set(args.pin) - {row[0] for row in rows}
        if missing:
            print(f"liberty_arcs: {args.liberty}: no arc at {', '.join(sorted(missing))}", file=sys.stderr)
            return 1
    print("pin\trelated\ttype\trise\tfall\tworst\tfrom\tleast")
    for pin, related, kind, rise, fall, worst, edge, least in rows:
        text_rise = "-" if rise is None else f"{rise:.1f}"
        text_fall = "-" if fall is None else f"{fall:.1f}"
        print(f"{pin}\t{related}\t{kind}\t{text_rise}\t{text_fall}\t{worst:.1f}\t{edge}\t{least:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
