#!/usr/bin/env python3
"""The kit's DRC decks on the pad ring of a GDS, where the kit's pad cells meet
the project's own shapes.

The sign-off's DRC takes the kit's pad cells as black boxes, whose metal it
checks against the project's shapes but not their cuts, so a cut of the
project's beside a cut inside a pad cell (a via array on a pad's supply bus)
does not show there. This
check cuts the pad ring out of the GDS and runs the kit's run_drc.py on it,
the main deck and the extra rules (sg13g2_maximal), density and antennas
left out, since a cut-out has neither the die's density nor its nets.

The judged area is every pad, corner and pad filler cell of the kit and
every bond pad, grown by --grow um and kept inside the die, less the kit's
SRAM macros, which are the kit's inside (some of their Metal1 pin shapes lie
1 nm off the grid) and draw nothing above Metal4; a marker over a macro's
edge still counts. The cut-out is the judged area grown by --margin um more:
every cell of up to --whole um that reaches into it goes in whole (the pads,
bond pads, standard cells and vias), and so does the kit's seal ring, whose
rules judge the ring as a whole; larger ones (fill, macros) and the top
cell's own shapes go in flat and cut at its edge, so that what the cut
leaves out makes markers only outside the judged area.

The decks run in deep mode, which writes a marker that holds for every
instance of a cell once, in that cell's coordinates; each such marker is
placed through every instance of its cell (of its variant's orientation),
and every placed marker that touches the judged area is judged. Listed apart
and not counted: the bond pad against the kit's I/O cell, Pad.fR and
Pad.d1R, recommended rules (the sign-off notes the Pad.fR markers and does
not count them); and Pad.kR, the recommended rule against TopVia2 under a
pad opening, where the marker is one of the bond pad's own cuts, which lie
under its opening (a Pad.kR marker anywhere else counts). Any
other marker fails the check, and so does a run that writes no result
database or whose log does not end, or a marker that cannot be placed.
markers.tsv lists every judged marker at its place in the die.
"""

import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

import klayout.db as db

KIT_DRC = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc"
KIT_IO_GDS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
KIT_SRAM_GDS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/gds"
BOND_PAD_GDS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
# rules that the kit's bond pad breaks against its own I/O cell: Pad.fR_*
# (metal of the I/O cell near the bond pad) and Pad.d1R (the pad opening
# within 11.2 um of the I/O cell's clamp Activ)
NOT_COUNTED = ("Pad.fR_", "Pad.d1R")
# the kit's recommended rule against TopVia2 under a pad opening, which the
# bond pad breaks with its own cuts; listed apart only where the marker is one
# of those cuts, and counted anywhere else
BOND_PAD_CUTS = "Pad.kR"
TOP_VIA2 = (133, 0)
# the kit's seal ring cell goes into the cut-out whole: its rules (one ring,
# unbroken, nothing outside it) judge the whole ring, which a cut would break
SEAL_RING = "sealring"
ORIENTATIONS = ("r0", "r90", "r180", "r270", "m0", "m45", "m90", "m135")


def kit_pad_cells():
    """Names of the cells in the kit's I/O library."""
    library = db.Layout()
    library.read(str(KIT_IO_GDS))
    return {cell.name for cell in library.each_cell()}


def bond_pad_cells():
    """Names of the cells in the bond pad's GDS."""
    library = db.Layout()
    library.read(str(BOND_PAD_GDS))
    names = {cell.name for cell in library.each_cell()}
    if not names:
        sys.exit(f"pad_ring_drc: no cell in {BOND_PAD_GDS}")
    return names


def bond_pad_cuts(layout, bond_pads):
    """The TopVia2 cuts drawn in the bond pad's cells, in the top cell's
    database units, as (left, bottom, right, top)."""
    cuts = set()
    index = layout.find_layer(*TOP_VIA2)
    if index is None:
        return cuts
    iterator = db.RecursiveShapeIterator(layout, layout.top_cell(), index)
    while not iterator.at_end():
        if iterator.cell().name in bond_pads:
            box = iterator.shape().bbox().transformed(iterator.trans())
            cuts.add((box.left, box.bottom, box.right, box.top))
        iterator.next()
    return cuts


