#!/usr/bin/env python3
"""The hand-off manifest lists true sizes and digests, names uncommitted files, and refuses a missing view or a run without a name."""

import hashlib
import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/handoff_manifest.py"


def run(folder, run_name, files):
    out = folder / "manifest.rst"
    out.unlink(missing_ok=True)
    result = subprocess.run([sys.executable, str(SCRIPT), "--run", run_name, "--out", str(out),
                             "--root", str(folder / "views"), *map(str, files)],
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr, out


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as name:
        folder = pathlib.Path(name)
        views = folder / "views"
        views.mkdir()
        files = []
        for index, view in enumerate(["pamlico_tx.lef", "func.sdc", "pads.csv"]):
            path = views / view
            path.write_bytes(bytes(range(256)) * (index + 1))
            files.append(path)

        code, output, out = run(folder, "test-1", files)
        text = out.read_text() if out.exists() else ""
        listed = all(f"{path.name}" in text and hashlib.sha256(path.read_bytes()).hexdigest() in text
                     and str(path.stat().st_size) in text for path in files)
        commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, cwd=ROOT).stdout.strip()
        if code == 0 and listed and "run test-1" in text and commit and commit in text:
            print("ok   every view listed with its size, digest, run and commit")
        else:
            print(f"FAIL the manifest of three views: exit {code}\n{output}\n{text}")
            failures += 1

        cases = [
            ("view missing", "test-1", files + [views / "pamlico_tx_slow_1p08V_125C.lib"], "is missing"),
            ("run without a name", "", files, "has no name"),
        ]
        for label, run_name, listed_files, message in cases:
            code, output, out = run(folder, run_name, listed_files)
            if code == 1 and message in output and not out.exists():
                print(f"ok   {label}: refused")
            else:
                print(f"FAIL {label}: exit {code}, expected '{message}'\n{output}")
                failures += 1

        # a tree with an uncommitted change names the changed file
        tree = folder / "tree"
        (tree / "runs").mkdir(parents=True)
        (tree / "runs" / "signoff.csv").write_text("name,figure,value\n")
        for words in (["init", "-q"], ["add", "."],
                      ["-c", "user.name=ci", "-c", "user.email=ci@invalid", "commit", "-q", "-m", "tree"]):
            subprocess.run(["git", *words], cwd=tree, check=True, capture_output=True)
        (tree / "runs" / "signoff.csv").write_text("name,figure,value\nx,y,1\n")
        out = folder / "dirty.rst"
        result = subprocess.run([sys.executable, str(SCRIPT), "--run", "test-2", "--out", str(out),
                                 "--root", str(views), *map(str, files)], capture_output=True, text=True, cwd=tree)
        text = out.read_text() if out.exists() else ""
        if result.returncode == 0 and "uncommitted changes to 1 tracked files (runs/signoff.csv)" in text:
            print("ok   an uncommitted change names its file")
        else:
            print(f"FAIL an uncommitted change: exit {result.returncode}\n{result.stdout}{result.stderr}\n{text}")
            failures += 1

    print(f"{len(cases) + 2 - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
