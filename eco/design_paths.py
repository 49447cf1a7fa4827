"""Point the copy's design file at the copy's own sources, bench and cases."""
import argparse
import json
import os
import sys


def in_copy(copy, path):
    moved = os.path.join(copy, path)
    if not os.path.exists(moved):
        sys.exit(f"design_paths: {path} is not in the copy {copy}")
    return moved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True)
    parser.add_argument("--design", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Sign-off reads every path from the project's root, so each file of the
    # design and its bench names the copy, and each run reads the copy's cases.
    design["files"] = [in_copy(args.copy, path) for path in design["files"]]
    design["inc"] = [in_copy(args.copy, path) for path in design["inc"]]
    design["model"] = in_copy(args.copy, design["model"])
    bench = design["bench"]
    bench["files"] = [in_copy(args.copy, path) for path in bench["files"]]
    bench["inc"] = [in_copy(args.copy, path) for path in bench["inc"]]
    bench["data"] = [in_copy(args.copy, path) for path in bench["data"]]
    if len(bench["data"]) != 1:
        sys.exit("design_paths: the bench must read exactly one folder of cases")
    cases = bench["data"][0]
    bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]

    with open(args.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"design_paths: {len(design['files'])} sources and {len(bench['plusargs'])} runs read from {args.copy}")


if __name__ == "__main__":
    main()
