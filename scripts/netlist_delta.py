#!/usr/bin/env python3
"""Compares a metal-only ECO's netlist with its start, connection by connection.

The two netlists must hold the same cells with the same masters. Every pin
whose net differs must lie on one of the ECO's changed nets, and the fan-in
cones of the registers that --registers names must reach no changed net, so
that those cones are the start's, cell for cell and wire for wire.
"""

import argparse
import re
import sys

import eco_cones


def changed_pins(start, final):
    start_cells, final_cells = start[0], final[0]
    missing = sorted(set(start_cells) ^ set(final_cells))
    if missing:
        sys.exit(f"netlist delta: {len(missing)} cells are in one netlist only: {', '.join(missing[:5])}")
    masters = [name for name in start_cells if start_cells[name][0] != final_cells[name][0]]
    if masters:
        sys.exit(f"netlist delta: {len(masters)} cells changed master: {', '.join(sorted(masters)[:5])}")
    pins = []
    for name, (master, start_pins) in start_cells.items():
        final_pins = final_cells[name][1]
        for pin in sorted(set(start_pins) | set(final_pins)):
            before, after = start_pins.get(pin), final_pins.get(pin)
            if before != after:
                pins.append((name, pin, before, after))
    return pins


def cone_nets(net, cells, drivers, seen_cells, nets):
    nets.add(net)
    driver = drivers.get(net)
    if driver is None:
        return
    name, pin = driver
    master, pins = cells[name]
    if eco_cones.REGISTER.match(master) or name in seen_cells:
        return
    seen_cells.add(name)
    for input_pin, input_net in pins.items():
        if input_pin != pin and input_pin not in ("VDD", "VSS"):
            cone_nets(input_net, cells, drivers, seen_cells, nets)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--changed", required=True, help="file of the ECO's changed nets, one a line")
    parser.add_argument("--registers", required=True, help="regular expression of register instances")
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    outputs = eco_cones.read_outputs(args.liberty)
    start = eco_cones.read_netlist(args.start, outputs)
    final = eco_cones.read_netlist(args.final, outputs)
    with open(args.changed) as handle:
        changed = {line.strip() for line in handle if line.strip()}

    pins = changed_pins(start, final)
    stray = [item for item in pins if item[2] not in changed and item[3] not in changed]
    for name, pin, before, after in pins:
        print(f"rewired {name}/{pin}: {before} -> {after}")
    if stray:
        for name, pin, before, after in stray[:10]:
            print(f"netlist delta: {name}/{pin} moved from {before} to {after}, neither a changed net")
        sys.exit(f"netlist delta FAIL: {len(stray)} pins changed outside the ECO's nets")

    cells, drivers, _ = final
    pattern = re.compile(args.registers)
    registers = sorted(name for name, (master, _) in cells.items()
                       if pattern.search(name) and eco_cones.REGISTER.match(master))
    if not registers:
        sys.exit(f"netlist delta FAIL: no register matches {args.registers}")
    seen_cells = set()
    reached = []
    for name in registers:
        nets = set()
        data = cells[name][1].get("D")
        if data is None:
            sys.exit(f"netlist delta FAIL: register {name} has no D pin")
        cone_nets(data, cells, drivers, seen_cells, nets)
        if nets & changed:
            reached.append((name, sorted(nets & changed)))
    for name, nets in reached:
        print(f"netlist delta: the cone of {name} reaches {', '.join(nets)}")
    if reached:
        sys.exit(f"netlist delta FAIL: {len(reached)} of {len(registers)} registers reach a changed net")
    print(f"netlist delta PASS: {len(cells)} cells as in {args.start}, "
          f"{len(pins)} pins rewired, all on the {len(changed)} changed nets; the cones of "
          f"{len(registers)} registers ({len(seen_cells)} cells) reach none of them")


if __name__ == "__main__":
    main()
