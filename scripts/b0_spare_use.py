#!/usr/bin/env python3
"""Spare cells that a B0 change uses, where they stand, and the cell rules of a metal-only change"""

import argparse
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from b0_layout import placement  # noqa: E402
from b0_netlist import Netlist  # noqa: E402

TIE = ("TIELO", "TIEHI")


def connections(netlist, name):
    master, pins = netlist.cells[name]
    return {pin: netlist.aliases.get(net, net) for pin, net in pins.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--change", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--a0-netlist", required=True)
    parser.add_argument("--a0-def", required=True)
    parser.add_argument("--b0-netlist", required=True)
    parser.add_argument("--b0-def", required=True)
    parser.add_argument("--gates", type=int, default=30, help="most gates a change may use")
    parser.add_argument("--reach", type=float, default=15.0,
                        help="farthest a spare may stand from a cell that the change rewires, in um")
    arguments = parser.parse_args()

    print(f"spares: reading {arguments.change}", flush=True)
    a0 = Netlist(arguments.a0_netlist, arguments.top)
    b0 = Netlist(arguments.b0_netlist, arguments.top)
    a0_place = placement(arguments.a0_def)
    b0_place = placement(arguments.b0_def)
    failures = []

    # Count cells added, removed, moved and resized
    added = sorted(set(b0_place) - set(a0_place))
    removed = sorted(set(a0_place) - set(b0_place))
    moved = sorted(name for name in set(a0_place) & set(b0_place) if a0_place[name][1:] != b0_place[name][1:])
    resized = sorted(name for name in set(a0_place) & set(b0_place) if a0_place[name][0] != b0_place[name][0])
    for label, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
        print(f"spares: {len(names)} cells {label}" + (f", first {names[:3]}" if names else ""))
        if names:
            failures.append(f"{len(names)} cells {label}")

    # Sort the cells whose pins changed into spares and rewired cells
    used = []
    rewired = []
    for name in sorted(set(a0.cells) & set(b0.cells)):
        if connections(a0, name) == connections(b0, name):
            continue
        if name.startswith("spare_"):
            used.append(name)
        else:
            rewired.append(name)
    print(f"spares: {len(rewired)} existing cells reconnected")
    if not rewired:
        failures.append("the change reconnects no existing cell")

    # Place each spare against the nearest cell that the change rewires
    print(f"{'spare':30s} {'master':24s} {'x':>8s} {'y':>8s} {'nearest':>8s}  nets")
    for name in used:
        master, x, y, _ = b0_place[name]
        nearest = min((math.hypot(x - b0_place[other][1], y - b0_place[other][2]), other)
                      for other in rewired if other in b0_place) if rewired else (math.inf, "")
        nets = " ".join(f"{pin}={net}" for pin, net in sorted(connections(b0, name).items()))
        print(f"{name:30s} {master:24s} {x:8.2f} {y:8.2f} {nearest[0]:8.2f}  {nets}")
        if master.startswith(TIE):
            failures.append(f"tie cell {name} rewired")
        if nearest[0] > arguments.reach:
            failures.append(f"{name} stands {nearest[0]:.1f} um from the logic it changes, over {arguments.reach}")
    gates = [name for name in used if not b0_place[name][0].startswith(TIE)]
    print(f"spares: {arguments.change} uses {len(gates)} spare gates, at most {arguments.gates} allowed")
    if len(gates) > arguments.gates:
        failures.append(f"{len(gates)} gates, over {arguments.gates}")
    if not gates:
        failures.append("no spare gate used")

    for failure in failures:
        print(f"spares: FAIL, {failure}")
    if failures:
        return 1
    print(f"spares: PASS, {arguments.change}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
