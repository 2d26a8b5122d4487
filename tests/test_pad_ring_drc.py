#!/usr/bin/env python3
"""scripts/pad_ring_drc.py seen to pass and to fail.

Two windows of the given GDS are judged: one round the vdd bus of a
core-supply pad, one round that pad's bond pad. As the layout stands the
check must pass, and list apart the bond pad's own TopVia2 under its opening
(Pad.kR), every marker inside the bond pad.

A copy of the GDS (the GDS itself is not touched) then gets three faults,
and the check must fail on each, at its place in the die:
- a TopVia2 array of 0.9 um cuts at 1.96 um pitch, 30 x 15 um, drawn in the
  top cell onto the pad's vdd bus beside the pad's own cuts: TV2.a and TV2.b;
- a small cell of two TopVia2 cuts 0.5 um apart, with TopMetal1 and
  TopMetal2 over them, placed once, turned by 90 degrees, 20 um inside the
  pad: TV2.b, which the decks write in that cell's own coordinates and the
  check must place in the die;
- one TopVia2 cut drawn in the top cell under the bond pad's opening: Pad.kR,
  counted, since it is not one of the bond pad's own cuts.
"""

import argparse
import csv
import subprocess
import sys
from pathlib import Path

import klayout.db as db

TOP_METAL1 = (126, 0)
TOP_VIA2 = (133, 0)
TOP_METAL2 = (134, 0)
PAD = "sg13g2_IOPadVdd"
BOND_PAD = "bondpad_70x70"
PAIR_CELL = "pad_ring_test_pair"
CUT = 0.9
SPACE = 1.06
PAIR_SPACE = 0.5
BOND_PAD_CUTS = 144


def marker_rows(folder):
    path = folder / "markers.tsv"
    if not path.exists():
        return None
    with open(path) as table:
        return list(csv.DictReader(table, delimiter="\t"))


