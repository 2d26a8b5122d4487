#!/usr/bin/env python3
"""Cell area of a revision B layout by class, against the free area that sized its die."""

import argparse
import re
import sys

from check_floorplan_b import (core_box, halo_sides, overlap, read_def, read_halo_rules, read_lef_sizes,
                               read_settings, tcl_list)

# The first rule that fits a core cell gives its class. Fillers, antenna
# cells, ties, clock gates and flops are known by their master, the cells
# that the layout adds by the names that it gives them.
RULES = [
    ("fillers", "master", r"sg13g2_(fill|decap)_\d+", "sg13g2_fill_*, sg13g2_decap_*"),
    ("antenna cells", "master", r"sg13g2_antennanp(_\d+)?", "sg13g2_antennanp"),
    ("spares", "name", r"spare_.*", "spare_* (with their ties)"),
    ("ties", "master", r"sg13g2_tie(hi|lo)(_\d+)?", "sg13g2_tiehi, sg13g2_tielo"),
    ("clock buffers", "name", r"clkbuf_.*|clkload\d*.*", "clkbuf_*, clkload*"),
    ("hold buffers", "name", r"hold\d+", "hold<n>"),
    ("repair buffers", "name", r"(rebuffer|split|wire|fanout|load_slew|max_cap|max_length|input|output|clone)\d+",
     "rebuffer, split, wire, fanout, load_slew, max_cap, max_length, input, output or clone, then <n>"),
    ("scan", "name", r"scan_(en_buf|lockup|out_mux)_?\d+", "scan_en_buf<n>, scan_lockup_<n>, scan_out_mux_<n>"),
    ("clock gates", "master", r"sg13g2_s?lgcp_\d+", "sg13g2_slgcp_*, sg13g2_lgcp_*"),
    ("flops", "master", r"sg13g2_s?df\w+|sg13g2_dl\w+", "sg13g2_df*, sg13g2_sdf*, sg13g2_dl*"),
    ("logic", "name", r"u_.*|_\d+_|remap\d+", "u_* and _<n>_ (synthesis), remap<n> (logic rebuilt by setup repair)"),
]
CLASSES = [rule[0] for rule in RULES]


def cell_class(name, master):
    for label, key, pattern, _ in RULES:
        if re.fullmatch(pattern, master if key == "master" else name):
            return label
    return None


def tally(path, settings, sizes, lef_classes):
    """Cells and area by class in one DEF, and the free area of its core."""
    design = read_def(path, nets=False)
    if len(design["blockages"]) != 1:
        raise ValueError(f"{path}: {len(design['blockages'])} placement blockages, not the notch alone")
    core, _ = core_box(design, sizes)
    notch = design["blockages"][0]
    halo_rules = read_halo_rules(settings)
    counts = {label: 0 for label in CLASSES}
    areas = {label: 0.0 for label in CLASSES}
    keep_out = 0.0
    unknown = []
    for name, (master, _, x, y, orient) in design["components"].items():
        if master not in sizes:
            raise ValueError(f"{path}: {name} is of master {master}, which is in no LEF")
        width, height = sizes[master]
        kind = lef_classes.get(master, "")
        if kind.startswith("BLOCK"):
            unit = re.match(r"u_core\.(\w+)\.u_macro$", name)
            if not unit or unit.group(1) not in halo_rules:
                raise ValueError(f"{path}: macro {name} has no halos in the settings")
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            west, south, east, north = halo_sides(orient, halo_rules[unit.group(1)])
            keep_out += overlap((x - west, y - south, x + width + east, y + height + north), core)
            continue
        if not kind.startswith("CORE"):
            continue
        label = cell_class(name, master)
        if label is None:
            unknown.append(f"{name} ({master})")
            continue
        counts[label] += 1
        areas[label] += width * height
    if unknown:
        raise ValueError(f"{path}: no class fits {len(unknown)} of the cells, such as " + ", ".join(unknown[:5]))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    free = core_area - overlap(notch, core) - keep_out
    return {"counts": counts, "areas": areas, "core": core_area, "notch": overlap(notch, core), "keep_out": keep_out,
            "free": free, "cells": sum(areas[label] for label in CLASSES if label != "fillers")}


def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the routed DEF")
    parser.add_argument("--settings", default="flow/b/settings.tcl")
    parser.add_argument("--placed", help="the placed DEF, for columns beside it")
    parser.add_argument("--label", default="routed", help="the routed DEF's stage, for its columns")
    parser.add_argument("--output", required=True, help="table in reStructuredText")
    parser.add_argument("--command", help="command named on the first line of the table")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes, lef_classes = read_lef_sizes([settings["tech_lef"]] + tcl_list(settings["cell_lefs"]))
    layouts = ([("placed", args.placed)] if args.placed else []) + [(args.label, args.def_file)]
    try:
        tallies = [(label, path, tally(path, settings, sizes, lef_classes)) for label, path in layouts]
    except (ValueError, AttributeError, OSError) as error:
        sys.exit(f"utilization: {error}")

    header = ["Class"]
    for label, _, _ in tallies:
        header += [f"Cells ({label})", f"Area um2 ({label})", f"Share ({label})"]
    rows = []
    for name in CLASSES + ["total, fillers apart"]:
        row = [name]
        for _, _, figures in tallies:
            if name in CLASSES:
                count, area = figures["counts"][name], figures["areas"][name]
            else:
                count = sum(figures["counts"][label] for label in CLASSES if label != "fillers")
                area = figures["cells"]
            row += [f"{count:,}", f"{area:,.0f}", f"{100 * area / figures['free']:.2f}%"]
        rows.append(row)

    routed = tallies[-1][2]
    lines = []
    if args.command:
        lines += [f".. Generated by {args.command}; do not edit.", ""]
    lines += ["Cell area by class", "==================", ""]
    sources = " and ".join(f"``{path}`` ({label})" for label, path, _ in tallies)
    lines += [f"Cell area of {sources}, as a share of the free area that set the die at RTL freeze: the core less "
              f"the notch and the macros with their halos. The free area of the {tallies[-1][0]} layout is "
              f"{routed['core']:,.0f} um2 of core, less {routed['notch']:,.0f} um2 of notch and "
              f"{routed['keep_out']:,.0f} um2 of macros and halos, so {routed['free']:,.0f} um2. "
              f"Fillers are listed, but left out of the total.", ""]
    lines += rst_table(header, rows)
    lines += ["A core cell takes the class of the first rule below that it fits. A cell that fits none stops the "
              "table.", ""]
    lines += rst_table(["Class", "Rule"], [[label, f"{key} {text}"] for label, key, _, text in RULES])
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))

    for label, path, figures in tallies:
        print(f"{label}: {figures['cells']:,.0f} um2 of cells in {figures['free']:,.0f} um2 of free area, "
              f"{100 * figures['cells'] / figures['free']:.2f}% ({path})")
    for row in rows:
        print("  ".join(f"{cell:>16}" if index else f"{cell:<22}" for index, cell in enumerate(row)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
