#!/usr/bin/env python3
"""The enable duty table must stop, not print zeros, on a missing or broken input."""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def run(args, design, saif, synth, power_run):
    command = [sys.executable, str(ROOT / "scripts" / "enable_duty.py"), design, "--saif", saif, "--synth", synth,
               "--power-run", power_run, "--liberty", *args.liberty, "--rtl", *args.rtl, "--removed", *args.removed]
    return subprocess.run(command + (["--gated"] if args.gated else []), capture_output=True, text=True)


def power_copy(folder, source, activity_text=None, activity=True, clocks_text=None, instances_text=None):
    """A power run folder with its tables linked or replaced, and its activity linked, replaced or left out."""
    (folder / "power").mkdir(parents=True)
    (folder / "activity").mkdir()
    if instances_text is None:
        (folder / "power" / "instances.tsv").symlink_to(Path(source, "power", "instances.tsv").resolve())
    else:
        (folder / "power" / "instances.tsv").write_text(instances_text)
    if clocks_text is None:
        (folder / "power" / "clocks.log").symlink_to(Path(source, "power", "clocks.log").resolve())
    else:
        (folder / "power" / "clocks.log").write_text(clocks_text)
    if not activity:
        pass
    elif activity_text is None:
        (folder / "activity" / "activity.tcl").symlink_to(Path(source, "activity", "activity.tcl").resolve())
    else:
        (folder / "activity" / "activity.tcl").write_text(activity_text)
    return str(folder)


