#!/usr/bin/env python3
"""Cone comparison of B0's synthesized netlist against A0's routed one"""

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from b0_netlist import Design, Library, Netlist  # noqa: E402

# Functional mode: scan and test inputs held low
CONSTANTS = {"scan_en": 0, "test_mode": 0}

# Scan is inserted after synthesis, so chain outputs and inputs are not compared
INSERTED = ["scan_out*", "*/SI", "*/scan_in*"]

SUFFIX = re.compile(r"\$_\w+_$")


def point_key(design, key):
    """Register names without Yosys's cell-type suffix, which may differ between two runs"""
    instance, slash, pin = key.partition("/")
    instance = design.renamed.get(instance, instance)
    return SUFFIX.sub("", instance) + slash + pin


def library_files(folder, corner, families, extra):
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        for family in families:
            files.append(Path(folder) / f"asap7sc7p5t_{family.replace('%', vt + '_' + corner)}")
    return files + [Path(f) for f in extra]


FAMILIES = ["AO_%_nldm_211120.lib.gz", "INVBUF_%_nldm_220122.lib.gz", "OA_%_nldm_211120.lib.gz",
            "SEQ_%_nldm_220123.lib", "SIMPLE_%_nldm_211120.lib.gz"]


def load(arguments, out):
    library = Library(library_files(arguments.libraries, "SS", FAMILIES, arguments.extra_lib),
                      cache=out / "library.json")
    print(f"compare: reading {arguments.a0}", flush=True)
    a0 = Design(Netlist(arguments.a0, arguments.top), library, CONSTANTS, skip=("spare_",))
    print(f"compare: reading {arguments.b0}", flush=True)
    b0 = Design(Netlist(arguments.b0, arguments.top), library, CONSTANTS)
    return library, a0, b0


def matched_points(a0, b0):
    a0_keys = {point_key(a0, key): key for key in a0.points}
    b0_keys = {point_key(b0, key): key for key in b0.points}
    inserted = lambda key: any(fnmatch.fnmatchcase(key, pattern) for pattern in INSERTED)
    common = sorted(key for key in a0_keys if key in b0_keys and not inserted(key))
    only_a0 = sorted(key for key in a0_keys if key not in b0_keys and not inserted(key))
    only_b0 = sorted(key for key in b0_keys if key not in a0_keys and not inserted(key))
    return common, only_a0, only_b0, a0_keys, b0_keys


def pair_registers(a0, b0, width):
    while True:
        common, only_a0, only_b0, a0_keys, b0_keys = matched_points(a0, b0)
        registers = lambda design, keys, names: {
            design.point_value(keys[key]): keys[key] for key in names
            if design.points[keys[key]][1] == "next"}
        a0_next = registers(a0, a0_keys, only_a0)
        b0_next = registers(b0, b0_keys, only_b0)
        pairs = {b0_next[value]: a0_next[value] for value in a0_next if value in b0_next}
        if not pairs:
            return common, only_a0, only_b0, a0_keys, b0_keys
        for b0_name, a0_name in sorted(pairs.items()):
            print(f"  paired by next state: A0 {a0_name} with B0 {b0_name}")
            b0.renamed[b0_name] = a0_name
        b0.simulate(width)


def signature_table(design):
    """Every driven net by its signature, either polarity"""
    table = {}
    mask = design.mask
    for net in design.driver:
        value = design.values.get(net)
        if value is None or value in (0, mask):
            continue
        table.setdefault(value, net)
        table.setdefault(value ^ mask, "~" + net)
    return table


def describe(design, net):
    """A net by its register, port or macro pin where it is one"""
    net = design.resolve(net)
    if net in design.driver:
        instance, pin, kind = design.driver[net]
        if kind == "register":
            return f"{SUFFIX.sub('', instance)}/{pin}"
        if kind != "logic":
            return f"{instance}/{pin}"
        return net
    return f"port {net}" if net in design.netlist.ports or "[" in net else net


def boundary(design, cells, matched):
    """Nets read by the cells and driven outside them"""
    nets = set()
    for instance in cells:
        master, pins = design.netlist.cells[instance]
        for name in design.library.cells[master]["inputs"]:
            net = design.resolve(pins.get(name, ""))
            if net and (net in matched or design.driver.get(net, (0, 0, "x"))[2] != "logic") \
                    and design.driver.get(net, ("",))[0] not in cells:
                nets.add(net)
    return nets


