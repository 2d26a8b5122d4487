#!/usr/bin/env python3
"""make signoff runs the own checks after a failed sign-off and ends with an error when either failed.

The builds before the sign-off are left out (make -o), and stand-ins take the
places of the sign-off command and the own checks."""

import os
import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
STUB = "#!/bin/sh\necho \"{name} $*\" >> {log}\nexit {status}\n"


def stub(folder, name, status, log):
    path = folder / f"{name}_{status}"
    path.write_text(STUB.format(name=name, log=log, status=status))
    path.chmod(0o755)
    return str(path)


def run(folder, signoff_status, own_status, flags):
    log = folder / f"calls_{signoff_status}_{own_status}.log"
    command = ["make", "-C", str(ROOT), "--no-print-directory", "signoff", "-o", "release-rebuild", "-o", "b-final",
               f"SIGNOFF={stub(folder, 'signoff', signoff_status, log)}",
               f"B_OWN_CHECKS={stub(folder, 'own-checks', own_status, log)}",
               f"B_SIGNOFF_FAILED={folder}/signoff.failed", f"SIGNOFF_FLAGS={flags}"]
    result = subprocess.run(command, capture_output=True, text=True, env={**os.environ, "MAKEFLAGS": ""})
    calls = log.read_text().splitlines() if log.exists() else []
    return result.returncode, result.stdout + result.stderr, calls


def main():
    cases = [
        ("both pass", 0, 0, True),
        ("sign-off fails", 1, 0, False),
        ("own checks fail", 0, 1, False),
        ("both fail", 1, 1, False),
    ]
    failures = 0
    with tempfile.TemporaryDirectory() as name:
        folder = pathlib.Path(name)
        for label, signoff_status, own_status, passes in cases:
            status, output, calls = run(folder, signoff_status, own_status, "--release")
            faults = []
            if (status == 0) != passes:
                faults.append(f"make exited {status}")
            if len(calls) != 2 or not calls[0].startswith("signoff ") or not calls[1].startswith("own-checks"):
                faults.append(f"the sign-off and then the own checks were not both run: {calls}")
            elif calls[0].split()[1:] != ["run", "signoff/pamlico_tx_b.toml", "-j", calls[0].split()[4], "--release",
                                          "--out", "build/signoff/pamlico_tx_b"]:
                faults.append(f"the sign-off was run as '{calls[0]}'")
            if faults:
                print(f"FAIL {label}: {'; '.join(faults)}\n{output}")
                failures += 1
            else:
                print(f"PASS {label}: make exited {status}, calls: {' | '.join(calls)}")
    print(f"{len(cases) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
