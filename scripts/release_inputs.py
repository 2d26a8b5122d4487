#!/usr/bin/env python3
"""List the inputs of the released rules with their SHA-256, or check them against the list."""

import argparse
import hashlib
import pathlib
import re
import sys

# Folders that only the releases use: no file may appear in them unlisted.
CLOSED = ["releases/1.0", "eco"]

# Shared inputs, listed as they stand when the list is written.
PATTERNS = [
    "releases/1.0/**/*",
    "eco/**/*",
    "constraints/*",
    "flow/*",
    "tools/*.tcl",
    "tools/*.mk",
    "tools/*.py",
    "tools/*.in",
    "tools/*.v",
    "tools/hooks/*",
    "signoff/pamlico_tx.toml",
    "signoff/pamlico_tx_eco1.toml",
    "signoff/pamlico_tx_eco2.toml",
    "signoff/pamlico_tx.common.toml",
    "signoff/pamlico_tx.limits.toml",
    "signoff/crossings.toml",
    "signoff/crossings_eco1.toml",
    "signoff/frozen_eco1.toml",
    "runs/handoff.rst",
    "runs/handoff-1.1.rst",
    "runs/handoff-1.2.rst",
    "tests/cases/**/*",
    "tests/eco/*",
    "tests/formal/*",
    "tests/fourstate/*",
    "tests/gatesim/*",
    "tests/power/*",
    "tests/scan/*",
    "tests/*.py",
    "tests/*.sh",
]

# The list itself and its own test are not inputs of a release.
EXCLUDED = {"tests/test_release_inputs.py"}

SCRIPT_REFERENCE = re.compile(r"\bscripts/[\w.-]+\.(?:py|sh|tcl)\b")


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def matched(root):
    files = set()
    for pattern in PATTERNS:
        files.update(path for path in root.glob(pattern) if path.is_file())
    names = {path.relative_to(root).as_posix() for path in files}
    return names - EXCLUDED


def referenced_scripts(root, names):
    """Scripts named by the listed files, followed until no new one appears."""
    found = set()
    pending = sorted(names)
    while pending:
        name = pending.pop()
        path = root / name
        if path.suffix not in {".mk", ".tcl", ".sh", ".py", ".toml"} and path.name != "Makefile":
            continue
        for script in SCRIPT_REFERENCE.findall(path.read_text(errors="replace")):
            if script not in found and (root / script).is_file():
                found.add(script)
                pending.append(script)
    return found


def write(root, list_path):
    names = matched(root)
    names |= referenced_scripts(root, names)
    names.discard(list_path.relative_to(root).as_posix())
    lines = [f"{digest(root / name)}  {name}" for name in sorted(names)]
    header = "# Written by scripts/release_inputs.py --write (make release-inputs-list); do not edit."
    list_path.write_text(header + "\n" + "\n".join(lines) + "\n")
    print(f"release inputs: {len(lines)} files written to {list_path.relative_to(root)}")


def read(list_path):
    listed = {}
    for number, line in enumerate(list_path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("  ", 1)
        if len(fields) != 2 or not re.fullmatch(r"[0-9a-f]{64}", fields[0]):
            raise SystemExit(f"release inputs FAIL: line {number} of {list_path} is not 'SHA-256  path'")
        listed[fields[1]] = fields[0]
    if not listed:
        raise SystemExit(f"release inputs FAIL: {list_path} lists no file")
    return listed


def check(root, list_path):
    listed = read(list_path)
    faults = []
    for name, expected in sorted(listed.items()):
        path = root / name
        if not path.is_file():
            faults.append(f"{name}: missing")
        elif digest(path) != expected:
            faults.append(f"{name}: changed (SHA-256 {digest(path)}, listed {expected})")
    for folder in CLOSED:
        for path in sorted((root / folder).rglob("*")):
            name = path.relative_to(root).as_posix()
            if path.is_file() and name not in listed and name != list_path.relative_to(root).as_posix():
                faults.append(f"{name}: not listed, in a folder of the releases")
    for fault in faults:
        print(f"release inputs: {fault}")
    if faults:
        print(f"release inputs FAIL: {len(faults)} of {len(listed)} listed inputs differ or are unlisted")
        return 1
    print(f"release inputs PASS: {len(listed)} files equal to {list_path.relative_to(root)}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--write", metavar="LIST", type=pathlib.Path)
    mode.add_argument("--check", metavar="LIST", type=pathlib.Path)
    parser.add_argument("--root", type=pathlib.Path, default=pathlib.Path("."))
    args = parser.parse_args()
    root = args.root.resolve()
    if args.write:
        write(root, (root / args.write).resolve())
        return 0
    list_path = (root / args.check).resolve()
    if not list_path.is_file():
        print(f"release inputs FAIL: no list {args.check}")
        return 1
    return check(root, list_path)


if __name__ == "__main__":
    sys.exit(main())
