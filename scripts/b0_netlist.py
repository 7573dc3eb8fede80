"""Gate netlists with the kit's cell functions, cut at registers"""

import gzip
import hashlib
import json
import random
import re
from pathlib import Path

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bhdoBHDO][0-9a-fA-FxXzZ_]+)|(\d+)"
                   r"|(//[^\n]*|/\*.*?\*/|\(\*.*?\*\))|(\S)", re.S)
SUFFIX = re.compile(r"\$_\w+_$")


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, based, number, comment, other = match.groups()
        if comment is not None:
            continue
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif based is not None:
            yield ("const", based)
        elif number is not None:
            yield ("num", int(number))
        else:
            yield ("sym", other)


def constant_bits(text):
    """Bits of a based number, most significant first"""
    width, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    if any(c in "xz" for c in digits):
        value = 0
    else:
        value = int(digits, base)
    width = int(width) if width else 32
    return [f"1'b{(value >> i) & 1}" for i in reversed(range(width))]


class Netlist:
    """One flat module: ports, cell instances and assignments, by bit"""

    def __init__(self, path, top=None):
        self.path = Path(path)
        self.ports = {}
        self.ranges = {}
        self.cells = {}
        self.aliases = {}
        self._parse(self.path.read_text(), top)

    def _parse(self, text, top):
        stream = list(tokens(text))
        position = 0
        found = False
        while position < len(stream):
            kind, value = stream[position]
            if kind == "id" and value == "module":
                name = stream[position + 1][1]
                end = position
                while not (stream[end][0] == "id" and stream[end][1] == "endmodule"):
                    end += 1
                if top is None or name == top:
                    self.name = name
                    self._module(stream[position:end])
                    found = True
                position = end + 1
            else:
                position += 1
        if not found:
            raise SystemExit(f"netlist: no module {top or ''} in {self.path}")

    def _bits(self, stream, position):
        """Expand one expression into net bits, most significant first"""
        kind, value = stream[position]
        if kind == "sym" and value == "{":
            bits = []
            position += 1
            while not (stream[position] == ("sym", "}")):
                if stream[position] == ("sym", ","):
                    position += 1
                    continue
                more, position = self._bits(stream, position)
                bits += more
            return bits, position + 1
        if kind == "const":
            return constant_bits(value), position + 1
        if kind == "num":
            return constant_bits(f"32'd{value}"), position + 1
        name = value
        position += 1
        if position < len(stream) and stream[position] == ("sym", "["):
            high = stream[position + 1][1]
            if stream[position + 2] == ("sym", ":"):
                low = stream[position + 3][1]
                position += 5
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)], position
            return [f"{name}[{high}]"], position + 3
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)], position
        return [name], position

    def _module(self, stream):
        position = 0
        while stream[position] != ("sym", ";"):
            position += 1
        position += 1
        while position < len(stream):
            kind, value = stream[position]
            if kind == "id" and value in ("input", "output", "inout", "wire", "reg", "tri"):
                direction = value
                position += 1
                span = None
                if stream[position] == ("sym", "["):
                    span = (stream[position + 1][1], stream[position + 3][1])
                    position += 5
                while stream[position] != ("sym", ";"):
                    if stream[position][0] == "id" and stream[position][1] not in ("wire", "reg", "signed"):
                        name = stream[position][1]
                        if span is not None:
                            self.ranges[name] = span
                        if direction in ("input", "output", "inout"):
                            self.ports[name] = direction
                    position += 1
                position += 1
            elif kind == "id" and value == "assign":
                left, position = self._bits(stream, position + 1)
                position += 1
                right, position = self._bits(stream, position)
                for target, source in zip(reversed(left), reversed(right)):
                    self.aliases[target] = source
                position += 1
            elif kind == "id":
                master = value
                name = stream[position + 1][1]
                position += 3
                pins = {}
                while stream[position] != ("sym", ")"):
                    if stream[position] == ("sym", "."):
                        pin = stream[position + 1][1]
                        position += 3
                        if stream[position] == ("sym", ")"):
                            bits = []
                        else:
                            bits, position = self._bits(stream, position)
                        if len(bits) == 1:
                            pins[pin] = bits[0]
                        else:
                            for index, bit in enumerate(reversed(bits)):
                                pins[f"{pin}[{index}]"] = bit
                        position += 1
                    else:
                        position += 1
                self.cells[name] = (master, pins)
                position += 2
            else:
                position += 1

    def port_bits(self, direction):
        bits = []
        for name, kind in self.ports.items():
            if kind != direction:
                continue
            if name in self.ranges:
                high, low = self.ranges[name]
                step = -1 if high >= low else 1
                bits += [f"{name}[{i}]" for i in range(high, low + step, step)]
            else:
                bits.append(name)
        return bits