def gated_cases(args, scratch, saif_text, activity_text, clocks_text):
    """Bad inputs that only a design with clock gates has."""
    duration = int(re.search(r"\(DURATION (\d+)\)", saif_text).group(1))
    test_enable = scratch / "test_enable.saif"
    test_enable.write_text(re.sub(r"^(\(\S*(?:scan_en|test_enable) )\(T0 \d+\) \(T1 0\) \(TX 0\) \(TC 0\)\)$",
                                  rf"\1(T0 {duration - 1000}) (T1 1000) (TX 0) (TC 2))", saif_text, flags=re.M))

    # the mapper's word gate passing every cycle of clk_core, its enable left as it was
    clock_toggles = re.search(r"^\(clk_core \(T0 \d+\) \(T1 \d+\) \(TX 0\) \(TC (\d+)\)\)$", saif_text,
                              flags=re.M).group(1)
    counts = re.search(r"^\(u_core\\\.u_mapper\\\.u_word_gate\\\.gclk (\(T0 .*\))\)$", saif_text,
                       flags=re.M).group(1)
    free_gate = scratch / "free_gate.saif"
    free_gate.write_text(saif_text.replace(counts, re.sub(r"TC \d+", f"TC {clock_toggles}", counts)))

    # the transform's operand gate never passing, its enable left as it was
    counts = re.search(r"^\(u_core\\\.u_fft\\\.u_v_gate\\\.gclk (\(T0 .*\))\)$", saif_text, flags=re.M).group(1)
    stuck_gate = scratch / "stuck_gate.saif"
    stuck_gate.write_text(saif_text.replace(counts, re.sub(r"TC \d+", "TC 0", counts)))

    # one flop behind the same gate toggling every cycle in the power run
    busy_flop = re.sub(r'^(set "::so::activity\(u_core\.u_mapper\.map_word\\\[0\\\][^ ]*\.Q\)" \{)\S+',
                       r"\g<1>2.3e+08", activity_text, count=1, flags=re.M)
    no_periods = "".join(line for line in clocks_text.splitlines(keepends=True) if not line.startswith("CLOCK "))
    bad_period = re.sub(r"^(CLOCK clk_core) \S+", r"\1 8.695ns", clocks_text, count=1, flags=re.M)

    # the clock groups cut down to the gates, so that no tree is left above them
    gate_cells = {line.split("\t")[0] for line in Path(args.power_run, "power", "instances.tsv").read_text().splitlines()
                  if "\tsg13g2_slgcp_1\t" in line}
    gates_only = "".join(line for line in clocks_text.splitlines(keepends=True)
                         if not line.startswith("GROUP clock ") or line.split()[2] in gate_cells)

    no_gates = scratch / "no_gates.json"
    no_gates.write_text(Path(args.design).read_text().replace('"sg13g2_slgcp_1"', '"sg13g2_lgcp_1"'))
    return [
        ("test enable active in the workload", dict(saif=str(test_enable)), "test enable of"),
        ("a gate passing every cycle against its enable", dict(saif=str(free_gate)), "more than its enable's duty"),
        ("a gate passing no cycle against its enable", dict(saif=str(stuck_gate)), "against its enable's duty"),
        ("power run with a gated flop toggling every cycle",
         dict(power_run=power_copy(scratch / "busy_flop", args.power_run, busy_flop)), "changes more often"),
        ("power run without clock periods",
         dict(power_run=power_copy(scratch / "no_periods", args.power_run, clocks_text=no_periods)),
         "no clock periods"),
        ("power run clock period with a unit",
         dict(power_run=power_copy(scratch / "bad_period", args.power_run, clocks_text=bad_period)),
         "cannot read the clock line"),
        ("power run with the gates alone as clock cells",
         dict(power_run=power_copy(scratch / "gates_only", args.power_run, clocks_text=gates_only)),
         "no clock tree at 115.0 MHz"),
        ("design without a clock gate", dict(design=str(no_gates)), "no sg13g2_slgcp_1 in"),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--saif", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--power-run", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--removed", nargs="*", default=[])
    parser.add_argument("--gated", action="store_true", help="a design with its clock gates, and the cases of one")
    args = parser.parse_args()

    failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        scratch = Path(scratch)
        saif_text = Path(args.saif).read_text()
        activity_text = Path(args.power_run, "activity", "activity.tcl").read_text()
        netlist_text = Path(args.synth).read_text()

        broken_saif = scratch / "broken.saif"
        broken_saif.write_text(re.sub(r"\(TX \d+\)", "(TX ?)", saif_text, count=1))
        other_scope = scratch / "scope.saif"
        other_scope.write_text(saif_text.replace("(INSTANCE dut", "(INSTANCE chip", 1))
        inverted = scratch / "inverted.saif"
        inverted.write_text(re.sub(r"\(T0 (\d+)\) \(T1 (\d+)\)", r"(T0 \2) (T1 \1)", saif_text))
        no_clock = scratch / "no_clock.saif"
        # every alias of clk_core goes, found by its counts
        counts = re.search(r"^\(clk_core (\(T0 .*\))\)$", saif_text, flags=re.M).group(1)
        no_clock.write_text("".join(line for line in saif_text.splitlines(keepends=True) if counts not in line))

        # every flop of the MAC receiver taken out of the netlist
        statements = re.split(r"(?<=;)\n", netlist_text)
        kept = [text for text in statements if not re.match(r"\s*sg13g2_\w*df\w* \\u_core\.u_mac_rx\.", text)]
        short_netlist = scratch / "short.v"
        short_netlist.write_text("\n".join(kept))
        removed_flops = len(statements) - len(kept)

        # clk_core's tree taken out of the power run: every clock cell with a pin at its rate
        clocks_text = Path(args.power_run, "power", "clocks.log").read_text()
        period = float(re.search(r"^CLOCK clk_core (\S+)", clocks_text, flags=re.M).group(1))
        core_cells = set()
        for line in activity_text.splitlines():
            match = re.match(r'set "::so::activity\((.+)\.\w+\)" \{(\S+) ', line)
            if match and abs(float(match.group(2)) * period / 2 - 1) < 0.01:
                core_cells.add(re.sub(r"\\(.)", r"\1", match.group(1)))
        no_tree = "".join(line for line in clocks_text.splitlines(keepends=True)
                          if not (line.startswith("GROUP clock ") and line.split()[2] in core_cells))

        lines = activity_text.splitlines()
        cases = [
            ("activity file missing", dict(saif=str(scratch / "none.saif")), "cannot read the activity"),
            ("activity line unparsed", dict(saif=str(broken_saif)), "cannot read the activity line"),
            ("activity of another scope", dict(saif=str(other_scope)), "no nets of scope"),
            ("every net's levels swapped", dict(saif=str(inverted)), "changes more often than its enable allows"),
            ("clock net without activity", dict(saif=str(no_clock)), "no activity for net"),
            (f"netlist without the MAC receiver's {removed_flops} flops", dict(synth=str(short_netlist)),
             "not in the synthesized netlist"),
            ("netlist missing", dict(synth=str(scratch / "none.v")), "cannot read the synthesized netlist"),
            ("power run without activity",
             dict(power_run=power_copy(scratch / "no_activity", args.power_run, activity=False)),
             "cannot read the power run's activity"),
            ("power run activity line unparsed",
             dict(power_run=power_copy(scratch / "unparsed", args.power_run,
                                       "\n".join(lines[:5] + ['set "::so::activity(x.Q)" {1.0}'] + lines[5:]))),
             "cannot read the power run's activity line"),
            ("power run without idle flops",
             dict(power_run=power_copy(scratch / "busy", args.power_run,
                                       "\n".join(re.sub(r"\{0 ", "{1 ", line) for line in lines))),
             "no idle"),
            ("power run of other instance names",
             dict(power_run=power_copy(scratch / "renamed", args.power_run, activity_text.replace("(u_core.", "(u_chip."),
                                       clocks_text=clocks_text.replace(" u_core.", " u_chip."),
                                       instances_text=Path(args.power_run, "power", "instances.tsv").read_text()
                                       .replace("\nu_core.", "\nu_chip."))),
             "output toggles in"),
            ("power run without clk_core's tree",
             dict(power_run=power_copy(scratch / "no_tree", args.power_run, clocks_text=no_tree)),
             "no clock tree at 115.0 MHz"),
        ]
        if args.gated:
            cases[3] = ("every net's levels swapped", dict(saif=str(inverted)), "test enable of")
            cases += gated_cases(args, scratch, saif_text, activity_text, clocks_text)
        for title, change, expected in cases:
            inputs = dict(design=args.design, saif=args.saif, synth=args.synth, power_run=args.power_run)
            inputs.update(change)
            result = run(args, **inputs)
            message = (result.stderr.strip().splitlines() or [""])[-1]
            if result.returncode != 0 and expected in message:
                print(f"{title}: fails as it must ({message})")
            else:
                failures += 1
                print(f"{title}: NOT CAUGHT (exit {result.returncode}, {message or 'no message'})")

        result = run(args, args.design, args.saif, args.synth, args.power_run)
        if result.returncode == 0 and ("clock gates hold" if args.gated else "groups to gate hold") in result.stdout:
            print("good inputs: table written")
        else:
            failures += 1
            print(f"good inputs: FAILED (exit {result.returncode}, {result.stderr.strip()[-200:]})")

    print(f"enable duty: {failures} of {len(cases) + 1} cases wrong")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
