#!/usr/bin/env python3
"""Puts the wiring of the named nets from one DEF into another with the same nets."""

import argparse
import re
import sys


def net_entries(path):
    """The DEF's lines, and each net's entry in NETS as (first line, last line, text)."""
    with open(path) as handle:
        lines = handle.readlines()
    entries = {}
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        found = re.match(r"\s*- (\S+)", line)
        if found:
            start, name = number, found.group(1)
        if name is not None and line.rstrip().endswith(";"):
            entries[name] = (start, number, "".join(lines[start:number + 1]))
            name = None
    if not inside:
        sys.exit(f"{path}: no NETS section")
    return lines, entries


def pins(text):
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF whose other nets are kept")
    parser.add_argument("routed", help="DEF with the new wiring")
    parser.add_argument("nets", help="file of net names, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]
    lines, base = net_entries(args.base)
    _, routed = net_entries(args.routed)
    replacements = {}
    for name in names:
        def_name = name.replace("[", "\\[").replace("]", "\\]")
        key = name if name in base else def_name
        if key not in base or key not in routed:
            sys.exit(f"net {name} is missing from {args.base if key not in base else args.routed}")
        if pins(base[key][2]) != pins(routed[key][2]):
            sys.exit(f"net {name} connects other pins in {args.routed}")
        if "ROUTED" not in routed[key][2]:
            sys.exit(f"net {name} has no wiring in {args.routed}")
        replacements[base[key][0]] = (base[key][1], routed[key][2])

    output = []
    number = 0
    while number < len(lines):
        if number in replacements:
            last, text = replacements[number]
            output.append(text)
            number = last + 1
        else:
            output.append(lines[number])
            number += 1
    with open(args.out, "w") as handle:
        handle.writelines(output)
    print(f"{args.out}: wiring of {len(replacements)} nets from {args.routed}")


if __name__ == "__main__":
    main()
