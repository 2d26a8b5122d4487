#!/usr/bin/env python3
"""Area of a synthesized netlist by unit and by kind of logic, as RST tables.

Units come from area_by_unit, whose rules are used unchanged. Each cell then
gets exactly one kind, taken in this order:

  macros and pads   memory macros and pad cells
  BIST collars      every cell of an mbist_collar instance: area_by_unit's rules
                    run a second time with each collar as a unit of its own
  clock gates       sg13g2_slgcp and sg13g2_lgcp cells
  registers         flip-flops and latches
  ROM logic         combinational cells in the fan-in cones of the twiddle and
                    window registers whose inputs trace back to the ROM index
                    registers and constants alone (the case tables, not the
                    swap, sign or subtract logic behind them)
  multipliers and   combinational cells in the fan-in cones of the transform's
  adders            product registers (u_fft.g_lane[*].u_cmul.scaled_*_q), back
                    to the previous registers, which includes the operand
                    selects in front of the multipliers; outside those cones,
                    every XOR and XNOR cell, as the sum bits of adders,
                    subtractors and comparators
  multiplexers      mux cells (sg13g2_mux2, sg13g2_mux4)
  other logic       everything else

A cone is followed from the D pin of each register through combinational
cells, and it stops at registers, clock gates, macros, pads, ports and ties.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import area_by_unit

KINDS = ("Registers", "Multiplexers", "Multipliers and adders", "ROM logic", "BIST collars",
         "Clock gates", "Other logic", "Macros and pads")

PRODUCTS = re.compile(r"^u_core\.u_fft\.g_lane\[\d+\]\.u_cmul\.scaled_(re|im)_q\[")
ROMS = (
    ("twiddle ROM", re.compile(r"^u_core\.u_fft\.g_lane\[\d+\]\.u_twiddle\.twiddle\["),
     re.compile(r"^u_core\.u_fft\.g_lane\[\d+\]\.u_twiddle\.index_q\[")),
    ("window ROM", re.compile(r"^u_core\.u_out_reader\.window_(up|down)\["),
     re.compile(r"^u_core\.u_out_reader\.index_2\[")),
)
COLLAR = re.compile(r"^(u_core\.u_mbist\.(?:g_\w+\[\d+\]\.)?u_collar\w*)\.")
CLOCK_GATE = re.compile(r"^sg13g2_(s?lgcp)_")
LATCH = re.compile(r"^sg13g2_dl[hl]")
MUX = re.compile(r"^sg13g2_mux\d")
XOR = re.compile(r"^sg13g2_x(n?or)\d")
AND_OR = re.compile(r"^sg13g2_a22?1?oi_")
TIE = re.compile(r"^sg13g2_tie")


def is_register(kind, cells):
    return cells[kind].flop or bool(LATCH.match(kind))


def is_stop(kind, cells):
    """Cells where a cone ends."""
    return is_register(kind, cells) or bool(CLOCK_GATE.match(kind)) or cells[kind].block \
        or bool(TIE.match(kind))


class Graph:
    def __init__(self, instances, widths, cells):
        self.instances = instances
        self.cells = cells
        self.driver = {}
        self.inputs = defaultdict(list)
        for number, instance in enumerate(instances):
            directions = cells[instance.kind].directions
            for pin, expression in instance.pins:
                for bit in area_by_unit.net_bits(expression, widths):
                    if directions[pin] == "output":
                        self.driver[bit] = number
                    else:
                        self.inputs[number].append((pin, bit))

    def data_bits(self, number):
        return [bit for pin, bit in self.inputs[number] if pin == "D"]

    def cone(self, registers):
        """Combinational cells in the fan-in cones of the given registers."""
        found = set()
        stack = [bit for number in registers for bit in self.data_bits(number)]
        while stack:
            number = self.driver.get(stack.pop())
            if number is None or number in found:
                continue
            if is_stop(self.instances[number].kind, self.cells):
                continue
            found.add(number)
            stack.extend(bit for _, bit in self.inputs[number])
        return found

    def rom_cells(self, cone, index_registers):
        """Cells of a cone whose every input traces back to the index registers or to constants."""
        pure = {}
        for start in cone:
            stack = [start]
            while stack:
                number = stack[-1]
                if number in pure:
                    stack.pop()
                    continue
                waiting = []
                verdict = True
                for _, bit in self.inputs[number]:
                    source = self.driver.get(bit)
                    if source is None:
                        verdict = False
                    elif source in index_registers or TIE.match(self.instances[source].kind):
                        continue
                    elif source in cone:
                        if source not in pure:
                            waiting.append(source)
                        else:
                            verdict = verdict and pure[source]
                    else:
                        verdict = False
                if waiting:
                    stack.extend(waiting)
                    continue
                pure[number] = verdict
                stack.pop()
        return {number for number, verdict in pure.items() if verdict}


def collar_units(instances, widths, cells):
    """area_by_unit's assignment again, with every collar instance as a unit of its own."""
    unit_of = area_by_unit.unit_of

    def finer(instance, cells):
        match = COLLAR.match(instance.name)
        return match.group(1) if match else unit_of(instance, cells)

    # assign_units looks unit_of up in its own module, so swap it there for this one run.
    saved = [(instance.unit, instance.how) for instance in instances]
    area_by_unit.unit_of = finer
    try:
        area_by_unit.assign_units(instances, widths, cells)
    finally:
        area_by_unit.unit_of = unit_of
    collars = {number: instance.unit for number, instance in enumerate(instances)
               if instance.unit and COLLAR.match(instance.unit + ".")}
    for instance, (unit, how) in zip(instances, saved):
        instance.unit, instance.how = unit, how
    return collars


