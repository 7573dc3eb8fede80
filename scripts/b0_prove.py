#!/usr/bin/env python3
"""Equivalence of a patched A0 netlist with B0's synthesized netlist on the changed cones"""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from b0_compare import CONSTANTS, FAMILIES, SUFFIX, library_files, pair_registers  # noqa: E402
from b0_netlist import Design, Library, Netlist  # noqa: E402

TOOL_SECONDS = 1800


def identifier(text):
    return re.sub(r"[^A-Za-z0-9_]", "_", text)


def leaf_name(design, net):
    """A cone input by the register, macro pin or port that drives it"""
    net = design.resolve(net)
    if net in ("1'b0", "1'b1"):
        return None
    driver = design.driver.get(net)
    if driver is None:
        return "p_" + identifier(net)
    instance, pin, kind = driver
    if kind == "register":
        instance = design.renamed.get(instance, instance)
        return "r_" + identifier(SUFFIX.sub("", instance) + "/" + pin)
    return "m_" + identifier(instance + "/" + pin)


def cone_module(design, name, points, path, inputs=()):
    """The points' cones as one module: leaves in, points out, scan and test inputs low"""
    cells = design.cone([net for _, net in points])
    nets = {}
    leaves = {}
    body = []

    def wire(net):
        net = design.resolve(net)
        if net in ("1'b0", "1'b1"):
            return net
        if net in CONSTANTS:
            return f"1'b{CONSTANTS[net]}"
        driver = design.driver.get(net)
        if driver is not None and driver[0] in cells:
            return nets.setdefault(net, f"{name}_n{len(nets)}")
        leaf = leaf_name(design, net)
        leaves[leaf] = True
        return leaf

    for instance in sorted(cells):
        master, pins = design.netlist.cells[instance]
        cell = design.library.cells[master]
        connections = []
        for pin, net in sorted(pins.items()):
            if pin in cell["inputs"] or pin in cell["outputs"]:
                connections.append(f".{pin}({wire(net)})")
        body.append(f"  {master} {name}_c{len(body)} ({', '.join(connections)});")
    outputs = []
    for key, net in points:
        port = "o_" + identifier(key)
        outputs.append(port)
        body.append(f"  assign {port} = {wire(net)};")
    every = sorted(set(leaves) | set(inputs))
    ports = every + outputs
    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"  input {leaf};" for leaf in every]
    lines += [f"  output {port};" for port in outputs]
    lines += [f"  wire {net};" for net in nets.values()]
    lines += body + ["endmodule", ""]
    path.write_text("\n".join(lines))
    return len(cells), set(leaves)


def point_net(design, key):
    """The net a point takes: D of a register or enable of a clock gate, with scan off"""
    instance, pin = design.points[key]
    if instance is None:
        return pin
    master, pins = design.netlist.cells[instance]
    if pin == "next":
        return pins["D"]
    if pin == "enable":
        return pins["ENA"]
    return pins[pin]