def kit_macros():
    """Names of the kit's SRAM macros, one GDS file each."""
    names = {path.stem for path in KIT_SRAM_GDS.glob("*.gds")}
    if not names:
        sys.exit(f"pad_ring_drc: no SRAM macro in {KIT_SRAM_GDS}")
    return names


def judged_area(layout, top, pad_cells, grow, die):
    """The pad cells and bond pads grown by grow, inside the die, less the kit's SRAM
    macros, whose insides are the kit's (their Metal1 pin shapes lie off the
    grid by 1 nm) and which draw nothing above Metal4."""
    boxes = db.Region()
    macros = db.Region()
    count = 0
    macro_names = kit_macros()
    for inst in top.each_inst():
        if inst.cell.name in pad_cells:
            boxes.insert(inst.bbox())
            count += 1
        elif inst.cell.name in macro_names:
            macros.insert(inst.bbox())
    if count == 0:
        sys.exit("pad_ring_drc: no pad cell is placed in the top cell")
    step = round(grow / layout.dbu)
    return ((boxes.sized(step) & db.Region(die)) - macros).merged(), count


def cut_out(layout, top, region, path, whole_size):
    """A new top cell of the instances of the top cell that reach into region:
    those no larger than whole_size um either way (pads, standard cells,
    vias) and the seal ring whole, the larger ones (fill, macros) flat and
    cut to region, with the top cell's own shapes. Nothing is cut but at region's
    edge, so the cut makes markers only there. Written alone."""
    limit = round(whole_size / layout.dbu)
    cut_top = layout.create_cell(top.name + "_pad_ring")
    large = layout.create_cell(top.name + "_pad_ring_large")
    whole = 0
    for inst in top.each_inst():
        if region.interacting(db.Region(inst.bbox())).is_empty():
            continue
        box = inst.bbox()
        small = not inst.is_regular_array() and box.width() <= limit and box.height() <= limit
        if small or inst.cell.name == SEAL_RING:
            cut_top.insert(inst.cell_inst)
            whole += 1
        else:
            large.insert(inst.cell_inst)
    flat = 0
    for index in layout.layer_indexes():
        for cell, depth in ((top, 0), (large, None)):
            iterator = db.RecursiveShapeIterator(layout, cell, index, region, True)
            if depth is not None:
                iterator.max_depth = depth
            polygons = db.Region(iterator) & region
            if not polygons.is_empty():
                cut_top.shapes(index).insert(polygons)
                flat += polygons.count()
            iterator = db.RecursiveShapeIterator(layout, cell, index, region, True)
            if depth is not None:
                iterator.max_depth = depth
            texts = db.Texts(iterator).interacting(region)
            if not texts.is_empty():
                cut_top.shapes(index).insert(texts)
    options = db.SaveLayoutOptions()
    options.select_cell(cut_top.cell_index())
    layout.write(str(path), options)
    return whole, flat, cut_top.name


def cell_paths(layout, cell_index, memo):
    """Every transformation from a cell of the cut-out into its top cell, one
    for each path of instances (array members apart), in database units."""
    if cell_index in memo:
        return memo[cell_index]
    cell = layout.cell(cell_index)
    if cell.is_top():
        paths = [db.ICplxTrans()]
    else:
        paths = []
        for parent in cell.each_parent_inst():
            above = cell_paths(layout, parent.parent_cell_index(), memo)
            for member in parent.child_inst().cell_inst.each_cplx_trans():
                paths.extend(up * member for up in above)
    memo[cell_index] = paths
    return paths


def orientation(trans):
    """r0, r90, ..., m135: the rotation and mirror of a transformation."""
    return str(trans.s_trans()).split()[0]


