#!/usr/bin/env python3
"""Block target check"""

import argparse
import json
import math
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

try:
    import odb
except ImportError:
    odb = None

if odb is not None:
    from check_floorplan import centre, clock_root, scan_successors

LEVELS = {
    "slice": ["utilization", "slvt share", "spare share", "spare mix", "spare distance",
              "spare clock leaves", "spare scan chains", "routing layers"],
    "top": ["slice channels", "slvt share", "spare share", "spare mix", "spare distance",
            "spare clock leaves", "spare scan chains", "routing layers", "completion to grant",
            "grant loop slack"],
}
DESIGNS = {"slice": "rpm_slice", "top": "rpm_top"}

MAX_UTILIZATION_PCT = 56.0
MAX_CHANNEL_UM = 10.0
MAX_SLVT_PCT = 32.0
MIN_SPARE_PCT = 2.0
SPARE_RADIUS_UM = 15.0
MAX_COMPLETION_TO_GRANT = 6
MIN_GRANT_LOOP_SLACK_PS = 250.0
SIGNAL_TOP_LAYER = {"slice": "M6", "top": "M7"}
SUPPLY_TOP_LAYER = {"slice": "M6", "top": "M9"}
MESH_LAYERS = {"slice": [], "top": ["M8", "M9"]}

ARBITER_PATTERN = "*u_arbiter*"
COMPLETION_LINE = re.compile(r"\bcompletion_to_grant max (\d+) cycles\b")
BENCH_TARGETS = ("completion to grant",)
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL")
BUFFER = re.compile(r"(BUF|HB)")
CLOCK_CELL = re.compile(r"(BUF|CKINV|INV|ICG)")


class Results:
    def __init__(self, stage):
        self.stage = stage
        self.rows = []

    def report(self, name, ok, figure, bar, detail, unit=""):
        verdict = "PASS" if ok else "FAIL"
        shown = f"{figure}{unit}" if figure is not None else "none"
        print(f"{verdict} {name}: {shown} (bar {bar}) {detail}", flush=True)
        self.rows.append({"target": name, "verdict": verdict, "figure": figure, "unit": unit.strip(),
                          "bar": bar, "detail": detail, "stage": self.stage})

    def failed(self):
        return [row for row in self.rows if row["verdict"] == "FAIL"]


def is_spare(inst):
    return inst.getName().startswith("spare_") and not inst.getMaster().getName().startswith("TIE")


def is_logic_cell(inst):
    master = inst.getMaster()
    if master.isBlock() or master.getType() in PHYSICAL_TYPES:
        return False
    return not master.getName().startswith(("FILLER", "DECAP", "TAPCELL"))


def stage_of(path):
    return os.path.splitext(os.path.basename(path))[0]


def routed(block):
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None:
            return True
    return False


# Utilization

def check_utilization(results, block, dbu, stage):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu**2
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith(("FILLER", "DECAP")):
            continue
        used += master.getWidth() * master.getHeight() / dbu**2
    figure = round(100 * used / core_area, 1)
    detail = f"of {core_area:.0f} um2 core, cells, taps, spares and macros"
    if not stage.startswith("6_final"):
        results.report("utilization", False, figure, f"at most {MAX_UTILIZATION_PCT:.0f}% at the final stage",
                       detail + f"; {stage} is not the final stage", "%")
        return
    results.report("utilization", figure <= MAX_UTILIZATION_PCT, figure, f"at most {MAX_UTILIZATION_PCT:.0f}%",
                   detail, "%")


# Slice channels

