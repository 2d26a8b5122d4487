#!/usr/bin/env python3
"""Cells, flops and area of the synthesized netlist by unit, as an RST table."""

import argparse
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
GENERATED_NAME = re.compile(r"_\d+_")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


def library_files(settings):
    script = f"source {{{Path(settings).resolve()}}}; puts [join $slow_libs \\n]"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=ROOT)
    if result.returncode != 0:
        sys.exit(f"area_by_unit: {settings} gave no slow_libs: {result.stderr.strip()}")
    return [line for line in result.stdout.splitlines() if line]


# Liberty

LIBERTY_TOKEN = re.compile(
    r'(?P<open>\w+)\s*\(\s*(?P<args>[^)]*?)\s*\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<attr>\w+)\s*:\s*(?P<value>"[^"]*"|[^;{}\n]*?)\s*;'
    r'|(?P<call>\w+)\s*\([^)]*\)\s*;',
    re.S)


class Cell:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.directions = {}
        self.flop = False
        self.block = False


def read_liberty(path, cells):
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")

    stack = []
    cell = None
    for token in LIBERTY_TOKEN.finditer(text):
        if token["open"]:
            kind = token["open"]
            name = token["args"].strip('"')
            if kind == "cell" and len(stack) == 1:
                cell = cells.setdefault(name, Cell(name))
            elif cell is not None and len(stack) == 2:
                if kind == "ff":
                    cell.flop = True
                elif kind == "memory":
                    cell.block = True
            stack.append((kind, name))
        elif token["close"]:
            if not stack:
                sys.exit(f"area_by_unit: unbalanced braces in {path}")
            kind, _ = stack.pop()
            if kind == "cell":
                cell = None
        elif token["attr"] and cell is not None:
            attr = token["attr"]
            value = token["value"].strip('"').strip()
            if len(stack) == 2 and attr == "area":
                cell.area = float(value)
            elif len(stack) == 2 and attr == "pad_cell" and value == "true":
                cell.block = True
            elif len(stack) == 3 and attr == "direction" and stack[-1][0] in ("pin", "bus"):
                cell.directions[stack[-1][1]] = value
    if stack:
        sys.exit(f"area_by_unit: unbalanced braces in {path}")


# netlist

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class Instance:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.pins = []
        self.unit = None
        self.how = None


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return VERILOG_TOKEN.findall(text)


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    tokens = tokens_of(Path(path).read_text())
    widths = {}
    instances = []
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token != expected:
            sys.exit(f"area_by_unit: expected '{expected}' at token {position} ('{token}') of {path}")
        position += 1
        return token

    def until(stop):
        nonlocal position
        start = position
        while tokens[position] != stop:
            position += 1
        position += 1
        return tokens[start:position - 1]

    def declaration():
        words = until(";")
        bounds = None
        if words and words[0] == "[":
            close = words.index("]")
            bounds = (int(words[1]), int(words[3]))
            words = words[close + 1:]
        for word in words:
            if word != ",":
                widths[clean(word)] = bounds

    while position < len(tokens):
        word = take()
        if word == "module":
            until(";")
        elif word == "endmodule":
            continue
        elif word in ("input", "output", "inout", "wire"):
            declaration()
        elif word == "assign":
            sys.exit("area_by_unit: the netlist has assign statements, which this script does not join")
        else:
            instance = Instance(word, clean(take()))
            take("(")
            while tokens[position] != ")":
                take(".")
                pin = take()
                take("(")
                depth = 1
                start = position
                while depth:
                    depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                    position += 1
                instance.pins.append((pin, tokens[start:position - 1]))
                if tokens[position] == ",":
                    take()
            take(")")
            take(";")
            instances.append(instance)
    return instances, widths


def net_bits(expression, widths):
    bits = []
    index = 0
    while index < len(expression):
        token = expression[index]
        if token in ("{", "}", ","):
            index += 1
            continue
        if "'" in token:
            index += 1
            continue
        name = clean(token)
        index += 1
        if index < len(expression) and expression[index] == "[":
            close = expression.index("]", index)
            inside = expression[index + 1:close]
            index = close + 1
            if len(inside) == 1:
                bits.append(f"{name}[{inside[0]}]")
                continue
            high, low = int(inside[0]), int(inside[2])
        elif widths.get(name):
            high, low = widths[name]
        else:
            bits.append(name)
            continue
        step = -1 if high >= low else 1
        bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
    return bits


