#!/usr/bin/env python3
"""Compare the bench block of design.json with the locked run list tb/bench.json."""

import argparse
import json
import sys

# The identity macros are the one part of the bench block that a derivative sets.
IDENTITY = {"PAMLICO_IDCODE", "PAMLICO_VERSION"}


def without_identity(bench):
    bench = dict(bench)
    defines = {name: value for name, value in bench.pop("defines", {}).items() if name not in IDENTITY}
    if defines:
        bench["defines"] = defines
    return bench


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design.json")
    parser.add_argument("bench_list", help="tb/bench.json")
    parser.add_argument("--write", action="store_true", help="write the run list from the design file")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    bench = design.get("bench")
    if not isinstance(bench, dict):
        print(f"bench list FAIL: {args.design} has no bench block")
        return 1
    missing = sorted(IDENTITY - set(bench.get("defines", {})))
    if missing:
        print(f"bench list FAIL: {args.design} does not define {', '.join(missing)}")
        return 1
    expected = without_identity(bench)

    if args.write:
        with open(args.bench_list, "w") as handle:
            json.dump(expected, handle, indent=2)
            handle.write("\n")
        print(f"bench list: {args.bench_list} written, {len(expected['plusargs'])} runs")
        return 0

    with open(args.bench_list) as handle:
        locked = json.load(handle)
    faults = []
    for key in sorted(set(expected) | set(locked)):
        if key not in expected:
            faults.append(f"{key}: in {args.bench_list}, not in {args.design}")
        elif key not in locked:
            faults.append(f"{key}: in {args.design}, not in {args.bench_list}")
        elif expected[key] != locked[key]:
            if key == "plusargs":
                dropped = [run for run in locked[key] if run not in expected[key]]
                added = [run for run in expected[key] if run not in locked[key]]
                faults.append(f"plusargs: dropped {dropped}, added {added}, or reordered")
            else:
                faults.append(f"{key}: {expected[key]!r} in {args.design}, {locked[key]!r} in {args.bench_list}")
    for fault in faults:
        print(f"bench list: {fault}")
    if faults:
        print(f"bench list FAIL: the bench block of {args.design} differs from {args.bench_list}")
        return 1
    print(f"bench list PASS: {len(locked['plusargs'])} runs, the bench block of {args.design} "
          f"equals {args.bench_list} but for the identity macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