def box_of(row):
    return db.DBox(float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--out", required=True)
    parser.add_argument("--mp", type=int, default=4)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    pads = [inst for inst in top.each_inst() if inst.cell.name == PAD]
    if not pads:
        sys.exit(f"test_pad_ring_drc: no {PAD} in {args.gds}")
    pad = pads[0]
    bonds = [inst for inst in top.each_inst() if inst.cell.name == BOND_PAD]
    if not bonds:
        sys.exit(f"test_pad_ring_drc: no {BOND_PAD} in {args.gds}")
    bond = min(bonds, key=lambda inst: inst.dbbox().center().distance(pad.dbbox().center()))
    bond_box = bond.dbbox()
    # the vdd bus, 141.5 to 156.5 um from the pad's outer edge, in die units:
    # a 30 x 15 um array in the middle of the pad's width
    transform = pad.dcplx_trans
    bus = transform * db.DBox(25.0, 141.5, 55.0, 156.5)
    windows = [bus.enlarged(60.0, 60.0), bond_box.enlarged(5.0, 5.0)]
    print(f"test_pad_ring_drc: pad {pad.cell.name} at {pad.dbbox()}, bond pad at {bond_box}, array over {bus}")

    def run(gds, name):
        command = [sys.executable, "scripts/pad_ring_drc.py", str(gds), "--out", str(out / name), "--mp",
                   str(args.mp)]
        for window in windows:
            command += ["--window", *(f"{v:.3f}" for v in (window.left, window.bottom, window.right, window.top))]
        result = subprocess.run(command, capture_output=True, text=True)
        print(result.stdout, end="")
        return result.returncode, marker_rows(out / name)

    failures = []
    code, rows = run(args.gds, "clean")
    if code != 0 or rows is None:
        failures.append(f"the check does not pass on the layout as it stands (exit {code})")
    else:
        own = [row for row in rows if row["category"] == "Pad.kR" and row["counted"] == "apart"]
        outside = [row for row in own if not bond_box.contains(box_of(row).center())]
        if len(own) != BOND_PAD_CUTS or outside:
            failures.append(f"the bond pad's own TopVia2 under its opening: {len(own)} Pad.kR markers listed "
                            f"apart, {len(outside)} of them outside the bond pad at {bond_box}; expected "
                            f"{BOND_PAD_CUTS}, all inside it")

    # fault 1: the via array in the top cell, on the pad's vdd bus
    cuts = top.shapes(layout.layer(*TOP_VIA2))
    pitch = CUT + SPACE
    columns = int((bus.width() - 1.0 + SPACE) // pitch)
    rows_of_cuts = int((bus.height() - 1.0 + SPACE) // pitch)
    x0 = bus.center().x - (columns * pitch - SPACE) / 2
    y0 = bus.center().y - (rows_of_cuts * pitch - SPACE) / 2
    for column in range(columns):
        for row in range(rows_of_cuts):
            left = x0 + column * pitch
            bottom = y0 + row * pitch
            cuts.insert(db.DBox(left, bottom, left + CUT, bottom + CUT))
    # fault 2: two cuts too close inside a cell of their own, placed once
    pair = layout.create_cell(PAIR_CELL)
    pair.shapes(layout.layer(*TOP_VIA2)).insert(db.DBox(0, 0, CUT, CUT))
    pair.shapes(layout.layer(*TOP_VIA2)).insert(db.DBox(CUT + PAIR_SPACE, 0, 2 * CUT + PAIR_SPACE, CUT))
    for metal in (TOP_METAL1, TOP_METAL2):
        pair.shapes(layout.layer(*metal)).insert(db.DBox(-2.0, -2.0, 2 * CUT + PAIR_SPACE + 2.0, CUT + 2.0))
    spot = transform * db.DPoint(40.0, 200.0)
    top.insert(db.DCellInstArray(pair.cell_index(), db.DCplxTrans(1.0, 90.0, False, spot.x, spot.y)))
    pair_box = db.DCplxTrans(1.0, 90.0, False, spot.x, spot.y) * pair.dbbox()
    # fault 3: a cut in the top cell under the bond pad's opening, in the
    # middle of the pad, off the bond pad's own cuts
    own_cuts = db.Region(db.RecursiveShapeIterator(layout, top, layout.layer(*TOP_VIA2),
                                                   bond_box.to_itype(layout.dbu), False))
    middle = bond_box.center()
    drawn = None
    for step in range(0, 40):
        for dx, dy in ((step, 0), (-step, 0), (0, step), (0, -step)):
            left = middle.x + dx * 0.25 - CUT / 2
            bottom = middle.y + dy * 0.25 - CUT / 2
            candidate = db.DBox(left, bottom, left + CUT, bottom + CUT)
            clear = candidate.enlarged(SPACE, SPACE).to_itype(layout.dbu)
            if own_cuts.interacting(db.Region(clear)).is_empty():
                drawn = candidate
                break
        if drawn:
            break
    if drawn is None:
        sys.exit(f"test_pad_ring_drc: no room for a cut among the bond pad's own cuts at {bond_box}")
    cuts.insert(drawn)
    bad = out / "bad.gds"
    layout.write(str(bad))
    print(f"test_pad_ring_drc: {columns * rows_of_cuts} cuts drawn over the bus, a pair of cuts in cell "
          f"{PAIR_CELL} at {pair_box}, a cut under the bond pad at {drawn}, into {bad}")
    code, rows = run(bad, "bad")
    bad.unlink()
    if code != 1 or rows is None:
        failures.append(f"the check did not fail on the bad input (exit {code})")
        rows = rows or []
    counted = [row for row in rows if row["counted"] == "counted"]
    over_bus = {row["category"] for row in counted if bus.enlarged(1.0, 1.0).contains(box_of(row).center())}
    if not {"TV2.a", "TV2.b"} <= over_bus:
        failures.append(f"the array over the bus: counted {sorted(over_bus)} there, not TV2.a and TV2.b")
    in_pair = [row for row in counted if row["category"] == "TV2.b" and row["cell"].split(":")[0] == PAIR_CELL
               and pair_box.contains(box_of(row).center())]
    if not in_pair:
        seen = [(row["category"], row["cell"], row["x0"], row["y0"]) for row in rows
                if pair_box.enlarged(5.0, 5.0).contains(box_of(row).center())]
        failures.append(f"the pair of cuts in {PAIR_CELL}: no TV2.b written in that cell and placed inside "
                        f"{pair_box}; seen near it: {seen}")
    under_pad = [row for row in counted if row["category"] == "Pad.kR" and box_of(row).contains(drawn.center())]
    if not under_pad:
        failures.append(f"the cut under the bond pad at {drawn}: no Pad.kR counted there")
    own = [row for row in rows if row["category"] == "Pad.kR" and row["counted"] == "apart"]
    if len(own) != BOND_PAD_CUTS:
        failures.append(f"on the bad input {len(own)} Pad.kR markers of the bond pad's own cuts are listed apart, "
                        f"not {BOND_PAD_CUTS}")

    for failure in failures:
        print(f"test_pad_ring_drc: FAIL: {failure}")
    if failures:
        return 1
    print("test_pad_ring_drc: PASS: passes on the layout with the bond pad's own cuts listed apart; fails with "
          "TV2.a and TV2.b on the drawn array, TV2.b in the drawn cell at its place, Pad.kR on the drawn cut")
    return 0


if __name__ == "__main__":
    sys.exit(main())
