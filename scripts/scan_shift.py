#!/usr/bin/env python3
"""Scan shift simulation of a final netlist."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

BENCH = Path("tb/scan/scan_shift_tb.sv")
SRAM_MODELS = sorted(Path("rtl/models").glob("*.sv"))
CELL_MODEL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                    "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
                    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
SEQUENTIAL_MODELS = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
CELL_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_")
FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_")

# Flop outputs get this clock-to-output delay, so that a flop clocked a
# few zero-delay buffers later than its neighbor in the chain cannot take
# the neighbor's new value on the same edge.
FLOP_DELAY_NS = 0.05
KNOWN_COMPILE_MESSAGE = re.compile(r"sorry: ifnone with an edge-sensitive path is not supported")
PATTERN_BITS = 128
TOOL_SECONDS = 1800


class Failure(Exception):
    pass


def log(message):
    print(f"scan_shift: {message}", flush=True)


def run(step, command, log_path):
    log(step)
    started = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=TOOL_SECONDS)
    except FileNotFoundError:
        raise Failure(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise Failure(f"{step} ran past {TOOL_SECONDS} s")
    log_path.write_text(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-15:])
        raise Failure(f"{step} exited with {result.returncode} (log {log_path})\n{tail}")
    log(f"{step} took {time.time() - started:.0f} s")
    return result.stdout


# Netlist reading

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("constant", constant)
        elif number is not None:
            yield ("number", int(number))
        else:
            yield ("symbol", symbol)


def bus_bits(name, width_range):
    if width_range is None:
        return [name]
    msb, lsb = width_range
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def parse_expression(items, module):
    """Bits of one connection, most significant first."""
    bits = []
    position = 0
    while position < len(items):
        kind, value = items[position]
        if kind == "symbol" and value in "{},":
            position += 1
        elif kind == "constant":
            bits.extend(["1'b" + character for character in constant_bits(value)])
            position += 1
        elif kind == "name":
            if position + 1 < len(items) and items[position + 1] == ("symbol", "["):
                first = items[position + 2][1]
                if items[position + 3] == ("symbol", ":"):
                    bits.extend(bus_bits(value, (first, items[position + 4][1])))
                    position += 6
                else:
                    bits.append(f"{value}[{first}]")
                    position += 4
            else:
                bits.extend(bus_bits(value, module.widths.get(value)))
                position += 1
        else:
            raise Failure(f"unreadable connection {items} in {module.name}")
    return bits


def constant_bits(text):
    width, value = text.split("'")
    base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        return ["x"] * int(width)
    return list(format(int(digits, base), f"0{width}b"))[-int(width):]


def parse_netlist(path):
    """Modules of a structural netlist as written by OpenROAD."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    modules = {}
    module = None
    statement = []
    for token in tokens(text):
        if token != ("symbol", ";"):
            statement.append(token)
            if token == ("name", "endmodule") and len(statement) == 1:
                module = None
                statement = []
            continue
        if not statement:
            continue
        head = statement[0][1]
        if head == "module":
            module = Module(statement[1][1])
            modules[module.name] = module
        elif module is None:
            raise Failure(f"statement outside a module in {path}: {statement[:4]}")
        elif head in ("input", "output", "inout", "wire"):
            width_range = None
            rest = statement[1:]
            if rest and rest[0] == ("symbol", "["):
                width_range = (rest[1][1], rest[3][1])
                rest = rest[5:]
            for kind, name in rest:
                if kind == "name":
                    if head != "wire":
                        module.ports[name] = head
                    if width_range is not None:
                        module.widths[name] = width_range
        elif head == "assign":
            raise Failure(f"assign statements are not handled ({path}, module {module.name})")
        else:
            module.instances.append((head, statement[1][1], statement[3:-1]))
        statement = []
    for module in modules.values():
        parsed = []
        for master, name, body in module.instances:
            pins = {}
            position = 0
            while position < len(body):
                if body[position] == ("symbol", "."):
                    pin = body[position + 1][1]
                    depth = 0
                    start = position + 3
                    position = start
                    while True:
                        if body[position] == ("symbol", "("):
                            depth += 1
                        elif body[position] == ("symbol", ")"):
                            if depth == 0:
                                break
                            depth -= 1
                        position += 1
                    pins[pin] = parse_expression(body[start:position], module)
                position += 1
            parsed.append((master, name, pins))
        module.instances = parsed
    return modules


