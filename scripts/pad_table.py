#!/usr/bin/env python3
"""Pad table of the finished die, from its DEF and its sealed GDS, held to the floorplan's pad order."""

import argparse
import csv
import json
import re
import subprocess
import sys

SETTINGS_DUMP = r"""
source [lindex $argv 0]
set out {}
foreach name {pads_south pads_east pads_north pads_west cell_lefs bond_pad} {
  lappend out "\"$name\": \"[string map {\" \\\" \\ \\\\} [set $name]]\""
}
puts "{[join $out ,]}"
"""

# The expected lists run west to east on north and south, south to north on
# east and west. The ring number runs counter-clockwise from the south-west
# corner.
SIDES = ["south", "east", "north", "west"]
RING_REVERSED = {"south": False, "east": False, "north": True, "west": True}

SUPPLIES = {
    "VDD": ("core supply", "core VDD/VSS"),
    "VSS": ("core supply", "core VDD/VSS"),
    "IOVDD": ("I/O supply", "I/O IOVDD/IOVSS"),
    "IOVSS": ("I/O supply", "I/O IOVDD/IOVSS"),
}
SIGNAL_DOMAIN = "I/O IOVDD/IOVSS"
PAD_CLASSES = ("PAD INPUT", "PAD OUTPUT", "PAD INOUT", "PAD POWER")

# IHP SG13G2 layers of the kit's seal ring
EDGE_SEAL = (39, 0)
EDGE_SEAL_BOUNDARY = (39, 4)
PASSIVATION = (9, 0)

TOLERANCE_UM = 0.005


class PadError(Exception):
    pass


def read_settings(path):
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=SETTINGS_DUMP, capture_output=True, text=True)
    if result.returncode != 0:
        raise PadError(f"cannot read {path}: {result.stderr.strip()}")
    raw = json.loads(result.stdout)
    expected = {}
    for side in SIDES:
        expected[side] = [unescape(name) for name in tcl_list(raw[f"pads_{side}"])]
    return expected, tcl_list(raw["cell_lefs"]), raw["bond_pad"]


def tcl_list(text):
    return [word.strip("{}") for word in re.findall(r"\{[^}]*\}|\S+", text)]


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        try:
            handle = open(path)
        except OSError as error:
            raise PadError(f"cannot read LEF {path}: {error.strerror}")
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "die": None, "units": None}
    try:
        handle = open(path)
    except OSError as error:
        raise PadError(f"cannot read DEF {path}: {error.strerror}")
    with handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(v) for v in re.findall(r"-?\d+", line)]
                design["die"] = values
            elif line.startswith("COMPONENTS "):
                read_components(handle, design)
            elif line.startswith("PINS "):
                read_pins(handle, design)
            elif line.startswith("SPECIALNETS ") or line.startswith("NETS "):
                read_nets(handle, design, special=line.startswith("SPECIAL"))
    if design["units"] is None or design["die"] is None:
        raise PadError(f"{path} has no UNITS or DIEAREA")
    if len(design["die"]) != 4:
        raise PadError(f"{path}: the die is not a rectangle")
    scale = 1.0 / design["units"]
    design["die"] = [value * scale for value in design["die"]]
    for name, (master, x, y, orient) in design["components"].items():
        design["components"][name] = (master, x * scale, y * scale, orient)
    for name, pin in design["pins"].items():
        pin["ports"] = [(x * scale, y * scale) for x, y in pin["ports"]]
    return design


def read_components(handle, design):
    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    text = []
    for line in handle:
        if line.startswith("END COMPONENTS"):
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            match = pattern.search(" ".join(text))
            text = []
            if match:
                name, master, x, y, orient = match.groups()
                design["components"][unescape(name)] = (master, int(x), int(y), orient)


def read_pins(handle, design):
    text = []
    for line in handle:
        if line.startswith("END PINS"):
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            entry = " ".join(text)
            text = []
            name = re.match(r"\s*-\s+(\S+)", entry)
            if not name:
                continue
            net = re.search(r"\+\s+NET\s+(\S+)", entry)
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
            use = re.search(r"\+\s+USE\s+(\S+)", entry)
            ports = [(int(x), int(y)) for x, y in
                     re.findall(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)]
            design["pins"][unescape(name.group(1))] = {
                "net": unescape(net.group(1)) if net else unescape(name.group(1)),
                "direction": direction.group(1) if direction else "",
                "use": use.group(1) if use else "SIGNAL",
                "ports": ports,
            }


