#!/usr/bin/env python3
"""Carries gatesyn's operator choices over to operators that did not follow.

A trial of the release 1.2 equivalence reference. OLD is the choices file of
the run to be followed (report_choices), NEW that of a run built -like OLD.
An operator line of NEW whose two identifiers are not in OLD, at a line whose
operator in OLD is not in NEW, gets the rest of OLD's line under NEW's
identifiers, so that a further run -like the output follows every operator.
The two files must list their lines in the same order and number.
"""

import argparse
import sys


def read(path):
    with open(path) as handle:
        return [line.rstrip("\n") for line in handle if line.strip()]


def key(line):
    fields = line.split()
    return tuple(fields[:2]) if len(fields) > 3 and fields[2] != "/" and fields[3] == "/" else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    old, new = read(args.old), read(args.new)
    if len(old) != len(new):
        sys.exit(f"carry choices: {args.old} has {len(old)} lines, {args.new} {len(new)}")
    old_keys = {key(line) for line in old if key(line)}
    new_keys = {key(line) for line in new if key(line)}
    out, carried = [], 0
    for old_line, new_line in zip(old, new):
        old_key, new_key = key(old_line), key(new_line)
        if new_key and old_key and new_key not in old_keys and old_key not in new_keys:
            rest = old_line.split(None, 2)[2]
            out.append(" ".join(list(new_key) + [rest]))
            carried += 1
            print(f"carried {' '.join(old_key)} -> {' '.join(new_key)}")
        else:
            out.append(new_line)
    if not carried:
        sys.exit("carry choices: no operator line to carry")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"carry choices: {carried} operator lines carried into {args.out}")


if __name__ == "__main__":
    main()
