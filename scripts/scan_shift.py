#!/usr/bin/env python3
"""Scan shift simulation through every chain of a gate-level netlist."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TEMPLATES = Path(__file__).resolve().parent / "scan_shift"

CHAIN_COUNT = 16
CHAIN_CLOCKS = ["clk_core"] * 15 + ["clk_ring"]
MARGIN_CYCLES = 50
HELD_HIGH = ("rst_core_n", "rst_ring_n", "scan_en", "test_mode")

SCAN_FLOP = re.compile(r"SDFHx[1-4]_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE = re.compile(r"ICGx\w+_ASAP7_75t_(L|R|SL)$")
STORAGE = re.compile(r"(DFF|DHL|DLL|SDF|ASYNC)\w*_ASAP7_75t_\w+$")
PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
SRAM_MODELS = [ROOT / "tb" / "sram" / "fakeram_256x128.v", ROOT / "tb" / "sram" / "fakeram7_64x256.v"]
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
LIBERTY_VTS = ("LVT", "RVT", "SLVT")


class ScanError(Exception):
    pass


# Verilog tokens
TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
  | (?P<bad>.)
""", re.X | re.S)

PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


class Lexer:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.tokens = self._scan()
        self.ahead = next(self.tokens, None)

    def _scan(self):
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == "skip":
                continue
            if kind == "bad":
                self.fail(f"unexpected character {match.group()!r}", match.start())
            value = match.group()
            if kind == "escaped" and PLAIN_NAME.fullmatch(value[1:]):
                kind, value = "name", value[1:]
            yield kind, value, match.start()

    def fail(self, message, position=None):
        if position is None:
            position = self.ahead[2] if self.ahead else len(self.text)
        line = self.text.count("\n", 0, position) + 1
        raise ScanError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.ahead[1] if self.ahead else None

    def take(self, expected=None):
        if self.ahead is None:
            self.fail("unexpected end of file")
        kind, value, _ = self.ahead
        if expected is not None and value != expected:
            self.fail(f"expected {expected!r}, found {value!r}")
        self.ahead = next(self.tokens, None)
        return kind, value

    def take_name(self):
        kind, value = self.take()
        if kind not in ("name", "escaped"):
            self.fail(f"expected a name, found {value!r}")
        return value

    def take_int(self):
        kind, value = self.take()
        if kind != "number" or "'" in value:
            self.fail(f"expected an integer, found {value!r}")
        return int(value)


def constant_bits(literal):
    """Bits of a sized or plain literal, MSB first, as '<0>', '<1>' or '<x>'."""
    if "'" not in literal:
        return [f"<{bit}>" for bit in format(int(literal), "032b")]
    size, value = literal.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    digits = digits.replace("_", "").lower()
    step = {"b": 1, "o": 3, "h": 4}.get(base)
    if step is None:
        digits = format(int(digits), "b")
        step = 1
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits += ["<x>"] * step
        else:
            bits += [f"<{bit}>" for bit in format(int(digit, 16), f"0{step}b")]
    width = int(size) if size else len(bits)
    bits = ["<0>"] * max(0, width - len(bits)) + bits
    return bits[len(bits) - width:]


def bit_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def parse_expression(lexer, ranges):
    """Bits of a connection or assign operand, MSB first."""
    kind, value = lexer.take()
    if value == "{":
        bits = []
        while True:
            if lexer.ahead and lexer.ahead[0] == "number" and "'" not in lexer.ahead[1]:
                count = lexer.take_int()
                lexer.take("{")
                inner = parse_expression(lexer, ranges)
                while lexer.peek() == ",":
                    lexer.take(",")
                    inner += parse_expression(lexer, ranges)
                lexer.take("}")
                bits += inner * count
            else:
                bits += parse_expression(lexer, ranges)
            if lexer.peek() == ",":
                lexer.take(",")
                continue
            lexer.take("}")
            return bits
    if kind == "number":
        return constant_bits(value)
    if kind not in ("name", "escaped"):
        lexer.fail(f"unexpected {value!r} in an expression")
    if lexer.peek() == "[":
        lexer.take("[")
        msb = lexer.take_int()
        lsb = msb
        if lexer.peek() == ":":
            lexer.take(":")
            lsb = lexer.take_int()
        lexer.take("]")
        return [f"{value}[{index}]" for index in bit_range(msb, lsb)]
    if value in ranges:
        return [f"{value}[{index}]" for index in bit_range(*ranges[value])]
    return [value]


