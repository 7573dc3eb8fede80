#!/usr/bin/env python3
"""Continuous-integration steps of Palomara-RPM."""

import argparse
import os
import re
import signal
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

CORES = 15
LOG_DIR = Path("build/ci/logs")
TAIL_LINES = 80
STEP_SECONDS = 2400
SLICE_PLACED = "build/rpm_slice/3_4_stitch.odb"
TOP_NETLIST = "build/flow_top/1_synth.v"


@dataclass
class Step:
    name: str
    command: str
    cores: int
    needs: list = field(default_factory=list)


# Steps start in this order, each once its needs have passed and its cores
# are free. A step's cores are the most threads that it runs at once.
# The steps after the slice's placement name that database with make -o, so
# that they run side by side without each checking the placement's input
# hashes, which make rewrites on every call. The slice's synthesis runs ORFS
# with NUM_CORES=1, whose OpenROAD call there only links and writes the
# netlist, so that its database stays the same.
STEPS = [
    Step("top function",
         "signoff run signoff/rpm_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff_top", 8),
    Step("slice function",
         "signoff run signoff/rpm_slice.toml --only lock,design,bench,coverage,mutants -j 3 --out build/ci/signoff_slice", 3),
    Step("slice synthesis", "make synth-slice NUM_CORES=1 SLICE_THREADS=1", 1),
    Step("top synthesis", f"make {TOP_NETLIST}", 1),
    Step("lock", "signoff lock", 1),
    Step("reference model", "python3 -m pytest -q tests", 1),
    Step("four-state reset", "make fourstate", 1),
    Step("slice placement", "make place-slice", 4, ["slice synthesis"]),
    Step("slice placed timing", f"make -o {SLICE_PLACED} report-slice", 4, ["slice placement"]),
    Step("slice early sign-off", f"make -o {SLICE_PLACED} early-slice EARLY_JOBS=4", 4, ["slice placement"]),
    Step("floorplan and scan targets", f"make -o {SLICE_PLACED} check-floorplan", 4, ["slice placement"]),
    Step("top early sign-off", f"make -o {TOP_NETLIST} early-top EARLY_JOBS=4", 4, ["top synthesis"]),
]


@dataclass
class Result:
    passed: bool
    verdict: str
    start: float
    seconds: float
    log: Path = None


class Running:
    def __init__(self, step, start, environment):
        self.step = step
        self.start = start
        self.log = LOG_DIR / (re.sub(r"\W+", "_", step.name).strip("_") + ".log")
        self.handle = self.log.open("w")
        self.process = subprocess.Popen(step.command, shell=True, executable="/bin/bash", stdin=subprocess.DEVNULL,
                                        stdout=self.handle, stderr=subprocess.STDOUT, env=environment,
                                        start_new_session=True)

    def stop(self):
        for sent in (signal.SIGTERM, signal.SIGKILL):
            try:
                os.killpg(self.process.pid, sent)
            except ProcessLookupError:
                return
            try:
                self.process.wait(timeout=10)
                return
            except subprocess.TimeoutExpired:
                pass


def clock(origin):
    seconds = int(time.monotonic() - origin)
    return f"[{seconds // 60:3d}:{seconds % 60:02d}]"


def print_tail(log):
    lines = log.read_text(errors="replace").splitlines()
    shown = lines[-TAIL_LINES:]
    print(f"---- {log}, last {len(shown)} of {len(lines)} lines", flush=True)
    for line in shown:
        print(line)
    print(f"---- end of {log}", flush=True)


def select(names):
    """The named steps and every step that they need, in start order."""
    known = {step.name: step for step in STEPS}
    unknown = [name for name in names if name not in known]
    if unknown:
        raise SystemExit(f"unknown step: {', '.join(unknown)} (steps: {', '.join(known)})")
    wanted = set()
    pending = list(names)
    while pending:
        name = pending.pop()
        if name not in wanted:
            wanted.add(name)
            pending.extend(known[name].needs)
    return [step for step in STEPS if step.name in wanted]


def run(steps, cores):
    """Run the steps side by side within the cores, and return each one's result."""
    environment = dict(os.environ)
    for name in ("MAKEFLAGS", "MFLAGS"):
        environment.pop(name, None)
    LOG_DIR.mkdir(parents=True, exist_ok=True)
    for old in LOG_DIR.glob("*.log"):
        old.unlink()

    origin = time.monotonic()
    pending = list(steps)
    running = []
    results = {}
    try:
        while pending or running:

            # start steps in order while their needs have passed and cores are free
            while pending:
                step = pending[0]
                lost = [need for need in step.needs if need in results and not results[need].passed]
                if lost:
                    pending.pop(0)
                    verdict = f"FAILED (not run: {', '.join(lost)} failed)"
                    results[step.name] = Result(False, verdict, time.monotonic() - origin, 0)
                    print(f"{clock(origin)} {step.name} {verdict}", flush=True)
                    continue
                if any(need not in results for need in step.needs):
                    break
                if sum(job.step.cores for job in running) + step.cores > cores:
                    break
                pending.pop(0)
                running.append(Running(step, time.monotonic(), environment))
                print(f"{clock(origin)} start {step.name} ({step.cores} cores): {step.command}", flush=True)

            # collect finished steps, and stop any past its time limit
            time.sleep(0.5)
            for job in list(running):
                seconds = time.monotonic() - job.start
                code = job.process.poll()
                if code is None and seconds > STEP_SECONDS:
                    job.stop()
                    code = job.process.poll()
                    verdict = f"FAILED (stopped after {STEP_SECONDS} s)"
                elif code is None:
                    continue
                else:
                    verdict = "passed" if code == 0 else f"FAILED (exit {code})"
                running.remove(job)
                job.handle.close()
                results[job.step.name] = Result(code == 0 and verdict == "passed", verdict, job.start - origin,
                                                seconds, job.log)
                print(f"{clock(origin)} {job.step.name} {verdict} in {seconds:.0f} s, log {job.log}", flush=True)
                if verdict != "passed":
                    print_tail(job.log)
    finally:
        for job in running:
            job.stop()
            job.handle.close()
    return results, time.monotonic() - origin


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("steps", nargs="*", help="run only these steps and the steps that they need")
    parser.add_argument("--cores", type=int, default=CORES, help=f"cores for all steps together (default {CORES})")
    arguments = parser.parse_args()
    steps = select(arguments.steps) if arguments.steps else STEPS
    too_large = [step.name for step in steps if step.cores > arguments.cores]
    if too_large:
        raise SystemExit(f"more cores than --cores {arguments.cores}: {', '.join(too_large)}")

    # turn a stop from outside into an exception, so that running steps are ended
    signal.signal(signal.SIGTERM, lambda number, frame: sys.exit(143))
    results, wall = run(steps, arguments.cores)

    # print the summary
    width = max(len(step.name) for step in steps)
    print(f"\n{'step':<{width}}  cores  start  seconds  result")
    for step in steps:
        result = results[step.name]
        print(f"{step.name:<{width}}  {step.cores:5d}  {result.start:5.0f}  {result.seconds:7.0f}  {result.verdict}")
    print(f"wall time {wall:.0f} s on at most {arguments.cores} cores")
    passed = sum(result.passed for result in results.values())
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
