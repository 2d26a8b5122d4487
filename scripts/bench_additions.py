#!/usr/bin/env python3
"""Check that a testbench holds every line of another, in order, and only adds to it."""

import argparse
import difflib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="the bench whose lines must all stay")
    parser.add_argument("candidate", help="the bench built on it")
    args = parser.parse_args()

    try:
        with open(args.base) as handle:
            base = handle.read().splitlines()
        with open(args.candidate) as handle:
            candidate = handle.read().splitlines()
    except OSError as error:
        print(f"bench additions FAIL: {error}")
        return 1
    if not base:
        print(f"bench additions FAIL: {args.base} is empty")
        return 1

    # autojunk would drop frequent lines such as "end" from the match
    matcher = difflib.SequenceMatcher(None, base, candidate, autojunk=False)
    added = []
    faults = []
    for tag, base_first, base_stop, first, stop in matcher.get_opcodes():
        if tag == "insert":
            added.append((base_first, first + 1, stop - first))
        elif tag in ("delete", "replace"):
            faults.append(f"{args.base} lines {base_first + 1} to {base_stop}: "
                          f"{'removed' if tag == 'delete' else 'changed'}")

    for base_line, line, count in added:
        print(f"bench additions: {count} lines at {args.candidate}:{line}, after line {base_line} of {args.base}")
    for fault in faults[:20]:
        print(f"bench additions: {fault}")
    total = sum(count for _, _, count in added)
    if faults:
        print(f"bench additions FAIL: {args.candidate} removes or changes lines of {args.base} ({len(faults)} of its hunks)")
        return 1
    print(f"bench additions PASS: {total} lines added in {len(added)} places, all {len(base)} lines of "
          f"{args.base} kept in order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
