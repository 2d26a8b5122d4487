#!/usr/bin/env python3
"""The bench error check refuses an unexpected error, a crashed run, an expected failure that never came, and no failure."""

import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/bench_errors.py"
EXPECT = ["IDCODE reads 35054001, expected 15054001", "register 0001 reads 0005, expected 0001"]

GOOD = {
    "run.test=workload.log": "FIGURE symbol_cycles 4199\nBENCH PASS\n",
    "run.test=host.log": "ERROR at 3.100 us: IDCODE reads 35054001, expected 15054001\n"
                         "ERROR at 9.000 us: register 0001 reads 0005, expected 0001\n"
                         "2 errors in test host\nBENCH FAIL\n",
}


def check(logs):
    with tempfile.TemporaryDirectory() as folder:
        for name, text in logs.items():
            (pathlib.Path(folder) / name).write_text(text)
        result = subprocess.run([sys.executable, str(SCRIPT), folder, *sum((["--expect", text] for text in EXPECT), [])],
                                capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    cases = [
        ("expected failures", GOOD, 0),
        ("unexpected error", {**GOOD, "run.test=blocks.log": "ERROR at 1.0 us: sample 3 reads 0012, expected 0011\nBENCH FAIL\n"}, 1),
        ("crashed run", {**GOOD, "run.test=robo.log": "%Error: segmentation fault\n"}, 1),
        ("expected failure missing", {"run.test=host.log": GOOD["run.test=host.log"].replace(
            "ERROR at 9.000 us: register 0001 reads 0005, expected 0001\n", "")}, 1),
        ("no failure", {"run.test=workload.log": GOOD["run.test=workload.log"]}, 1),
    ]
    failures = 0
    for name, logs, expected_status in cases:
        status, output = check(logs)
        if status != expected_status:
            print(f"FAIL {name}: exit {status}\n{output}")
            failures += 1
        else:
            print(f"PASS {name}: {output.strip().splitlines()[-1]}")
    print(f"{len(cases) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