def markers(report, layout):
    """(category, cell, bbox in um of the cut-out's top cell) of every marker
    of a lyrdb, placed through every instance of its cell.

    The decks run in deep mode: a marker that holds for every instance of a
    cell (or of one variant of it, which the report names cell:variant) is
    written once, in that cell's own coordinates. It is placed here through
    each path of instances from that cell to the top cell, those of the
    variant's orientation alone where the report names one. A variant other
    than an orientation, a cell not in the cut-out, or a variant that no
    instance has, stops the check."""
    tree = ET.parse(report)
    root = tree.getroot()
    cells = {}
    for cell in root.iter("cell"):
        if cell.find("name") is None:
            continue
        name = cell.findtext("name", "").strip()
        variant = cell.findtext("variant", "").strip()
        cells[f"{name}:{variant}" if variant else name] = (name, variant)
    top = layout.top_cell()
    dbu = layout.dbu
    memo = {}
    found = []
    for item in root.iter("item"):
        category = item.findtext("category", "").strip().strip("'")
        qualified = item.findtext("cell", "").strip()
        if qualified not in cells:
            raise SystemExit(f"pad_ring_drc: marker of {category} in cell {qualified!r}, which {report} does not list")
        name, variant = cells[qualified]
        values = [value.text or "" for value in item.iter("value")]
        box = None
        for value in values:
            shape = parse_value(value)
            if shape is not None:
                box = shape if box is None else box + shape
        if box is None:
            raise SystemExit(f"pad_ring_drc: unread marker of {category} in {report}: {values}")
        if name == top.name and not variant:
            found.append((category, name, box))
            continue
        cell = layout.cell(name)
        if cell is None:
            raise SystemExit(f"pad_ring_drc: marker of {category} in cell {name}, which the cut-out does not hold")
        if variant and variant not in ORIENTATIONS:
            raise SystemExit(f"pad_ring_drc: marker of {category} in cell {qualified}: unread variant {variant!r}")
        paths = [path for path in cell_paths(layout, cell.cell_index(), memo)
                 if not variant or orientation(path) == variant]
        if not paths:
            raise SystemExit(f"pad_ring_drc: marker of {category} in cell {qualified}, of which the cut-out has "
                             f"no instance")
        local = box.to_itype(dbu)
        for path in paths:
            found.append((category, qualified, (path * local).to_dtype(dbu)))
    return found