def check_channels(results, block, dbu):
    slices = []
    for index in range(4):
        inst = block.findInst(f"u_slice{index}")
        if inst is None:
            results.report("slice channels", False, None, f"at most {MAX_CHANNEL_UM:.0f} um", f"u_slice{index} is missing")
            return
        slices.append(inst)
    slices.sort(key=lambda inst: inst.getBBox().xMin())
    gaps = []
    problems = []
    for west, east in zip(slices, slices[1:]):
        gap = (east.getBBox().xMin() - west.getBBox().xMax()) / dbu
        gaps.append(gap)
        if west.getBBox().yMin() != east.getBBox().yMin():
            problems.append(f"{west.getName()} and {east.getName()} are not in one row")
        if gap < 0:
            problems.append(f"{west.getName()} overlaps {east.getName()}")
    order = " ".join(inst.getName() for inst in slices)
    widest = max(gaps)
    detail = "gaps " + ", ".join(f"{gap:.3f}" for gap in gaps) + f" um, west to east {order}"
    if problems:
        detail += "; " + "; ".join(problems)
    results.report("slice channels", widest <= MAX_CHANNEL_UM and not problems, round(widest, 3),
                   f"at most {MAX_CHANNEL_UM:.0f} um", detail, " um")


# Threshold voltage mix

def check_slvt(results, block):
    cells = [inst for inst in block.getInsts() if is_logic_cell(inst)]
    if not cells:
        results.report("slvt share", False, None, f"at most {MAX_SLVT_PCT:.0f}%", "no standard cells")
        return
    slvt = [inst for inst in cells if inst.getMaster().getName().endswith("_SL")]
    figure = round(100 * len(slvt) / len(cells), 2)
    everything = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    slvt_all = sum(1 for inst in everything if inst.getMaster().getName().endswith("_SL"))
    results.report("slvt share", figure <= MAX_SLVT_PCT, figure, f"at most {MAX_SLVT_PCT:.0f}%",
                   f"{len(slvt)} of {len(cells)} logic cells (ties, spares, clock and hold cells counted; "
                   f"fillers, decaps and taps not); {100 * slvt_all / len(everything):.2f}% with them", "%")


# Spare cells

def chain_members(block):
    """Flops of every scan chain that runs whole from its scan_in to its scan_out port."""
    members = set()
    complete = 0
    broken = []
    chain = 0
    while block.findBTerm(f"scan_in[{chain}]") is not None:
        start = block.findBTerm(f"scan_in[{chain}]").getNet()
        end_name = f"scan_out[{chain}]"
        chain += 1
        if start is None or block.findBTerm(end_name) is None:
            broken.append(chain - 1)
            continue
        net = start
        walked = []
        whole = False
        while net is not None:
            loads, ends = scan_successors(net, end_name)
            if ends and not loads:
                whole = True
                break
            if len(loads) != 1 or loads[0].getInst().getName() in members:
                break
            inst = loads[0].getInst()
            walked.append(inst.getName())
            net = inst.findITerm("QN").getNet()
        if whole:
            complete += 1
            members.update(walked)
        else:
            broken.append(chain - 1)
    return members, complete, broken


def source_port(net):
    """Port that drives a net through buffers, or None."""
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        following = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal() and BUFFER.match(iterm.getInst().getMaster().getName()):
                following = iterm.getInst().findITerm("A").getNet()
        net = following
    return None


def leaf_problem(net, cache):
    """Why a flop's clock net is not a leaf of a built clock tree: None on a
    leaf shared with functional registers, an empty string on a leaf of spares."""
    if net is None:
        return "clock pin open"
    if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
        return f"clock pin on the root net {net.getName()}"
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1 or not CLOCK_CELL.match(drivers[0].getInst().getMaster().getName()):
        return f"{net.getName()} is driven by no clock buffer"
    functional = 0
    for iterm in net.getITerms():
        if not iterm.isInputSignal() and iterm.getMTerm().getSigType() != "CLOCK":
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        # Skip the tree builder's balancing loads, whose outputs are left open
        if CLOCK_CELL.match(master.getName()) and all(
                pin.getNet() is None for pin in inst.getITerms() if pin.isOutputSignal()):
            continue
        if CLOCK_CELL.match(master.getName()) or not (master.isSequential() or master.isBlock()):
            return f"{net.getName()} also drives {inst.getName()}, so it is not a leaf"
        if not inst.getName().startswith("spare_"):
            functional += 1
    if not clock_root(net, cache):
        return f"{net.getName()} reaches no clock port"
    return "" if functional == 0 else None


