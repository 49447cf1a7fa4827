#!/usr/bin/env python3
import argparse
import sys


def read_slacks(path):
    """Worst slacks of one flat-timing summary, as (line, label, value)."""
    slacks = []
    with open(path) as summary:
        for number, line in enumerate(summary, 1):
            fields = line.split()
            if not fields:
                continue
            # mode and corner, then the lane copy on a lane's line
            start = 3 if len(fields) % 2 else 2
            if len(fields) < start + 2 or (len(fields) - start) % 2:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            for label, value in zip(fields[start::2], fields[start + 1::2]):
                if not label.endswith("_ps"):
                    raise ValueError(f"{path}:{number}: unparsed field {label}")
                try:
                    slack = float(value)
                except ValueError:
                    raise ValueError(f"{path}:{number}: {label} is not a number: {value}")
                if label.endswith("_wns_ps"):
                    slacks.append((f"{path}:{number}", " ".join(fields[:start]), label, slack))
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Judges the summaries of a flat-timing run: every worst slack present and none negative.")
    parser.add_argument("--expect", type=int, required=True, help="worst slacks that the summaries must hold")
    parser.add_argument("summaries", nargs="+")
    args = parser.parse_args()

    slacks = []
    for path in args.summaries:
        try:
            slacks += read_slacks(path)
        except (OSError, ValueError) as error:
            print(f"flat timing: FAIL, {error}")
            return 1

    negative = [slack for slack in slacks if slack[3] < 0]
    print(f"flat timing: {len(slacks)} slacks, {len(negative)} negative")
    for where, scope, label, slack in negative:
        print(f"negative: {scope} {label} {slack:.1f} ({where})")
    if len(slacks) != args.expect:
        print(f"flat timing: FAIL, {len(slacks)} worst slacks where {args.expect} are expected")
        return 1
    if negative:
        print("flat timing: FAIL, negative slack")
        return 1
    worst = min(slacks, key=lambda slack: slack[3])
    print(f"flat timing: PASS, worst {worst[2]} {worst[3]:.1f} ({worst[1]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
