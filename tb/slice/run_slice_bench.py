#!/usr/bin/env python3
"""Build the slice testbench with Verilator and run each of its runs."""

import argparse
import json
import shlex
import subprocess
import sys
import time
import tomllib
from pathlib import Path

# Kit cells that the RTL instantiates directly, for bench builds outside sign-off
CELL_MODELS = ["tb/asap7_cells.sv"]

BENCH_TOP = "rpm_slice_tb"
RUN_TIMEOUT_S = 120


def slice_bench(config_path):
    config = tomllib.loads(Path(config_path).read_text())
    for bench in config.get("extra_bench", []):
        if bench["top"] == BENCH_TOP:
            return bench
    raise SystemExit(f"slice bench: no [[extra_bench]] with top {BENCH_TOP} in {config_path}")


def build(design, bench, out, jobs):
    models = sorted(str(path) for path in Path("rtl/models").glob("*.sv"))
    files = design["files"] + models + CELL_MODELS + bench["files"]
    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        raise SystemExit(f"slice bench: missing files {missing}")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", str(jobs),
               "--timescale", bench.get("timescale", "1ns/1ps"),
               "--top-module", BENCH_TOP, "-Mdir", str(out / "obj"), "-o", "slice_bench"]
    lint = Path("rtl/common/rpm_lint.vlt")
    if lint.is_file():
        command.append(str(lint))
    command += files
    print("slice bench: building", flush=True)
    start = time.time()
    with open(out / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    print(f"slice bench: build {'done' if result.returncode == 0 else 'FAILED'} in {time.time() - start:.0f} s "
          f"(log {out / 'build.log'})", flush=True)
    return result.returncode == 0


def verdict(output, code):
    """The last line must be BENCH PASS, with no failure before it and a clean exit."""
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    for line in lines:
        if "BENCH FAIL" in line or line.startswith("%Error") or "Assertion failed" in line:
            return False, line.strip()
    if not lines or lines[-1].strip() != "BENCH PASS":
        return False, "last line is not BENCH PASS"
    if code != 0:
        return False, f"exit code {code}"
    return True, "BENCH PASS"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="designs/rpm_slice.json")
    parser.add_argument("--config", default="signoff/rpm_slice.toml")
    parser.add_argument("--out", default="build/slice_bench")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("only", nargs="*", help="run only the plusargs entries that contain one of these words")
    arguments = parser.parse_args()
    design = json.loads(Path(arguments.design).read_text())
    bench = slice_bench(arguments.config)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    if not build(design, bench, out, arguments.jobs):
        return 1

    # Run each entry as sign-off does, with the core period added last
    period = design["clocks"][0]["period_ns"]
    runs = [entry for entry in bench["plusargs"] if not arguments.only or any(word in entry for word in arguments.only)]
    failed = 0
    total = 0.0
    for entry in runs:
        name = ",".join(arg.lstrip("+") for arg in shlex.split(entry))
        command = [str(out / "obj" / "slice_bench")] + shlex.split(entry) + [f"+period_ns={period}"]
        start = time.time()
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_TIMEOUT_S)
            output, code = result.stdout + result.stderr, result.returncode
        except subprocess.TimeoutExpired:
            output, code = f"run timed out after {RUN_TIMEOUT_S} s\n", 1
        seconds = time.time() - start
        total += seconds
        (out / f"{name.replace('=', '_').replace(',', '_')}.log").write_text(output)
        passed, reason = verdict(output, code)
        failed += not passed
        print(f"slice bench: {name:16s} {'pass' if passed else 'FAIL'} {seconds:6.1f} s  {reason}", flush=True)
    print(f"slice bench: {len(runs) - failed} of {len(runs)} runs passed, {total:.1f} s of runs", flush=True)
    return 0 if failed == 0 and runs else 1


if __name__ == "__main__":
    sys.exit(main())