def classify(instances, widths, cells):
    graph = Graph(instances, widths, cells)
    named = {instance.name: number for number, instance in enumerate(instances)}

    def registers_named(pattern):
        return {number for name, number in named.items()
                if pattern.match(name) and is_register(instances[number].kind, cells)}

    products = registers_named(PRODUCTS)
    if not products:
        sys.exit("area_kinds: no product registers u_fft.g_lane[*].u_cmul.scaled_*_q in the netlist")
    multiplier_cone = graph.cone(products)

    rom = set()
    rom_counts = {}
    for name, consumers, index in ROMS:
        targets = registers_named(consumers)
        index_registers = registers_named(index)
        if not targets or not index_registers:
            sys.exit(f"area_kinds: the {name} registers are missing from the netlist")
        found = graph.rom_cells(graph.cone(targets), index_registers)
        rom_counts[name] = (len(targets), len(index_registers), len(found),
                            sum(cells[instances[number].kind].area for number in found))
        rom |= found

    collars = collar_units(instances, widths, cells)

    kinds = []
    for number, instance in enumerate(instances):
        kind = instance.kind
        if cells[kind].block:
            kinds.append("Macros and pads")
        elif number in collars:
            kinds.append("BIST collars")
        elif CLOCK_GATE.match(kind):
            kinds.append("Clock gates")
        elif is_register(kind, cells):
            kinds.append("Registers")
        elif number in rom:
            kinds.append("ROM logic")
        elif number in multiplier_cone or XOR.match(kind):
            kinds.append("Multipliers and adders")
        elif MUX.match(kind):
            kinds.append("Multiplexers")
        else:
            kinds.append("Other logic")
    facts = {
        "products": len(products),
        "multiplier cone": (len(multiplier_cone),
                            sum(cells[instances[number].kind].area for number in multiplier_cone)),
        "roms": rom_counts,
        "collars": len(set(collars.values())),
        "collar parts": Counter(),
    }
    for number in collars:
        kind = instances[number].kind
        part = "clock gates" if CLOCK_GATE.match(kind) else \
            "registers" if is_register(kind, cells) else "logic"
        entry = facts["collar parts"].setdefault(part, [0, 0.0])
        entry[0] += 1
        entry[1] += cells[kind].area
    return kinds, facts


# tables

