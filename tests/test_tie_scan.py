#!/usr/bin/env python3
"""The netlist without scan ties every scan pin low, and is refused when a chain, a pin or scan_en does not match."""

import json
import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/tie_scan.py"

NETLIST = r"""module pamlico_tx (clk_core, rst_n, scan_en, mac_data, d_in, q_out);
 input clk_core;
 input rst_n;
 input scan_en;
 input mac_data;
 input d_in;
 output q_out;
 sg13g2_buf_1 scan_en_buf1 (.A(scan_en),
    .X(scan_en_net1));
 sg13g2_sdfrbpq_1 \u_core.first[0]$_DFF_PN0_  (.Q(q1),
    .CLK(clk_core),
    .RESET_B(rst_n),
    .SCD(mac_data),
    .D(d_in),
    .SCE(scan_en_net1));
 sg13g2_sdfrbpq_2 \u_core.second[0]$_DFF_PN0_  (.Q(q_out),
    .CLK(gated_clock),
    .RESET_B(rst_n),
    .SCD(q1),
    .D(q1),
    .SCE(scan_en_net1));
 sg13g2_slgcp_1 \u_core.u_gate.u_cell  (.GATE(q1),
    .SCE(scan_en_net1),
    .CLK(clk_core),
    .GCLK(gated_clock));
endmodule
"""
FLOPS = ["u_core.first[0]$_DFF_PN0_", "u_core.second[0]$_DFF_PN0_"]


def run(folder, netlist, flops):
    (folder / "in.v").write_text(netlist)
    chains = {"chains": [{"elements": [{"kind": "flop", "name": name} for name in flops]}]}
    (folder / "chains.json").write_text(json.dumps(chains))
    out = folder / "out.v"
    out.unlink(missing_ok=True)
    result = subprocess.run([sys.executable, str(SCRIPT), str(folder / "in.v"), "--chains", str(folder / "chains.json"),
                             "--out", str(out)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr, out.read_text() if out.exists() else None


def main():
    cases = [
        ("flop on no chain", NETLIST, FLOPS[:1], "scan flops are on no chain"),
        ("chain flop not in the netlist", NETLIST, FLOPS + ["u_core.third"], "flops on the chains were not tied"),
        ("enable unconnected", NETLIST.replace(",\n    .SCE(scan_en_net1));\n sg13g2_slgcp", ");\n sg13g2_slgcp"), FLOPS,
         "has 0 connections on SCE"),
        ("enable inverted", NETLIST.replace("sg13g2_buf_1 scan_en_buf1 (.A(scan_en),\n    .X(",
                                            "sg13g2_inv_1 scan_en_buf1 (.A(scan_en),\n    .Y("), FLOPS,
         "scan_en inverted"),
        ("enable on a data port", NETLIST.replace(".SCE(scan_en_net1),", ".SCE(d_in),"), FLOPS, "is not scan_en"),
        ("no scan cell", NETLIST.split(" sg13g2_sdfrbpq_1")[0] + "endmodule\n", [], "no cell with scan pins"),
    ]
    failures = 0
    with tempfile.TemporaryDirectory() as name:
        folder = pathlib.Path(name)
        status, output, written = run(folder, NETLIST, FLOPS)
        expected = {".SCD(1'b0)": 2, ".SCE(1'b0)": 3, ".D(q1)": 1, ".SCD(": 2, ".SCE(": 3}
        counts = {text: (written or "").count(text) for text in expected}
        if status != 0 or counts != expected:
            print(f"FAIL tied: the netlist was not written as expected ({counts})\n{output}")
            failures += 1
        else:
            print(f"PASS tied: {output.strip().splitlines()[-1]}")
        for label, netlist, flops, message in cases:
            status, output, written = run(folder, netlist, flops)
            if status == 0 or message not in output or written is not None:
                print(f"FAIL {label}: not refused with '{message}'\n{output}")
                failures += 1
            else:
                print(f"PASS {label}: {output.strip().splitlines()[-1]}")
    print(f"{len(cases) + 1 - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
