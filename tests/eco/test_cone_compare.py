#!/usr/bin/env python3
"""The cone comparison passes a netlist whose made-up names alone differ, and
fails, naming the group, on a cone rebuilt with other cells, on a rewired
pin and on a missing register."""

import os
import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
SCRIPT = ROOT / "scripts/cone_compare.py"
LIBERTY = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / \
    "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

REFERENCE = """module top (clk, rst_n, a, b, y);
  input clk;
  input rst_n;
  input a;
  input b;
  output y;
  sg13g2_nand2_1 _10_ (.A(a), .B(b), .Y(_1_));
  sg13g2_xor2_1 _11_ (.A(_1_), .B(\\lane[0].q ), .X(_2_));
  sg13g2_dfrbpq_1 \\lane[0].q$_DFF_P_  (.D(_2_), .CLK(clk), .RESET_B(rst_n), .Q(\\lane[0].q ));
  sg13g2_inv_1 _12_ (.A(\\lane[0].q ), .Y(_3_));
  sg13g2_dfrbpq_1 \\lane[1].q$_DFF_P_  (.D(_3_), .CLK(clk), .RESET_B(rst_n), .Q(\\lane[1].q ));
  sg13g2_buf_1 _13_ (.A(\\lane[1].q ), .X(y));
endmodule
"""

# the same cells under other made-up names
RENAMED = REFERENCE.replace("_10_", "_90_").replace("_1_)", "_7_)").replace("(_1_)", "(_7_)") \
    .replace(".A(_1_)", ".A(_7_)")
# lane 0's nand2 built as and2 and inverter: the same function, other cells
REBUILT = REFERENCE.replace("sg13g2_nand2_1 _10_ (.A(a), .B(b), .Y(_1_));",
                            "sg13g2_and2_1 _10_ (.A(a), .B(b), .X(_5_));\n"
                            "  sg13g2_inv_1 _14_ (.A(_5_), .Y(_1_));")
# lane 1's inverter reads another pin
REWIRED = REFERENCE.replace("sg13g2_inv_1 _12_ (.A(\\lane[0].q )", "sg13g2_inv_1 _12_ (.A(a)")
# lane 1's register is gone
MISSING = REFERENCE.replace("sg13g2_dfrbpq_1 \\lane[1].q$_DFF_P_  (.D(_3_), .CLK(clk), .RESET_B(rst_n), "
                            ".Q(\\lane[1].q ));", "")


def run(work, candidate):
    (work / "candidate.v").write_text(candidate)
    result = subprocess.run([sys.executable, str(SCRIPT), str(work / "reference.v"), str(work / "candidate.v"),
                             "--registers", r"^lane", "--group", r"^(lane\[\d\])", "--liberty", str(LIBERTY)],
                            capture_output=True, text=True)
    text = result.stdout + result.stderr
    print(text.strip().splitlines()[-1] if text.strip() else "(no output)")
    return result.returncode, text


with tempfile.TemporaryDirectory() as folder:
    work = pathlib.Path(folder)
    (work / "reference.v").write_text(REFERENCE)
    failures = []
    code, text = run(work, RENAMED)
    if code != 0 or "cone compare PASS" not in text:
        failures.append("renamed cells failed")
    code, text = run(work, REBUILT)
    if code == 0 or "groups that differ: lane[0]" not in text or "lane[1]: 1 registers, 0 with" not in text:
        failures.append("a rebuilt cone of lane 0 passed or was not named")
    if "next state of the same function in 1 of 1 registers" not in text:
        failures.append("the rebuilt cone's function was not seen as the same")
    code, text = run(work, REWIRED)
    if code == 0 or "groups that differ: lane[1]" not in text:
        failures.append("a rewired pin of lane 1 passed or was not named")
    code, text = run(work, MISSING)
    if code == 0 or "in one netlist only" not in text:
        failures.append("a missing register passed")
if failures:
    sys.exit("FAIL: " + "; ".join(failures))
print("PASS: the cone comparison refuses other cells, a rewired pin and a missing register, and names the lane")
