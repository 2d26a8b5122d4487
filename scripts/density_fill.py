#!/usr/bin/env python3
"""Density fill of pamlico_tx on the device layers and Metal1 to Metal5, in tiles."""

import argparse
import multiprocessing
import os
import time

import klayout.db as db

EDGE_SEAL = (39, 0)
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)

# Activ and GatPoly share one tile: a 4 x 4 um Activ square and a 3.8 x 4 um
# GatPoly bar, which keeps 1.1 um from the square on either side and 1.0 um
# between rows (AFil.b, GFil.c, GFil.d). A tile gives 32 % Activ and 30 %
# GatPoly. These tiles stay 1.5 um clear of every cell outline.
ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
DEVICE_TILE = (10.0, 5.0)
ACTIV_BOX = (0.0, 0.0, 4.0, 4.0)
GATPOLY_BOX = (5.1, 0.0, 8.9, 4.0)
CELL_MARGIN = 1.5

# Metal fill lies over cells too, at the 0.42 um from their metal that MFil.c
# asks: 3 um squares 0.6 um apart first, then 1 um squares (the narrowest
# that MnFil.a1 allows) 0.42 um apart in what is left. The kit's own metal
# fill keeps 1.5 to 2 um from metal, which left 800 um windows over the
# standard cells below the 25 % of MnFil.h. The large squares fill open
# ground to 69 %, under the 75 % of MnFil.k, which closer squares broke in
# the notch.
#
# Every square sits on one fixed grid from the origin, so that all fill is on
# the 5 nm drawing grid; each size is laid in two passes whose grids are
# shifted by half a pitch, and the second fills only what the first left.
#
# Where an 800 um window (stepped by 400 um, as MnFil.h counts) stays under
# DENSE_BELOW with that fill, mostly over macros, whose inside takes no fill,
# the large squares stand 0.45 um apart inside it instead (74 % of open
# ground).
METALS = [8, 10, 30, 50, 67]
METAL_MARGIN = 0.42
TRANS_MARGIN = 1.0
METAL_SQUARES = ((3.0, 0.6), (1.0, 0.42))
DENSE_SQUARE = (3.0, 0.45)
WINDOW = 800.0
WINDOW_STEP = 400.0
DENSE_BELOW = 0.27

# The metal fill runs in square tiles of 255.6 um, a whole number of pitches
# of the 3 um squares (71) and of the 1 um squares (180), one process a tile.
# No square of an unshifted pass crosses a tile edge; those of the shifted
# passes that would are left out.
TILE = 255.6

SEAL_MARGIN = 5.0

# the layout, shared with the worker processes, which start by fork
LAYOUT = None
TOP = None
CHIP = None
INSIDE = None
KEEP_OUT = None


def um(value):
    return int(round(value / LAYOUT.dbu))


def windows(box):
    """The 800 um windows of the density rules over box."""
    x = box.left
    while x < box.right:
        y = box.bottom
        while y < box.top:
            yield db.Box(x, y, x + um(WINDOW), y + um(WINDOW))
            y += um(WINDOW_STEP)
        x += um(WINDOW_STEP)


def square_pattern(side, space):
    """The square and the pitch box of one fill pattern, in database units."""
    offset = space / 2.0
    pitch = um(side + space)
    square = db.Box(um(offset), um(offset), um(offset + side), um(offset + side))
    return square, pitch


