#!/usr/bin/env python3
"""Compares the register cones of two synthesized netlists by cell type and connection.

Each register's cone runs back from its input pins through combinational
cells to registers, macro and pad pins, ports and constants. Two cones are
equal when they hold the same cell types wired the same way to the same
registers and ports; the made-up names of cells and nets do not count. The
check compares every register that --registers names and reports, for each
group that --group forms (the product registers of each multiplier lane),
its registers, how many differ and the cells of its cones in each netlist.
It fails if a register of either netlist is missing from the other or if
any compared cone differs.

Beside the verdict it prints, for information, how many nets of each group's
cones in the candidate compute a function that some net of the base's cones
computes, from 256 random states of the registers, ports and macro
outputs (the same states in both netlists), and whether each register's next
state has the same function in both.
"""

import argparse
import hashlib
import re
import sys

import eco_cones

WIDTH = 256
ALL_ONES = (1 << WIDTH) - 1

CLOCK_PINS = {"CLK", "GATE", "GATE_N", "VDD", "VSS"}


class Cones:
    """Structural signatures of nets, shared between netlists through one table."""

    def __init__(self, netlist, table):
        self.cells, self.drivers, _ = netlist
        self.table = table
        self.signature = {}

    def leaf(self, net):
        driver = self.drivers.get(net)
        if driver is None:
            return ("port", net)
        name, pin = driver
        master = self.cells[name][0]
        if eco_cones.REGISTER.match(master) or not master.startswith("sg13g2_") \
                or master.startswith("sg13g2_IOPad"):
            return ("pin", name, pin)
        return None

    def of_net(self, net):
        """Signature of a net, by a depth-first walk without recursion."""
        stack = [net]
        open_nets = set()
        while stack:
            current = stack[-1]
            if current in self.signature:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.signature[current] = self.table.setdefault(leaf, len(self.table))
                stack.pop()
                continue
            name, out_pin = self.drivers[current]
            master, pins = self.cells[name]
            inputs = sorted((pin, input_net) for pin, input_net in pins.items()
                            if pin not in ("VDD", "VSS") and pin not in outputs_of(master))
            waiting = [input_net for _, input_net in inputs if input_net not in self.signature]
            if waiting:
                if current in open_nets or any(input_net in open_nets for input_net in waiting):
                    sys.exit(f"cone compare: a combinational loop runs through {name}")
                open_nets.add(current)
                stack.extend(waiting)
                continue
            open_nets.discard(current)
            key = ("cell", master, out_pin, tuple((pin, self.signature[input_net])
                                                   for pin, input_net in inputs))
            self.signature[current] = self.table.setdefault(key, len(self.table))
            stack.pop()
        return self.signature[net]

    def cone_cells(self, nets, seen):
        """Adds the combinational cells behind the nets to seen."""
        stack = list(nets)
        while stack:
            net = stack.pop()
            if self.leaf(net) is not None:
                continue
            name, out_pin = self.drivers[net]
            if name in seen:
                continue
            seen.add(name)
            for pin, input_net in self.cells[name][1].items():
                if pin != out_pin and pin not in ("VDD", "VSS"):
                    stack.append(input_net)

    def register(self, name):
        master, pins = self.cells[name]
        inputs = sorted((pin, net) for pin, net in pins.items()
                        if pin not in CLOCK_PINS and pin not in outputs_of(master))
        return master, tuple((pin, self.of_net(net)) for pin, net in inputs), [net for _, net in inputs]


OUTPUTS = {}


def liberty_functions(paths):
    """Output functions of the library's cells, as Python expressions on words."""
    functions = {}
    for path in paths:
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
                found = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if found and cell and pin:
                    text = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    if not re.fullmatch(r"[\w\s()~&|^]+", text):
                        sys.exit(f"cone compare: {path}: cannot read the function of {cell}/{pin}: {found.group(1)}")
                    functions.setdefault(cell, {})[pin] = compile(f"({text}) & {ALL_ONES}", cell, "eval")
    return functions