# units

def unit_of(instance, cells):
    if GENERATED_NAME.fullmatch(instance.name):
        return None
    path = instance.name.split(".")
    if path[0] == "u_core":
        if len(path) == 2:
            return "u_core"
        return "u_core." + path[1]
    if cells[instance.kind].block:
        return "pads"
    return path[0]


def majority(counter):
    best = max(counter.values())
    return min(unit for unit, count in counter.items() if count == best)


def assign_units(instances, widths, cells):
    drivers = {}
    loads = defaultdict(list)
    outputs = defaultdict(list)
    inputs = defaultdict(list)
    for number, instance in enumerate(instances):
        directions = cells[instance.kind].directions
        for pin, expression in instance.pins:
            if pin not in directions:
                sys.exit(f"area_by_unit: {instance.kind} has no pin {pin} in the Liberty files")
            for bit in net_bits(expression, widths):
                if directions[pin] == "output":
                    drivers[bit] = number
                    outputs[number].append(bit)
                else:
                    loads[bit].append(number)
                    inputs[number].append(bit)

    for instance in instances:
        instance.unit = unit_of(instance, cells)
        instance.how = "name" if instance.unit else None

    # Memories and pads count as neighbours only when nothing else is left, so the logic in front
    # of a memory goes to the unit that uses the memory.
    def neighbour_unit(number):
        instance = instances[number]
        if instance.unit is None or cells[instance.kind].block:
            return None
        return instance.unit

    generated = [number for number, instance in enumerate(instances) if instance.unit is None]
    fanout = {number: {load for bit in outputs[number] for load in loads[bit]} for number in generated}
    waiting = {number: sum(1 for load in fanout[number] if instances[load].unit is None)
               for number in generated}
    feeding = defaultdict(list)
    for number in generated:
        for load in fanout[number]:
            if instances[load].unit is None:
                feeding[load].append(number)

    # generated cells from the loads back, then from the drivers forward
    order = []
    ready = [number for number in generated if waiting[number] == 0]
    while ready:
        number = ready.pop()
        order.append(number)
        for driver in feeding[number]:
            waiting[driver] -= 1
            if waiting[driver] == 0:
                ready.append(driver)
    if len(order) != len(generated):
        sys.exit(f"area_by_unit: {len(generated) - len(order)} generated cells sit on combinational loops")

    shared = []
    for number in order:
        units = Counter()
        for bit in outputs[number]:
            for load in loads[bit]:
                unit = neighbour_unit(load)
                if unit:
                    units[unit] += 1
        if units:
            instances[number].unit = majority(units)
            instances[number].how = "loads"
            if len(units) > 1:
                shared.append(number)

    for number in reversed(order):
        if instances[number].unit is None:
            units = Counter(neighbour_unit(drivers[bit]) for bit in inputs[number] if bit in drivers)
            units.pop(None, None)
            if units:
                instances[number].unit = majority(units)
                instances[number].how = "drivers"

    for number in order:
        instance = instances[number]
        if instance.unit is None:
            neighbours = [load for bit in outputs[number] for load in loads[bit]]
            neighbours += [drivers[bit] for bit in inputs[number] if bit in drivers]
            units = Counter(instances[other].unit for other in neighbours if instances[other].unit)
            if units:
                instance.unit = majority(units)
                instance.how = "blocks"
    return shared


def row_name(unit):
    return unit.split(".")[-1]


def merged_rows(totals):
    groups = defaultdict(list)
    for unit in totals:
        groups[re.sub(r"\d+$", "", unit)].append(unit)
    rows = {}
    for stem, units in groups.items():
        units.sort(key=lambda unit: int(re.search(r"(\d*)$", unit).group(1) or -1))
        if len(units) == 1:
            name = row_name(units[0])
        else:
            name = f"{row_name(units[0])} to {row_name(units[-1])}"
        rows[name] = [sum(totals[unit][column] for unit in units) for column in range(4)]
    return rows


