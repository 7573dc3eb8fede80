#!/usr/bin/env python3
"""B0 directed runs on A0 and B0 RTL"""

import argparse
import importlib.util
import json
import os
import subprocess
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

RUN_LIMIT_S = 300


def load_bench(root):
    """The bench script of one tree, for its build and its verdict"""
    spec = importlib.util.spec_from_file_location("run_bench", root / "tb" / "run_bench.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def build(root, out, jobs):
    """Build one tree's bench from its own folder, since the bench's file names are relative"""
    os.chdir(root)
    out.mkdir(parents=True, exist_ok=True)
    print(f"directed: building the bench of {root}", flush=True)
    design = json.loads(Path("design.json").read_text())
    return load_bench(root).build(design, out, jobs) and (out / "obj" / "rpm_bench").is_file()


def run_case(root, out, case):
    bench = load_bench(root)
    design = json.loads((root / "design.json").read_text())
    period = design["clocks"][0]["period_ns"]
    command = [str((out / "obj" / "rpm_bench").resolve()), f"+test={case}", f"+period_ns={period}"]
    start = time.time()
    try:
        result = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=RUN_LIMIT_S)
        output = result.stdout + result.stderr
        crashed = result.returncode != 0
    except subprocess.TimeoutExpired:
        output = f"run timed out after {RUN_LIMIT_S} s\n"
        crashed = True
    (out / f"{case}.log").write_text(output)
    passed, reason = bench.verdict(output.splitlines())
    if crashed and passed:
        passed, reason = False, "crashed after BENCH PASS"
    judged = passed or reason.startswith("BENCH FAIL")
    return passed, judged, reason, time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--a0", type=Path, required=True, help="tree with A0's RTL and B0's bench")
    parser.add_argument("--b0", type=Path, required=True, help="tree with B0's RTL and bench")
    parser.add_argument("--out", type=Path, default=Path("build/b0/directed"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("cases", nargs="+")
    arguments = parser.parse_args()

    # Build both benches at once
    trees = {"A0": arguments.a0.resolve(), "B0": arguments.b0.resolve()}
    outs = {name: (arguments.out / name.lower()).resolve() for name in trees}
    with ProcessPoolExecutor(max_workers=2) as pool:
        builds = {name: pool.submit(build, root, outs[name], arguments.jobs) for name, root in trees.items()}
        broken = [name for name, future in builds.items() if not future.result()]
    if broken:
        print(f"directed: FAIL, the bench of {' and '.join(broken)} did not build", flush=True)
        return 2

    # Each case must fail by a check of its own on A0 and pass on B0
    missed = 0
    unjudged = 0
    for case in arguments.cases:
        results = {}
        for name, root in trees.items():
            results[name] = run_case(root, outs[name], case)
        a0_passed, a0_judged, a0_reason, a0_seconds = results["A0"]
        b0_passed, _, b0_reason, b0_seconds = results["B0"]
        expected = not a0_passed and a0_judged and b0_passed
        if not expected:
            missed += 1
        if not a0_passed and not a0_judged:
            unjudged += 1
        print(f"directed: {case:24s} A0 {'pass' if a0_passed else 'fail'} ({a0_seconds:.1f} s), "
              f"B0 {'pass' if b0_passed else 'fail'} ({b0_seconds:.1f} s)  {'as expected' if expected else 'NOT AS EXPECTED'}",
              flush=True)
        print(f"          A0: {a0_reason}", flush=True)
        if not b0_passed:
            print(f"          B0: {b0_reason}", flush=True)
    if unjudged:
        print(f"directed: {unjudged} cases failed on A0 without a bench check of their own (crash or time-out)")
    print(f"directed: {len(arguments.cases) - missed} of {len(arguments.cases)} cases fail on A0 and pass on B0",
          flush=True)
    return 0 if missed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