def rst_table(header, lines, total_line):
    widths = [max(len(header[column]), *(len(line[column]) for line in lines + [total_line]))
              for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def format_line(line):
        return "  ".join([line[0].ljust(widths[0])] +
                         [line[column].rjust(widths[column]) for column in range(1, len(line))]).rstrip()

    return "\n".join([rule, format_line(header), rule] + [format_line(line) for line in lines] +
                     [rule, format_line(total_line), rule])


def unit_rows(instances, kinds, cells):
    totals = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
    for instance, kind in zip(instances, kinds):
        entry = totals[instance.unit][kind]
        entry[0] += 1
        entry[1] += cells[instance.kind].area
    grouped = defaultdict(list)
    for unit in totals:
        grouped[re.sub(r"\d+$", "", unit)].append(unit)
    rows = {}
    for units in grouped.values():
        units.sort(key=lambda unit: int(re.search(r"(\d*)$", unit).group(1) or -1))
        name = area_by_unit.row_name(units[0])
        if len(units) > 1:
            name += f" to {area_by_unit.row_name(units[-1])}"
        rows[name] = {kind: [sum(totals[unit][kind][column] for unit in units) for column in (0, 1)]
                      for kind in KINDS}
    return rows


def area_table(rows):
    header = ("Unit",) + KINDS + ("Total",)
    lines = []
    column_totals = Counter()
    for name, row in sorted(rows.items(), key=lambda item: -sum(area for _, area in item[1].values())):
        areas = [row[kind][1] for kind in KINDS]
        column_totals.update(dict(zip(KINDS, areas)))
        lines.append((f"``{name}``",) + tuple(f"{area:,.0f}" if area else "" for area in areas) +
                     (f"{sum(areas):,.0f}",))
    total = ("Total",) + tuple(f"{column_totals[kind]:,.0f}" for kind in KINDS) + \
        (f"{sum(column_totals.values()):,.0f}",)
    return rst_table(header, lines, total), column_totals


def cell_table(rows):
    header = ("Unit",) + KINDS + ("Total",)
    lines = []
    column_totals = Counter()
    for name, row in sorted(rows.items(), key=lambda item: -sum(area for _, area in item[1].values())):
        counts = [row[kind][0] for kind in KINDS]
        column_totals.update(dict(zip(KINDS, counts)))
        lines.append((f"``{name}``",) + tuple(f"{count:,}" if count else "" for count in counts) +
                     (f"{sum(counts):,}",))
    total = ("Total",) + tuple(f"{column_totals[kind]:,}" for kind in KINDS) + \
        (f"{sum(column_totals.values()):,}",)
    return rst_table(header, lines, total), column_totals


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files with every cell's area")
    parser.add_argument("--output", help="write the tables here as well")
    args = parser.parse_args()

    cells = {}
    for library in args.liberty:
        area_by_unit.read_liberty(library, cells)
    if not re.search(r"^\s*endmodule\b", Path(args.netlist).read_text(), re.M):
        sys.exit(f"area_kinds: {args.netlist} has no endmodule, so it is incomplete")
    instances, widths = area_by_unit.read_netlist(args.netlist)
    missing = sorted({instance.kind for instance in instances
                      if instance.kind not in cells or cells[instance.kind].area is None})
    if missing:
        sys.exit(f"area_kinds: no Liberty area for {', '.join(missing)}")

    area_by_unit.assign_units(instances, widths, cells)
    unassigned = [instance.name for instance in instances if instance.unit is None]
    if unassigned:
        sys.exit(f"area_kinds: {len(unassigned)} cells belong to no unit, such as {unassigned[0]}")
    kinds, facts = classify(instances, widths, cells)

    rows = unit_rows(instances, kinds, cells)
    areas, area_totals = area_table(rows)
    counts, count_totals = cell_table(rows)
    whole = sum(cells[instance.kind].area for instance in instances)
    if abs(sum(area_totals.values()) - whole) > 1e-3 or sum(count_totals.values()) != len(instances):
        sys.exit(f"area_kinds: the kinds sum to {sum(area_totals.values()):.3f} um2, the netlist has {whole:.3f}")

    and_or = [instance for instance, kind in zip(instances, kinds)
              if kind == "Other logic" and AND_OR.match(instance.kind)]
    cone_cells, cone_area = facts["multiplier cone"]
    rom_lines = [f"The {name} ({index} index registers, {targets} registers behind it) has "
                 f"{found:,} cells of {area:,.0f} um2."
                 for name, (targets, index, found, area) in facts["roms"].items()]
    summary = (
        f"The product cones of the {facts['products']} u_cmul.scaled_*_q registers hold "
        f"{cone_cells:,} cells ({cone_area:,.0f} um2). " + " ".join(rom_lines) +
        f" The {facts['collars']} collars of u_mbist come to "
        f"{count_totals['BIST collars']:,} cells ({area_totals['BIST collars']:,.0f} um2): " +
        ", ".join(f"{count:,} {part} ({area:,.0f} um2)"
                  for part, (count, area) in sorted(facts["collar parts"].items())) + ". "
        f"The synthesis builds most selects from AND-OR cells (a21oi, a22oi, a221oi), which count "
        f"as other logic: {len(and_or):,} cells, {sum(cells[i.kind].area for i in and_or):,.0f} um2.")

    source = Path(args.netlist)
    text = (f".. made by scripts/area_kinds.py from {source}\n\nArea (um2)\n\n{areas}\n\n"
            f"Cells\n\n{counts}\n\n{summary}\n")
    print(text, end="")
    if args.output:
        Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
