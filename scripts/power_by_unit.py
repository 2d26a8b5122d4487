#!/usr/bin/env python3
"""Power of the routed netlist by unit and by class, from the sign-off's per-instance table, as RST.

Units come from area_by_unit's rules. Cells that the layout added under names
of its own (clock buffers, repair, hold and scan-enable buffers, antenna
diodes, spares) go to the unit of most of their loads, like the cells that
synthesis named afresh; those with neither loads nor drivers in a unit (fill,
decap and unused spares) form a row of their own.

Each instance then gets one class, in this order: macros (RM_IHPSG13_*),
pads (the pad ring), registers (flip-flops and latches), clock network and
logic. The clock network is every cell whose output carries a clock by the
timer's propagation (the "GROUP clock" lines of the sign-off's clocks.log):
the tree builder's clkbuf cells, clock gates, clock muxes and clock pads.
A cell's switching power is that of the net it drives, so the clock nets'
switching, flop clock pins included, sits with the clock buffers. Flops keep
their own internal power of the clock.
"""

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import area_by_unit
from area_kinds import rst_table

CLASSES = ("Clock network", "Registers", "Logic", "Macros", "Pads")
LATCH = re.compile(r"^sg13g2_dl[hl]")
MACRO = re.compile(r"^RM_IHPSG13_")
CLOCK_NAMES = re.compile(r"^clkbuf_|^clknet_")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
UNCONNECTED = "without neighbours"


def read_table(path):
    power = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                      float(row["leakage_w"]), float(row["total_w"]))
    return power


def read_clock_cells(path):
    return {line.split()[2] for line in Path(path).read_text().splitlines()
            if line.startswith("GROUP clock ")}


def pad_ring_stubs(instances, cells):
    """Cells without Liberty, which are bond pads, corners and pad fillers, become pinless pad cells."""
    stubs = set()
    for instance in instances:
        if instance.kind in cells:
            continue
        cell = area_by_unit.Cell(instance.kind)
        cell.area = 0.0
        cell.block = True
        cells[instance.kind] = cell
        stubs.add(instance.kind)
    for instance in instances:
        if instance.kind in stubs:
            for pin, _ in instance.pins:
                cells[instance.kind].directions.setdefault(pin, "inout")
    return sorted(stubs)


def assign(instances, widths, cells):
    """area_by_unit's assignment, with the layout's own names left to their neighbours."""
    unit_of = area_by_unit.unit_of

    def routed(instance, cells):
        if instance.name.startswith("u_core.") or cells[instance.kind].block:
            return unit_of(instance, cells)
        return None

    # assign_units looks unit_of up in its own module, so swap it there for this one run.
    area_by_unit.unit_of = routed
    try:
        area_by_unit.assign_units(instances, widths, cells)
    finally:
        area_by_unit.unit_of = unit_of
    for instance in instances:
        if instance.unit is None:
            instance.unit = UNCONNECTED
            instance.how = "none"


def class_of(instance, cells, clock_cells):
    kind = instance.kind
    if MACRO.match(kind):
        return "Macros"
    if cells[kind].block:
        return "Pads"
    if cells[kind].flop or LATCH.match(kind):
        return "Registers"
    if clock_cells is None:
        if CLOCK_NAMES.match(instance.name) or CLOCK_GATE.match(kind):
            return "Clock network"
    elif instance.name in clock_cells:
        return "Clock network"
    return "Logic"


def merged(totals):
    grouped = defaultdict(list)
    for unit in totals:
        grouped[re.sub(r"\d+$", "", unit)].append(unit)
    rows = {}
    for units in grouped.values():
        units.sort(key=lambda unit: int(re.search(r"(\d*)$", unit).group(1) or -1))
        name = area_by_unit.row_name(units[0])
        if len(units) > 1:
            name += f" to {area_by_unit.row_name(units[-1])}"
        rows[name] = Counter()
        for unit in units:
            rows[name].update(totals[unit])
    return rows


