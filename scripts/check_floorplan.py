#!/usr/bin/env python3
"""Floorplan and scan check of the placed slice."""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

try:
    import odb
except ImportError:
    odb = None

SETTING = re.compile(r"^set\s+(\w+)\s+(\{[^{}]*\}|\S+)\s*$")


def read_settings(path):
    """Read the flow's settings file, failing on any line it cannot parse."""
    settings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = SETTING.match(text)
            if not match:
                raise ValueError(f"{path}:{number}: unparsed line: {text}")
            name, value = match.groups()
            if value.startswith("{"):
                settings[name] = value[1:-1].split()
            else:
                try:
                    settings[name] = float(value)
                except ValueError:
                    settings[name] = value
    return settings


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, ok, detail):
        verdict = "PASS" if ok else "FAIL"
        print(f"{verdict} {name}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def microns(value, dbu):
    return value / dbu


def centre(box, dbu):
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def check_utilization(checks, block, settings, stage, dbu):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu**2
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith("FILLER"):
            continue
        if master.getName().startswith("DECAP"):
            continue
        used += master.getWidth() * master.getHeight() / dbu**2
    utilization = used / core_area
    target = settings["target_utilization"]
    detail = f"{100 * utilization:.1f}% of {core_area:.0f} um2 (cells, taps and macros; target {100 * target:.0f}% at the final stage)"
    if stage == "final":
        checks.report("utilization", abs(utilization - target) <= 0.02, detail)
    else:
        print(f"INFO utilization at {stage}: {detail}", flush=True)


def macro_port(name, settings):
    match = re.search(settings["macro_port_regex"][0], name, re.IGNORECASE)
    return int(match.group(1)) if match else None


def check_macros(checks, block, settings, dbu):
    halo = settings["macro_halo"]
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    expected = {
        ("fakeram_256x128", 0): "R0",
        ("fakeram_256x128", 1): "MY",
        ("fakeregfile_64x64", 0): "MY",
        ("fakeregfile_64x64", 1): "R0",
    }
    wrong = []
    for inst in macros:
        key = (inst.getMaster().getName(), macro_port(inst.getName(), settings))
        want = expected.get(key)
        if want is None:
            wrong.append(f"{inst.getName()} is not a planned macro")
        elif inst.getOrient() != want:
            wrong.append(f"{inst.getName()} is {inst.getOrient()}, planned {want}")
    checks.report("macro orientation", len(macros) == 8 and not wrong,
                  f"{len(macros)} macros" + ("; " + "; ".join(wrong) if wrong else ", buffers R0/MY by port, FIFOs MY/R0"))

    # Buffers back to back at the centre, FIFOs on the side edges near the south
    die = block.getDieArea()
    core = block.getCoreArea()
    middle = (die.xMin() + die.xMax()) / 2 / dbu
    problems = []
    for inst in macros:
        box = inst.getBBox()
        port = macro_port(inst.getName(), settings)
        left, right = microns(box.xMin(), dbu), microns(box.xMax(), dbu)
        if inst.getMaster().getName() == "fakeram_256x128":
            edge = right if port == 0 else left
            if abs(edge - middle) > 0.5:
                problems.append(f"{inst.getName()} back edge {edge:.2f} um, middle {middle:.2f} um")
        else:
            edge = left - microns(core.xMin(), dbu) if port == 0 else microns(core.xMax(), dbu) - right
            if edge > 0.5:
                problems.append(f"{inst.getName()} stands {edge:.2f} um off its side edge")
            if box.yMax() > (core.yMin() + core.yMax()) / 2:
                problems.append(f"{inst.getName()} reaches the north half")
    checks.report("macro placement", not problems,
                  "; ".join(problems) if problems else "buffers back to back at the middle, FIFOs on the side edges in the south half")

    # No standard cell inside a macro's halo
    halo_dbu = int(round((halo - 0.001) * dbu))
    boxes = []
    for inst in macros:
        box = inst.getBBox()
        boxes.append((box.xMin() - halo_dbu, box.yMin() - halo_dbu, box.xMax() + halo_dbu, box.yMax() + halo_dbu, inst.getName()))
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        for left, bottom, right, top, name in boxes:
            if box.xMin() < right and box.xMax() > left and box.yMin() < top and box.yMax() > bottom:
                intruders.append(f"{inst.getName()} in the halo of {name}")
                break
    checks.report("macro keep-outs", not intruders,
                  f"no cell within {halo} um of a macro" if not intruders else f"{len(intruders)} cells, first {intruders[0]}")


def check_pins(checks, block, dbu):
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    sides = {}
    positions = {}
    layers = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins:
            sides[bterm.getName()] = "none"
            continue
        box = pins[0].getBBox()
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        if box.yMin() <= die.yMin():
            side = "south"
        elif box.yMax() >= die.yMax():
            side = "north"
        elif box.xMin() <= die.xMin():
            side = "west"
        else:
            side = "east"
        sides[bterm.getName()] = side
        positions[bterm.getName()] = x
        layers[bterm.getName()] = pins[0].getBoxes()[0].getTechLayer().getName()

    wrong = []
    for name, side in sides.items():
        want = "south" if re.match(r"p\d+_", name) else "north"
        if side != want:
            wrong.append(f"{name} on {side}")
    for name in sides:
        match = re.match(r"sw_p(\d+)_", name)
        if match and name in positions:
            west = positions[name] < middle
            if west != (match.group(1) == "0"):
                wrong.append(f"{name} in the wrong half")
    link0 = [positions[name] for name in positions if name.startswith("p0_")]
    link1 = [positions[name] for name in positions if name.startswith("p1_")]
    if not link0 or not link1:
        wrong.append("link pins missing")
    elif max(link0) >= min(link1):
        wrong.append("link pins out of port order")
    checks.report("pin sides", not wrong,
                  f"{len(sides)} signal pins; link pins south in port order, switch pins north by port" if not wrong
                  else f"{len(wrong)} wrong, first: {wrong[0]}")

    # Pins on one layer and edge never share a position
    seen = defaultdict(list)
    for name, x in positions.items():
        seen[(sides[name], layers[name], round(x))].append(name)
    clashes = [names for names in seen.values() if len(names) > 1]
    checks.report("pin overlap", not clashes,
                  "no two pins share a track" if not clashes else f"{len(clashes)} clashes, first {clashes[0]}")
    return layers


def check_layers(checks, block, settings, pin_layers):
    tech = block.getDataBase().getTech()
    order = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers() if layer.getRoutingLevel() > 0}
    top = settings["max_routing_layer"]
    bottom = settings["min_routing_layer"]
    problems = []
    if top != "M6":
        problems.append(f"the flow routes up to {top}")
    for name, layer in pin_layers.items():
        if order.get(layer, 99) > order[top]:
            problems.append(f"pin {name} on {layer}")
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer()
                if layer is not None and order.get(layer.getName(), 0) > order[top]:
                    problems.append(f"{net.getName()} strap on {layer.getName()}")
                    break
        wire = net.getWire()
        if wire is not None and net.getSigType() not in ("POWER", "GROUND"):
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while decoder.next() != odb.dbWireDecoder.END_DECODE:
                layer = decoder.getLayer()
                if layer is not None and order.get(layer.getName(), 0) > order[top]:
                    problems.append(f"{net.getName()} routed on {layer.getName()}")
                    break
    checks.report("routing layers", not problems,
                  f"signals {bottom} to {top}, pins and straps at most {top}" if not problems
                  else f"{len(problems)} problems, first {problems[0]}")