def table(rows, total):
    header = ("Unit", "Cells", "Flops", "Macros and pads", "Area (um2)", "Share")
    lines = []
    for name, (cells, flops, blocks, area) in sorted(rows.items(), key=lambda item: -item[1][3]):
        lines.append((f"``{name}``", f"{cells:,}", f"{flops:,}", f"{blocks:,}", f"{area:,.0f}",
                      f"{100 * area / total[3]:.1f}%"))
    lines.append(("Total", f"{total[0]:,}", f"{total[1]:,}", f"{total[2]:,}", f"{total[3]:,.0f}", "100.0%"))
    widths = [max(len(header[column]), *(len(line[column]) for line in lines)) for column in range(6)]
    rule = "  ".join("=" * width for width in widths)

    def format_line(line):
        cells = [line[0].ljust(widths[0])] + [line[column].rjust(widths[column]) for column in range(1, 6)]
        return "  ".join(cells).rstrip()

    out = [rule, format_line(header), rule]
    out += [format_line(line) for line in lines[:-1]]
    out += [rule, format_line(lines[-1]), rule]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default="build/synth/pamlico_tx.v")
    parser.add_argument("--settings", default="flow/settings.tcl",
                        help="flow settings whose slow_libs give the Liberty files")
    parser.add_argument("--lib", action="append", help="Liberty file, instead of the settings' list")
    parser.add_argument("--output", help="write the table here as well")
    args = parser.parse_args()

    cells = {}
    libraries = args.lib or library_files(args.settings)
    for library in libraries:
        read_liberty(library, cells)

    netlist_text = Path(args.netlist).read_text()
    if not re.search(r"^\s*endmodule\b", netlist_text, re.M):
        sys.exit(f"area_by_unit: {args.netlist} has no endmodule, so it is incomplete")
    instances, widths = read_netlist(args.netlist)

    missing = sorted({instance.kind for instance in instances if instance.kind not in cells})
    if missing:
        sys.exit(f"area_by_unit: no Liberty cell for {', '.join(missing)}")
    no_area = sorted({instance.kind for instance in instances if cells[instance.kind].area is None})
    if no_area:
        sys.exit(f"area_by_unit: no area for {', '.join(no_area)}")

    shared = assign_units(instances, widths, cells)
    unassigned = [instance.name for instance in instances if instance.unit is None]
    if unassigned:
        sys.exit(f"area_by_unit: {len(unassigned)} cells belong to no unit, such as {unassigned[0]}")

    totals = defaultdict(lambda: [0, 0, 0, 0.0])
    for instance in instances:
        cell = cells[instance.kind]
        entry = totals[instance.unit]
        entry[0] += 1
        entry[1] += cell.flop
        entry[2] += cell.block
        entry[3] += cell.area
    rows = merged_rows(totals)

    # The sums must match the netlist counted on its own, line by line.
    statements = [match for match in re.findall(
        r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", netlist_text, re.M)
        if match not in KEYWORDS]
    whole = [len(instances), sum(cells[i.kind].flop for i in instances),
             sum(cells[i.kind].block for i in instances), sum(cells[i.kind].area for i in instances)]
    total = [sum(row[column] for row in rows.values()) for column in range(4)]
    if len(statements) != len(instances) or total[:3] != whole[:3] or abs(total[3] - whole[3]) > 1e-3:
        sys.exit(f"area_by_unit: the units sum to {total[0]} cells, {total[1]} flops and {total[3]:.3f} um2, "
                 f"the netlist has {len(statements)} instances ({whole[0]} read), {whole[1]} flops "
                 f"and {whole[3]:.3f} um2")

    how = Counter(instance.how for instance in instances)
    shared_area = sum(cells[instances[number].kind].area for number in shared)
    source = Path(args.netlist)
    note = (f".. made by scripts/area_by_unit.py from {source}\n\n"
            f"{table(rows, total)}\n\n"
            f"Of the {total[0]:,} cells, {how['name']:,} carry their unit in their instance name. The "
            f"synthesis named the other {total[0] - how['name']:,} afresh, so each goes to the unit that "
            f"most of its loads belong to ({how['loads']:,}), or, where it drives only memories and pads, "
            f"to the unit that drives most of its inputs ({how['drivers']:,}). {len(shared):,} of them "
            f"({shared_area:,.0f} um2) have loads in more than one unit.")
    if how["blocks"]:
        note += f" {how['blocks']:,} sit between memories and pads and go with them."
    print(note)
    if args.output:
        Path(args.output).write_text(note + "\n")


if __name__ == "__main__":
    main()