def fill_tile(job):
    """Fill one tile of one metal layer; return the squares and the areas per window."""
    layer, tile_coords, dense_boxes = job
    top = LAYOUT.cell(TOP)
    tile = db.Box(*tile_coords)
    clip = db.Region(tile)

    # metal within reach of the tile, merged
    reach = tile.enlarged(um(1.0), um(1.0))
    metal = db.Region(top.begin_shapes_rec_touching(LAYOUT.layer(layer, 0), reach)) & db.Region(reach)
    metal.merge()
    free = (INSIDE & clip) - KEEP_OUT - metal.sized(um(METAL_MARGIN))
    for number in (23, 24):
        pins = db.Region(top.begin_shapes_rec_touching(LAYOUT.layer(layer, number), reach))
        free -= pins
    free &= clip

    scratch = LAYOUT.create_cell(f"pamlico_scratch_{layer}_{tile.left}_{tile.bottom}")
    cells = {}

    def lay(region, side, space):
        name = f"pamlico_metal{layer}_fill_{side:g}_{space:g}"
        if name not in cells:
            cell = LAYOUT.create_cell(name + f"_{tile.left}_{tile.bottom}")
            square, pitch = square_pattern(side, space)
            cell.shapes(LAYOUT.layer(layer, 22)).insert(square)
            cells[name] = cell
        cell = cells[name]
        _, pitch = square_pattern(side, space)
        for dx, dy in ((0, 0), (pitch // 2, pitch // 2)):
            # half a pitch, kept on the 5 nm grid
            origin = db.Point(dx - dx % 5, dy - dy % 5)
            left = db.Region()
            untouched = db.Region()
            scratch.fill_region(region, cell.cell_index(), db.Box(0, 0, pitch, pitch), origin, left,
                                db.Vector(), untouched)
            region = left + untouched
        return region

    left = free
    if dense_boxes:
        dense = db.Region()
        for box in dense_boxes:
            dense.insert(db.Box(*box))
        left = lay(free & dense, *DENSE_SQUARE) + (free - dense)
    for side, space in METAL_SQUARES:
        left = lay(left, side, space)

    # the squares, as (pattern, x, y) of each placed square
    squares = []
    for inst in scratch.each_inst():
        pattern = None
        for name, cell in cells.items():
            if cell.cell_index() == inst.cell_index:
                pattern = name
        array = inst.cell_inst
        for trans in array.each_trans():
            squares.append((pattern, trans.disp.x, trans.disp.y))

    # metal and fill area of each window within this tile
    filled = db.Region(scratch.begin_shapes_rec(LAYOUT.layer(layer, 22)))
    drawn = (metal & clip) + filled
    drawn.merge()
    areas = {}
    for window in windows(CHIP):
        if window.overlaps(tile):
            areas[(window.left, window.bottom)] = drawn.area(window & tile)
    return layer, tile_coords, squares, areas


def main():
    global LAYOUT, TOP, CHIP, INSIDE, KEEP_OUT
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input_gds")
    parser.add_argument("output_gds")
    parser.add_argument("--processes", type=int, default=int(os.environ.get("THREADS", "8")))
    args = parser.parse_args()

    LAYOUT = db.Layout()
    LAYOUT.read(args.input_gds)
    layout = LAYOUT
    top = layout.top_cell()
    TOP = top.cell_index()
    CHIP = top.bbox()

    def shapes(layer):
        region = db.Region(top.begin_shapes_rec(layout.layer(*layer)))
        region.merge()
        return region

    def count_tiles(cell):
        count = 0
        for inst in top.each_inst():
            if inst.cell_index == cell.cell_index():
                count += inst.na * inst.nb if inst.is_regular_array() else 1
        return count

    seal = shapes(EDGE_SEAL)
    inside = seal.holes() if not seal.is_empty() else db.Region(top.bbox())
    inside.size(-um(SEAL_MARGIN))

    # Activ and GatPoly, outside the cells; the seal ring and the router's
    # vias are no cells here.
    outlines = db.Region()
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        if name == "sealring" or name.startswith("VIA_"):
            continue
        outlines.insert(inst.bbox())
    outlines.size(um(CELL_MARGIN))
    tile = layout.create_cell("pamlico_device_fill")
    tile.shapes(layout.layer(*ACTIV_FILL)).insert(db.Box(*[um(v) for v in ACTIV_BOX]))
    tile.shapes(layout.layer(*GATPOLY_FILL)).insert(db.Box(*[um(v) for v in GATPOLY_BOX]))
    tile_box = db.Box(0, 0, um(DEVICE_TILE[0]), um(DEVICE_TILE[1]))
    top.fill_region(inside - outlines, tile.cell_index(), tile_box, db.Point(0, 0), None, db.Vector(), None)
    print(f"fill: Activ and GatPoly in {count_tiles(tile)} tiles")

    # Metal1 to Metal5, tile by tile
    INSIDE = inside
    KEEP_OUT = shapes(TRANS).sized(um(TRANS_MARGIN)) + shapes(NO_METAL_FILL)
    area_box = inside.bbox()
    step = um(TILE)
    tiles = []
    x = (area_box.left // step) * step
    while x < area_box.right:
        y = (area_box.bottom // step) * step
        while y < area_box.top:
            tiles.append((x, y, x + step, y + step))
            y += step
        x += step

    def run(jobs):
        with multiprocessing.get_context("fork").Pool(args.processes) as pool:
            return pool.map(fill_tile, jobs, chunksize=1)

    results = {}
    for layer, tile_coords, squares, areas in run([(layer, t, None) for layer in METALS for t in tiles]):
        results[(layer, tile_coords)] = (squares, areas)
    print(f"fill: metal, first round at {time.strftime('%H:%M:%S')}")

    # windows that stay thin with this fill, and their tiles again with dense squares
    chip = CHIP
    redo = []
    thin_count = {}
    for layer in METALS:
        totals = {}
        for t in tiles:
            for key, area in results[(layer, t)][1].items():
                totals[key] = totals.get(key, 0) + area
        thin = []
        for window in windows(chip):
            clipped = (db.Region(window) & db.Region(chip)).area()
            if clipped and totals.get((window.left, window.bottom), 0) / clipped < DENSE_BELOW:
                thin.append(window)
        thin_count[layer] = len(thin)
        for t in tiles:
            box = db.Box(*t)
            dense = [(w.left, w.bottom, w.right, w.top) for w in thin if w.overlaps(box)]
            if dense:
                redo.append((layer, t, dense))
    if redo:
        for layer, tile_coords, squares, areas in run(redo):
            results[(layer, tile_coords)] = (squares, areas)

    # the squares into one cell per layer
    for layer in METALS:
        holder = layout.create_cell(f"pamlico_metal{layer}_fill")
        top.insert(db.CellInstArray(holder.cell_index(), db.Trans()))
        patterns = {}
        counts = {}
        for t in tiles:
            for pattern, x, y in results[(layer, t)][0]:
                if pattern not in patterns:
                    side, space = (float(v) for v in pattern.rsplit("_", 2)[-2:])
                    cell = layout.create_cell(pattern)
                    square, _ = square_pattern(side, space)
                    cell.shapes(layout.layer(layer, 22)).insert(square)
                    patterns[pattern] = cell
                holder.insert(db.CellInstArray(patterns[pattern].cell_index(), db.Trans(db.Vector(x, y))))
                counts[pattern] = counts.get(pattern, 0) + 1
        print(f"fill: layer {layer}, " + ", ".join(f"{n}: {c}" for n, c in sorted(counts.items()))
              + f"; {thin_count[layer]} thin windows")

    layout.write(args.output_gds)


if __name__ == "__main__":
    main()
