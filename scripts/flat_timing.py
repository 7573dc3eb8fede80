#!/usr/bin/env python3
"""Flat timing of rpm_top"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
INSTANCES = tuple(f"u_slice{index}" for index in range(4))
VIEWS = ("slice", "model", "flat")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slice-spef", required=True)
    parser.add_argument("--slice-model", required=True, help="Liberty model with CORNER in its name")
    parser.add_argument("--stage", default="routed, extracted parasitics")
    parser.add_argument("--out", default="build/timing_reports")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--views", nargs="+", default=list(VIEWS), choices=VIEWS)
    parser.add_argument("--sdc", default="flow/sdc/{level}.{mode}.sdc",
                        help="SDC of each level and mode, with {level} and {mode} in its path")
    parser.add_argument("--port-references",
                        help="record of the port reference pins, as the model view writes it, for every flat session")
    arguments = parser.parse_args()
    if "flat" in arguments.views and "model" not in arguments.views and not arguments.port_references:
        print("adding the model view, whose port reference pins the flat view takes", flush=True)
        arguments.views.append("model")
    return arguments


def sessions(arguments):
    """Yield (name, environment) for every session to run"""
    slice_spefs = " ".join(f"{instance}={arguments.slice_spef}" for instance in INSTANCES)
    top_sdc = lambda mode: arguments.sdc.format(level="rpm_top", mode=mode)
    for mode in arguments.modes:
        for corner in CORNERS:
            libs = os.environ[f"TIMING_LIBS_{corner}"]
            common = {"TIMING_MODE": mode, "TIMING_CORNER": corner, "TIMING_STAGE": arguments.stage}
            if "flat" in arguments.views:
                yield f"flat_{mode}_{corner}", dict(
                    common, TIMING_LEVEL="rpm_top", TIMING_BLOCK="rpm_slice", TIMING_VIEW="netlist",
                    TIMING_LIBS=libs, TIMING_NETLISTS=f"{arguments.top_netlist} {arguments.slice_netlist}",
                    TIMING_SPEF=arguments.top_spef, TIMING_BLOCK_SPEFS=slice_spefs, TIMING_SDC=top_sdc(mode))
            if "model" in arguments.views:
                yield f"model_{mode}_{corner}", dict(
                    common, TIMING_LEVEL="rpm_top", TIMING_BLOCK="rpm_slice", TIMING_VIEW="model",
                    TIMING_LIBS=f"{libs} {arguments.slice_model.replace('CORNER', corner)}",
                    TIMING_NETLISTS=arguments.top_netlist, TIMING_SPEF=arguments.top_spef,
                    TIMING_SDC=top_sdc(mode))
            if "slice" in arguments.views:
                yield f"slice_{mode}_{corner}", dict(
                    common, TIMING_LEVEL="rpm_slice", TIMING_VIEW="netlist", TIMING_LIBS=libs,
                    TIMING_NETLISTS=arguments.slice_netlist, TIMING_SPEF=arguments.slice_spef,
                    TIMING_SDC=arguments.sdc.format(level="rpm_slice", mode=mode),
                    TIMING_STAGE="routed, extracted parasitics")


def run(name, settings, out):
    """Run one sta session and return its figures, or an error text"""
    environment = dict(os.environ, **settings)
    environment["TIMING_FIGURES"] = os.path.join(out, f"{name}.figures")
    environment["TIMING_REPORT"] = os.path.join(out, f"{name}.rpt")
    if name.startswith("model"):
        environment["TIMING_REFERENCES"] = os.path.join(out, f"{name}.references")
    for key in ("TIMING_FIGURES", "TIMING_REFERENCES"):
        if key in environment and os.path.exists(environment[key]):
            os.remove(environment[key])
    log = os.path.join(out, f"{name}.log")
    started = time.time()
    with open(log, "w") as channel:
        result = subprocess.run(["sta", "-no_init", "-exit", "scripts/flat_timing.tcl"],
                                stdout=channel, stderr=subprocess.STDOUT, env=environment)
    minutes = (time.time() - started) / 60
    if result.returncode != 0:
        with open(log) as channel:
            failures = [line.strip() for line in channel if line.startswith(("FAIL", "Error"))]
        return name, None, f"exit {result.returncode} after {minutes:.1f} min: {'; '.join(failures) or 'see ' + log}"
    figures = {}
    with open(environment["TIMING_FIGURES"]) as channel:
        for line in channel:
            key, value = line.rstrip("\n").split(" ", 1)
            figures[key] = value.strip("{}")
    if "TIMING_REFERENCES" in environment:
        try:
            figures["references"] = read_references(environment["TIMING_REFERENCES"])
        except (OSError, ValueError) as error:
            return name, None, f"port references: {error}"
    print(f"{name}: done in {minutes:.1f} min", flush=True)
    return name, figures, None


def read_references(path):
    """Return {clock: [pins]} as a session recorded it, with no pin where it used none"""
    references = {}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) < 2 or words[0] in references:
                raise ValueError(f"{path} line {number} is not a clock and its pins: {line.strip()}")
            references[words[0]] = [] if words[1:] == ["none"] else words[1:]
    return references


REFERENCE_CALL = re.compile(r"\[at_mean_arrival\s+([^\s\[\]]+)\]")


def flat_sdc(source, references, path):
    """Write a copy of the top's SDC whose port delays count from the given pins, and return {clock: pin}"""
    table = {}
    for clock, pins in references.items():
        if len(pins) > 1:
            raise ValueError(f"{clock} has {len(pins)} reference pins recorded: {' '.join(pins)}")
        pin = pins[0] if pins else ""
        # Drop a reference on a slice's own clock pin, which the model view
        # counts as a register. Flat, it is a hierarchical pin with no arrival,
        # and sign-off gives such a clock no reference pin.
        if pin.split("/")[0] in INSTANCES:
            pin = ""
        if re.search(r"[\s{}\\]", pin):
            raise ValueError(f"reference pin {pin!r} of {clock} can't be written into the SDC")
        table[clock] = pin
    if not table:
        raise ValueError("no clock has a port reference recorded")

    # Replace each call of at_mean_arrival by the top's own reference, because
    # flat, its mean takes in the slices' registers and moves the top's port
    # budgets away from those of the top's own timing.
    lines = []
    calls = 0
    with open(source) as channel:
        for number, line in enumerate(channel, 1):
            line, count = REFERENCE_CALL.subn(r"[port_reference \1]", line)
            if "mean_arrival" in line or "clock_arrival" in line:
                raise ValueError(f"{source} line {number} is not understood: {line.strip()}")
            calls += count
            lines.append(line)
    if not calls:
        raise ValueError(f"{source} has no at_mean_arrival call to replace")

    entries = "\n".join(f"        {clock} {{{pin}}}" for clock, pin in table.items())
    preamble = f"""# Generated by scripts/flat_timing.py from {source}, do not edit
# Port delays count from the register clock pins that at_mean_arrival chose
# in the top's own timing with slice models, and not from the flat mean.

proc port_reference {{clock}} {{
    set pins {{
{entries}
    }}
    if {{![dict exists $pins $clock]}} {{
        error "no port reference is recorded for $clock"
    }}
    set name [dict get $pins $clock]
    if {{$name eq ""}} {{
        return [list -clock $clock]
    }}
    set pin [get_pins -quiet $name]
    if {{[llength $pin] != 1 || ![get_property $pin is_register_clock]}} {{
        error "reference pin $name of $clock is not a register clock pin in the flat netlist"
    }}
    return [list -clock $clock -reference_pin $pin]
}}

"""
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path + ".new", "w") as channel:
        channel.write(preamble + "".join(lines))
    os.replace(path + ".new", path)
    return table


