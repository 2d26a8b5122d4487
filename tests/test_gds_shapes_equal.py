#!/usr/bin/env python3
"""The GDS shape comparison passes a layout written again and fails on a moved box, a changed text and a missing cell."""

import pathlib
import subprocess
import sys
import tempfile
import time

import klayout.db as db

SCRIPT = pathlib.Path(__file__).resolve().parent.parent / "scripts/gds_shapes_equal.py"


def write(path, shift=0, text="VDD", sub=True):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    metal = layout.layer(8, 0)
    top.shapes(layout.layer(10, 0)).insert(db.Box(shift, 0, 500, 500))
    top.shapes(metal).insert(db.Text(text, db.Trans(10, 10)))
    if sub:
        cell = layout.create_cell("SUB")
        cell.shapes(metal).insert(db.Box(0, 0, 100, 100))
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(1000, 0)))
    layout.write(str(path))


def run(first, second):
    result = subprocess.run([sys.executable, str(SCRIPT), str(first), str(second)], capture_output=True, text=True)
    lines = (result.stdout + result.stderr).strip().splitlines()
    print(lines[-1] if lines else "(no output)")
    return result.returncode


with tempfile.TemporaryDirectory() as folder:
    work = pathlib.Path(folder)
    write(work / "a.gds")
    time.sleep(1.1)
    write(work / "again.gds")
    write(work / "moved.gds", shift=5)
    write(work / "text.gds", text="VSS")
    write(work / "nosub.gds", sub=False)
    failures = []
    if run(work / "a.gds", work / "again.gds") != 0:
        failures.append("the same layout written again failed")
    for name in ("moved", "text", "nosub"):
        if run(work / "a.gds", work / f"{name}.gds") == 0:
            failures.append(f"{name} passed")
if failures:
    sys.exit("FAIL: " + "; ".join(failures))
print("PASS: the shape comparison refuses a moved box, a changed text and a missing cell")
