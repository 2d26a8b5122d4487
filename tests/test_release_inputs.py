#!/usr/bin/env python3
"""The release input check passes on an unchanged tree and fails on a changed, missing or unlisted input."""

import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/release_inputs.py"


def run(root, *args):
    result = subprocess.run([sys.executable, str(SCRIPT), "--root", str(root), *args],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def tree(root):
    files = {
        "releases/1.0/rtl/core.sv": "module core; endmodule\n",
        "releases/1.0/design.json": "{}\n",
        "eco/rtl.patch": "--- a/rtl/core.sv\n",
        "constraints/func.sdc": "create_clock -period 8.695 [get_ports clk_core]\n",
        "flow/place.tcl": "source scripts/helper.tcl\n",
        "scripts/helper.tcl": "puts ready\n",
        "scripts/unused.py": "print()\n",
    }
    for name, text in files.items():
        path = root / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)


def main():
    failures = 0
    cases = [
        ("changed", lambda root: (root / "constraints/func.sdc").write_text("set_false_path\n"),
         "constraints/func.sdc: changed"),
        ("missing", lambda root: (root / "eco/rtl.patch").unlink(), "eco/rtl.patch: missing"),
        ("referenced script", lambda root: (root / "scripts/helper.tcl").write_text("puts other\n"),
         "scripts/helper.tcl: changed"),
        ("unlisted", lambda root: (root / "releases/1.0/rtl/extra.sv").write_text("\n"),
         "releases/1.0/rtl/extra.sv: not listed"),
    ]
    for name, change, expected in cases:
        with tempfile.TemporaryDirectory() as folder:
            root = pathlib.Path(folder)
            tree(root)
            status, output = run(root, "--write", "releases/inputs.sha256")
            listed = (root / "releases/inputs.sha256").read_text()
            if status != 0 or "scripts/helper.tcl" not in listed or "scripts/unused.py" in listed:
                print(f"FAIL {name}: the list was not written as expected\n{output}{listed}")
                failures += 1
                continue
            status, output = run(root, "--check", "releases/inputs.sha256")
            if status != 0:
                print(f"FAIL {name}: the unchanged tree did not pass\n{output}")
                failures += 1
                continue
            change(root)
            status, output = run(root, "--check", "releases/inputs.sha256")
            if status == 0 or expected not in output:
                print(f"FAIL {name}: the check did not refuse the tree\n{output}")
                failures += 1
                continue
            print(f"PASS {name}: {output.splitlines()[0]}")
    print(f"{len(cases) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
