#!/usr/bin/env python3
import argparse
import sys

# The advance rule and both ends of the loop
LOOPS = ("from_ring_slots", "into_ring_slots", "to_bounds_read")


def main():
    parser = argparse.ArgumentParser(description="Holds the list loop's slack in a loop summary to its allowance.")
    parser.add_argument("--allowance", type=float, required=True, help="least loop slack in ps")
    parser.add_argument("summary")
    args = parser.parse_args()

    loops = {}
    worst = None
    try:
        with open(args.summary) as summary:
            for line in summary:
                fields = line.split()
                if len(fields) != 2:
                    raise ValueError(f"unparsed line: {line.strip()}")
                label, value = fields
                if label == "stage" or label == "loop_allowance_met":
                    continue
                if not (label.startswith("loop_") and label.endswith("_ps")):
                    raise ValueError(f"unparsed line: {line.strip()}")
                slack = float(value)
                if label == "loop_slack_ps":
                    worst = slack
                elif label != "loop_allowance_ps":
                    loops[label[len("loop_"):-len("_ps")]] = slack
    except (OSError, ValueError) as error:
        print(f"loop: FAIL, {args.summary}: {error}")
        return 1

    missing = [name for name in LOOPS if name not in loops]
    if worst is None or missing:
        print(f"loop: FAIL, {args.summary} lacks {' '.join(missing) or 'loop_slack_ps'}")
        return 1
    if worst != min(loops.values()):
        print(f"loop: FAIL, loop_slack_ps {worst:.1f} is not the least of its loops")
        return 1
    short = {name: slack for name, slack in loops.items() if slack < args.allowance}
    for name, slack in short.items():
        print(f"short: loop {name} {slack:.1f} ps")
    verdict = "FAIL" if short else "PASS"
    print(f"loop: {verdict}, slack {worst:.1f} ps against at least {args.allowance:.1f} ps, {len(loops)} loops")
    return 1 if short else 0


if __name__ == "__main__":
    sys.exit(main())