# Cell models

def parse_cell_models(folder):
    """Pin directions and the buffer or inverter function of each platform cell."""
    cells = {}
    for file_name in CELL_MODEL_FILES:
        path = folder / file_name
        if not path.is_file():
            raise Failure(f"missing cell model {path}")
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", path.read_text(), re.S | re.M):
            name, port_list, body = match.groups()
            pins = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for pin in names.split(","):
                    pins[pin.strip()] = direction
            function = body.split("// Timing")[0]
            gates = re.findall(r"^\s*(\w+)\s*\(", function.split("// Function")[-1], re.M)
            kind = None
            if gates == ["buf"] and set(pins) == {"A", "Y"}:
                kind = "buffer"
            elif gates == ["not"] and set(pins) == {"A", "Y"}:
                kind = "inverter"
            cells[name] = {"pins": pins, "ports": [pin.strip() for pin in port_list.split(",")], "kind": kind,
                           "file": file_name}
    return cells


def sram_pins(paths):
    srams = {}
    for path in paths:
        for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);", path.read_text(), re.S | re.M):
            pins = {}
            for direction, name in re.findall(r"(input|output)\s+logic\s*(?:\[[^\]]*\]\s*)?(\w+)", match.group(2)):
                pins[name] = direction
            srams[match.group(1)] = {"pins": pins, "kind": None}
    return srams


def cell_library(masters, platform_cells, srams):
    """Cell data for each master in the netlist, and the wrappers that bind it to a platform model."""
    library = {}
    wrappers = []
    missing = []
    for master in sorted(masters):
        if master in srams:
            library[master] = srams[master]
            continue
        match = CELL_SUFFIX.match(master)
        model = f"{match.group(1)}_ASAP7_75t_R" if match else None
        if model not in platform_cells:
            missing.append(master)
            continue
        cell = platform_cells[model]
        library[master] = cell
        sequential = cell["file"] == SEQUENTIAL_MODELS
        if model == master and not sequential:
            continue
        ports = cell["ports"]
        declarations = "".join(f"  {cell['pins'][pin]} {pin};\n" for pin in ports)
        if sequential:
            model += "_model"
        if FLOP.match(master):
            outputs = [pin for pin in ports if cell["pins"][pin] == "output"]
            inner = {pin: f"{pin}_cell" if pin in outputs else pin for pin in ports}
            body = "".join(f"  wire {inner[pin]};\n  assign #{FLOP_DELAY_NS} {pin} = {inner[pin]};\n" for pin in outputs)
        else:
            inner = {pin: pin for pin in ports}
            body = ""
        connections = ", ".join(f".{pin}({inner[pin]})" for pin in ports)
        wrappers.append(f"module {master} ({', '.join(ports)});\n{declarations}{body}"
                        f"  {model} u_cell ({connections});\nendmodule\n")
    if missing:
        raise Failure(f"no cell model for {', '.join(missing)}")
    return library, "\n".join(wrappers)


def sequential_copy(folder, out):
    """Run-time copy of the platform's sequential models, each module renamed NAME_model."""
    text = (folder / SEQUENTIAL_MODELS).read_text()
    text = re.sub(r"^module\s+(\w+_ASAP7_75t_R)\b", r"module \1_model", text, flags=re.M)

    # Drop the gates that only form timing-check conditions. Icarus
    # evaluates them on every input event, and they take half the run time.
    text, count = re.subn(r"// Additional timing gates\n.*?(?=\tspecify)", "", text, flags=re.S)
    if count == 0:
        raise Failure(f"no timing-check gates found in {folder / SEQUENTIAL_MODELS}")
    path = out / SEQUENTIAL_MODELS.replace(".v", "_model.v")
    path.write_text(text)
    return path