def read_nets(handle, design, special):
    """Keep, for each bond pad, the net on its pin. Routing is skipped."""
    end = "END SPECIALNETS" if special else "END NETS"
    head = []
    in_head = False
    for line in handle:
        if line.startswith(end):
            return
        stripped = line.strip()
        if stripped.startswith("- "):
            head = [stripped]
            in_head = True
        elif in_head:
            head.append(stripped)
        if in_head and ("+" in stripped or stripped.endswith(";")):
            in_head = False
            text = " ".join(head).split("+")[0].rstrip(" ;")
            name = text.split()[1]
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                design["nets"].setdefault(unescape(inst), {})[pin] = unescape(name)


def read_seal_ring(path, die):
    try:
        import klayout.db as db
    except ImportError:
        raise PadError("the Python module klayout is needed to read the GDS")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise PadError(f"cannot read GDS {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise PadError(f"{path} has {len(tops)} top cells")
    top = tops[0]
    rings = [inst for inst in top.each_inst() if inst.cell.name.startswith("sealring")]
    if len(rings) != 1:
        raise PadError(f"{path} has {len(rings)} seal ring instances in {top.name}, not one")
    ring = rings[0]
    scale = layout.dbu

    def region(layer):
        index = layout.find_layer(*layer)
        if index is None:
            raise PadError(f"the seal ring has no shapes on layer {layer[0]}/{layer[1]}")
        shapes = db.Region(ring.cell.begin_shapes_rec(index))
        shapes.transform(ring.cplx_trans)
        shapes.merge()
        if shapes.is_empty():
            raise PadError(f"the seal ring has no shapes on layer {layer[0]}/{layer[1]}")
        return shapes

    def box(value):
        return [value.left * scale, value.bottom * scale, value.right * scale, value.top * scale]

    outline = {}
    boundary = region(EDGE_SEAL_BOUNDARY)
    outline["boundary"] = box(boundary.bbox())
    for key, layer in (("ring", EDGE_SEAL), ("passivation", PASSIVATION)):
        shapes = region(layer)
        polygons = list(shapes.each())
        if len(polygons) != 1 or polygons[0].holes() != 1:
            raise PadError(f"the seal ring on layer {layer[0]}/{layer[1]} is not one closed ring")
        polygon = polygons[0]
        inner = db.Polygon(list(polygon.each_point_hole(0)))
        outer = box(polygon.bbox())
        # the corners are stepped at 45 degrees: the bottom edge's first vertex
        bottom = [point.x * scale for point in polygon.each_point_hull() if point.y * scale == outer[1]]
        outline[key] = {"outer": outer, "inner": box(inner.bbox()), "corner": min(bottom) - outer[0]}
    if any(abs(a - b) > TOLERANCE_UM for a, b in zip(outline["boundary"], die)):
        raise PadError(f"the seal ring's boundary {fmt_box(outline['boundary'])} is not the die {fmt_box(die)}")
    return outline


def fmt(value):
    return f"{value:.2f}"


def fmt_box(box):
    return f"({fmt(box[0])}, {fmt(box[1])}) to ({fmt(box[2])}, {fmt(box[3])})"


def nearest_side(die, x, y):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def along(side, point):
    return point[0] if side in ("south", "north") else point[1]


def build_table(design, expected, sizes, classes, bond_master):
    faults = []
    components = design["components"]
    die = design["die"]
    pins_by_net = {pin["net"]: pin for pin in design["pins"].values()}
    rows = []
    for side in SIDES:
        for instance in expected[side]:
            if instance not in components:
                faults.append(f"pad {instance} ({side} side) is missing from the layout")
                continue
            master, x, y, orient = components[instance]
            bond_name = f"IO_BOND_{instance}"
            if bond_name not in components:
                faults.append(f"pad {instance} has no bond pad {bond_name}")
                continue
            bond_cell, bx, by, _ = components[bond_name]
            if bond_cell != bond_master or bond_cell not in sizes:
                faults.append(f"bond pad {bond_name} is a {bond_cell}, not a {bond_master}")
                continue
            width, height = sizes[bond_cell]
            centre = (bx + width / 2, by + height / 2)

            # the pad cell's extent along its side must hold the bond pad's centre
            span = sizes.get(master, (0.0, 0.0))[0]
            start = y if orient in ("E", "W", "FE", "FW") else x
            if not start - TOLERANCE_UM <= along(side, centre) <= start + span + TOLERANCE_UM:
                faults.append(f"bond pad of {instance} at {fmt(centre[0])}, {fmt(centre[1])} is not over its pad cell")

            net = design["nets"].get(bond_name, {}).get("pad")
            if net is None:
                faults.append(f"bond pad of {instance} is on no net")
                continue
            pin = pins_by_net.get(net)
            if pin is None:
                faults.append(f"pad {instance} is on net {net}, which has no port")
                continue
            if pin["use"] in ("POWER", "GROUND"):
                if net not in SUPPLIES:
                    faults.append(f"pad {instance} is on supply net {net}, which is not a pad ring supply")
                    continue
                function, domain = SUPPLIES[net]
            else:
                function = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}.get(pin["direction"], "")
                domain = SIGNAL_DOMAIN
                if not function:
                    faults.append(f"port {net} has no direction")
                    continue
            if not any(abs(px - centre[0]) <= TOLERANCE_UM and abs(py - centre[1]) <= TOLERANCE_UM
                       for px, py in pin["ports"]):
                faults.append(f"port {net} has no terminal on the bond pad of {instance}")
            rows.append({"instance": instance, "name": net, "function": function, "expected_side": side,
                         "side": nearest_side(die, *centre), "cell": master, "x": centre[0], "y": centre[1],
                         "domain": domain})

    # side and order along it
    for row in rows:
        if row["side"] != row["expected_side"]:
            faults.append(f"pad {row['instance']} is on the {row['side']} side, not the {row['expected_side']}")
    for side in SIDES:
        placed = sorted((row for row in rows if row["side"] == side), key=lambda row: along(side, (row["x"], row["y"])))
        listed = [instance for instance in expected[side] if instance in {row["instance"] for row in placed}]
        for order, row in enumerate(placed, 1):
            row["order"] = order
        for position, (row, instance) in enumerate(zip(placed, listed), 1):
            if row["instance"] != instance:
                faults.append(f"{side} side out of order: place {position} holds {row['instance']}, "
                              f"the floorplan lists {instance}")
                break

    # no pad beyond the lists
    listed = {instance for side in SIDES for instance in expected[side]}
    for name, (master, *_rest) in components.items():
        if classes.get(master, "") in PAD_CLASSES and name not in listed:
            faults.append(f"pad {name} ({master}) is not in the floorplan's pad lists")

    ring = []
    for side in SIDES:
        placed = [row for row in rows if row["side"] == side]
        placed.sort(key=lambda row: along(side, (row["x"], row["y"])), reverse=RING_REVERSED[side])
        ring.extend(placed)
    for number, row in enumerate(ring, 1):
        row["number"] = number
    return ring, faults