def number(figures, key):
    value = figures.get(key)
    if value is None or not re.fullmatch(r"-?\d+(\.\d+)?", value):
        raise ValueError(f"figure {key} reads {value!r}")
    return float(value)


def summary(results, modes, views, port_references):
    """Return the summary lines and the failures that they show"""
    lines = []
    failures = []
    lines.append(f"{'mode':6} {'view':28} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>9} {'hold TNS':>10}")
    labels = {"slice": "rpm_slice alone", "model": "rpm_top, slice models", "flat": "rpm_top flat"}
    for mode in modes:
        for prefix in VIEWS:
            if prefix not in views:
                continue
            setup = results[f"{prefix}_{mode}_SS"]
            hold = results[f"{prefix}_{mode}_FF"]
            row = [number(setup, "setup_wns"), number(setup, "setup_tns"),
                   number(hold, "hold_wns"), number(hold, "hold_tns")]
            lines.append(f"{mode:6} {labels[prefix]:28} {row[0]:10.1f} {row[1]:10.1f} {row[2]:9.1f} {row[3]:10.1f}")
            if prefix != "model" and row[0] < 0:
                failures.append(f"{mode} {labels[prefix]} setup WNS {row[0]:.1f} ps at SS")
            if prefix != "model" and row[2] < 0:
                failures.append(f"{mode} {labels[prefix]} hold WNS {row[2]:.1f} ps at FF")
    port_views = [prefix for prefix in ("model", "flat") if prefix in views]
    if port_views:
        lines.append("")
        lines.append("Worst slack of the port paths (ps), setup at SS and hold at FF")
        lines.append(f"{'mode':6} {'view':28} {'clock':9} {'in setup':>9} {'out setup':>10} {'in hold':>8} "
                     f"{'out hold':>9}")
        for mode in modes:
            for prefix in port_views:
                setup = results[f"{prefix}_{mode}_SS"]
                hold = results[f"{prefix}_{mode}_FF"]
                for group in ("", "_core_clk", "_axil_clk", "_link_clk"):
                    cells = [setup.get(f"port_in_setup{group}", "none"), setup.get(f"port_out_setup{group}", "none"),
                             hold.get(f"port_in_hold{group}", "none"), hold.get(f"port_out_hold{group}", "none")]
                    clock = group.strip("_") or "all"
                    lines.append(f"{mode:6} {labels[prefix]:28} {clock:9} {cells[0]:>9} {cells[1]:>10} {cells[2]:>8} "
                                 f"{cells[3]:>9}")
        lines.append("")
        lines.append("Port reference of each clock, the register clock pin that the port delays count from")
        for mode in modes:
            for corner in CORNERS:
                if "model" in views:
                    for clock, pins in results[f"model_{mode}_{corner}"]["references"].items():
                        lines.append(f"{mode:6} {corner:3} model  {clock:10} {' '.join(pins) or 'none'}")
                if "flat" in views:
                    for clock, pin in port_references[(mode, corner)].items():
                        lines.append(f"{mode:6} {corner:3} flat   {clock:10} {pin or 'none'}")
    if not {"model", "flat", "slice"} <= set(views):
        return lines, failures
    lines.append("")
    lines.append("Worst slack across each slice boundary, model against flat (ps), and the slice's own paths")
    lines.append(f"{'mode':6} {'instance':9} {'into setup':>17} {'out setup':>17} {'into hold':>17} "
                 f"{'out hold':>17} {'internal hold':>17}")
    for mode in modes:
        for instance in INSTANCES:
            cells = []
            for check, corner in (("setup", "SS"), ("hold", "FF")):
                for direction in ("into", "out"):
                    model = results[f"model_{mode}_{corner}"].get(f"{instance}_{direction}_{check}", "none")
                    flat = results[f"flat_{mode}_{corner}"].get(f"{instance}_{direction}_{check}", "none")
                    cells.append(f"{model:>8} {flat:>8}")
            alone = results[f"slice_{mode}_FF"].get("hold_wns", "none")
            internal = results[f"flat_{mode}_FF"].get(f"{instance}_internal_hold", "none")
            cells.append(f"{alone:>8} {internal:>8}")
            lines.append(f"{mode:6} {instance:9} " + " ".join(cells))
    lines.append("")
    lines.append("Each pair is model then flat, and for internal hold the slice alone then flat.")
    return lines, failures