def random_word(key):
    return int.from_bytes(hashlib.blake2b(key.encode(), digest_size=WIDTH // 8).digest(), "little")


class Values:
    """Values of nets over random states, the same states for both netlists."""

    def __init__(self, netlist, functions):
        self.cells, self.drivers, _ = netlist
        self.functions = functions
        self.value = {"1'b0": 0, "1'b1": ALL_ONES}

    def of_net(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.value[current] = random_word("port " + current)
                stack.pop()
                continue
            name, out_pin = driver
            master, pins = self.cells[name]
            function = self.functions.get(master, {}).get(out_pin)
            if eco_cones.REGISTER.match(master):
                state = random_word("register " + name)
                self.value[current] = ALL_ONES ^ state if out_pin == "Q_N" else state
                stack.pop()
                continue
            if function is None or master.startswith("sg13g2_IOPad"):
                self.value[current] = random_word(f"pin {name}/{out_pin}")
                stack.pop()
                continue
            inputs = {pin: input_net for pin, input_net in pins.items()
                      if pin not in ("VDD", "VSS") and pin not in outputs_of(master)}
            waiting = [input_net for input_net in inputs.values() if input_net not in self.value]
            if waiting:
                stack.extend(waiting)
                continue
            self.value[current] = eval(function, {}, {pin: self.value[input_net]
                                                     for pin, input_net in inputs.items()})
            stack.pop()
        return self.value[net]


def outputs_of(master):
    return OUTPUTS.get(master, ())


def registers_of(cells, pattern):
    return {name for name, (master, _) in cells.items()
            if eco_cones.REGISTER.match(master) and pattern.search(name)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="netlist whose cones the layout holds")
    parser.add_argument("candidate", help="netlist to compare with it")
    parser.add_argument("--registers", required=True, help="regular expression of the registers compared")
    parser.add_argument("--group", required=True,
                        help="regular expression whose first group names a register's group, such as a lane")
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()

    OUTPUTS.update(eco_cones.read_outputs(args.liberty))
    functions = liberty_functions(args.liberty)
    reference = eco_cones.read_netlist(args.base, OUTPUTS)
    candidate = eco_cones.read_netlist(args.candidate, OUTPUTS)
    pattern, group = re.compile(args.registers), re.compile(args.group)

    names_ref = registers_of(reference[0], pattern)
    names_new = registers_of(candidate[0], pattern)
    if not names_ref:
        sys.exit(f"cone compare FAIL: no register of {args.base} matches {args.registers}")
    only = sorted(names_ref ^ names_new)
    for name in only[:10]:
        side = "base" if name in names_ref else "candidate"
        print(f"cone compare: register {name} is in the {side} only")
    if only:
        sys.exit(f"cone compare FAIL: {len(only)} registers are in one netlist only")

    table = {}
    cones = (Cones(reference, table), Cones(candidate, table))
    values = (Values(reference, functions), Values(candidate, functions))
    groups = {}
    differ = []
    all_cells = (set(), set())
    for name in sorted(names_ref):
        found = group.search(name)
        key = found.group(1) if found else None
        sides = [cone.register(name) for cone in cones]
        same = sides[0][:2] == sides[1][:2]
        if not same:
            differ.append(name)
        for side, cone in enumerate(cones):
            cone.cone_cells(sides[side][2], all_cells[side])
        if key is not None:
            entry = groups.setdefault(key, {"registers": 0, "differ": 0, "cells": (set(), set()),
                                            "next_same": 0})
            entry["registers"] += 1
            entry["next_same"] += values[0].of_net(reference[0][name][1]["D"]) \
                == values[1].of_net(candidate[0][name][1]["D"])
            entry["differ"] += 0 if same else 1
            for side, cone in enumerate(cones):
                cone.cone_cells(sides[side][2], entry["cells"][side])

    if not groups:
        sys.exit(f"cone compare FAIL: no register matches the group {args.group}")
    failed = bool(differ)
    for key in sorted(groups):
        entry = groups[key]
        cells_ref, cells_new = (len(cells) for cells in entry["cells"])
        verdict = "equal" if entry["differ"] == 0 else "DIFFERS"
        print(f"group {key}: {entry['registers']} registers, {entry['differ']} with another cone; "
              f"cone cells {cells_ref} in the base, {cells_new} in the candidate: {verdict}")
        found = [set(), set()]
        for side in (0, 1):
            netlist = (reference, candidate)[side]
            for cell in entry["cells"][side]:
                master, pins = netlist[0][cell]
                for pin, net in pins.items():
                    if pin in outputs_of(master):
                        found[side].add(values[side].of_net(net))
        shared = len(found[1] & found[0])
        print(f"group {key} (information): {shared} of {len(found[1])} functions of the candidate's cone nets "
              f"are found in the base's cones ({100.0 * shared / max(1, len(found[1])):.0f}%); "
              f"next state of the same function in {entry['next_same']} of {entry['registers']} registers")
    print(f"all {len(names_ref)} registers: {len(differ)} with another cone; cone cells "
          f"{len(all_cells[0])} in the base, {len(all_cells[1])} in the candidate")
    for name in differ[:10]:
        print(f"cone compare: {name} has another cone")
    if failed:
        lanes = [key for key in sorted(groups) if groups[key]["differ"]]
        sys.exit(f"cone compare FAIL: {len(differ)} of {len(names_ref)} registers differ; "
                 f"groups that differ: {', '.join(lanes) if lanes else 'none'}")
    print(f"cone compare PASS: the cones of all {len(names_ref)} registers are equal, cell by cell")


if __name__ == "__main__":
    main()