def clock_root(net, cache):
    """Follow a clock net back through buffers and clock gates to its port."""
    path = []
    root = ""
    while net is not None:
        if net.getName() in cache:
            root = cache[net.getName()]
            break
        path.append(net.getName())
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            root = ports[0]
            break
        following = None
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("ICG"):
                following = inst.findITerm("CLK").getNet()
            elif re.match(r"(BUF|CKINV|INV)", master):
                following = inst.findITerm("A").getNet()
        net = following
    for name in path:
        cache[name] = root
    return root


BUFFER = re.compile(r"(BUF|HB)")


def scan_successors(net, end_name):
    """Find the scan inputs that a net reaches through buffers, and whether it
    reaches the scan output port. Port, repair and hold buffers are stepped
    over."""
    inputs = []
    ends = False
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        if any(bterm.getName() == end_name for bterm in current.getBTerms()):
            ends = True
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                inputs.append(iterm)
            elif BUFFER.match(inst.getMaster().getName()):
                following = inst.findITerm("Y").getNet()
                if following is not None:
                    pending.append(following)
    return inputs, ends


def check_scan(checks, block, settings):
    cache = {}
    flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    async_regexes = [re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
                     for pattern in settings["async_reset_flop_patterns"]]
    unscanned = [inst.getName() for inst in block.getInsts()
                 if re.match(r"DFFASRHQNx\d_", inst.getMaster().getName())
                 and any(regex.match(inst.getName()) for regex in async_regexes)]
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName()) and inst.getName() not in unscanned]
    core_chains = int(settings["core_chains"])
    limit = int(settings["max_chain_length"])
    sync_pattern = settings["sync_first_stage_pattern"][0]
    sync_regex = re.compile("^" + re.escape(sync_pattern).replace(r"\*", ".*") + "$")
    chained = set()
    problems = []
    lengths = []
    chain = 0
    while block.findBTerm(f"scan_in[{chain}]") is not None:
        start = block.findBTerm(f"scan_in[{chain}]").getNet()
        end_port = block.findBTerm(f"scan_out[{chain}]")
        if start is None or end_port is None or end_port.getNet() is None:
            problems.append(f"chain {chain} has no ports")
            chain += 1
            continue
        end_name = end_port.getName()
        net = start
        members = []
        roots = set()
        while True:
            loads, ends = scan_successors(net, end_name)
            if ends and not loads:
                break
            if len(loads) != 1:
                problems.append(f"chain {chain} breaks after {len(members)} flops at net {net.getName()}")
                break
            inst = loads[0].getInst()
            if inst.getName() in chained:
                problems.append(f"chain {chain} loops at {inst.getName()}")
                break
            chained.add(inst.getName())
            members.append(inst)
            roots.add(clock_root(inst.findITerm("CLK").getNet(), cache))
            net = inst.findITerm("QN").getNet()
            if net is None:
                problems.append(f"chain {chain} ends open at {inst.getName()}")
                break
        want = "core_clk" if chain < core_chains else f"p{chain - core_chains}_link_clk"
        if roots != {want}:
            problems.append(f"chain {chain} clocked by {sorted(roots)}, planned {want}")
        if len(members) > limit:
            problems.append(f"chain {chain} holds {len(members)} flops, more than {limit}")
        if members and sync_regex.match(members[-1].getName()):
            problems.append(f"chain {chain} ends on synchronizer stage {members[-1].getName()}")
        lengths.append(len(members))
        print(f"INFO chain {chain}: {len(members)} flops on {','.join(sorted(roots))}", flush=True)
        chain += 1
    if chain != core_chains + 2:
        problems.append(f"{chain} chains, planned {core_chains + 2}")
    missing = [name for name in flops if name not in chained]
    if missing:
        problems.append(f"{len(missing)} scan flops in no chain, first {missing[0]}")
    if plain:
        problems.append(f"{len(plain)} flops without scan, first {plain[0]}")
    checks.report("scan chains", not problems,
                  f"{chain} chains of {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0} flops, one clock each, all {len(flops)} scan flops chained, {len(unscanned)} flops with an asynchronous clear left out"
                  if not problems else "; ".join(problems[:4]))