def main():
    arguments = parse_arguments()
    os.makedirs(arguments.out, exist_ok=True)
    paths = [arguments.slice_netlist, arguments.slice_spef]
    if {"model", "flat"} & set(arguments.views):
        paths += [arguments.top_netlist, arguments.top_spef]
    missing = [path for path in paths if not os.path.isfile(path)]
    for path in missing:
        print(f"FAIL: {path} is missing")
    if missing:
        return 1
    work = list(sessions(arguments))
    print(f"running {len(work)} sessions, {arguments.jobs} at a time, on {arguments.top_netlist} ({arguments.stage})",
          flush=True)
    flat_work = {name: settings for name, settings in work if name.startswith("flat")}
    results = {}
    errors = []
    port_references = {}

    # Start each flat session once its port references are known
    def start_flat(pool, name, references):
        mode, corner = name.split("_")[1:]
        settings = flat_work[name]
        path = os.path.join(arguments.out, "sdc", f"rpm_top.{mode}.{corner}.sdc")
        try:
            table = flat_sdc(settings["TIMING_SDC"], references, path)
        except (OSError, ValueError) as error:
            print(f"{name}: FAIL {error}", flush=True)
            errors.append(f"{name} {error}")
            return None
        port_references[(mode, corner)] = table
        print(f"{name}: port references " + ", ".join(f"{clock} {pin or 'none'}" for clock, pin in table.items()),
              flush=True)
        return pool.submit(run, name, dict(settings, TIMING_SDC=path), arguments.out)

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        pending = set()
        if arguments.port_references:
            try:
                references = read_references(arguments.port_references)
            except (OSError, ValueError) as error:
                references = {}
                print(f"FAIL: port references {arguments.port_references}: {error}", flush=True)
                errors.append(f"port references {error}")
            if references:
                pending |= {start_flat(pool, name, references) for name in flat_work}
        for name, settings in sorted(work, key=lambda item: not item[0].startswith("model")):
            if not name.startswith("flat"):
                pending.add(pool.submit(run, name, settings, arguments.out))
        pending.discard(None)
        while pending:
            done, pending = concurrent.futures.wait(pending, return_when=concurrent.futures.FIRST_COMPLETED)
            for future in done:
                name, figures, error = future.result()
                if error:
                    print(f"{name}: FAIL {error}", flush=True)
                    errors.append(f"{name} {error}")
                    continue
                results[name] = figures
                flat_name = name.replace("model", "flat", 1)
                if name.startswith("model") and flat_name in flat_work and not arguments.port_references:
                    pending.add(start_flat(pool, flat_name, figures["references"]))
                    pending.discard(None)
    if errors:
        for error in errors:
            print(f"FAIL: {error}")
        return 1
    try:
        lines, failures = summary(results, arguments.modes, arguments.views, port_references)
    except ValueError as error:
        print(f"FAIL: {error}")
        return 1
    lines.insert(0, f"rpm_top flat timing, {arguments.stage}, setup at SS and hold at FF")
    lines.insert(1, "")
    text = "\n".join(lines)
    with open(os.path.join(arguments.out, "flat_timing_summary.rpt"), "w") as channel:
        channel.write(text + "\n")
    print(text)
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"PASS: {', '.join(arguments.views)} timing meets setup at SS and hold at FF in {', '.join(arguments.modes)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