def parse_range(lexer):
    if lexer.peek() != "[":
        return None
    lexer.take("[")
    msb = lexer.take_int()
    lexer.take(":")
    lsb = lexer.take_int()
    lexer.take("]")
    return msb, lsb


def parse_netlist(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ScanError(f"cannot read netlist: {error}")
    lexer = Lexer(text, path)
    netlist = None
    while lexer.peek() is not None:
        if netlist is not None:
            lexer.fail("a flat netlist with one module is expected")
        lexer.take("module")
        netlist = Netlist()
        netlist.name = lexer.take_name()
        lexer.take("(")
        while lexer.peek() != ")":
            if lexer.peek() in ("input", "output", "inout"):
                lexer.fail("ANSI port lists are not supported")
            netlist.ports.append(lexer.take_name())
            if lexer.peek() == ",":
                lexer.take(",")
        lexer.take(")")
        lexer.take(";")
        parse_module_body(lexer, netlist)
    if netlist is None:
        raise ScanError(f"{path}: no module found")
    return netlist


def parse_module_body(lexer, netlist):
    while True:
        word = lexer.peek()
        if word is None:
            lexer.fail("missing endmodule")
        if word == "endmodule":
            lexer.take()
            return
        if word in ("input", "output", "inout", "wire"):
            lexer.take()
            if lexer.peek() in ("wire", "reg"):
                lexer.take()
            width = parse_range(lexer)
            while True:
                name = lexer.take_name()
                if width is not None:
                    netlist.ranges[name] = width
                if word != "wire":
                    netlist.directions[name] = word
                if lexer.peek() != ",":
                    break
                lexer.take(",")
            lexer.take(";")
        elif word == "assign":
            lexer.take()
            while True:
                target = parse_expression(lexer, netlist.ranges)
                lexer.take("=")
                source = parse_expression(lexer, netlist.ranges)
                if len(target) != len(source):
                    lexer.fail("assign with operands of different widths")
                netlist.assigns += zip(target, source)
                if lexer.peek() != ",":
                    break
                lexer.take(",")
            lexer.take(";")
        else:
            kind, cell = lexer.take()
            if kind not in ("name", "escaped"):
                lexer.fail(f"unexpected {cell!r}")
            if lexer.peek() == "#":
                lexer.fail(f"parameterised instance of {cell} is not supported")
            instance = lexer.take_name()
            lexer.take("(")
            pins = {}
            while lexer.peek() != ")":
                lexer.take(".")
                pin = lexer.take_name()
                lexer.take("(")
                pins[pin] = [] if lexer.peek() == ")" else parse_expression(lexer, netlist.ranges)
                lexer.take(")")
                if lexer.peek() == ",":
                    lexer.take(",")
            lexer.take(")")
            lexer.take(";")
            netlist.instances.append((cell, instance, pins))


# Cell models
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]*?)\s*[;,)]?\s*$", re.M)
SIMPLE_ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(~?)\s*(\S+?)\s*;\s*$")


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.kind = "logic"


def read_models(text):
    """Pin directions of every module, and which one-input cells are buffers or inverters."""
    cells = {}
    for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
        cell = Cell(match.group(1))
        body = match.group(2)
        for declaration in DECLARATION.finditer(body):
            direction, msb, lsb, names = declaration.groups()
            width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
            for name in re.split(r"\s*,\s*", names.strip()):
                if re.fullmatch(r"\w+", name):
                    cell.pins[name] = (direction, width)
        cell.kind = classify(cell, body)
        cells[cell.name] = cell
    return cells


