#!/usr/bin/env python3
"""The test description's release table takes a new release's values and refuses one that repeats an earlier release's."""

import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import test_doc  # noqa: E402


def refused(release, idcode, version):
    try:
        test_doc.release_rows(release, idcode, version)
    except test_doc.DocError as error:
        print(f"refused as expected: {error}")
        return True
    return False


rows = test_doc.release_rows("1.2", 0x35054001, 0x0005)
assert [row[0] for row in rows] == ["1.0", "1.1", "1.2"], rows
assert rows[-1] == ["1.2", "0x35054001", "0x3", "0x0005"], rows
assert [row[0] for row in test_doc.release_rows("1.1", 0x15054001, 0x0001)] == ["1.0", "1.1"]

failures = []
if not refused("1.2", 0x15054001, 0x0005):
    failures.append("a new release with the IDCODE of release 1.0 passed")
if not refused("1.2", 0x35054001, 0x0001):
    failures.append("a new release with the VERSION of release 1.0 passed")
if not refused("1.1", 0x35054001, 0x0005):
    failures.append("release 1.1 with other values than its own passed")
if failures:
    sys.exit("FAIL: " + "; ".join(failures))
print("PASS: the release table lists every release and refuses repeated or wrong values")
