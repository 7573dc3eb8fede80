#!/usr/bin/env python3
"""Clock trees of a B0 level against A0's: clock cells, their places, and the pins on every clock net"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from b0_layout import clock_tree, placement  # noqa: E402
from b0_netlist import Netlist  # noqa: E402


def tree(netlist_path, def_path, top):
    netlist = Netlist(netlist_path, top)
    roots, cells, sinks = clock_tree(netlist)
    places = placement(def_path)
    return roots, {name: (master,) + places.get(name, ("", None, None, None))[1:] for name, master in cells.items()}, sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--a0-netlist", required=True)
    parser.add_argument("--a0-def", required=True)
    parser.add_argument("--b0-netlist", required=True)
    parser.add_argument("--b0-def", required=True)
    arguments = parser.parse_args()

    print(f"clocks: tracing {arguments.top} in A0 and B0", flush=True)
    a0_roots, a0_cells, a0_sinks = tree(arguments.a0_netlist, arguments.a0_def, arguments.top)
    b0_roots, b0_cells, b0_sinks = tree(arguments.b0_netlist, arguments.b0_def, arguments.top)
    pins = sum(len(pins) for pins in a0_sinks.values())
    print(f"clocks: A0 has {len(a0_cells)} clock cells and {pins} pins on {len(a0_sinks)} clock nets "
          f"from {', '.join(sorted(a0_roots))}")
    if not a0_cells or not pins:
        print("clocks: FAIL, no clock tree found in A0")
        return 1

    # Compare the cells with their masters and places, then the pins of each net by its driver
    failures = []
    for name in sorted(set(a0_cells) | set(b0_cells)):
        if name not in b0_cells:
            failures.append(f"clock cell {name} is gone")
        elif name not in a0_cells:
            failures.append(f"clock cell {name} {b0_cells[name][0]} is new at {b0_cells[name][1:]}")
        elif a0_cells[name] != b0_cells[name]:
            failures.append(f"clock cell {name} was {a0_cells[name]}, now {b0_cells[name]}")
    for driver in sorted(set(a0_sinks) | set(b0_sinks)):
        before = a0_sinks.get(driver, set())
        after = b0_sinks.get(driver, set())
        if before != after:
            failures.append(f"clock net from {driver}: {len(after - before)} pins added "
                            f"{sorted(after - before)[:3]}, {len(before - after)} removed {sorted(before - after)[:3]}")
    for failure in failures[:40]:
        print(f"clocks: FAIL, {failure}")
    if failures:
        print(f"clocks: FAIL, {len(failures)} differences in the clock tree")
        return 1
    print(f"clocks: PASS, {len(b0_cells)} clock cells in place and {pins} clock pins unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
