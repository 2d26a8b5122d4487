#!/usr/bin/env python3
"""Compares two GDS files by their shapes, for builds whose bytes differ.

A GDS holds the time it was written, so a rebuilt layout may differ in bytes
alone. This compares the two layouts cell by cell: database unit, cell
names, instances with their transformations, and on every layer the
shapes, texts and their properties. It prints the SHA-256 of each file,
whether the bytes are equal, and the verdict; it exits 1 if the shapes
differ or a file cannot be read.
"""

import argparse
import hashlib
import sys

import klayout.db as db


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    hashes = [sha256(path) for path in (args.first, args.second)]
    for path, digest in zip((args.first, args.second), hashes):
        print(f"{digest}  {path}")
    layouts = []
    for path in (args.first, args.second):
        layout = db.Layout()
        layout.read(path)
        if layout.cells() == 0:
            sys.exit(f"gds shapes FAIL: {path} holds no cell")
        layouts.append(layout)

    differences = []
    diff = db.LayoutDiff()
    diff.on_dbu_differs = lambda first, second: differences.append(f"database unit {first} / {second}")
    diff.on_cell_in_a_only = lambda cell: differences.append(f"cell {cell.name} in the first only")
    diff.on_cell_in_b_only = lambda cell: differences.append(f"cell {cell.name} in the second only")
    diff.on_layer_in_a_only = lambda info: differences.append(f"layer {info} in the first only")
    diff.on_layer_in_b_only = lambda info: differences.append(f"layer {info} in the second only")
    diff.on_instance_in_a_only = lambda inst, prop: differences.append(f"an instance in the first only: {inst}")
    diff.on_instance_in_b_only = lambda inst, prop: differences.append(f"an instance in the second only: {inst}")
    for kind in ("polygon", "path", "box", "edge", "text"):
        for side, name in (("a", "first"), ("b", "second")):
            setattr(diff, f"on_{kind}_in_{side}_only",
                    lambda shape, prop, kind=kind, name=name:
                    differences.append(f"a {kind} in the {name} only: {shape}"))
    equal = diff.compare(layouts[0], layouts[1], db.LayoutDiff.Verbose)
    for line in differences[:20]:
        print(f"gds shapes: {line}")
    if not equal or differences:
        sys.exit(f"gds shapes FAIL: the layouts differ ({len(differences)} differences reported)")
    same_bytes = "equal" if hashes[0] == hashes[1] else "different"
    print(f"gds shapes PASS: {layouts[0].cells()} cells with the same shapes on every layer; the bytes are "
          f"{same_bytes}")


if __name__ == "__main__":
    main()