def classify(cell, body):
    inputs = [pin for pin, (direction, _) in cell.pins.items() if direction == "input"]
    outputs = [pin for pin, (direction, _) in cell.pins.items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or "always" in body:
        return "logic"
    drivers = {}
    for line in body.splitlines():
        line = line.strip()
        if not line.startswith("assign"):
            continue
        match = SIMPLE_ASSIGN.match(line)
        if match is None:
            return "logic"
        drivers[match.group(1)] = (match.group(2) == "~", match.group(3))
    signal = outputs[0]
    inverted = False
    for _ in range(len(drivers) + 1):
        if signal == inputs[0]:
            return "inverter" if inverted else "buffer"
        if signal not in drivers:
            return "logic"
        invert, signal = drivers[signal]
        inverted ^= invert
    return "logic"


def liberty_files():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise ScanError("FLOW_HOME is not set")
    folder = Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM"
    files = []
    for group in LIBERTY_GROUPS:
        for vt in LIBERTY_VTS:
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            if len(found) != 1:
                raise ScanError(f"expected one {group} {vt} TT Liberty file in {folder}, found {len(found)}")
            files.append(found[0])
    return files


def run(command, log, cwd, timeout, what):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=dict(os.environ, TMPDIR="/tmp"))
    except FileNotFoundError:
        raise ScanError(f"{what}: {command[0]} not found")
    except subprocess.TimeoutExpired:
        raise ScanError(f"{what} did not finish in {timeout} s, see {log}")
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise ScanError(f"{what} failed (exit {result.returncode}), see {log}:\n  " + "\n  ".join(tail))


def build_models(work):
    """Cell models from the kit's Liberty, our clock gate model and the SRAM models."""
    libraries = liberty_files()
    script = work / "cell_models.ys"
    lines = [f"read_liberty -ignore_miss_func {library}" for library in libraries]
    lines.append(f"write_verilog -noattr {work / 'cell_models.v'}")
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-s", str(script)], work / "cell_models.log", work, 600, "Yosys cell models")
    models = (work / "cell_models.v").read_text()

    # read_liberty leaves out the clock gates, so every ICG cell of the kit gets our own model
    template = (TEMPLATES / "clock_gate.v").read_text()
    template = template[re.search(r"^module ", template, re.M).start():]
    gate_names = set()
    for library in libraries:
        if library.suffix == ".lib" and "_SEQ_" in library.name:
            gate_names.update(re.findall(r"^\s*cell\s*\(\s*(ICG\w+)\s*\)", library.read_text(), re.M))
    if not gate_names:
        raise ScanError("no ICG cell found in the SEQ Liberty files")
    gates = "".join(template.replace("@CELL@", name) for name in sorted(gate_names))
    (work / "clock_gates.v").write_text(gates)

    for model in SRAM_MODELS:
        if not model.is_file():
            raise ScanError(f"SRAM model {model} is missing")
    sram = "".join(model.read_text() for model in SRAM_MODELS)
    return read_models(models + gates + sram)