def check_spares(checks, block, settings, dbu):
    instances = [inst for inst in block.getInsts() if inst.getMaster().getType() != "CORE_SPACER"]
    spares = [inst for inst in instances if inst.getName().startswith("spare_") and not inst.getMaster().getName().startswith("TIE")]
    share = len(spares) / len(instances)
    flops = [inst for inst in spares if inst.getMaster().getName().startswith("SDF")]
    kinds = sorted({re.sub(r"_ASAP7.*", "", inst.getMaster().getName()) for inst in spares})
    untouched = [inst.getName() for inst in spares if inst not in flops and not inst.isDoNotTouch()]
    touched_flops = [inst.getName() for inst in flops if inst.isDoNotTouch()]
    ok = share >= 0.02 and flops and len(kinds) >= 5 and not untouched and not touched_flops
    detail = f"{len(spares)} of {len(instances)} instances, {100 * share:.2f}% (at least 2%), {len(flops)} scan flops, kinds {' '.join(kinds)}"
    if untouched:
        detail += f"; {len(untouched)} gates without dont_touch"
    if touched_flops:
        detail += f"; {len(touched_flops)} flops with dont_touch"
    checks.report("spare share", ok, detail)

    # Distance from every cell to the nearest spare, through a bucket grid
    radius = settings["spare_radius"]
    buckets = defaultdict(list)
    for inst in spares:
        x, y = centre(inst.getBBox(), dbu)
        buckets[(int(x // radius), int(y // radius))].append((x, y))
    worst = (0.0, "")
    for inst in instances:
        master = inst.getMaster()
        if master.isBlock() or master.getType() != "CORE" or inst.getName().startswith("spare_"):
            continue
        x, y = centre(inst.getBBox(), dbu)
        column, row = int(x // radius), int(y // radius)
        nearest = math.inf
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for sx, sy in buckets.get((column + dx, row + dy), ()):
                    nearest = min(nearest, math.hypot(sx - x, sy - y))
        if nearest > worst[0]:
            worst = (nearest, inst.getName())
    checks.report("spare distance", worst[0] <= radius,
                  f"farthest cell {worst[1]} is {worst[0]:.1f} um from a spare (at most {radius:.0f})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database")
    parser.add_argument("--settings", default="flow/slice/settings.tcl")
    parser.add_argument("--stage", choices=("placement", "final"), default="placement")
    args = parser.parse_args()

    if odb is None:
        command = ["openroad", "-python", "-no_init", "-exit", os.path.abspath(__file__), *sys.argv[1:]]
        try:
            os.execvp(command[0], command)
        except OSError as error:
            print(f"FAIL cannot start openroad: {error}")
            print("0 passed, 1 failed")
            return 1

    checks = Checks()
    try:
        settings = read_settings(args.settings)
        if not os.path.exists(args.database):
            raise FileNotFoundError(args.database)
        db = odb.dbDatabase.create()
        odb.read_db(db, args.database)
        block = db.getChip().getBlock()
        dbu = block.getDefUnits()
        print(f"checking {args.database} at {args.stage}", flush=True)
        check_utilization(checks, block, settings, args.stage, dbu)
        check_macros(checks, block, settings, dbu)
        pin_layers = check_pins(checks, block, dbu)
        check_layers(checks, block, settings, pin_layers)
        check_scan(checks, block, settings)
        check_spares(checks, block, settings, dbu)
    except Exception as error:
        checks.report("run", False, f"{type(error).__name__}: {error}")
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 0 if checks.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