def write_csv(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["number", "name", "function", "side", "order", "cell", "bond_x_um", "bond_y_um",
                         "domain", "instance"])
        for row in rows:
            writer.writerow([row["number"], row["name"], row["function"], row["side"], row["order"], row["cell"],
                             fmt(row["x"]), fmt(row["y"]), row["domain"], row["instance"]])


def write_outline_csv(path, die, seal):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["outline", "x0_um", "y0_um", "x1_um", "y1_um"])
        writer.writerow(["die", *map(fmt, die)])
        writer.writerow(["seal_ring_outer", *map(fmt, seal["ring"]["outer"])])
        writer.writerow(["seal_ring_inner", *map(fmt, seal["ring"]["inner"])])
        writer.writerow(["seal_ring_passivation_outer", *map(fmt, seal["passivation"]["outer"])])
        writer.writerow(["seal_ring_passivation_inner", *map(fmt, seal["passivation"]["inner"])])


def simple_table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(w) for cell, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def write_rst(path, rows, die, seal, source, command):
    ring = seal["ring"]
    passivation = seal["passivation"]
    width = ring["inner"][0] - ring["outer"][0]
    counts = {}
    for row in rows:
        counts[row["function"]] = counts.get(row["function"], 0) + 1
    lines = [
        "Pad table",
        "=========",
        "",
        f"Generated by ``{command}`` (scripts/pad_table.py) from {source}, do not edit.",
        "",
        f"The die is {fmt(die[2] - die[0])} by {fmt(die[3] - die[1])} um with its origin at the south-west corner.",
        f"It has {len(rows)} pads: {counts.get('input', 0)} inputs, {counts.get('output', 0)} outputs, "
        f"{counts.get('core supply', 0)} core supply pads and {counts.get('I/O supply', 0)} I/O supply pads.",
        "Coordinates are the centres of the 70 by 70 um bond pads on TopMetal2, in um.",
        "",
        "Outline",
        "-------",
        "",
        "The die outline is the DEF's, and the boundary of the kit's seal ring cell in",
        "the GDS matches it. The seal ring edges are those of the cell's EdgeSeal",
        f"shapes, a ring {fmt(width)} um wide whose corners are stepped at 45 degrees over",
        f"{fmt(ring['corner'])} um, and of its passivation opening (Passiv).",
        "",
    ]
    outline_rows = [
        ["die", *map(fmt, die)],
        ["seal ring, outer edge", *map(fmt, ring["outer"])],
        ["seal ring, inner edge", *map(fmt, ring["inner"])],
        ["seal ring passivation opening, outer edge", *map(fmt, passivation["outer"])],
        ["seal ring passivation opening, inner edge", *map(fmt, passivation["inner"])],
    ]
    lines.append(simple_table(["Outline", "x0", "y0", "x1", "y1"], outline_rows))
    lines += [
        "",
        "Pads",
        "----",
        "",
        "Pads are numbered counter-clockwise from the south-west corner. The order",
        "along a side runs west to east on the north and south sides and south to",
        "north on the east and west sides.",
        "",
    ]
    pad_rows = [[row["number"], row["name"], row["function"], row["side"], row["order"], row["cell"],
                 fmt(row["x"]), fmt(row["y"]), row["domain"]] for row in rows]
    lines.append(simple_table(["No.", "Name", "Function", "Side", "Order", "Pad cell", "x", "y", "Domain"], pad_rows))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--gds", required=True, help="GDS with the kit's seal ring")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", nargs="*", help="LEF views instead of the settings' cell LEFs")
    parser.add_argument("--csv", help="pad table for the package")
    parser.add_argument("--outline-csv", help="die and seal ring outlines")
    parser.add_argument("--rst", help="pad table document")
    parser.add_argument("--source", default="the final layout", help="what the DEF is, for the document")
    parser.add_argument("--command", default="make pad-table", help="command named in the document")
    args = parser.parse_args()

    try:
        expected, cell_lefs, bond_master = read_settings(args.settings)
        sizes, classes = read_lef(args.lef if args.lef else cell_lefs)
        design = read_def(args.def_file)
        rows, faults = build_table(design, expected, sizes, classes, bond_master)
        seal = read_seal_ring(args.gds, design["die"]) if not faults else None
    except PadError as error:
        print(f"FAIL {error}")
        print("PAD TABLE FAIL")
        return 1

    for fault in faults:
        print(f"FAIL {fault}")
    want = sum(len(names) for names in expected.values())
    if faults:
        print("PAD TABLE FAIL")
        return 1

    if args.csv:
        write_csv(args.csv, rows)
    if args.outline_csv:
        write_outline_csv(args.outline_csv, design["die"], seal)
    if args.rst:
        write_rst(args.rst, rows, design["die"], seal, args.source, args.command)
    print(f"{len(rows)} of {want} pads in the floorplan's order; die {fmt_box(design['die'])}; "
          f"seal ring {fmt_box(seal['ring']['outer'])} to {fmt_box(seal['ring']['inner'])}")
    print("PAD TABLE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