class Library:
    """Output functions, registers and clock gates of the Liberty cells, with pin directions of the rest"""

    def __init__(self, files, cache=None):
        key = hashlib.sha256("\n".join(str(f) for f in files).encode()).hexdigest()[:16]
        if cache is not None and Path(cache).is_file():
            data = json.loads(Path(cache).read_text())
            if data.get("key") == key:
                self.cells = data["cells"]
                return
        self.cells = {}
        for file in files:
            opener = gzip.open if str(file).endswith(".gz") else open
            with opener(file, "rt") as handle:
                self._read(handle)
        if cache is not None:
            Path(cache).write_text(json.dumps({"key": key, "cells": self.cells}))

    def _read(self, handle):
        cell = None
        pin = None
        depth = 0
        pin_depth = None
        for line in handle:
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
            if match and depth == 1:
                cell = {"inputs": [], "outputs": {}, "kind": "logic", "next": None, "buses": {}}
                self.cells[match.group(1)] = cell
            match = re.match(r"(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
            if match and cell is not None and depth == 2:
                pin = match.group(2)
                pin_depth = depth
            if cell is not None and depth == 2:
                if stripped.startswith("clock_gating_integrated_cell"):
                    cell["kind"] = "gate"
                elif cell["kind"] != "gate" and stripped.startswith(("ff ", "ff(")):
                    cell["kind"] = "register"
                elif cell["kind"] != "gate" and stripped.startswith(("latch", "statetable")):
                    cell["kind"] = "latch"
            match = re.match(r"next_state\s*:\s*\"([^\"]*)\"", stripped)
            if match and cell is not None:
                cell["next"] = match.group(1)
            if pin is not None and depth == pin_depth + 1:
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?", stripped)
                if match:
                    if match.group(1) == "input":
                        cell["inputs"].append(pin)
                    else:
                        cell["outputs"].setdefault(pin, None)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                if match:
                    cell["outputs"][pin] = match.group(1)
                if stripped.startswith("clock_gate_enable_pin") or stripped.startswith("clock_gate_test_pin"):
                    cell.setdefault("enables", []).append(pin)
            depth += stripped.count("{") - stripped.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if depth <= 1:
                cell = None


def expression(function, pins):
    """A Liberty function as a Python expression over the dict p"""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Za-z_][A-Za-z0-9_\[\]]*)\b", lambda m: f"p[{m.group(1)!r}]", text)
    return text


def signature(name, width, seed):
    digest = hashlib.sha256(f"{seed}:{name}".encode()).digest()
    return random.Random(digest).getrandbits(width)