def check_spares(results, block, dbu, wanted):
    instances = [inst for inst in block.getInsts() if inst.getMaster().getType() != "CORE_SPACER"]
    spares = [inst for inst in instances if is_spare(inst)]
    flops = [inst for inst in spares if inst.getMaster().isSequential()]
    gates = [inst for inst in spares if not inst.getMaster().isSequential()]
    kinds = sorted({re.sub(r"_ASAP7.*", "", inst.getMaster().getName()) for inst in spares})

    if "spare share" in wanted:
        share = round(100 * len(spares) / len(instances), 2) if instances else 0.0
        results.report("spare share", share >= MIN_SPARE_PCT, share, f"at least {MIN_SPARE_PCT:.0f}%",
                       f"{len(spares)} spares of {len(instances)} instances (fillers and spare tie cells not counted)", "%")

    if "spare mix" in wanted:
        results.report("spare mix", bool(flops) and bool(gates), len(flops), "gates and flops both",
                       f"scan flops, {len(gates)} gates, kinds {' '.join(kinds) if kinds else 'none'}")

    if "spare distance" in wanted:
        check_spare_distance(results, block, dbu, spares)

    if "spare clock leaves" in wanted:
        cache = {}
        off = []
        alone = set()
        for inst in flops:
            net = inst.findITerm("CLK").getNet()
            problem = leaf_problem(net, cache)
            if problem:
                off.append(f"{inst.getName()}: {problem}")
            elif problem == "":
                alone.add(net.getName())
        detail = (f"{len(flops) - len(off)} of {len(flops)} spare flops on clock-tree leaves, "
                  f"{len(alone)} of those leaves clock spares alone")
        if off:
            detail += f"; first {off[0]}"
        results.report("spare clock leaves", bool(flops) and not off, len(off), "0 off a leaf", detail)

    if "spare scan chains" in wanted:
        members, complete, broken = chain_members(block)
        outside = []
        for inst in flops:
            enable = source_port(inst.findITerm("SE").getNet())
            if inst.getName() not in members:
                outside.append(f"{inst.getName()} is in no whole chain")
            elif enable != "scan_en":
                outside.append(f"{inst.getName()} has SE from {enable}")
        detail = (f"{len(flops) - len(outside)} of {len(flops)} spare flops in {complete} whole chains from scan_in to "
                  f"scan_out, SE on scan_en")
        if broken:
            detail += f"; {len(broken)} chains not whole at this level (first scan_in[{broken[0]}])"
        if outside:
            detail += f"; first {outside[0]}"
        results.report("spare scan chains", bool(flops) and not outside, len(outside), "0 outside a chain", detail)


