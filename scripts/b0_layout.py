"""Placement from a DEF and clock trees from a netlist, for the B0 checks"""

import re

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def placement(path):
    """Instance name to (master, x, y, orientation) in microns"""
    cells = {}
    units = 1000.0
    inside = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                pending += line
                if not line.rstrip().endswith(";"):
                    continue
                match = COMPONENT.match(pending.replace("\n", " "))
                pending = ""
                if match:
                    name = match.group(1).replace("\\", "")
                    cells[name] = (match.group(2), int(match.group(4)) / units, int(match.group(5)) / units,
                                   match.group(6))
    return cells


CLOCK_CELL = re.compile(r"^(BUF|HB|INV|CKINV|ICG)")


def clock_tree(netlist):
    """Clock cells and the sinks of each clock net, traced from the clock ports"""
    loads = {}
    drivers = {}
    for name, (master, pins) in netlist.cells.items():
        for pin, net in pins.items():
            net = resolve(netlist, net)
            if pin in ("Y", "GCLK"):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    roots = [bit for bit in netlist.port_bits("input") if re.search(r"clk", bit)]
    cells = {}
    sinks = {}
    stack = list(roots)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            master = netlist.cells[name][0]
            if CLOCK_CELL.match(master) and (pin == "A" or pin == "CLK" and master.startswith("ICG")):
                output = "GCLK" if master.startswith("ICG") else "Y"
                net_out = netlist.cells[name][1].get(output)
                if net_out is None:
                    continue
                cells[name] = master
                stack.append(resolve(netlist, net_out))
            driver = drivers.get(net)
            key = f"{driver[0]}/{driver[1]}" if driver else f"port {net}"
            sinks.setdefault(key, set()).add(f"{name}/{pin}")
    return roots, cells, sinks


def resolve(netlist, net):
    seen = 0
    while net in netlist.aliases and seen < 100:
        net = netlist.aliases[net]
        seen += 1
    return net
