#!/usr/bin/env python3
"""The run-list compare passes on the project's files and fails on a dropped run, a changed key or a missing identity macro."""

import json
import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/bench_list.py"


def compare(design):
    with tempfile.TemporaryDirectory() as folder:
        path = pathlib.Path(folder) / "design.json"
        path.write_text(json.dumps(design))
        result = subprocess.run([sys.executable, str(SCRIPT), str(path), str(ROOT / "tb/bench.json")],
                                capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    design = json.loads((ROOT / "design.json").read_text())

    def dropped(bench):
        bench["plusargs"].remove("+test=powerup")

    def shorter(bench):
        bench["seconds"] = 20

    def no_identity(bench):
        del bench["defines"]["PAMLICO_VERSION"]

    def other_identity(bench):
        bench["defines"]["PAMLICO_IDCODE"] = "32'h15054001"

    cases = [("dropped run", dropped, 1, "dropped ['+test=powerup']"),
             ("changed key", shorter, 1, "seconds"),
             ("missing identity macro", no_identity, 1, "does not define PAMLICO_VERSION"),
             ("other identity", other_identity, 0, "bench list PASS")]
    failures = 0
    status, output = compare(design)
    if status != 0:
        print(f"FAIL unchanged: the project's design file does not match tb/bench.json\n{output}")
        failures += 1
    for name, change, expected_status, expected in cases:
        copy = json.loads(json.dumps(design))
        change(copy["bench"])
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
