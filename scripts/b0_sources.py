#!/usr/bin/env python3
"""A0 nets that a B0 patch reads: registers' outputs, and nets found by their function"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from b0_compare import CONSTANTS, FAMILIES, library_files  # noqa: E402
from b0_netlist import Design, Library, Netlist  # noqa: E402


def registers(design, pattern):
    """Register state nets (Q) by the groups of a name pattern"""
    found = {}
    for name, (master, pins) in design.netlist.cells.items():
        match = re.match(pattern, name)
        if match and design.points.get(name, (None, None))[1] == "next":
            found[match.groups()] = design.values[design.resolve(pins["QN"])] ^ design.mask
    return found


def root(design, nets):
    """Of several equal nets, the one that logic drives rather than a buffer"""
    def buffered(net):
        driver = design.driver.get(net.lstrip("~"))
        return driver is not None and re.match(r"(BUF|HB)", design.netlist.cells[driver[0]][0]) is not None
    ranked = sorted(nets, key=lambda net: (net.startswith("~"), buffered(net), net))
    return ranked[0]


def all_equal(design):
    """Every driven net by its signature, with its complement"""
    table = {}
    for net in design.driver:
        value = design.values.get(net)
        if value is None or value in (0, design.mask):
            continue
        table.setdefault(value, []).append(net)
        table.setdefault(value ^ design.mask, []).append("~" + net)
    return table


def rx_credit_sources(a0, b0, lines):
    b0_table = {net: b0.values[net] for net in b0.driver if net in b0.values}
    a0_table = all_equal(a0)
    ports = sorted({int(m.group(1)) for name in a0.netlist.cells
                    for m in [re.match(r"u_port(\d+)\.u_rx_link\.rx_credit", name)] if m})
    if not ports:
        raise SystemExit("sources: FAIL, no Rx credit register in A0")
    for port in ports:
        for bit in range(2, 10):
            name = f"u_port{port}.u_rx_link.free_beats_next[{bit}]"
            value = b0.value(name) if name in b0.driver or name in b0.netlist.aliases else None
            if value is None:
                raise SystemExit(f"sources: FAIL, B0 has no net {name}")
            candidates = [net for net in a0_table.get(value, []) if not net.startswith("~")]
            if not candidates:
                raise SystemExit(f"sources: FAIL, A0 has no net equal to {name}")
            chosen = root(a0, candidates)
            print(f"sources: {name} is A0 net {chosen} ({len(candidates)} equal)")
            lines.append(f"set b0_source({port},free,{bit}) {{{chosen}}}")


def arbiter_sources(a0, lines):
    """The class registers that the arbiter's change reads: head_class[port][1] is a register at A0's
    staging output, so its QN pin gives the complement of the class bit one register delay after the
    clock. Equivalence against B0's netlist proves the rest."""
    eligible = registers(a0, r"u_arbiter\.eligible_q\[(\d+)\]")
    ports = sorted(int(key[0]) for key in eligible)
    if len(ports) != 8:
        raise SystemExit(f"sources: FAIL, found {len(ports)} eligibility registers in A0")
    classes = {}
    for name, (master, pins) in a0.netlist.cells.items():
        match = re.match(r"u_dn_staging\.head_class\[(\d+)\]", name)
        if match and int(match.group(1)) % 2 == 1:
            if "QN" not in pins:
                raise SystemExit(f"sources: FAIL, class register {name} ({master}) has no QN pin")
            classes[int(match.group(1)) // 2] = pins["QN"]
    if sorted(classes) != ports:
        raise SystemExit(f"sources: FAIL, A0 has class registers for ports {sorted(classes)}, "
                         f"not one for each of {ports}")
    for port in ports:
        print(f"sources: head_class[{port}][1] is the complement of net {classes[port]}")
        lines.append(f"set b0_source({port},class_low) {{{classes[port]}}}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("change", choices=["b0_rx_credit", "b0_arbiter"])
    parser.add_argument("--a0", required=True, help="A0's routed netlist")
    parser.add_argument("--b0", help="B0's synthesized netlist, for nets that B0 keeps by name")
    parser.add_argument("--top", required=True)
    parser.add_argument("--libraries", required=True, help="the kit's NLDM folder")
    parser.add_argument("--extra-lib", action="append", default=[])
    parser.add_argument("--width", type=int, default=4096)
    parser.add_argument("--out", required=True, help="Tcl file of the nets found")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)

    library = Library(library_files(arguments.libraries, "SS", FAMILIES, arguments.extra_lib),
                      cache=out.parent / "library.json")
    print(f"sources: reading {arguments.a0}", flush=True)
    a0 = Design(Netlist(arguments.a0, arguments.top), library, CONSTANTS, skip=("spare_",))
    a0.simulate(arguments.width)
    lines = [f"# Nets of A0 that {arguments.change} reads, found by function in {arguments.a0}"]
    if arguments.change == "b0_rx_credit":
        b0 = Design(Netlist(arguments.b0, arguments.top), library, CONSTANTS)
        b0.simulate(arguments.width)
        rx_credit_sources(a0, b0, lines)
    else:
        arbiter_sources(a0, lines)
    out.write_text("\n".join(lines) + "\n")
    print(f"sources: wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
