#!/usr/bin/env python3
"""Renew the SHA-256 of named files in the list of released inputs, leaving every other line as it stands."""

import argparse
import pathlib
import sys

from release_inputs import digest, read

NOTE = "# Renewed by scripts/renew_release_inputs.py (make release-inputs-renew): "


def renew(root, list_path, names):
    listed = read(list_path)
    for name in names:
        path = root / name
        if name not in listed:
            raise SystemExit(f"release inputs FAIL: {name} is not listed in {list_path.name}, so it is no released input")
        if not path.is_file():
            raise SystemExit(f"release inputs FAIL: {name} is missing")
        if digest(path) == listed[name]:
            raise SystemExit(f"release inputs FAIL: {name} is unchanged, so there is nothing to renew")

    lines = list_path.read_text().splitlines()
    renewed = []
    for index, line in enumerate(lines):
        if line.startswith("#") or not line:
            continue
        name = line.split("  ", 1)[1]
        if name in names:
            lines[index] = f"{digest(root / name)}  {name}"
            renewed.append(name)

    notes = [line for line in lines if line.startswith(NOTE)]
    done = set(notes[0][len(NOTE):].split(", ")) if notes else set()
    note = NOTE + ", ".join(sorted(done | set(names)))
    if notes:
        lines[lines.index(notes[0])] = note
    else:
        lines.insert(1, note)
    list_path.write_text("\n".join(lines) + "\n")
    for name in renewed:
        print(f"release inputs: {name} renewed, SHA-256 {digest(root / name)} (was {listed[name]})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="listed files whose SHA-256 is written anew")
    parser.add_argument("--list", required=True, type=pathlib.Path)
    parser.add_argument("--root", type=pathlib.Path, default=pathlib.Path("."))
    args = parser.parse_args()
    root = args.root.resolve()
    list_path = root / args.list
    if not list_path.is_file():
        print(f"release inputs FAIL: no list {args.list}")
        return 1
    renew(root, list_path, [pathlib.PurePosixPath(name).as_posix() for name in args.files])
    return 0


if __name__ == "__main__":
    sys.exit(main())
