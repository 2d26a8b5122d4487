#!/usr/bin/env python3
"""The netlist delta passes a rewired spare and refuses a pin moved off the changed nets or a cone that reaches one."""

import os
import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
SCRIPT = ROOT / "scripts/netlist_delta.py"
LIBERTY = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / \
    "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

START = """module top (a, b, y);
  input a;
  input b;
  output y;
  sg13g2_nand2_1 g1 (.A(a), .B(b), .Y(n1));
  sg13g2_dfrbpq_1 r1 (.D(n1), .CLK(a), .RESET_B(b), .Q(q1));
  sg13g2_dfrbpq_1 r2 (.D(q1), .CLK(a), .RESET_B(b), .Q(q2));
  sg13g2_tielo tie (.L_LO(t));
  sg13g2_inv_1 spare (.A(t), .Y());
  sg13g2_buf_1 g2 (.A(q2), .X(y));
endmodule
"""

# the spare inverts q1 into r2
GOOD = START.replace(".A(t), .Y()", ".A(q1), .Y(n3)").replace("r2 (.D(q1)", "r2 (.D(n3)")
# and a pin of g1 moves as well, off every changed net
STRAY = GOOD.replace(".A(a), .B(b), .Y(n1)", ".A(a), .B(a), .Y(n1)")
CHANGED = "t\nq1\nn3\n"


def run(work, final, registers):
    (work / "final.v").write_text(final)
    result = subprocess.run([sys.executable, str(SCRIPT), str(work / "start.v"), str(work / "final.v"),
                             "--changed", str(work / "changed.txt"), "--registers", registers,
                             "--liberty", str(LIBERTY)], capture_output=True, text=True)
    print(result.stdout.strip().splitlines()[-1] if result.stdout.strip() else result.stderr.strip())
    return result.returncode


with tempfile.TemporaryDirectory() as folder:
    work = pathlib.Path(folder)
    (work / "start.v").write_text(START)
    (work / "changed.txt").write_text(CHANGED)
    failures = []
    if run(work, GOOD, r"^r1$") != 0:
        failures.append("a rewired spare with an untouched cone failed")
    if run(work, STRAY, r"^r1$") == 0:
        failures.append("a pin moved off the changed nets passed")
    if run(work, GOOD, r"^r2$") == 0:
        failures.append("a cone that reaches a changed net passed")
if failures:
    sys.exit("FAIL: " + "; ".join(failures))
print("PASS: the netlist delta refuses a stray pin and a cone on a changed net")