def check_spare_distance(results, block, dbu, spares):
    bar = f"at most {SPARE_RADIUS_UM:.0f} um"
    if not spares:
        results.report("spare distance", False, None, bar, "no spare cells")
        return
    buckets = defaultdict(list)
    for inst in spares:
        x, y = centre(inst.getBBox(), dbu)
        buckets[(int(x // SPARE_RADIUS_UM), int(y // SPARE_RADIUS_UM))].append((x, y))
    die = block.getDieArea()
    rings = int(max(die.dx(), die.dy()) / dbu // SPARE_RADIUS_UM) + 2
    worst = (0.0, "")
    for inst in block.getInsts():
        if not is_logic_cell(inst) or is_spare(inst) or inst.getName().startswith("spare_"):
            continue
        x, y = centre(inst.getBBox(), dbu)
        column, row = int(x // SPARE_RADIUS_UM), int(y // SPARE_RADIUS_UM)
        nearest = math.inf
        ring = 1
        # Widen the search until a ring of buckets lies beyond the nearest spare found
        while ring <= rings and nearest > (ring - 1) * SPARE_RADIUS_UM:
            for dx in range(-ring, ring + 1):
                for dy in range(-ring, ring + 1):
                    if max(abs(dx), abs(dy)) < ring - 1:
                        continue
                    for sx, sy in buckets.get((column + dx, row + dy), ()):
                        nearest = min(nearest, math.hypot(sx - x, sy - y))
            ring += 1
        if nearest > worst[0]:
            worst = (nearest, inst.getName())
    results.report("spare distance", worst[0] <= SPARE_RADIUS_UM, round(worst[0], 1), bar,
                   f"farthest cell {worst[1]} from the nearest of {len(spares)} spares, centre to centre", " um")


# Routing layers

def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        step = decoder.next()
        if step == odb.dbWireDecoder.END_DECODE:
            return
        if step == odb.dbWireDecoder.TECH_VIA:
            yield decoder.getTechVia().getTopLayer()
        elif step == odb.dbWireDecoder.VIA:
            yield decoder.getVia().getTopLayer()
        else:
            layer = decoder.getLayer()
            if layer is not None:
                yield layer


def check_layers(results, block, level, is_routed):
    tech = block.getDataBase().getTech()
    signal_top = tech.findLayer(SIGNAL_TOP_LAYER[level]).getRoutingLevel()
    supply_top = tech.findLayer(SUPPLY_TOP_LAYER[level]).getRoutingLevel()
    bar = f"signals M1 to {SIGNAL_TOP_LAYER[level]}, supply at most {SUPPLY_TOP_LAYER[level]}"
    if MESH_LAYERS[level]:
        bar += f", mesh on {' and '.join(MESH_LAYERS[level])}"
    problems = []
    signal_levels = Counter()
    supply_levels = defaultdict(Counter)
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    via = wire.getBlockVia() or wire.getTechVia()
                    layer = via.getTopLayer()
                else:
                    layer = wire.getTechLayer()
                name = layer.getName()
                if supply:
                    supply_levels[net.getName()][name] += 1
                    if layer.getRoutingLevel() > supply_top:
                        problems.append(f"{net.getName()} strap on {name}")
                else:
                    signal_levels[name] += 1
                    if layer.getRoutingLevel() > signal_top:
                        problems.append(f"{net.getName()} special wire on {name}")
        wire = net.getWire()
        if wire is None:
            continue
        for layer in wire_layers(wire):
            name = layer.getName()
            if supply:
                supply_levels[net.getName()][name] += 1
                if layer.getRoutingLevel() > supply_top:
                    problems.append(f"{net.getName()} routed on {name}")
                    break
            else:
                signal_levels[name] += 1
                if layer.getRoutingLevel() > signal_top:
                    problems.append(f"{net.getName()} routed on {name}")
                    break
    for bterm in block.getBTerms():
        limit = supply_top if bterm.getSigType() in ("POWER", "GROUND") else signal_top
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > limit:
                    problems.append(f"pin {bterm.getName()} on {layer.getName()}")
    supplies = [net.getName() for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")]
    for name in supplies:
        for layer in MESH_LAYERS[level]:
            if supply_levels[name][layer] == 0:
                problems.append(f"{name} has no mesh on {layer}")
    if not supplies:
        problems.append("no supply net")
    if not is_routed:
        problems.append("no signal net is routed")
    used = sorted(signal_levels, key=lambda name: tech.findLayer(name).getRoutingLevel())
    detail = f"signal wires on {' '.join(used) if used else 'no layer'}"
    if problems:
        detail += f"; {len(problems)} problems, first {problems[0]}"
    results.report("routing layers", not problems, len(problems), bar, detail)


# Completion to grant

def check_completion(results, bench):
    bar = f"at most {MAX_COMPLETION_TO_GRANT} cycles"
    if bench is None or not os.path.exists(bench):
        results.report("completion to grant", False, None, bar, f"no bench log at {bench}")
        return
    logs = [bench]
    if os.path.isdir(bench):
        logs = sorted(os.path.join(folder, name) for folder, _, names in os.walk(bench)
                      for name in names if name.endswith(".log"))
    counts = []
    unparsed = []
    for path in logs:
        with open(path, errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                if "completion_to_grant" not in line:
                    continue
                match = COMPLETION_LINE.search(line)
                if match:
                    counts.append((int(match.group(1)), path))
                else:
                    unparsed.append(f"{path}:{number}: {line.strip()}")
    if unparsed:
        results.report("completion to grant", False, None, bar, f"unparsed line {unparsed[0]}")
        return
    if not counts:
        results.report("completion to grant", False, None, bar,
                       f"no 'completion_to_grant max N cycles' line in {len(logs)} logs under {bench}")
        return
    worst, path = max(counts)
    results.report("completion to grant", worst <= MAX_COMPLETION_TO_GRANT, worst, bar,
                   f"worst of {len(counts)} bench lines, in {path}", " cycles")


# Grant loop slack

GRANT_LOOP_TCL = """\
read_db {database}
foreach lib {{{liberty}}} {{
    read_liberty $lib
}}
source {rc}
set ::clock_tree_built {clock_tree_built}
set spef {{{spef}}}
if {{$spef ne ""}} {{
    read_spef $spef
}}
read_sdc {sdc}
if {{$::clock_tree_built}} {{
    set_propagated_clock [all_clocks]
}}
if {{$spef ne ""}} {{
    read_spef $spef
}} else {{
    estimate_parasitics -placement
}}

set registers {{}}
foreach register [all_registers -cells] {{
    if {{[string match {{{pattern}}} [get_full_name $register]]}} {{
        lappend registers $register
    }}
}}
puts "grant_loop_registers [llength $registers]"
set paths [find_timing_paths -from $registers -to $registers -path_delay max -group_path_count 1 -sort_by_slack]
set worst [lindex $paths 0]
set start {{}}
foreach pin [lreverse [[$worst path] pins]] {{
    if {{[get_property $pin is_register_clock]}} {{
        set start [get_full_name $pin]
        break
    }}
}}
puts [format "grant_loop_path %s %s" $start [get_full_name [$worst pin]]]
puts [format "grant_loop_slack_ps %.1f" [expr {{[$worst slack] * 1e12}}]]
report_checks -from $registers -to $registers -path_delay max -fields {{fanout cap slew}} -digits 1
"""


def check_grant_loop(results, args, stage):
    bar = f"at least {MIN_GRANT_LOOP_SLACK_PS:.0f} ps at SS"
    spef = args.spef if args.spef and stage.startswith("6_final") and os.path.exists(args.spef) else ""
    parasitics = "extracted SPEF" if spef else "placement estimate"
    missing = [path for path in [args.rc, args.sdc, *(args.liberty or "").split()] if not os.path.exists(path)]
    if not args.liberty or missing:
        results.report("grant loop slack", False, None, bar, f"missing inputs {' '.join(missing) or 'Liberty'}")
        return
    name = os.path.splitext(os.path.basename(args.json))[0]
    script = os.path.join(os.path.dirname(args.json), f"{name}_grant_loop.tcl")
    log = os.path.join(os.path.dirname(args.json), f"{name}_grant_loop.log")
    post_tree = 1 if re.match(r"[4-6]_", stage) else 0
    with open(script, "w") as handle:
        handle.write(GRANT_LOOP_TCL.format(database=os.path.abspath(args.database), liberty=args.liberty,
                                           rc=args.rc, clock_tree_built=post_tree, spef=spef, sdc=args.sdc,
                                           pattern=ARBITER_PATTERN))
    print(f"timing the grant loop at SS on {stage} with {parasitics}, log {log}", flush=True)
    try:
        with open(log, "w") as output:
            code = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "4", script], stdout=output,
                                  stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        results.report("grant loop slack", False, None, bar, f"sta did not finish: {error}")
        return
    with open(log, errors="replace") as handle:
        text = handle.read()
    slack = re.search(r"^grant_loop_slack_ps (-?[\d.]+)$", text, re.MULTILINE)
    path = re.search(r"^grant_loop_path (\S+) (\S+)$", text, re.MULTILINE)
    count = re.search(r"^grant_loop_registers (\d+)$", text, re.MULTILINE)
    if code != 0 or not slack or not path or not count or int(count.group(1)) == 0:
        tail = text.strip().splitlines()[-1] if text.strip() else "empty log"
        results.report("grant loop slack", False, None, bar, f"sta exit {code}, last line: {tail}")
        return
    figure = float(slack.group(1))
    results.report("grant loop slack", figure >= MIN_GRANT_LOOP_SLACK_PS, figure, bar,
                   f"{count.group(1)} arbiter registers, worst from {path.group(1)} to {path.group(2)}, "
                   f"{parasitics}, 5% OCV, {'propagated' if post_tree else 'ideal'} clocks", " ps")


# Bad copies for the negative tests

def remove_instance(inst):
    """Destroy an instance, spares included, which carry dont_touch"""
    inst.setDoNotTouch(False)
    odb.dbInst_destroy(inst)


def spoil(block, db, dbu, kind):
    insts = sorted(block.getInsts(), key=lambda inst: inst.getName())
    spares = [inst for inst in insts if is_spare(inst)]
    spare_flops = [inst for inst in spares if inst.getMaster().isSequential()]
    if kind == "utilization":
        master = db.findMaster("BUFx16f_ASAP7_75t_L")
        core = block.getCoreArea()
        extra = 0.15 * core.dx() * core.dy()
        count = int(extra / (master.getWidth() * master.getHeight())) + 1
        for index in range(count):
            odb.dbInst_create(block, master, f"targets_extra_{index}")
        return f"added {count} unplaced BUFx16f cells, 15% of the core"
    if kind == "slvt":
        cells = [inst for inst in insts if is_logic_cell(inst) and not inst.getMaster().getName().endswith("_SL")]
        swapped = 0
        for inst in cells[: int(0.4 * len(cells))]:
            twin = db.findMaster(re.sub(r"_(L|R)$", "_SL", inst.getMaster().getName()))
            if twin is not None and inst.swapMaster(twin):
                swapped += 1
        return f"swapped {swapped} cells to SLVT"
    if kind == "spare_share":
        doomed = [inst for index, inst in enumerate(spares) if index % 3]
        for inst in doomed:
            remove_instance(inst)
        return f"removed {len(doomed)} of {len(spares)} spares"
    if kind == "spare_mix":
        for inst in spare_flops:
            remove_instance(inst)
        return f"removed all {len(spare_flops)} spare flops"
    if kind == "spare_distance":
        core = block.getCoreArea()
        left, bottom = core.xMin() / dbu, core.yMin() / dbu
        doomed = [inst for inst in spares
                  if centre(inst.getBBox(), dbu)[0] < left + 36 and centre(inst.getBBox(), dbu)[1] < bottom + 36]
        for inst in doomed:
            remove_instance(inst)
        return f"removed {len(doomed)} spares within 36 um of the south-west corner"
    if kind == "spare_clock":
        flop = spare_flops[0]
        root = clock_root(flop.findITerm("CLK").getNet(), {})
        flop.findITerm("CLK").connect(block.findBTerm(root).getNet())
        return f"moved the clock pin of {flop.getName()} to the root net of {root}"
    if kind == "spare_scan":
        flop = spare_flops[0]
        flop.findITerm("SI").disconnect()
        return f"opened the scan input of {flop.getName()}"
    if kind == "layers":
        layer = db.getTech().findLayer("M7")
        net = odb.dbNet_create(block, "targets_stray_m7")
        wire = odb.dbWire_create(net)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        core = block.getCoreArea()
        encoder.newPath(layer, "ROUTED")
        encoder.addPoint(core.xMin() + 10 * dbu, core.yMin() + 10 * dbu)
        encoder.addPoint(core.xMin() + 20 * dbu, core.yMin() + 10 * dbu)
        encoder.end()
        return "added a signal wire of 10 um on M7"
    if kind == "channels":
        inst = block.findInst("u_slice3")
        x, y = inst.getLocation()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x + 8 * dbu, y)
        return "moved u_slice3 8 um east"
    raise ValueError(f"unknown fault {kind}")


SPOILS = ("utilization", "slvt", "spare_share", "spare_mix", "spare_distance", "spare_clock", "spare_scan",
          "layers", "channels")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", nargs="?", help="placed or routed database; the bench checks need none")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--only", help="targets to check, with commas between them")
    parser.add_argument("--json", help="summary file, by default build/targets/<design>.json")
    parser.add_argument("--bench", help="bench log, or a folder of them")
    parser.add_argument("--liberty", help="SS Liberty files, with spaces between them")
    parser.add_argument("--rc", help="the kit's set_layer_rc script")
    parser.add_argument("--sdc", help="functional-mode constraints")
    parser.add_argument("--spef", help="extracted parasitics of the final database")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--spoil", choices=SPOILS, help="write a bad copy of the database instead of checking it")
    parser.add_argument("--out", help="bad copy to write with --spoil")
    args = parser.parse_args()
    args.json = args.json or f"build/targets/{DESIGNS[args.level]}.json"

    wanted = LEVELS[args.level]
    if args.only:
        wanted = [name.strip() for name in args.only.split(",")]
        unknown = [name for name in wanted if name not in LEVELS[args.level]]
        if unknown:
            print(f"FAIL run: no target {', '.join(unknown)} at the {args.level} level")
            return 1

    # Judge the bench logs alone when no target needs the database
    if all(name in BENCH_TARGETS for name in wanted) and not args.spoil:
        results = Results(stage_of(args.database) if args.database else "bench")
        print(f"checking {DESIGNS[args.level]} from its bench logs, {args.bench}", flush=True)
        check_completion(results, args.bench)
        return finish(results, args)

    if odb is None:
        command = ["openroad", "-python", "-no_init", "-exit", os.path.abspath(__file__), *sys.argv[1:]]
        try:
            os.execvp(command[0], command)
        except OSError as error:
            print(f"FAIL run: cannot start openroad: {error}")
            return 1

    stage = stage_of(args.database) if args.database else "none"
    results = Results(stage)
    try:
        if args.database is None or not os.path.exists(args.database):
            raise FileNotFoundError(args.database or "no database given")
        db = odb.dbDatabase.create()
        odb.read_db(db, args.database)
        block = db.getChip().getBlock()
        dbu = block.getDefUnits()

        if args.spoil:
            print(f"{args.spoil}: {spoil(block, db, dbu, args.spoil)}", flush=True)
            os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
            odb.write_db(db, args.out)
            print(f"wrote {args.out}")
            return 0

        is_routed = routed(block)
        print(f"checking {DESIGNS[args.level]} at stage {stage} ({'routed' if is_routed else 'not routed'}), "
              f"{args.database}", flush=True)
        if "utilization" in wanted:
            check_utilization(results, block, dbu, stage)
        if "slice channels" in wanted:
            check_channels(results, block, dbu)
        if "slvt share" in wanted:
            check_slvt(results, block)
        if any(name.startswith("spare") for name in wanted):
            check_spares(results, block, dbu, wanted)
        if "routing layers" in wanted:
            check_layers(results, block, args.level, is_routed)
        if "completion to grant" in wanted:
            check_completion(results, args.bench)
        if "grant loop slack" in wanted:
            check_grant_loop(results, args, stage)
    except Exception as error:
        results.report("run", False, None, "runs to the end", f"{type(error).__name__}: {error}")

    missing = [name for name in wanted if name not in {row["target"] for row in results.rows}]
    for name in missing:
        results.report(name, False, None, "a figure", "not measured")
    return finish(results, args)


def finish(results, args):
    failed = results.failed()
    summary = {"design": DESIGNS[args.level], "database": args.database, "stage": results.stage,
               "verdict": "FAIL" if failed else "PASS", "targets": results.rows}
    os.makedirs(os.path.dirname(os.path.abspath(args.json)), exist_ok=True)
    with open(args.json, "w") as handle:
        json.dump(summary, handle, indent=2)
    print(f"{len(results.rows) - len(failed)} passed, {len(failed)} failed, summary in {args.json}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