def behind(design, cells, keys, common):
    """Points that the given cells reach through logic"""
    reached = set()
    stack = []
    for instance in cells:
        master, pins = design.netlist.cells[instance]
        cell = design.library.cells.get(master)
        if cell is not None and cell["kind"] == "logic":
            stack += [design.resolve(net) for pin, net in pins.items() if pin in cell["outputs"]]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design.loads.get(net, []):
            reached.add((instance, pin))
            master, pins = design.netlist.cells[instance]
            cell = design.library.cells.get(master)
            if cell is not None and cell["kind"] == "logic" and all(v is not None for v in cell["outputs"].values()):
                stack += [design.resolve(out) for name, out in pins.items() if name in cell["outputs"]]
    touched = set()
    for key in common:
        instance, pin = design.points[keys[key]]
        if instance is None:
            if design.resolve(pin) in seen:
                touched.add(key)
        elif any(hit[0] == instance for hit in reached) or instance in cells:
            touched.add(key)
    return touched


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="the patched A0 netlist")
    parser.add_argument("--b0", required=True, help="B0's synthesized netlist")
    parser.add_argument("--compare", required=True, help="compare.json of A0 against B0")
    parser.add_argument("--rewired", required=True, help="the patch's list of moved pins, beside its .spares")
    parser.add_argument("--top", required=True)
    parser.add_argument("--libraries", required=True)
    parser.add_argument("--extra-lib", action="append", default=[])
    parser.add_argument("--width", type=int, default=4096)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    library = Library(library_files(arguments.libraries, "SS", FAMILIES, arguments.extra_lib),
                      cache=out / "library.json")
    print(f"prove: reading {arguments.patched}", flush=True)
    patched = Design(Netlist(arguments.patched, arguments.top), library, CONSTANTS, skip=("spare_",))
    print(f"prove: reading {arguments.b0}", flush=True)
    b0 = Design(Netlist(arguments.b0, arguments.top), library, CONSTANTS)
    patched.simulate(arguments.width)
    b0.simulate(arguments.width)
    common, only_patched, only_b0, patched_keys, b0_keys = pair_registers(patched, b0, arguments.width)

    # Simulate every point of the level from random states
    differ = [key for key in common if patched.point_value(patched_keys[key]) != b0.point_value(b0_keys[key])]
    print(f"prove: {len(common)} points simulated with {arguments.width} random patterns, {len(differ)} differ")
    for key in differ[:20]:
        print(f"  differs: {key}")

    # Prove the points that B0 changed and every point whose cone the patch touched
    changed = set(json.loads(Path(arguments.compare).read_text())["changed"])
    patch_cells = {line.split()[0] for line in Path(arguments.rewired).read_text().splitlines() if line.strip()}
    spares = Path(arguments.rewired).with_suffix(".spares")
    patch_cells |= {line.split()[0] for line in spares.read_text().splitlines() if line.strip()}
    touched = behind(patched, patch_cells, patched_keys, common)
    proven = sorted(changed | touched)
    print(f"prove: {len(changed)} changed points and {len(touched)} points behind the patch, "
          f"{len(proven)} to prove")
    if not proven:
        print("prove: FAIL, nothing to prove")
        return 1

    gate_points = [(key, point_net(patched, patched_keys[key])) for key in proven]
    gold_points = [(key, point_net(b0, b0_keys[key])) for key in proven]
    gate_cells, gate_leaves = cone_module(patched, "gate", gate_points, out / "gate.v")
    gold_cells, gold_leaves = cone_module(b0, "gold", gold_points, out / "gold.v")
    cone_module(patched, "gate", gate_points, out / "gate.v", gold_leaves)
    cone_module(b0, "gold", gold_points, out / "gold.v", gate_leaves)
    print(f"prove: cones of {gate_cells} patched cells against {gold_cells} B0 cells, "
          f"{len(gate_leaves | gold_leaves)} registers, macro pins and inputs")

    # Prove each output with Yosys on the kit's cell functions
    liberty = [str(path) for path in library_files(arguments.libraries, "SS", FAMILIES, [])
               if "SEQ" not in path.name]
    script = [f"read_liberty -ignore_miss_func {path}" for path in liberty]
    script += [f"read_verilog {out / 'gold.v'}", f"read_verilog {out / 'gate.v'}",
               "hierarchy -check", "flatten gold gate", "opt_clean",
               "miter -equiv -flatten -make_assert gold gate miter", "hierarchy -top miter",
               "sat -verify -prove-asserts -show-ports miter"]
    (out / "prove.ys").write_text("\n".join(script) + "\n")
    try:
        result = subprocess.run(["yosys", "-s", str(out / "prove.ys")], capture_output=True, text=True,
                                timeout=TOOL_SECONDS)
    except subprocess.TimeoutExpired:
        print(f"prove: FAIL, Yosys ran past {TOOL_SECONDS} s")
        return 1
    (out / "prove.log").write_text(result.stdout + result.stderr)
    status = [line for line in result.stdout.splitlines() if "SAT" in line and ("PASS" in line or "FAIL" in line
              or "proof finished" in line or "solving finished" in line)]
    for line in status[-4:]:
        print("  yosys: " + line.strip())
    missing = [leaf for leaf in gold_leaves ^ gate_leaves]
    if missing:
        print(f"prove: note, {len(missing)} inputs appear on one side only, for example {sorted(missing)[:4]}")
    if result.returncode != 0 or differ:
        print(f"prove: FAIL, see {out / 'prove.log'}")
        return 1
    print(f"prove: PASS, {len(proven)} points of the patched netlist equal B0's synthesized netlist")
    return 0


if __name__ == "__main__":
    sys.exit(main())
