#!/usr/bin/env python3
"""Scale every capacitance of a SPEF file by one factor; resistances stay."""

import argparse
import sys


def scale(source, target, factor):
    in_cap = False
    nets = 0
    caps = 0
    for line in source:
        if line.startswith("*D_NET"):
            fields = line.split()
            if len(fields) != 3:
                raise ValueError(f"unreadable net header: {line.strip()}")
            line = f"*D_NET {fields[1]} {float(fields[2]) * factor:.6g}\n"
            nets += 1
        elif line.startswith("*CAP"):
            in_cap = True
        elif line.startswith("*"):
            in_cap = False
        elif in_cap and line.strip():
            fields = line.split()
            if len(fields) not in (3, 4):
                raise ValueError(f"unreadable capacitance: {line.strip()}")
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields) + "\n"
            caps += 1
        target.write(line)
    return nets, caps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("factor", type=float)
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.spef) as source, open(args.output, "w") as target:
        nets, caps = scale(source, target, args.factor)
    if nets == 0:
        sys.exit(f"{args.spef}: no nets")
    print(f"{args.output}: {nets} nets, {caps} capacitances times {args.factor}")


if __name__ == "__main__":
    main()