def region_lines(design, cells, matched):
    """Cells in order from inputs to outputs, each with its inputs"""
    lines = []
    for instance in sorted(cells):
        master, pins = design.netlist.cells[instance]
        cell = design.library.cells[master]
        inputs = " ".join(f"{name}={describe(design, pins[name])}" for name in cell["inputs"] if name in pins)
        outputs = " ".join(f"{name}={describe(design, pins[name])}" for name in cell["outputs"] if name in pins)
        lines.append(f"  {master} {instance}: {inputs} -> {outputs}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--a0", required=True, help="A0's routed netlist")
    parser.add_argument("--b0", required=True, help="B0's synthesized netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--libraries", required=True, help="the kit's NLDM folder")
    parser.add_argument("--extra-lib", action="append", default=[], help="Liberty of macros and blocks")
    parser.add_argument("--width", type=int, default=4096, help="random patterns")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    _, a0, b0 = load(arguments, out)

    # Simulate both from the same random register states and inputs
    print(f"compare: simulating {arguments.width} random patterns", flush=True)
    a0.simulate(arguments.width)
    b0.simulate(arguments.width)

    # Pair registers that synthesis left unnamed by their next-state functions
    common, only_a0, only_b0, a0_keys, b0_keys = pair_registers(a0, b0, arguments.width)

    # Compare every register, clock gate, macro input and output
    changed = [key for key in common if a0.point_value(a0_keys[key]) != b0.point_value(b0_keys[key])]
    print(f"compare: {len(common)} points in both, {len(changed)} differ, "
          f"{len(only_a0)} only in A0, {len(only_b0)} only in B0", flush=True)
    for key in only_a0[:20]:
        print(f"  only in A0: {key}")
    for key in only_b0[:20]:
        print(f"  only in B0: {key}")
    for key in changed:
        print(f"  differs: {key}")
    if not changed:
        print("compare: FAIL, no point differs, so B0's RTL was not synthesized or A0 already has the change")
        return 1

    # Match the nets of each cone by signature
    a0_table = signature_table(a0)
    b0_table = signature_table(b0)
    constant = lambda design, net: design.values.get(net) in (0, design.mask)
    a0_matched = {net for net in a0.driver if a0.values.get(net) in b0_table or constant(a0, net)}
    b0_matched = {net for net in b0.driver if b0.values.get(net) in a0_table or constant(b0, net)}
    a0_cone = a0.cone([net for key in changed for net in a0.point_nets(a0_keys[key])])
    b0_cone = b0.cone([net for key in changed for net in b0.point_nets(b0_keys[key])])
    a0_region = a0.cone([net for key in changed for net in a0.point_nets(a0_keys[key])], stop=a0_matched)
    b0_region = b0.cone([net for key in changed for net in b0.point_nets(b0_keys[key])], stop=b0_matched)

    # Report the cells between the last matched nets and the changed points
    lines = [f"changed points: {len(changed)}"]
    lines += [f"  {key}" for key in changed]
    lines.append(f"A0 cones: {len(a0_cone)} cells, {len(a0_region)} of them after the last net that B0 also has")
    lines.append(f"B0 cones: {len(b0_cone)} cells, {len(b0_region)} of them after the last net that A0 also has")
    lines.append("A0 cells that differ:")
    lines += region_lines(a0, a0_region, a0_matched)
    lines.append("B0 cells that differ:")
    lines += region_lines(b0, b0_region, b0_matched)
    lines.append("A0 nets that the differing cells read, with their B0 equal:")
    for net in sorted(boundary(a0, a0_region, a0_matched)):
        equal = b0_table.get(a0.values[net], net)
        inverted = " inverted" if equal.startswith("~") else ""
        lines.append(f"  {describe(a0, net)} = B0 {describe(b0, equal.lstrip('~'))}{inverted}")
    report = "\n".join(lines) + "\n"
    (out / "compare.txt").write_text(report)
    print(report)

    (out / "compare.json").write_text(json.dumps({
        "changed": changed, "only_a0": only_a0, "only_b0": only_b0,
        "paired": b0.renamed, "a0_region": sorted(a0_region), "b0_region": sorted(b0_region)}, indent=1))
    print(f"compare: {len(changed)} changed points, report in {out / 'compare.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