def milliwatts(value):
    return f"{value * 1e3:.3f}" if value else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("instances", help="instances.tsv of the sign-off's power step")
    parser.add_argument("netlist", help="the routed netlist that the power run read")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clocks", help="clocks.log of the power step (default: beside the table)")
    parser.add_argument("--total", type=float, help="the power run's total in mW, to check the sum against")
    parser.add_argument("--output", help="write the tables here as well")
    args = parser.parse_args()

    power = read_table(args.instances)
    clocks_path = Path(args.clocks) if args.clocks else Path(args.instances).with_name("clocks.log")
    clock_cells = read_clock_cells(clocks_path) if clocks_path.exists() else None

    cells = {}
    for library in args.liberty:
        area_by_unit.read_liberty(library, cells)
    instances, widths = area_by_unit.read_netlist(args.netlist)
    stubs = pad_ring_stubs(instances, cells)

    names = {instance.name for instance in instances}
    if names != set(power):
        sys.exit(f"power_by_unit: {len(names - set(power))} netlist instances have no power and "
                 f"{len(set(power) - names)} table rows no instance")
    wrong = [instance.name for instance in instances if power[instance.name][0] != instance.kind]
    if wrong:
        sys.exit(f"power_by_unit: {len(wrong)} instances differ in cell from the table, such as {wrong[0]}")

    assign(instances, widths, cells)

    totals = defaultdict(Counter)
    classes = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for instance in instances:
        _, internal, switching, leakage, total = power[instance.name]
        group = class_of(instance, cells, clock_cells)
        totals[instance.unit][group] += total
        entry = classes[group]
        entry[0] += 1
        for column, value in enumerate((internal, switching, leakage, total), 1):
            entry[column] += value
    whole = sum(row[4] for row in power.values())

    rows = merged(totals)
    lines = []
    for name, row in sorted(rows.items(), key=lambda item: -sum(item[1].values())):
        lines.append((f"``{name}``",) + tuple(milliwatts(row[group]) for group in CLASSES) +
                     (milliwatts(sum(row.values())), f"{100 * sum(row.values()) / whole:.1f}%"))
    column_totals = Counter()
    for row in rows.values():
        column_totals.update(row)
    by_unit = rst_table(("Unit",) + CLASSES + ("Total", "Share"), lines,
                        ("Total",) + tuple(milliwatts(column_totals[group]) for group in CLASSES) +
                        (milliwatts(whole), "100.0%"))

    lines = [(group, f"{classes[group][0]:,}") + tuple(milliwatts(value) for value in classes[group][1:]) +
             (f"{100 * classes[group][4] / whole:.1f}%",) for group in CLASSES]
    sums = [sum(classes[group][column] for group in CLASSES) for column in range(5)]
    by_class = rst_table(("Class", "Instances", "Internal", "Switching", "Leakage", "Total", "Share"), lines,
                         ("Total", f"{sums[0]:,}") + tuple(milliwatts(value) for value in sums[1:]) + ("100.0%",))

    how = Counter(instance.how for instance in instances)
    source = "the sign-off's clocks.log" if clock_cells is not None else "the tree builder's clkbuf names and clock gates"
    notes = [f"{len(instances):,} instances. {how['name']:,} take their unit from their name, "
             f"{how['loads']:,} from their loads, {how['drivers']:,} from their drivers and "
             f"{how['blocks']:,} from memories and pads beside them; {how['none']:,} "
             f"have no neighbour in a unit and form the row ``{UNCONNECTED}``.",
             f"The clock network is taken from {source}."]
    if stubs:
        notes.append(f"Pad-ring cells without Liberty ({', '.join(stubs)}) count as pads.")
    if args.total is not None:
        verdict = "matches" if abs(whole * 1e3 - args.total) < 0.005 else "DOES NOT MATCH"
        notes.append(f"The sum, {whole * 1e3:.3f} mW, {verdict} the power run's total of {args.total:.2f} mW.")
        if verdict != "matches":
            print(" ".join(notes), file=sys.stderr)
            sys.exit(1)

    text = (f".. made by scripts/power_by_unit.py from {args.instances} and {args.netlist}\n\n"
            f"Power by unit (mW)\n\n{by_unit}\n\nPower by class (mW)\n\n{by_class}\n\n" + " ".join(notes) + "\n")
    print(text, end="")
    if args.output:
        Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
