#!/usr/bin/env python3
"""Continuous-integration steps of Palomara-RPM."""

import subprocess
import sys
import time

# steps in order: name, command
STEPS = [
    ("lock", "signoff lock"),
    ("slice function", "signoff run signoff/rpm_slice.toml --only lock,design,bench,coverage,mutants -j 12 --out build/ci/signoff_slice"),
    ("top function", "signoff run signoff/rpm_top.toml --only lock,design,bench,coverage,mutants -j 12 --out build/ci/signoff_top"),
    ("reference model", "python3 -m pytest -q tests"),
    ("four-state reset", "make fourstate"),
    ("slice flow to placement", "make ci-flow-slice"),
    ("slice early sign-off", "make early-slice"),
    ("top early sign-off", "make early-top"),
    ("floorplan and scan targets", "make check-floorplan"),
]


def run(name, command):
    print(f"== {name}: {command}", flush=True)
    start = time.time()
    result = subprocess.run(command, shell=True)
    seconds = time.time() - start
    verdict = "passed" if result.returncode == 0 else f"FAILED (exit {result.returncode})"
    print(f"== {name}: {verdict} in {seconds:.0f} s", flush=True)
    return result.returncode == 0


def main():
    only = sys.argv[1:]
    steps = [step for step in STEPS if not only or step[0] in only]
    if only and len(steps) != len(only):
        print(f"unknown step in {only}")
        return 2
    passed = 0
    failed = 0
    for name, command in steps:
        if run(name, command):
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
