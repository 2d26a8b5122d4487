#!/usr/bin/env python3
"""scripts/pad_ring_drc.py seen to pass and to fail.

On a window around one core-supply pad of the given GDS the check must pass
as the layout stands, and fail with TV2.a and TV2.b markers once a TopVia2
array of 0.9 um cuts at 1.96 um pitch, 30 x 15 um, is drawn onto that pad's
vdd bus, beside the pad's own cuts (a copy of the GDS; the GDS itself is not
touched).
"""

import argparse
import subprocess
import sys
from pathlib import Path

import klayout.db as db

TOP_VIA2 = (133, 0)
PAD = "sg13g2_IOPadVdd"
CUT = 0.9
SPACE = 1.06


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
    # the vdd bus, 141.5 to 156.5 um from the pad's outer edge, in die units:
    # a 30 x 15 um array in the middle of the pad's width
    transform = pad.dcplx_trans
    bus = transform * db.DBox(25.0, 141.5, 55.0, 156.5)
    window = bus.enlarged(60.0, 60.0)
    print(f"test_pad_ring_drc: pad {pad.cell.name} at {pad.dbbox()}, array over {bus}")

    def run(gds, name):
        command = [sys.executable, "scripts/pad_ring_drc.py", str(gds), "--out", str(out / name), "--mp",
                   str(args.mp), "--window", *(f"{v:.3f}" for v in (window.left, window.bottom, window.right,
                                                                     window.top))]
        result = subprocess.run(command, capture_output=True, text=True)
        print(result.stdout, end="")
        report = out / name / "report.txt"
        return result.returncode, report.read_text() if report.exists() else ""

    code, _ = run(args.gds, "clean")
    if code != 0:
        print("test_pad_ring_drc: FAIL: the check fails on the layout as it stands")
        return 1

    cuts = top.shapes(layout.layer(*TOP_VIA2))
    pitch = CUT + SPACE
    columns = int((bus.width() - 1.0 + SPACE) // pitch)
    rows = int((bus.height() - 1.0 + SPACE) // pitch)
    x0 = bus.center().x - (columns * pitch - SPACE) / 2
    y0 = bus.center().y - (rows * pitch - SPACE) / 2
    for column in range(columns):
        for row in range(rows):
            left = x0 + column * pitch
            bottom = y0 + row * pitch
            cuts.insert(db.DBox(left, bottom, left + CUT, bottom + CUT))
    bad = out / "bad.gds"
    layout.write(str(bad))
    print(f"test_pad_ring_drc: {columns * rows} cuts drawn into {bad}")
    code, report = run(bad, "bad")
    bad.unlink()
    if code != 1 or "TV2.a:" not in report or "TV2.b:" not in report:
        print(f"test_pad_ring_drc: FAIL: the check did not fail with TV2.a and TV2.b on the bad input (exit {code})")
        return 1
    print("test_pad_ring_drc: PASS: passes on the layout, fails with TV2.a and TV2.b on the drawn array")
    return 0


if __name__ == "__main__":
    sys.exit(main())
