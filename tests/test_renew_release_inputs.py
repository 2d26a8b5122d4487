#!/usr/bin/env python3
"""Renewing one released input rewrites its line alone, and is refused for an unlisted, missing or unchanged file."""

import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
LIST_SCRIPT = ROOT / "scripts/release_inputs.py"
RENEW_SCRIPT = ROOT / "scripts/renew_release_inputs.py"
LIST = "releases/inputs.sha256"

FILES = {
    "releases/1.0/rtl/core.sv": "module core; endmodule\n",
    "flow/releases.mk": "signoff: eco-2\n",
    "flow/handoff.mk": "handoff: final\n",
    "constraints/func.sdc": "create_clock -period 8.695 [get_ports clk_core]\n",
    "notes.txt": "not an input\n",
}


def run(script, root, *args):
    result = subprocess.run([sys.executable, str(script), "--root", str(root), *args],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def tree(root):
    for name, text in FILES.items():
        path = root / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
    status, output = run(LIST_SCRIPT, root, "--write", LIST)
    if status != 0:
        raise SystemExit(f"the list was not written\n{output}")


def renamed(root):
    (root / "flow/releases.mk").write_text("signoff-1.2: eco-2\n")


def check_renewed(root, before, output):
    after = (root / LIST).read_text().splitlines()
    changed = [line for line in after if line not in before]
    if len(changed) != 2 or not changed[0].startswith("# Renewed") or not changed[1].endswith("  flow/releases.mk"):
        return f"lines other than the renewed one changed: {changed}"
    status, check = run(LIST_SCRIPT, root, "--check", LIST)
    if status != 0:
        return f"the renewed list did not pass\n{check}"
    (root / "flow/handoff.mk").write_text("handoff: b-final\n")
    status, check = run(LIST_SCRIPT, root, "--check", LIST)
    if status == 0 or "flow/handoff.mk: changed" not in check:
        return f"another changed input passed after the renewal\n{check}"
    return None


def main():
    failures = 0
    refusals = [
        ("unlisted", renamed, ["notes.txt"], "is not listed"),
        ("missing", lambda root: (root / "flow/releases.mk").unlink(), ["flow/releases.mk"], "is missing"),
        ("unchanged", lambda root: None, ["flow/releases.mk"], "is unchanged"),
        ("one of two unchanged", renamed, ["flow/releases.mk", "flow/handoff.mk"], "flow/handoff.mk is unchanged"),
    ]
    for name, change, files, expected in refusals:
        with tempfile.TemporaryDirectory() as folder:
            root = pathlib.Path(folder)
            tree(root)
            before = (root / LIST).read_text()
            change(root)
            status, output = run(RENEW_SCRIPT, root, "--list", LIST, *files)
            if status == 0 or expected not in output or (root / LIST).read_text() != before:
                print(f"FAIL {name}: the renewal was not refused, or the list changed\n{output}")
                failures += 1
            else:
                print(f"PASS {name}: {output.strip().splitlines()[-1]}")

    with tempfile.TemporaryDirectory() as folder:
        root = pathlib.Path(folder)
        tree(root)
        before = (root / LIST).read_text().splitlines()
        renamed(root)
        status, output = run(LIST_SCRIPT, root, "--check", LIST)
        fault = None if status != 0 else "the renamed rule passed the check before the renewal"
        if fault is None:
            status, output = run(RENEW_SCRIPT, root, "--list", LIST, "flow/releases.mk")
            fault = f"the renewal failed\n{output}" if status != 0 else check_renewed(root, before, output)
        if fault:
            print(f"FAIL renewed: {fault}")
            failures += 1
        else:
            print(f"PASS renewed: {output.strip()}")

    print(f"{len(refusals) + 1 - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
