#!/usr/bin/env python3
"""Picture of the final layout for the documents, with each macro named."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# metal layers of the kit, bottom up, and their colours
METALS = [
    ((8, 0), 0x4060FF),
    ((10, 0), 0x40C040),
    ((30, 0), 0xC0C040),
    ((50, 0), 0xFF8040),
    ((67, 0), 0xE04060),
    ((126, 0), 0x8080FF),
    ((134, 0), 0xFF80FF),
    ((39, 0), 0x808080),
]
MACRO_LAYER = (251, 0)
NAME_LAYER = (250, 0)
MARK_LAYER = (252, 0)
MARK_SIZE_UM = 16.0


def placed_macros(def_file):
    pattern = re.compile(r"\s*- (\S+) (RM_IHPSG13_\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    units = None
    macros = []
    with open(def_file) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = pattern.match(line)
            if match:
                macros.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4))))
    if units is None or not macros:
        sys.exit(f"{def_file}: no units or no macro")
    return units, macros


def marked_points(mark_file):
    """Points in microns from lines of instance, master, x and y."""
    points = []
    with open(mark_file) as source:
        for line in source:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) < 4:
                sys.exit(f"{mark_file}: unparsed line: {line.rstrip()}")
            points.append((float(fields[2]), float(fields[3])))
    if not points:
        sys.exit(f"{mark_file}: nothing to mark")
    return points


def add_layer(view, index, layer, colour, dither, width=1):
    node = lay.LayerPropertiesNode()
    node.source = f"{layer[0]}/{layer[1]}@{index + 1}"
    node.fill_color = colour
    node.frame_color = 0xFFFFFF if layer in (MACRO_LAYER, NAME_LAYER) else colour
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--mark", help="list of cells to mark in yellow (instance master x y, um)")
    parser.add_argument("--mark-size", type=float, default=MARK_SIZE_UM, help="side of a mark, um")
    args = parser.parse_args()

    units, macros = placed_macros(args.def_file)
    view = lay.LayoutView()
    index = view.load_layout(args.gds, False)
    layout = view.cellview(index).layout()
    top = layout.top_cell()

    # Each macro is drawn as a dark box with its instance name, in a size
    # that follows the layout, so that the names stay readable when small.
    boxes = top.shapes(layout.layer(*MACRO_LAYER))
    names = top.shapes(layout.layer(*NAME_LAYER))
    for name, master, x, y in macros:
        cell = layout.cell_by_name(master)
        if cell is None:
            sys.exit(f"{args.gds}: no layout of {master}")
        size = layout.cell(cell).bbox()
        x0 = round(x / units / layout.dbu)
        y0 = round(y / units / layout.dbu)
        boxes.insert(db.Box(x0, y0, x0 + size.width(), y0 + size.height()))
        text = db.Text(name.split(".")[-2], db.Trans(x0 + size.width() // 2, y0 + size.height() // 2))
        text.size = round(45 / layout.dbu)
        text.halign = db.HAlign.HAlignCenter
        text.valign = db.VAlign.VAlignCenter
        names.insert(text)

    marks = top.shapes(layout.layer(*MARK_LAYER))
    points = marked_points(args.mark) if args.mark else []
    half = round(args.mark_size / 2 / layout.dbu)
    for x, y in points:
        x0 = round(x / layout.dbu)
        y0 = round(y / layout.dbu)
        marks.insert(db.Box(x0 - half, y0 - half, x0 + half, y0 + half))

    view.clear_layers()
    for layer, colour in METALS:
        add_layer(view, index, layer, colour, 1)
    add_layer(view, index, MACRO_LAYER, 0x202040, 0, 2)
    add_layer(view, index, NAME_LAYER, 0xFFFFFF, 1)
    if points:
        add_layer(view, index, MARK_LAYER, 0xFFFF00, 0, 1)
    view.set_config("background-color", "#000000")
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-font", "2")
    view.max_hier()
    view.zoom_fit()
    box = top.bbox()
    height = round(args.width * box.height() / box.width())
    view.save_image(args.image, args.width, height)
    print(f"{args.image}: {len(macros)} macros named, {len(points)} cells marked, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
