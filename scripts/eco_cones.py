#!/usr/bin/env python3
"""Fan-in cones of cell pins in a layout netlist, for choosing and recording an ECO."""

import argparse
import re
import sys
from collections import defaultdict

STATEMENT = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
REGISTER = re.compile(r"sg13g2_(s?df|dl[hl])")


def read_outputs(liberty_files):
    outputs = defaultdict(set)
    for path in liberty_files:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if found and cell and pin and found.group(1) == "output":
                    outputs[cell].add(pin)
    return outputs


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path, outputs):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    drivers = {}
    loads = defaultdict(list)
    for statement in text.split(";"):
        found = STATEMENT.match(statement.strip())
        if not found or found.group(1) in ("module", "input", "output", "inout", "wire"):
            continue
        master, name = found.group(1), clean(found.group(2))
        pins = {pin: clean(net) for pin, net in CONNECTION.findall(found.group(3)) if net.strip()}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in outputs.get(master, ()):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    if not cells:
        sys.exit(f"{path}: no cells read")
    return cells, drivers, loads


def print_cone(net, depth, cells, drivers, loads, indent, seen):
    driver = drivers.get(net)
    fanout = len(loads.get(net, []))
    if driver is None:
        print(f"{indent}{net}  (port or open, {fanout} loads)")
        return
    name, pin = driver
    master, pins = cells[name]
    print(f"{indent}{net} = {master} {name}/{pin}  ({fanout} loads)")
    if REGISTER.match(master) or depth == 0 or name in seen:
        return
    seen.add(name)
    for input_pin, input_net in sorted(pins.items()):
        if input_pin == pin or input_pin in ("VDD", "VSS"):
            continue
        print(f"{indent}  {input_pin}:")
        print_cone(input_net, depth - 1, cells, drivers, loads, indent + "    ", seen)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--pin", action="append", required=True, help="INSTANCE/PIN whose cone is printed")
    parser.add_argument("--depth", type=int, default=3, help="gates back from each pin")
    args = parser.parse_args()

    cells, drivers, loads = read_netlist(args.netlist, read_outputs(args.liberty))
    for item in args.pin:
        name, _, pin = item.rpartition("/")
        if name not in cells or pin not in cells[name][1]:
            sys.exit(f"{args.netlist}: no pin {item}")
        master = cells[name][0]
        print(f"{item} ({master})")
        print_cone(cells[name][1][pin], args.depth, cells, drivers, loads, "  ", set())
        print()


if __name__ == "__main__":
    main()