class Design:
    """A netlist evaluated bit-parallel, with registers, clock gates and macros as cut points"""

    def __init__(self, netlist, library, constants, skip=()):
        self.netlist = netlist
        self.library = library
        self.constants = constants
        self.driver = {}
        self.loads = {}
        self.points = {}
        self.variables = {}
        self.functions = {}
        self.skip = skip
        self.renamed = {}
        for name, (master, pins) in netlist.cells.items():
            cell = library.cells.get(master)
            if cell is None or cell["kind"] == "latch" or (
                    cell["kind"] == "logic" and any(f is None for f in cell["outputs"].values())):
                kind = "macro"
            else:
                kind = cell["kind"]
            for pin, net in pins.items():
                base = pin.split("[")[0]
                output = cell is not None and (pin in cell["outputs"] or base in cell["outputs"])
                if output:
                    self.driver[self.resolve(net)] = (name, pin, kind)
                else:
                    self.loads.setdefault(self.resolve(net), []).append((name, pin))
            if any(name.startswith(prefix) for prefix in skip):
                continue
            if kind == "register":
                self.points[name] = (name, "next")
            elif kind == "gate":
                self.points[name] = (name, "enable")
            elif kind == "macro":
                for pin, net in pins.items():
                    base = pin.split("[")[0]
                    if cell is not None and (pin in cell["outputs"] or base in cell["outputs"]):
                        continue
                    self.points[f"{name}/{pin}"] = (name, pin)
        for bit in netlist.port_bits("output"):
            self.points[bit] = (None, bit)

    def resolve(self, net):
        seen = 0
        while net in self.netlist.aliases and seen < 100:
            net = self.netlist.aliases[net]
            seen += 1
        return net

    def compile(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            cell = self.library.cells[master]
            function = cell["outputs"][pin]
            if function is None:
                raise SystemExit(f"netlist: {master}/{pin} has no function")
            self.functions[key] = eval(f"lambda p, m: ({expression(function, cell)}) & m")
        return self.functions[key]

    def simulate(self, width=4096, seed=1):
        """Signatures of every net from random register states and inputs"""
        mask = (1 << width) - 1
        values = {"1'b0": 0, "1'b1": mask}
        for net, value in self.constants.items():
            values[net] = mask if value else 0
        for bit in self.netlist.port_bits("input"):
            if bit not in values:
                values[bit] = signature(f"port:{bit}", width, seed)
        self.mask = mask
        self.values = values
        for net in list(self.driver):
            self.value(net)
        return values

    def variable_name(self, instance, pin):
        master = self.netlist.cells[instance][0]
        cell = self.library.cells.get(master)
        if cell is not None and cell["kind"] == "register":
            instance = self.renamed.get(instance, instance)
            return f"reg:{SUFFIX.sub('', instance)}/{pin}"
        return f"out:{instance}/{pin}"

    def value(self, net):
        net = self.resolve(net)
        values = self.values
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current not in self.driver:
                values[current] = signature(f"float:{current}", self.mask.bit_length(), 1)
                stack.pop()
                continue
            instance, pin, kind = self.driver[current]
            if kind != "logic":
                values[current] = signature(self.variable_name(instance, pin), self.mask.bit_length(), 1)
                stack.pop()
                continue
            master, pins = self.netlist.cells[instance]
            cell = self.library.cells[master]
            pending = [self.resolve(pins[name]) for name in cell["inputs"] if name in pins
                       and self.resolve(pins[name]) not in values]
            if pending:
                stack.extend(pending)
                continue
            arguments = {name: values[self.resolve(pins[name])] if name in pins else 0 for name in cell["inputs"]}
            values[current] = self.compile(master, pin)(arguments, self.mask)
            stack.pop()
        return values[net]

    def point_value(self, key):
        instance, pin = self.points[key]
        if instance is None:
            return self.value(pin)
        master, pins = self.netlist.cells[instance]
        if pin in ("next", "enable"):
            cell = self.library.cells[master]
            arguments = {name: self.value(pins[name]) if name in pins else 0 for name in cell["inputs"]}
            if pin == "next":
                return eval(f"lambda p, m: ({expression(cell['next'], cell)}) & m")(arguments, self.mask)
            return (arguments.get(cell["enables"][0], 0) | arguments.get(cell["enables"][1], 0)) & self.mask
        return self.value(pins[pin])

    def cone(self, nets, stop=()):
        """Logic cells behind the nets, up to registers, macros, ports and the nets in stop"""
        cells = set()
        starts = {self.resolve(net) for net in nets}
        stack = list(starts)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in self.driver or (net in stop and net not in starts):
                continue
            instance, pin, kind = self.driver[net]
            if kind != "logic":
                continue
            cells.add(instance)
            master, pins = self.netlist.cells[instance]
            for name in self.library.cells[master]["inputs"]:
                if name in pins:
                    stack.append(self.resolve(pins[name]))
        return cells

    def point_nets(self, key):
        instance, pin = self.points[key]
        if instance is None:
            return [pin]
        master, pins = self.netlist.cells[instance]
        if pin in ("next", "enable"):
            return [net for name, net in pins.items() if name in self.library.cells[master]["inputs"]
                    and name not in ("CLK", "SE", "SI")]
        return [pins[pin]]