# Chain tracing

class Level:
    """Connectivity of one module, with its sub-modules traced on demand."""

    def __init__(self, name, modules, library):
        self.module = modules[name]
        self.modules = modules
        self.library = library
        self.loads = {}
        self.drivers = {}
        self.instances = {}
        for master, instance, pins in self.module.instances:
            self.instances[instance] = (master, pins)
            directions = self.pin_directions(master)
            for pin, bits in pins.items():
                direction = directions.get(pin)
                if direction is None:
                    raise Failure(f"{master} has no pin {pin} ({instance})")
                for index, net in enumerate(bits):
                    if direction[0] == "output":
                        self.drivers[net] = (instance, pin, index)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin, index))
        self.sub_levels = {}
        self.clock_cache = {}

    def pin_directions(self, master):
        if master in self.modules:
            sub = self.modules[master]
            return {port: (direction, sub.widths.get(port)) for port, direction in sub.ports.items()}
        if master not in self.library:
            raise Failure(f"no model for {master}")
        return {pin: (direction, None) for pin, direction in self.library[master]["pins"].items()}

    def sub_level(self, master):
        if master not in self.sub_levels:
            self.sub_levels[master] = Level(master, self.modules, self.library)
        return self.sub_levels[master]

    def port_bit(self, master, pin, index):
        """Name of bit index (counted from the most significant) of a sub-module port."""
        width_range = self.modules[master].widths.get(pin)
        return bus_bits(pin, width_range)[index]

    def clock_root(self, net):
        """Input port of this module that clocks a net, through buffers, inverters and clock gates."""
        if net in self.clock_cache:
            return self.clock_cache[net]
        first = net
        root = None
        for _ in range(100):
            if self.module.ports.get(re.sub(r"\[\d+\]$", "", net)) == "input":
                root = net
                break
            if net not in self.drivers:
                break
            instance, pin, index = self.drivers[net]
            master, pins = self.instances[instance]
            if master in self.modules:
                break
            if CLOCK_GATE.match(master):
                net = pins["CLK"][0]
            elif self.library[master]["kind"] in ("buffer", "inverter"):
                net = pins["A"][0]
            else:
                break
        self.clock_cache[first] = root
        return root

    def instance_net(self, instance, port_bit):
        """Net on this side of a sub-module's port bit."""
        master, pins = self.instances[instance]
        pin = re.sub(r"\[\d+\]$", "", port_bit)
        names = bus_bits(pin, self.modules[master].widths.get(pin))
        return pins[pin][names.index(port_bit)]

    def next_stops(self, net):
        """Scan stops reached from a net through buffers and inverters."""
        stops = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            current, inversions = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            if current.startswith("scan_out[") and self.module.ports.get(re.sub(r"\[\d+\]$", "", current)) == "output":
                stops.append(("port", current, None, inversions))
            for instance, pin, index in self.loads.get(current, []):
                master, pins = self.instances[instance]
                if master in self.modules:
                    if pin == "scan_in":
                        stops.append(("block", instance, self.port_bit(master, pin, index), inversions))
                    continue
                kind = self.library[master]["kind"]
                if SCAN_FLOP.match(master) and pin == "SI":
                    stops.append(("flop", instance, None, inversions))
                elif kind in ("buffer", "inverter") and "Y" in pins:
                    pending.append((pins["Y"][0], inversions + (kind == "inverter")))
        return stops

    def trace(self, start_net, want_end):
        """Follow a chain from a net to a scan_out port of this module."""
        chain = {"flops": [], "inversions": 0, "blocks": [], "clocks": set(), "end": None, "error": None}
        seen = set()
        net = start_net
        while chain["end"] is None:
            stops = self.next_stops(net)
            count = len(chain["flops"])
            if not stops:
                last = chain["flops"][-1] if count else "the scan input"
                chain["error"] = f"open after {count} flops, at {last} (net {net})"
                break
            if len(stops) > 1:
                chain["error"] = f"forks after {count} flops into {', '.join(stop[1] for stop in stops[:4])}"
                break
            kind, target, port, path_inversions = stops[0]
            chain["inversions"] += path_inversions
            if kind == "port":
                chain["end"] = target
                if want_end not in (None, target):
                    chain["error"] = f"ends at {target}"
            elif kind == "flop":
                if target in seen:
                    chain["error"] = f"loops back to {target}"
                    break
                seen.add(target)
                master, pins = self.instances[target]
                chain["flops"].append(target)
                chain["inversions"] += 1
                chain["clocks"].add(self.clock_root(pins["CLK"][0]))
                net = pins["QN"][0]
            else:
                master, pins = self.instances[target]
                inner = self.sub_level(master).trace(port, None)
                chain["flops"] += [f"{target}/{name}" for name in inner["flops"]]
                chain["inversions"] += inner["inversions"]
                chain["blocks"].append((master, port, len(inner["flops"])))
                for clock in inner["clocks"]:
                    chain["clocks"].add(self.clock_root(self.instance_net(target, clock)) if clock else None)
                if inner["error"]:
                    chain["error"] = f"in {target}: {inner['error']}"
                    break
                net = self.instance_net(target, inner["end"])
        return chain