class Design:
    """Connectivity of the netlist: the driver of every net bit and the pins of every instance."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.instances = {}
        self.drivers = {}
        self.physical = {}

        for port in netlist.ports:
            if port not in netlist.directions:
                raise ScanError(f"port {port} has no direction")
            if netlist.directions[port] == "input":
                for bit in self.port_bits(port):
                    self.drive(bit, ("port", bit))

        for cell_name, name, pins in netlist.instances:
            cell = cells.get(cell_name)
            if cell is None:
                if PHYSICAL_ONLY.match(cell_name) and not any(pins.values()):
                    self.physical[cell_name] = self.physical.get(cell_name, 0) + 1
                    continue
                raise ScanError(f"instance {name}: no model for cell {cell_name}")
            if name in self.instances:
                raise ScanError(f"instance {name} appears twice")
            self.instances[name] = (cell_name, pins)
            for pin, bits in pins.items():
                if pin not in cell.pins:
                    raise ScanError(f"instance {name}: cell {cell_name} has no pin {pin}")
                direction, width = cell.pins[pin]
                if bits and len(bits) != width:
                    raise ScanError(f"instance {name}: pin {pin} takes {width} bits, connected to {len(bits)}")
                if direction == "output":
                    for index, bit in enumerate(bits):
                        self.drive(bit, ("pin", name, pin, width - 1 - index))

        for target, source in netlist.assigns:
            self.drive(target, ("assign", source))

    def port_bits(self, port):
        if port in self.netlist.ranges:
            return [f"{port}[{index}]" for index in bit_range(*self.netlist.ranges[port])]
        return [port]

    def drive(self, bit, driver):
        if bit.startswith("<"):
            raise ScanError(f"constant driven by {driver}")
        if bit in self.drivers:
            raise ScanError(f"net {bit} has two drivers: {self.drivers[bit]} and {driver}")
        self.drivers[bit] = driver

    def pin_bit(self, instance, pin):
        bits = self.instances[instance][1].get(pin, [])
        if len(bits) != 1:
            raise ScanError(f"instance {instance}: pin {pin} is not connected to one net")
        return bits[0]

    def single_input(self, instance):
        cell_name, pins = self.instances[instance]
        for pin, (direction, _) in self.cells[cell_name].pins.items():
            if direction == "input":
                return self.pin_bit(instance, pin)
        raise ScanError(f"instance {instance} has no input")

    def scan_flops(self):
        return sorted(name for name, (cell, _) in self.instances.items() if SCAN_FLOP.match(cell))


class Chain:
    def __init__(self, index):
        self.index = index
        self.clock = CHAIN_CLOCKS[index]
        self.flops = []
        self.inversions = 0
        self.problems = []
        self.roots = set()

    @property
    def length(self):
        return len(self.flops)


def trace_chain(design, index):
    """Walks back from scan_out through buffers, inverters and QN to SI links until scan_in."""
    chain = Chain(index)
    net = f"scan_out[{index}]"
    seen = set()
    while True:
        if net in seen:
            chain.problems.append(f"loop at net {net}")
            break
        seen.add(net)
        if net.startswith("<"):
            chain.problems.append(f"tied to constant {net[1]} after {chain.length} flops from scan_out")
            break
        driver = design.drivers.get(net)
        if driver is None:
            chain.problems.append(f"net {net} has no driver")
            break
        if driver[0] == "port":
            if driver[1] != f"scan_in[{index}]":
                chain.problems.append(f"starts at {driver[1]}")
            break
        if driver[0] == "assign":
            net = driver[1]
            continue
        _, instance, pin, _ = driver
        cell_name = design.instances[instance][0]
        kind = design.cells[cell_name].kind
        if SCAN_FLOP.match(cell_name) and pin == "QN":
            chain.flops.append(instance)
            chain.inversions += 1
            net = design.pin_bit(instance, "SI")
        elif kind in ("buffer", "inverter"):
            chain.inversions += kind == "inverter"
            net = design.single_input(instance)
        else:
            chain.problems.append(f"net {net} is driven by {cell_name} {instance} pin {pin}")
            break
    chain.flops.reverse()
    return chain


class ClockTracer:
    """Root port of a clock pin, through buffers, inverters and clock gates."""

    def __init__(self, design):
        self.design = design
        self.roots = {}

    def root(self, net):
        path = []
        inverted = False
        root = None
        while root is None:
            if net in self.roots:
                root, extra = self.roots[net]
                inverted ^= extra
                break
            path.append((net, inverted))
            if len(path) > 10000:
                root = "a loop"
                break
            driver = self.design.drivers.get(net)
            if net.startswith("<") or driver is None:
                root = f"undriven net {net}"
            elif driver[0] == "port":
                root = driver[1]
            elif driver[0] == "assign":
                net = driver[1]
            else:
                _, instance, pin, _ = driver
                cell_name = self.design.instances[instance][0]
                kind = self.design.cells[cell_name].kind
                if CLOCK_GATE.match(cell_name) and pin == "GCLK":
                    net = self.design.pin_bit(instance, "CLK")
                elif kind in ("buffer", "inverter"):
                    inverted ^= kind == "inverter"
                    net = self.design.single_input(instance)
                else:
                    root = f"{cell_name} {instance}"
        for step, step_inverted in path:
            self.roots[step] = (root, inverted ^ step_inverted)
        return root + (" inverted" if inverted else "")


def check_structure(design):
    chains = [trace_chain(design, index) for index in range(CHAIN_COUNT)]

    # Every scan flop on exactly one chain
    owners = {}
    for chain in chains:
        for flop in chain.flops:
            owners.setdefault(flop, []).append(chain.index)
    problems = []
    flops = design.scan_flops()
    # Full scan: no flop or latch outside the scan flops
    unscanned = sorted(name for name, (cell, _) in design.instances.items()
                       if STORAGE.match(cell) and not SCAN_FLOP.match(cell))
    if unscanned:
        problems.append(f"{len(unscanned)} storage cells are no scan flops, first {unscanned[0]}")
    orphans = [flop for flop in flops if flop not in owners]
    if orphans:
        problems.append(f"{len(orphans)} scan flops are on no chain, first {orphans[0]}")
    for flop, indices in sorted(owners.items()):
        if len(indices) > 1:
            problems.append(f"scan flop {flop} is on chains {indices}")
            for index in indices:
                chains[index].problems.append(f"shares flop {flop}")

    # One clock root per chain
    tracer = ClockTracer(design)
    for chain in chains:
        for flop in chain.flops:
            chain.roots.add(tracer.root(design.pin_bit(flop, "CLK")))
        if chain.flops and chain.roots != {chain.clock}:
            chain.problems.append("clock roots " + ", ".join(sorted(chain.roots)))
        if not chain.flops:
            chain.problems.append("no scan flop")
    return chains, flops, problems


# Shift simulation
def testbench(design):
    netlist = design.netlist
    connections = []
    for port in netlist.ports:
        direction = netlist.directions[port]
        width = len(design.port_bits(port))
        if port in ("scan_in", "scan_out") and width != CHAIN_COUNT:
            raise ScanError(f"port {port} has {width} bits, {CHAIN_COUNT} expected")
        if direction == "inout":
            raise ScanError(f"inout port {port} is not supported")
        if port in ("clk_core", "clk_ring", "scan_in", "scan_out"):
            value = port
        elif port in HELD_HIGH:
            value = "1'b1"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    for port in ("clk_core", "clk_ring", "scan_in", "scan_out") + HELD_HIGH:
        if port not in netlist.directions:
            raise ScanError(f"netlist has no port {port}")
    template = (TEMPLATES / "scan_shift_tb.sv").read_text()
    return template.replace("@DESIGN@", netlist.name).replace("@CONNECTIONS@", ",\n".join(connections))


def read_memory(path, width, cycles):
    if not path.is_file():
        raise ScanError(f"simulation wrote no {path.name}")
    words = []
    for line in path.read_text().splitlines():
        line = line.split("//")[0].strip()
        if not line:
            continue
        if line.startswith("@"):
            raise ScanError(f"{path.name}: address records are not expected")
        if not re.fullmatch(r"[01]+", line) or len(line) != width:
            raise ScanError(f"{path.name}: cannot read {line!r}")
        words.append(int(line, 2))
    if len(words) != cycles:
        raise ScanError(f"{path.name}: {len(words)} words, {cycles} expected")
    return words


def simulate(design, work, netlist_path, cycles, seed, jobs):
    stubs = "".join(f"module {name}();\nendmodule\n" for name in sorted(design.physical))
    (work / "physical_stubs.v").write_text(stubs)
    (work / "scan_shift_tb.sv").write_text(testbench(design))

    generator = random.Random(seed)
    stimulus = [generator.getrandbits(CHAIN_COUNT) for _ in range(cycles)]
    (work / "stimulus.mem").write_text("".join(format(word, "016b") + "\n" for word in stimulus))
    for name in ("core_seen.mem", "ring_seen.mem"):
        (work / name).unlink(missing_ok=True)

    sources = [work / "scan_shift_tb.sv", work / "cell_models.v", work / "clock_gates.v",
               work / "physical_stubs.v"] + SRAM_MODELS + [Path(netlist_path).resolve()]
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--top-module", "scan_shift_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "--x-assign", "unique", "--x-initial", "unique",
               f"-GCYCLES={cycles}", "--Mdir", str(work / "obj"), "-o", "scan_shift_sim",
               "-CFLAGS", "-O1"] + [str(source) for source in sources]
    started = time.monotonic()
    run(command, work / "verilator.log", work, 1800, "Verilator build")
    built = time.monotonic()
    run([str(work / "obj" / "scan_shift_sim"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
        work / "simulation.log", work, 600, "simulation")
    if "scan shift bench finished" not in (work / "simulation.log").read_text():
        raise ScanError("simulation ended without its closing message")
    timing = (built - started, time.monotonic() - built)

    core_seen = read_memory(work / "core_seen.mem", 15, cycles)
    ring_seen = read_memory(work / "ring_seen.mem", 1, cycles)
    seen = [[(core_seen[cycle] >> index) & 1 for cycle in range(cycles)] for index in range(15)]
    seen.append([word & 1 for word in ring_seen])
    driven = [[(word >> index) & 1 for word in stimulus] for index in range(CHAIN_COUNT)]
    return driven, seen, timing


def observed_delay(driven, seen):
    """The delay and inversion at which scan_out follows scan_in, or None."""
    cycles = len(seen)
    for delay in range(cycles - MARGIN_CYCLES + 1):
        for inversion in (0, 1):
            if all(seen[cycle] == driven[cycle - delay] ^ inversion for cycle in range(delay, cycles)):
                return delay, inversion
    return None


def compare(chain, driven, seen):
    """None when scan_out repeats scan_in after the traced length and parity, else what it does."""
    cycles = len(seen[chain.index])
    parity = chain.inversions & 1
    own = driven[chain.index]
    expected = [own[cycle - chain.length] ^ parity for cycle in range(chain.length, cycles)]
    if chain.length > 0 and seen[chain.index][chain.length:] == expected:
        return None

    # Look for the input that scan_out does follow, its own first
    candidates = [chain.index] + [index for index in range(CHAIN_COUNT)
                                  if index != chain.index and CHAIN_CLOCKS[index] == chain.clock]
    for index in candidates:
        found = observed_delay(driven[index], seen[chain.index])
        if found is not None:
            delay, inversion = found
            return (f"scan_out follows scan_in[{index}] after {delay} cycles, "
                    + ("inverted" if inversion else "not inverted"))
    return "scan_out follows no scan_in"


def write_netlist(database, work):
    """Netlist of an OpenROAD database, written into the work folder."""
    if shutil.which("openroad") is None:
        raise ScanError("openroad is not on PATH")
    netlist = work / (database.stem + ".v")
    netlist.unlink(missing_ok=True)
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {database.resolve()}\nwrite_verilog {netlist}\n")
    run(["openroad", "-exit", "-no_init", str(script)], work / "write_netlist.log", work, 600, "OpenROAD netlist")
    if not netlist.is_file():
        raise ScanError(f"OpenROAD wrote no {netlist}")
    return netlist


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a gate-level ele netlist")
    parser.add_argument("netlist", help="flat gate-level Verilog netlist, or an OpenROAD database (.odb)")
    parser.add_argument("--work", help="scratch folder (default build/scan_shift/NETLIST_STEM)")
    parser.add_argument("--seed", type=int, default=1, help="seed of the scan_in streams")
    parser.add_argument("--jobs", type=int, default=4, help="Verilator build threads")
    arguments = parser.parse_args()

    netlist_path = Path(arguments.netlist)
    work = Path(arguments.work).resolve() if arguments.work else ROOT / "build" / "scan_shift" / netlist_path.stem
    try:
        for tool in ("yosys", "verilator"):
            if shutil.which(tool) is None:
                raise ScanError(f"{tool} is not on PATH")
        work.mkdir(parents=True, exist_ok=True)
        if netlist_path.suffix == ".odb":
            netlist_path = write_netlist(netlist_path, work)
        cells = build_models(work)
        netlist = parse_netlist(netlist_path)
        design = Design(netlist, cells)
        chains, flops, problems = check_structure(design)
        skipped = ", ".join(f"{count} {name}" for name, count in sorted(design.physical.items()))
        print(f"netlist {netlist_path}: {len(design.instances)} cells, {len(flops)} scan flops"
              + (f", skipped {skipped}" if skipped else ""))

        results = {chain.index: list(chain.problems) for chain in chains}
        cycles = max(chain.length for chain in chains) + MARGIN_CYCLES
        driven, seen, timing = simulate(design, work, netlist_path, cycles, arguments.seed, arguments.jobs)
        print(f"shift of {cycles} cycles a clock, build {timing[0]:.0f} s, run {timing[1]:.0f} s")
        for chain in chains:
            mismatch = compare(chain, driven, seen)
            if mismatch:
                results[chain.index].append(mismatch)
    except ScanError as error:
        print(f"error: {error}")
        print("SCAN SHIFT FAIL")
        return 2

    print(f"{'chain':>5}  {'clock':<8}  {'length':>6}  {'inversions':>10}  result")
    for chain in chains:
        faults = results[chain.index]
        verdict = "PASS" if not faults else "FAIL  " + "; ".join(faults)
        print(f"{chain.index:>5}  {chain.clock:<8}  {chain.length:>6}  {chain.inversions:>10}  {verdict}")
    for problem in problems:
        print(f"FAIL  {problem}")
    passed = not problems and not any(results.values())
    print("SCAN SHIFT PASS" if passed else "SCAN SHIFT FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
