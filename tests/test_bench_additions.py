#!/usr/bin/env python3
"""The additions check passes on the candidate bench and fails on a removed, changed or moved line."""

import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/bench_additions.py"
BASE = ROOT / "tb/pamlico_tb.sv"
CANDIDATE = ROOT / "tb/candidate/pamlico_tb.sv"


def compare(lines):
    with tempfile.TemporaryDirectory() as folder:
        path = pathlib.Path(folder) / "pamlico_tb.sv"
        path.write_text("\n".join(lines) + "\n")
        result = subprocess.run([sys.executable, str(SCRIPT), str(BASE), str(path)],
                                capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    lines = CANDIDATE.read_text().splitlines()
    check = lines.index("    if (dac_txen && (!rst_n || dac_blocked))")
    deadline = lines.index("    deadline = 12.0e6;")
    run = lines.index("      \"host\":")

    def removed(copy):
        del copy[check:check + 2]

    def changed(copy):
        copy[deadline] = "    deadline = 24.0e6;"

    def moved(copy):
        copy.insert(run - 2, copy.pop(run))

    def added(copy):
        copy.insert(check, "    // one more label")

    cases = [("removed check", removed, 1, "removed"),
             ("changed watchdog", changed, 1, "changed"),
             ("moved case item", moved, 1, "bench additions FAIL"),
             ("added comment", added, 0, "bench additions PASS")]
    failures = 0
    status, output = compare(lines)
    if status != 0:
        print(f"FAIL unchanged: the candidate bench is not the locked bench with additions\n{output}")
        failures += 1
    for name, change, expected_status, expected in cases:
        copy = list(lines)
        change(copy)
        status, output = compare(copy)
        if status != expected_status or expected not in output:
            print(f"FAIL {name}: exit {status}\n{output}")
            failures += 1
        else:
            print(f"PASS {name}: {output.strip().splitlines()[-1]}")
    print(f"{len(cases) + 1 - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