def chain_report(path):
    """Chain lengths from the floorplan check or the stitching log."""
    lengths = {}
    for line in path.read_text().splitlines():
        match = re.match(r"INFO chain (\d+): (\d+) flops on \S+", line) or \
            re.match(r"chain (\d+)\s+\S+\s+(\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        raise Failure(f"no chain lines in {path}")
    return lengths


# Bench

def write_hookup(out, module, clocks, chains):
    """Module scan_shift_dut: the design with its clocks, test ports and every other input tied low."""
    lines = ["module scan_shift_dut (",
             f"  input  logic [{len(clocks) - 1}:0] clocks,",
             "  input  logic scan_en,",
             "  input  logic test_mode,",
             f"  input  logic [{chains - 1}:0] scan_in,",
             f"  output logic [{chains - 1}:0] scan_out",
             ");", "", f"  {module.name} dut ("]
    connections = []
    for port in sorted(module.ports):
        direction = module.ports[port]
        if port in clocks:
            connections.append(f".{port}(clocks[{clocks.index(port)}])")
        elif port in ("scan_en", "test_mode", "scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines += ["  );", "", "endmodule", ""]
    path = out / "scan_shift_dut.sv"
    path.write_text("\n".join(lines))
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path, help="final netlist of the level")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--block", action="append", default=[], type=Path,
                        help="netlist of a hardened block that the level instantiates")
    parser.add_argument("--report", action="append", default=[],
                        help="MODULE=FILE: the flow's chain report of a module, to cross-check the counts")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--platform", type=Path, help="ASAP7 platform folder, by default under $FLOW_HOME")
    arguments = parser.parse_args()
    if arguments.platform is None:
        if "FLOW_HOME" not in os.environ:
            raise Failure("FLOW_HOME is not set")
        arguments.platform = Path(os.environ["FLOW_HOME"]) / "platforms/asap7"

    started = time.time()
    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)
    failures = []

    # Read the netlists and the cell models
    missing = [str(path) for path in [arguments.netlist, *arguments.block, BENCH, *SRAM_MODELS] if not path.is_file()]
    if not SRAM_MODELS:
        missing.append("rtl/models/*.sv")
    if missing:
        raise Failure(f"missing inputs: {', '.join(missing)}")
    modules = {}
    for path in [*arguments.block, arguments.netlist]:
        log(f"reading {path}")
        for name, module in parse_netlist(path).items():
            if name in modules:
                raise Failure(f"module {name} is defined twice")
            modules[name] = module
    if arguments.top not in modules:
        raise Failure(f"module {arguments.top} is not in {arguments.netlist}")
    masters = {master for module in modules.values() for master, _, _ in module.instances} - set(modules)
    platform_cells = parse_cell_models(arguments.platform / "verilog/stdcell")
    library, wrappers = cell_library(masters, platform_cells, sram_pins(SRAM_MODELS))
    wrapper_path = out / "cell_wrappers.v"
    wrapper_path.write_text("`timescale 1ns/10ps\n" + wrappers)
    log(f"{len(masters)} cell masters, {wrappers.count('module ')} wrapped onto the platform's R models")

    # Trace every chain from scan_in to scan_out
    level = Level(arguments.top, modules, library)
    top = modules[arguments.top]
    if "scan_in" not in top.widths or "scan_out" not in top.widths:
        raise Failure(f"{arguments.top} has no scan_in and scan_out buses")
    chains = abs(top.widths["scan_in"][0] - top.widths["scan_in"][1]) + 1
    traces = []
    for chain in range(chains):
        trace = level.trace(f"scan_in[{chain}]", f"scan_out[{chain}]")
        traces.append(trace)
        clocks = sorted(clock or "?" for clock in trace["clocks"])
        log(f"traced chain {chain}: {len(trace['flops'])} flops, {trace['inversions']} inversions, "
            f"clock {','.join(clocks) or 'none'}" + (f", {trace['error']}" if trace["error"] else ""))

    # Cross-check the counts with the flow's chain reports
    reports = {}
    for entry in arguments.report:
        name, _, path = entry.partition("=")
        if not Path(path).is_file():
            raise Failure(f"missing chain report {path}")
        reports[name] = chain_report(Path(path))
    reported = []
    for chain, trace in enumerate(traces):
        parts = list(trace["blocks"])
        own = len(trace["flops"]) - sum(count for _, _, count in parts)
        if own or not parts:
            parts.insert(0, (arguments.top, f"scan_in[{chain}]", own))
        total = 0
        for module_name, port, count in parts:
            index = int(re.search(r"\[(\d+)\]", port).group(1))
            listed = reports.get(module_name, {}).get(index)
            if module_name not in reports:
                log(f"chain {chain}: no chain report for {module_name}, {count} flops not cross-checked")
            elif listed is None:
                failures.append(f"chain {chain}: the chain report of {module_name} has no chain {index}")
            elif listed != count and not trace["error"]:
                failures.append(f"chain {chain}: {count} flops traced in {module_name} chain {index}, "
                                f"{listed} reported")
            total = None if total is None or listed is None else total + listed
        reported.append(total)

    # Choose each chain's clock, length and polarity for the bench. A chain
    # that does not trace is simulated at its reported length, so that the
    # bench shows the break as well.
    clock_ports = sorted({clock for trace in traces for clock in trace["clocks"] if clock},
                         key=lambda name: (name != "core_clk", name))
    if not clock_ports:
        raise Failure("no chain has a clock")
    settings = []
    for chain, trace in enumerate(traces):
        length = len(trace["flops"])
        inversions = trace["inversions"]
        if trace["error"]:
            failures.append(f"chain {chain}: {trace['error']}")
            length = reported[chain]
            inversions = length
        known = sorted(clock for clock in trace["clocks"] if clock)
        if len(trace["clocks"]) != 1 or not known:
            failures.append(f"chain {chain}: clocked by {sorted(str(clock) for clock in trace['clocks'])}")
        if length is None or not known:
            failures.append(f"chain {chain}: not simulated, since its length or clock is unknown")
            settings.append(None)
        else:
            settings.append((clock_ports.index(known[0]), length, inversions % 2))
    simulated = [setting for setting in settings if setting]
    if not simulated:
        raise Failure("no chain can be simulated")

    # Build and run the bench in Icarus
    hookup = write_hookup(out, top, clock_ports, chains)
    chain_file = out / "chains.txt"
    chain_file.write_text("".join(f"{chain} {setting[0]} {setting[1]} {setting[2]}\n"
                                  for chain, setting in enumerate(settings) if setting))
    stdcells = arguments.platform / "verilog/stdcell"
    models = [stdcells / name for name in CELL_MODEL_FILES if name != SEQUENTIAL_MODELS]
    models.append(sequential_copy(stdcells, out))
    image = out / "scan_shift.vvp"
    sources = [BENCH, hookup, wrapper_path, *models, *SRAM_MODELS, *arguments.block, arguments.netlist]
    compile_log = run("compiling with iverilog",
                      ["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb",
                       f"-Pscan_shift_tb.CHAINS={chains}", f"-Pscan_shift_tb.CLOCKS={len(clock_ports)}",
                       *[str(path) for path in sources]], out / "iverilog.log")
    for line in compile_log.splitlines():
        if line.strip() and not KNOWN_COMPILE_MESSAGE.search(line):
            failures.append(f"iverilog: {line.strip()}")
    cycles = max(setting[1] for setting in simulated) + PATTERN_BITS + 2
    output = run(f"shifting {cycles} cycles on {len(clock_ports)} clocks with vvp",
                 ["vvp", "-n", str(image), f"+chains={chain_file}", f"+cycles={cycles}", f"+bits={PATTERN_BITS}"],
                 out / "vvp.log")

    # Judge each chain from the bench's counts
    results = {}
    for line in output.splitlines():
        match = re.match(r"scan_shift_tb: chain (\d+) first_known (-?\d+) compared (\d+) mismatches (\d+) "
                         r"unknown (\d+) toggles (\d+)$", line)
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
        elif line.strip() and not re.match(r"scan_shift_tb: (\d+ cycles shifted|done)$|\S+: \$finish called at", line):
            failures.append(f"vvp: {line.strip()}")
    if "scan_shift_tb: done" not in output.splitlines():
        failures.append("the bench did not finish")
    table = []
    for chain, setting in enumerate(settings):
        trace = traces[chain]
        traced = "-" if trace["error"] else len(trace["flops"])
        listed = "-" if reported[chain] is None else reported[chain]
        clock = ",".join(sorted(str(clock) for clock in trace["clocks"])) or "none"
        problems = []
        if setting is not None:
            length = setting[1]
            if chain not in results:
                problems.append("no result from the bench")
            else:
                first_known, compared, mismatches, unknown, toggles = results[chain]
                if toggles == 0:
                    problems.append("no activity on scan_out")
                if unknown:
                    problems.append(f"{unknown} of {compared} output bits unknown")
                if mismatches:
                    problems.append(f"{mismatches} of {compared} output bits differ from the pattern")
                if compared < PATTERN_BITS:
                    problems.append(f"only {compared} bits compared")
                if first_known < 0:
                    problems.append("scan_out never known")
                elif first_known != length:
                    problems.append(f"first known output after {first_known} cycles, expected {length}")
            failures += [f"chain {chain}: {problem}" for problem in problems]
        polarity = "-" if setting is None else ("inverted" if setting[2] else "true")
        failed = setting is None or problems or any(failure.startswith(f"chain {chain}:") for failure in failures)
        table.append((chain, traced, listed, clock, polarity, "FAIL" if failed else "pass"))

    # Report per chain
    log(f"{'chain':>5}  {'traced':>6}  {'report':>6}  {'clock':<14} {'scan_out':<9} result")
    for row in table:
        log(f"{row[0]:>5}  {row[1]:>6}  {row[2]:>6}  {row[3]:<14} {row[4]:<9} {row[5]}")
    for failure in failures:
        log(failure)
    failed = sum(1 for row in table if row[5] == "FAIL")
    elapsed = time.time() - started
    if failures:
        log(f"FAIL, {failed} of {chains} chains failed ({elapsed:.0f} s)")
        return 1
    lengths = [row[1] for row in table]
    log(f"PASS, {chains} chains of {min(lengths)} to {max(lengths)} flops shifted {PATTERN_BITS} pattern bits "
        f"({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        log(f"FAIL, {failure}")
        sys.exit(1)
