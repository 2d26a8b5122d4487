#!/usr/bin/env python3
"""Functional patch for an ECO, from the netlists before and after a change.

Registers and instantiated cells keep their names through synthesis, while
gates get new numbers, so the patch is found from names. A register of the
new netlist changes when it is new, or when its data cone (the gates back to
registers, instantiated cells and ports) reads a new register. The patch is
the union of those cones, copied once. Its inputs are found in the database
by the instance and pin that drive them, and the clock and reset pins of new
registers take the nets of a register that shares them in the new netlist.
The result is a Tcl file of lists that flow/eco_1.tcl applies.
"""

import argparse
import re
import sys
from collections import defaultdict

GATE_NAME = re.compile(r"^_\d+_$")
INSTANCE = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s+\($")
CONNECTION = re.compile(r"^\s+\.(\w+)\((.*?)\)(,)?$")
CLOCK_PINS = {"CLK", "GATE"}


def read_directions(liberty_files):
    outputs = {}
    for path in liberty_files:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    outputs.setdefault(cell, set())
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if found and cell and pin and found.group(1) in ("output", "inout"):
                    outputs[cell].add(pin)
    return outputs


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name


def read_netlist(path):
    """Instances as name -> (master, {pin: net}); ports as a set of bit names."""
    instances = {}
    ports = set()
    current = None
    with open(path) as handle:
        for line in handle:
            if current is None:
                found = INSTANCE.match(line)
                if found and found.group(1) not in ("module", "wire", "input", "output"):
                    current = (unescape(found.group(2)), found.group(1), {})
                    continue
                found = re.match(r"^\s+(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+);", line)
                if found:
                    name = found.group(5)
                    if found.group(2):
                        high, low = int(found.group(3)), int(found.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports.add(f"{name}[{bit}]")
                    else:
                        ports.add(name)
                continue
            if line.strip() == ");":
                instances[current[0]] = (current[1], current[2])
                current = None
                continue
            found = CONNECTION.match(line)
            if not found:
                sys.exit(f"unparsed line in {path}: {line.rstrip()}")
            net = found.group(2).strip()
            if net:
                current[2][found.group(1)] = unescape(net)
    return instances, ports


def is_register(master):
    return re.match(r"sg13g2_(s?df|dl[hl])", master) is not None


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before", help="netlist that the database was built from")
    parser.add_argument("after", help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="patch to write")
    args = parser.parse_args()

    outputs = read_directions(args.liberty)
    before, _ = read_netlist(args.before)
    after, ports = read_netlist(args.after)

    for name, (master, _) in after.items():
        if master not in outputs:
            sys.exit(f"no Liberty direction for {master} ({name})")

    # drivers and readers of each net of the new netlist
    driver = {}
    readers = defaultdict(list)
    for name, (master, pins) in after.items():
        for pin, net in pins.items():
            if pin in outputs[master]:
                driver[net] = (name, pin)
            else:
                readers[net].append((name, pin))

    registers = {name for name, (master, _) in after.items() if is_register(master)}
    new_registers = {name for name in registers if name not in before}
    new_outputs = set()
    for name in new_registers:
        master, pins = after[name]
        new_outputs.update(net for pin, net in pins.items() if pin in outputs[master])

    # data cone of each register: gates back to stable drivers
    cone_cache = {}

    def cone(net):
        if net in cone_cache:
            return cone_cache[net]
        gates = set()
        leaves = set()
        stack = [net]
        seen = set()
        while stack:
            item = stack.pop()
            if item in seen:
                continue
            seen.add(item)
            if item not in driver:
                leaves.add(item)
                continue
            instance = driver[item][0]
            if not GATE_NAME.match(instance):
                leaves.add(item)
                continue
            gates.add(instance)
            master, pins = after[instance]
            for pin, source in pins.items():
                if pin not in outputs[master]:
                    stack.append(source)
        cone_cache[net] = (gates, leaves)
        return gates, leaves

    changed = set(new_registers)
    for name in registers - new_registers:
        master, pins = after[name]
        for pin, net in pins.items():
            if pin in outputs[master] or pin in CLOCK_PINS or pin == "RESET_B":
                continue
            if cone(net)[1] & new_outputs:
                changed.add(name)

    # what the new registers take from a register that shares a pin's net
    # Of those, the one nearest in the hierarchy is taken, for a short reset net.
    def sibling(net, pin, exclude, register):
        candidates = [name for name, reader_pin in readers[net]
                      if reader_pin == pin and name in before and name not in exclude
                      and is_register(after[name][0])]
        if not candidates:
            return None

        def shared(name):
            length = 0
            for left, right in zip(name.split("."), register.split(".")):
                if left != right:
                    break
                length += 1
            return length

        return sorted(candidates, key=lambda name: (-shared(name), name))[0]

    gates = set()
    rewired = []
    for name in sorted(changed):
        master, pins = after[name]
        for pin, net in sorted(pins.items()):
            if pin in outputs[master]:
                continue
            if name in new_registers and (pin in CLOCK_PINS or pin == "RESET_B"):
                continue
            if pin in CLOCK_PINS or pin == "RESET_B":
                continue
            gates |= cone(net)[0]
            rewired.append((name, pin, net))

    def source_of(net, pin, instance):
        """How the database finds a net that the patch reads."""
        if net in driver:
            drive_instance, drive_pin = driver[net]
            if drive_instance in gates:
                return f"new {tcl_word(net)}"
            if drive_instance in before or drive_instance in new_registers:
                return f"driver {tcl_word(drive_instance)} {drive_pin}"
        if net in ports:
            return f"port {tcl_word(net)}"
        sys.exit(f"no source in the database for net {net} at {instance}/{pin}")

    lines = [
        "# Generated by scripts/eco_patch.py from two synthesized netlists, do not edit.",
        f"# before: {args.before}",
        f"# after: {args.after}",
        f"# {len(new_registers)} new registers, {len(changed) - len(new_registers)} changed registers, {len(gates)} gates",
        "",
        "set eco_new_registers {",
    ]
    for name in sorted(new_registers):
        lines.append(f"  {{{tcl_word(name)} {after[name][0]}}}")
    lines += ["}", "", "set eco_changed_registers {"]
    for name in sorted(changed - new_registers):
        lines.append(f"  {tcl_word(name)}")
    lines += ["}", "", "set eco_gates {"]
    for name in sorted(gates):
        lines.append(f"  {{{tcl_word(name)} {after[name][0]}}}")
    lines += ["}", "", "# instance pin source", "set eco_connections {"]
    for name in sorted(gates):
        master, pins = after[name]
        for pin, net in sorted(pins.items()):
            if pin in outputs[master]:
                lines.append(f"  {{{tcl_word(name)} {pin} new {tcl_word(net)}}}")
            else:
                lines.append(f"  {{{tcl_word(name)} {pin} {source_of(net, pin, name)}}}")
    for name in sorted(new_registers):
        master, pins = after[name]
        for pin, net in sorted(pins.items()):
            if pin in outputs[master]:
                continue
            if pin in CLOCK_PINS or pin == "RESET_B":
                other = sibling(net, pin, new_registers, name)
                if other is None:
                    sys.exit(f"no register shares {name}/{pin}")
                lines.append(f"  {{{tcl_word(name)} {pin} sibling {tcl_word(other)} {pin}}}")
            else:
                lines.append(f"  {{{tcl_word(name)} {pin} {source_of(net, pin, name)}}}")
    for name, pin, net in rewired:
        if name in new_registers:
            continue
        lines.append(f"  {{{tcl_word(name)} {pin} {source_of(net, pin, name)}}}")
    lines += ["}", ""]

    # outputs of new registers that existing cells read go through the
    # gates, so only patch gates and new registers need their output nets
    lines += ["set eco_outputs {"]
    for name in sorted(new_registers):
        master, pins = after[name]
        for pin, net in sorted(pins.items()):
            if pin in outputs[master]:
                lines.append(f"  {{{tcl_word(name)} {pin} {tcl_word(net)}}}")
    lines += ["}", ""]

    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines))
    print(f"ECO patch: {len(new_registers)} new registers, {len(changed) - len(new_registers)} changed "
          f"registers, {len(gates)} gates, {len(rewired)} rewired pins")
    for name in sorted(changed):
        print(f"  {'new' if name in new_registers else 'changed'} {name}")


if __name__ == "__main__":
    main()