def parse_value(text):
    text = text.strip()
    for kind, parse in (("polygon:", db.DPolygon.from_s), ("box:", db.DBox.from_s),
                        ("edge-pair:", db.DEdgePair.from_s), ("edge:", db.DEdge.from_s)):
        if text.startswith(kind):
            shape = parse(text[len(kind):].strip())
            return shape.bbox()
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds")
    parser.add_argument("--out", required=True, help="folder for the cut-out, the deck's run and the report")
    parser.add_argument("--grow", type=float, default=60.0, help="um beyond the pad cells and bond pads that are judged")
    parser.add_argument("--margin", type=float, default=20.0, help="um of the cut-out beyond the judged area")
    parser.add_argument("--whole", type=float, default=200.0,
                        help="um: a cell no larger than this either way goes into the cut-out whole")
    parser.add_argument("--mp", type=int, default=4, help="run_drc.py's parts run side by side")
    parser.add_argument("--window", type=float, nargs=4, action="append", metavar=("X0", "Y0", "X1", "Y1"),
                        help="judge only these boxes (um), inside the pad ring; for a quick look")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    die = top.bbox()
    bond_pads = bond_pad_cells()
    judged, pads = judged_area(layout, top, kit_pad_cells() | bond_pads, args.grow, die)
    if args.window:
        windows = db.Region()
        for x0, y0, x1, y1 in args.window:
            windows.insert(db.DBox(x0, y0, x1, y1).to_itype(layout.dbu))
        judged = judged & windows
        if judged.is_empty():
            sys.exit("pad_ring_drc: the windows miss the pad ring")
    cut = judged.sized(round(args.margin / layout.dbu)).merged()
    cut_gds = out / "pad_ring.gds"
    area = judged.area() * layout.dbu ** 2 / 1e6
    whole, flat, cut_name = cut_out(layout, top, cut, cut_gds, args.whole)
    print(f"pad_ring_drc: {pads} pad, corner, filler and bond pad cells; judged {area:.3f} mm2; cut-out of {whole} whole cells and {flat} "
          f"shapes in {cut_gds}")

    run_dir = out / "run"
    if run_dir.exists():
        for stale in run_dir.glob("*"):
            if stale.is_file():
                stale.unlink()
    command = [sys.executable, str(KIT_DRC / "run_drc.py"), f"--path={cut_gds.resolve()}", f"--topcell={cut_name}",
               f"--run_dir={run_dir.resolve()}", f"--mp={args.mp}", "--no_density"]
    print("pad_ring_drc: " + " ".join(command))
    with open(out / "run_drc.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=out)
    reports = sorted(run_dir.glob("*_full.lyrdb"))
    extra_log = sorted(run_dir.glob("*_sg13g2_maximal.log"))
    tables = sorted(run_dir.glob("*.log"))
    if len(reports) != 1 or not extra_log or "completed" not in extra_log[0].read_text(errors="replace"):
        print(f"pad_ring_drc: FAIL: run_drc.py (exit {result.returncode}) wrote no merged result database, or the "
              f"extra rules did not complete, in {run_dir}; see {out / 'run_drc.log'}")
        return 1
    log_text = (out / "run_drc.log").read_text(errors="replace")
    if "Traceback" in log_text or "generated an exception" in log_text:
        print(f"pad_ring_drc: FAIL: run_drc.py failed; see {out / 'run_drc.log'}")
        return 1
    decks = {path.name for path in tables if not path.name.startswith("drc_run_")}

    # the cut-out as the decks read it, to place the markers that they write
    # in a cell's own coordinates
    cut_layout = db.Layout()
    cut_layout.read(str(cut_gds))
    own_cuts = bond_pad_cuts(cut_layout, bond_pads)
    counted = {}
    apart = {}
    places = {}
    rows = []
    dbu = layout.dbu
    for report in reports:
        for category, cell, box in markers(report, cut_layout):
            ibox = box.to_itype(dbu)
            touches = not judged.interacting(db.Region(ibox.enlarged(1, 1))).is_empty()
            if not touches:
                continue
            reason = None
            if category.startswith(NOT_COUNTED):
                reason = "the bond pad against the kit's I/O cell"
            elif category == BOND_PAD_CUTS and (ibox.left, ibox.bottom, ibox.right, ibox.top) in own_cuts:
                reason = "the bond pad's own TopVia2 under its opening"
            rows.append(f"{category}\t{cell}\t{'apart' if reason else 'counted'}\t{box.left:.3f}\t"
                        f"{box.bottom:.3f}\t{box.right:.3f}\t{box.top:.3f}")
            if reason:
                apart[(reason, category)] = apart.get((reason, category), 0) + 1
            else:
                counted[category] = counted.get(category, 0) + 1
                places.setdefault(category, []).append(box.center())
    (out / "markers.tsv").write_text("category\tcell\tcounted\tx0\ty0\tx1\ty1\n"
                                     + "".join(row + "\n" for row in rows))
    lines = [f"pad_ring_drc on {args.gds}: {pads} pad, corner, filler and bond pad cells, judged area {area:.3f} mm2, "
             f"{len(decks)} tables of the main deck and the extra rules"]
    for reason, category in sorted(apart):
        lines.append(f"  not counted ({reason}): {category} {apart[(reason, category)]}")
    for category in sorted(counted):
        shown = "; ".join(f"({p.x:.3f}, {p.y:.3f})" for p in places[category][:5])
        lines.append(f"  {category}: {counted[category]} markers, at {shown}"
                     + (" and more" if counted[category] > 5 else ""))
    total = sum(counted.values())
    lines.append(f"pad_ring_drc: {'FAIL' if total else 'PASS'}: {total} markers counted in the pad ring")
    (out / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
