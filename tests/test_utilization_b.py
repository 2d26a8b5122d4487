#!/usr/bin/env python3
"""The class table of revision B's utilization: names seen in its layouts take their class, the totals agree
with the floorplan check, and a cell of no class or of an unknown master stops the table."""

import json
import pathlib
import re
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
SCRIPT = ROOT / "scripts/utilization_b.py"
FLOORPLAN = ROOT / "scripts/check_floorplan_b.py"

from utilization_b import cell_class  # noqa: E402

# instance, master, class
NAMES = [
    ("FILLER_12_340", "sg13g2_fill_8", "fillers"),
    ("FILLER_ANT_10", "sg13g2_decap_4", "fillers"),
    ("ANTENNA_3", "sg13g2_antennanp", "antenna cells"),
    ("spare_fft_3_nand_1", "sg13g2_nand2_1", "spares"),
    ("spare_tie_fft_3", "sg13g2_tielo", "spares"),
    ("u_core.u_mapper.tie_7", "sg13g2_tiehi", "ties"),
    ("scan_lockup_tie_2", "sg13g2_tiehi", "ties"),
    ("clkbuf_leaf_12_clk_core", "sg13g2_buf_8", "clock buffers"),
    ("clkbuf_2_1__f_u_core.u_fft_clk", "sg13g2_inv_4", "clock buffers"),
    ("clkload7", "sg13g2_inv_1", "clock buffers"),
    ("hold15100", "sg13g2_dlygate4sd3_1", "hold buffers"),
    ("rebuffer812", "sg13g2_inv_2", "repair buffers"),
    ("split44", "sg13g2_buf_2", "repair buffers"),
    ("wire9", "sg13g2_buf_4", "repair buffers"),
    ("fanout201", "sg13g2_buf_8", "repair buffers"),
    ("load_slew17", "sg13g2_buf_2", "repair buffers"),
    ("max_cap3", "sg13g2_buf_2", "repair buffers"),
    ("scan_en_buf836", "sg13g2_buf_8", "scan"),
    ("scan_lockup_4", "sg13g2_dllrq_1", "scan"),
    ("scan_out_mux_7", "sg13g2_mux2_1", "scan"),
    ("u_core.u_fft.g_gate.u_gate", "sg13g2_slgcp_1", "clock gates"),
    ("u_core.u_fft.acc_re[3]$_DFF_P_", "sg13g2_sdfrbpq_1", "flops"),
    ("u_core.u_jtag_tap.state[0]$_DFF_PN0_", "sg13g2_dfrbpq_1", "flops"),
    ("_031719_", "sg13g2_a22oi_1", "logic"),
    ("u_core.u_mapper._0042_", "sg13g2_nand2_1", "logic"),
    ("remap14217", "sg13g2_xnor2_1", "logic"),
    ("remap_7", "sg13g2_nand2_1", None),
    ("mystery_1", "sg13g2_nand2_1", None),
]


def run(def_text, settings):
    with tempfile.TemporaryDirectory() as folder:
        path = pathlib.Path(folder) / "case.def"
        path.write_text(def_text)
        result = subprocess.run([sys.executable, str(SCRIPT), str(path), "--settings", settings,
                                 "--output", str(pathlib.Path(folder) / "table.rst")],
                                capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def rename_first_cell(text, name=None, master=None):
    match = re.search(r"^(\s*- )(_\d+_) (sg13g2_\w+)", text, re.M)
    replacement = f"{match.group(1)}{name or match.group(2)} {master or match.group(3)}"
    return text[:match.start()] + replacement + text[match.end():]


def main():
    def_path, settings = sys.argv[1], sys.argv[2]
    failures = 0

    for name, master, expected in NAMES:
        found = cell_class(name, master)
        if found != expected:
            print(f"FAIL {name} ({master}) is in class {found}, not {expected}")
            failures += 1
    print(f"{len(NAMES)} names classed")

    text = pathlib.Path(def_path).read_text()
    code, output = run(text, settings)
    check = subprocess.run([sys.executable, str(FLOORPLAN), "--final", "--settings", settings, def_path],
                           capture_output=True, text=True, cwd=ROOT)
    report = json.loads(check.stdout[:check.stdout.rindex("}") + 1])
    match = re.search(r"([\d,]+) um2 of cells in ([\d,]+) um2 of free area", output)
    if code != 0 or not match:
        print(f"FAIL the layout is refused:\n{output}")
        failures += 1
    elif [int(value.replace(",", "")) for value in match.groups()] != [report["cell_area_um2"], report["free_area_um2"]]:
        print(f"FAIL cells and free area {match.groups()} differ from the floorplan check's "
              f"{report['cell_area_um2']} and {report['free_area_um2']}")
        failures += 1
    else:
        print(f"ok   the layout: {match.group(1)} um2 of cells in {match.group(2)} um2, as the floorplan check finds")

    cases = {
        "a cell of no class": (rename_first_cell(text, name="mystery_1"), "no class fits"),
        "a master in no LEF": (rename_first_cell(text, master="sg13g2_nosuch_1"), "which is in no LEF"),
    }
    for name, (case_text, expected) in cases.items():
        code, output = run(case_text, settings)
        if code == 1 and expected in output:
            print(f"ok   {name}: refused ({output.strip().splitlines()[-1]})")
        else:
            print(f"FAIL {name}: exit {code}, expected '{expected}'\n{output}")
            failures += 1
    print(f"{'FAIL' if failures else 'PASS'}: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
