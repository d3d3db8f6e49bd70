#!/usr/bin/env python3
"""Scan capture simulation of a gate-level netlist with stall and clock gate enable faults."""

import argparse
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

from scan_shift import (CHAIN_COUNT, CLOCK_GATE, ROOT, SCAN_FLOP, SRAM_MODELS, Design, ScanError,
                        build_models, check_structure, parse_netlist, read_memory, run, write_netlist)

TEMPLATES = Path(__file__).resolve().parent / "scan_capture"

HELD_HIGH = ("rst_core_n", "rst_ring_n", "test_mode")
SRAM_CELLS = re.compile(r"fakeram\w*$")
STALL_COPY = re.compile(r"\\?(gen_lane\[\d+\]\.)?u_stall_\w+/")
PATTERNS = 32
GOOD_SEED = 1
X_SEEDS = (3, 5, 1234)


class Fault:
    def __init__(self, label, stuck, gate, stall=None):
        self.label = label
        self.stuck = stuck
        self.gate = gate
        self.stall = stall
        self.pin = None
        self.site = None
        self.flops = set()


# Fault list
# The stall fault sits on one branch of lane 0's stall copy, at the enable logic of one
# pipeline stage, so that the copy still reaches its other 23 gates. Both gate faults
# are on gates outside every stall copy's fan-out.
FAULTS = [
    Fault("lane 0 stall copy at stage 12", 0, "gen_lane[0].u_lane.u_gate_12.u_gate",
          stall="gen_lane[0].lane_stall"),
    Fault("tile port beat gate enable", 0, "u_tile_port.u_beat_gate.u_gate"),
    Fault("K1 configuration gate enable", 1, "u_regfile.config_register[4].u_config_gate.u_gate"),
]


def netlist_name(name):
    """The parser's spelling of an RTL name: escaped unless it is a plain identifier."""
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name


def reference(name, ranges=None):
    """A hierarchical reference below the DUT to a net bit or an instance."""
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if ranges is not None and match and match.group(1) in ranges:
        base, index = match.groups()
        return "dut." + (base + " " if base.startswith("\\") else base) + f"[{index}]"
    return "dut." + (name + " " if name.startswith("\\") else name)


class Connectivity:
    """Loads of every net and the clock gates above every flop."""

    def __init__(self, design):
        self.design = design
        self.loads = {}
        self.outputs = {}
        for name, (cell_name, pins) in design.instances.items():
            cell = design.cells[cell_name]
            outputs = []
            for pin, bits in pins.items():
                if cell.pins[pin][0] == "output":
                    outputs += bits
                else:
                    for bit in bits:
                        self.loads.setdefault(bit, []).append((name, pin))
            self.outputs[name] = outputs
        for target, source in design.netlist.assigns:
            self.loads.setdefault(source, []).append((None, target))
        self.gates_above = {}

    def kind(self, instance):
        return self.design.cells[self.design.instances[instance][0]].kind

    def clock_gates(self, net):
        """Every clock gate between a clock pin's net and its root."""
        path = []
        gates = ()
        while True:
            if net in self.gates_above:
                gates = self.gates_above[net]
                break
            path.append(net)
            driver = self.design.drivers.get(net)
            if driver is None or driver[0] == "port" or net.startswith("<"):
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, instance, pin, _ = driver
            cell_name = self.design.instances[instance][0]
            if CLOCK_GATE.match(cell_name) and pin == "GCLK":
                rest = self.clock_gates(self.design.pin_bit(instance, "CLK"))
                gates = (instance,) + rest
                break
            if self.kind(instance) not in ("buffer", "inverter"):
                raise ScanError(f"clock net {net} is driven by {cell_name} {instance}")
            net = self.design.single_input(instance)
        for step in path:
            self.gates_above[step] = gates
        return gates

    def capture_cone(self, nets, gates=()):
        """Scan flops whose captured value depends on the nets, at D or through a gate enable."""
        flops = set()
        gates = set(gates)
        pending = list(nets)
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, ()):
                if instance is None:
                    pending.append(pin)
                    continue
                cell_name = self.design.instances[instance][0]
                if SCAN_FLOP.match(cell_name):
                    if pin == "D":
                        flops.add(instance)
                elif CLOCK_GATE.match(cell_name):
                    if pin == "ENA":
                        gates.add(instance)
                elif not SRAM_CELLS.match(cell_name):
                    pending += self.outputs[instance]
        for flop in self.design.scan_flops():
            if gates.intersection(self.clock_gates(self.design.pin_bit(flop, "CLK"))):
                flops.add(flop)
        return flops


def floating_inputs(design):
    problems = []
    for name, (cell_name, pins) in design.instances.items():
        for pin, (direction, _) in design.cells[cell_name].pins.items():
            if direction != "input":
                continue
            bits = pins.get(pin, [])
            if not bits:
                problems.append(f"input {name}.{pin} is unconnected")
            for bit in bits:
                if bit == "<x>":
                    problems.append(f"input {name}.{pin} is tied to x")
                elif not bit.startswith("<") and bit not in design.drivers:
                    problems.append(f"input {name}.{pin} is on undriven net {bit}")
    for target, source in design.netlist.assigns:
        if source == "<x>" or not source.startswith("<") and source not in design.drivers:
            problems.append(f"assign to {target} from unknown or undriven {source}")
    return problems


def unknown_after_shift(design, connectivity):
    """Flops that capture SRAM read data, which the macro models leave unknown after shift."""
    nets = []
    for name, (cell_name, pins) in design.instances.items():
        if SRAM_CELLS.match(cell_name):
            for pin, (direction, _) in design.cells[cell_name].pins.items():
                if direction == "output":
                    nets += pins.get(pin, [])
    if not nets:
        raise ScanError("no SRAM macro found")
    return connectivity.capture_cone(nets)


def place_fault(fault, design, connectivity):
    gate = netlist_name(fault.gate)
    if gate not in design.instances or not CLOCK_GATE.match(design.instances[gate][0]):
        raise ScanError(f"{fault.label}: no clock gate {fault.gate}")
    if fault.stall is None:
        fault.pin = (gate, "ENA")
        fault.site = design.pin_bit(gate, "ENA")
        fault.flops = connectivity.capture_cone([], [gate])
        return

    # Stall copy output, then buffers only, so the branch keeps the stall's polarity
    stem = netlist_name(fault.stall)
    driver = design.drivers.get(stem)
    if driver is None or driver[0] != "pin" or not STALL_COPY.match(driver[1]):
        raise ScanError(f"{fault.label}: net {fault.stall} is not driven by a stall copy")
    branches = []
    pending = [stem]
    while pending:
        net = pending.pop()
        for instance, pin in connectivity.loads.get(net, ()):
            if instance is None:
                pending.append(pin)
            elif connectivity.kind(instance) == "buffer":
                pending += connectivity.outputs[instance]
            elif gate in gates_driven(instance, connectivity):
                branches.append((instance, pin, net))
    if len(branches) != 1:
        raise ScanError(f"{fault.label}: {len(branches)} branches of {fault.stall} reach {fault.gate}, one expected")
    instance, pin, net = branches[0]
    fault.pin = (instance, pin)
    fault.site = net
    fault.flops = connectivity.capture_cone(connectivity.outputs[instance])


def gates_driven(instance, connectivity):
    """Clock gates whose enable a cell drives, through buffers and inverters."""
    gates = set()
    pending = list(connectivity.outputs[instance])
    while pending:
        net = pending.pop()
        for load, pin in connectivity.loads.get(net, ()):
            if load is None:
                pending.append(pin)
            elif CLOCK_GATE.match(connectivity.design.instances[load][0]) and pin == "ENA":
                gates.add(load)
            elif connectivity.kind(load) in ("buffer", "inverter"):
                pending += connectivity.outputs[load]
    return gates


def testbench(design, faults):
    netlist = design.netlist
    for port in ("clk_core", "clk_ring", "scan_en", "scan_in", "scan_out") + HELD_HIGH:
        if port not in netlist.directions:
            raise ScanError(f"netlist has no port {port}")
    connections = []
    for port in netlist.ports:
        direction = netlist.directions[port]
        width = len(design.port_bits(port))
        if port in ("scan_in", "scan_out") and width != CHAIN_COUNT:
            raise ScanError(f"port {port} has {width} bits, {CHAIN_COUNT} expected")
        if direction == "inout":
            raise ScanError(f"inout port {port} is not supported")
        if port in ("clk_core", "clk_ring", "scan_en", "scan_in", "scan_out"):
            value = port
        elif port in HELD_HIGH:
            value = "1'b1"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")

    forces = []
    for number, fault in enumerate(faults, 1):
        instance, pin = fault.pin
        forces.append(f"      {number}: force {reference(instance)}.{pin} = 1'b{fault.stuck};")
    sites = ", ".join(reference(fault.site, netlist.ranges) for fault in reversed(faults))

    template = (TEMPLATES / "scan_capture_tb.sv").read_text()
    return (template.replace("@DESIGN@", netlist.name)
            .replace("@CONNECTIONS@", ",\n".join(connections))
            .replace("@FORCES@", "\n".join(forces))
            .replace("@SITES@", sites))


def build(design, work, netlist_path, faults, length, jobs):
    stubs = "".join(f"module {name}();\nendmodule\n" for name in sorted(design.physical))
    (work / "physical_stubs.v").write_text(stubs)
    (work / "scan_capture_tb.sv").write_text(testbench(design, faults))
    sources = [work / "scan_capture_tb.sv", work / "cell_models.v", work / "clock_gates.v",
               work / "physical_stubs.v"] + SRAM_MODELS + [Path(netlist_path).resolve()]
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--top-module", "scan_capture_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "--x-assign", "unique", "--x-initial", "unique",
               f"-GLENGTH={length}", f"-GPATTERNS={PATTERNS}", f"-GSITES={len(faults)}",
               "--Mdir", str(work / "obj"), "-o", "scan_capture_sim",
               "-CFLAGS", "-O1"] + [str(source) for source in sources]
    run(command, work / "verilator.log", work, 1800, "Verilator build")


def simulate(work, runs, jobs, length, sites):
    """Runs the bench once per (name, fault, seed), at most jobs at a time."""
    binary = work / "obj" / "scan_capture_sim"
    waiting = list(runs)
    active = {}
    results = {}
    try:
        while waiting or active:
            while waiting and len(active) < jobs:
                name, fault, seed = waiting.pop(0)
                folder = work / name
                folder.mkdir(exist_ok=True)
                for stale in ("unloaded.mem", "site_seen.mem"):
                    (folder / stale).unlink(missing_ok=True)
                log = open(folder / "simulation.log", "w")
                process = subprocess.Popen(
                    [str(binary), f"+fault={fault}", f"+stimulus={work / 'stimulus.mem'}",
                     "+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
                    cwd=folder, stdout=log, stderr=subprocess.STDOUT)
                active[name] = (process, log, time.monotonic())
            for name, (process, log, started) in list(active.items()):
                if process.poll() is None:
                    if time.monotonic() - started > 600:
                        process.kill()
                        process.wait()
                        raise ScanError(f"simulation {name} did not finish in 600 s")
                    continue
                log.close()
                del active[name]
                folder = work / name
                if process.returncode != 0:
                    raise ScanError(f"simulation {name} failed (exit {process.returncode}), see {folder / 'simulation.log'}")
                if "scan capture bench finished" not in (folder / "simulation.log").read_text():
                    raise ScanError(f"simulation {name} ended without its closing message")
                unloaded = read_memory(folder / "unloaded.mem", CHAIN_COUNT, PATTERNS * length)
                seen = read_memory(folder / "site_seen.mem", sites, PATTERNS)
                results[name] = (unloaded, seen)
            time.sleep(0.2)
    finally:
        for process, log, _ in active.values():
            process.kill()
            process.wait()
            log.close()
    return results


def captured(chains, unloaded, length):
    """Captured value of every flop in every pattern, from the unloaded streams."""
    values = {}
    for chain in chains:
        for position, flop in enumerate(reversed(chain.flops)):
            values[flop] = [(unloaded[pattern * length + position] >> chain.index) & 1
                            for pattern in range(PATTERNS)]
    return values


def differences(good, other, masked):
    """(pattern, flop) pairs that differ, outside the masked flops."""
    return [(pattern, flop) for flop, values in good.items() if flop not in masked
            for pattern, value in enumerate(values) if other[flop][pattern] != value]


def held_ring_chain(chain, stimulus, unloaded, length):
    """Patterns in which the clk_ring chain did not unload its load unchanged."""
    parity = chain.inversions & 1
    failed = []
    for pattern in range(PATTERNS):
        for position in range(chain.length):
            loaded = (stimulus[pattern * length + length - chain.length + position] >> chain.index) & 1
            if (unloaded[pattern * length + position] >> chain.index) & 1 != loaded ^ parity:
                failed.append(pattern)
                break
    return failed


def main():
    parser = argparse.ArgumentParser(description="Scan capture simulation of a gate-level ele netlist")
    parser.add_argument("netlist", help="flat gate-level Verilog netlist, or an OpenROAD database (.odb)")
    parser.add_argument("--work", help="scratch folder (default build/scan_capture/NETLIST_STEM)")
    parser.add_argument("--seed", type=int, default=1, help="seed of the scan patterns")
    parser.add_argument("--jobs", type=int, default=4, help="Verilator build threads and parallel runs")
    arguments = parser.parse_args()

    netlist_path = Path(arguments.netlist)
    work = Path(arguments.work).resolve() if arguments.work else ROOT / "build" / "scan_capture" / netlist_path.stem
    started = time.monotonic()
    problems = []
    try:
        for tool in ("yosys", "verilator"):
            if shutil.which(tool) is None:
                raise ScanError(f"{tool} is not on PATH")
        work.mkdir(parents=True, exist_ok=True)
        if netlist_path.suffix == ".odb":
            netlist_path = write_netlist(netlist_path, work)
        cells = build_models(work)
        design = Design(parse_netlist(netlist_path), cells)
        chains, flops, structure = check_structure(design)
        problems += structure
        problems += [f"chain {chain.index}: " + "; ".join(chain.problems) for chain in chains if chain.problems]
        problems += floating_inputs(design)
        print(f"netlist {netlist_path}: {len(design.instances)} cells, {len(flops)} scan flops")

        # Unknown SRAM read data and fault sites
        connectivity = Connectivity(design)
        masked = unknown_after_shift(design, connectivity)
        for fault in FAULTS:
            place_fault(fault, design, connectivity)
            fault.flops -= masked
            if not fault.flops:
                raise ScanError(f"{fault.label}: every flop behind the site captures SRAM read data")
        print(f"masked: {len(masked)} flops capture SRAM read data, which is unknown after shift")

        # Patterns
        length = max(chain.length for chain in chains)
        generator = random.Random(arguments.seed)
        stimulus = [generator.getrandbits(CHAIN_COUNT) for _ in range(PATTERNS * length)]
        (work / "stimulus.mem").write_text("".join(format(word, "016b") + "\n" for word in stimulus))

        built = time.monotonic()
        build(design, work, netlist_path, FAULTS, length, arguments.jobs)
        simulated = time.monotonic()
        runs = [("good", 0, GOOD_SEED)] + [(f"good_x{seed}", 0, seed) for seed in X_SEEDS]
        runs += [(f"fault_{number}", number, GOOD_SEED) for number in range(1, len(FAULTS) + 1)]
        results = simulate(work, runs, arguments.jobs, length, len(FAULTS))
        finished = time.monotonic()
        print(f"{PATTERNS} patterns of {length} shift cycles, one clk_core capture each, clk_ring held; "
              f"build {simulated - built:.0f} s, runs {finished - simulated:.0f} s")
    except ScanError as error:
        print(f"error: {error}")
        print("SCAN CAPTURE FAIL")
        return 2

    # Fault-free against itself
    # The repeats draw other values for every unknown, so a capture that depends on one
    # differs with each repeat at even odds. Undriven and x-tied inputs are found from the
    # netlist instead.
    good = captured(chains, results["good"][0], length)
    unknown = set()
    in_mask = []
    for seed in X_SEEDS:
        other = captured(chains, results[f"good_x{seed}"][0], length)
        found = differences(good, other, masked)
        unknown.update(found)
        in_mask.append(len(differences(good, other, set())) - len(found))
    compared = len(good) - len(masked)
    seeds = ", ".join(str(seed) for seed in X_SEEDS)
    if unknown:
        pattern, flop = min(unknown)
        problems.append(f"fault-free runs with X seeds {seeds} differ in {len(unknown)} captures outside the mask, "
                        f"first {flop} in pattern {pattern + 1}")
    else:
        print(f"fault-free against itself with X seeds {seeds}: no difference in {compared} flops "
              f"x {PATTERNS} patterns, {min(in_mask)} to {max(in_mask)} captures a repeat differ inside the mask")
    ring = chains[-1]
    failed = held_ring_chain(ring, stimulus, results["good"][0], length)
    if failed:
        problems.append(f"chain {ring.index} did not unload its load in pattern {failed[0] + 1}")

    # Faults
    for number, fault in enumerate(FAULTS, 1):
        instance, pin = fault.pin
        where = f"{instance.lstrip(chr(92))}.{pin}"
        if fault.stall:
            where = f"{fault.stall} branch {fault.site.lstrip(chr(92))} at {where}, enable of {fault.gate}"
        print(f"fault {number}: {fault.label}, {where} stuck at {fault.stuck}, {len(fault.flops)} flops behind it")
    print(f"{'fault':>5}  {'site active':>11}  {'detecting':>9}  {'first':>5}  {'flops':>5}  result")
    detected = 0
    for number, fault in enumerate(FAULTS, 1):
        unloaded, _ = results[f"fault_{number}"]
        found = differences(good, captured(chains, unloaded, length), masked)
        active = sum(((word >> (number - 1)) & 1) != fault.stuck for word in results["good"][1])
        patterns = sorted({pattern for pattern, _ in found})
        flops_seen = {flop for _, flop in found}
        outside = flops_seen - fault.flops
        if outside:
            result = f"FAIL  {len(outside)} flops differ outside the site's cone, first {sorted(outside)[0]}"
            problems.append(f"fault {number} changed flops outside its cone")
        elif patterns:
            result = "DETECTED"
            detected += 1
        else:
            result = "MISSED"
        first = str(patterns[0] + 1) if patterns else "-"
        print(f"{number:>5}  {active:>8}/{PATTERNS:<2}  {len(patterns):>6}/{PATTERNS:<2}  {first:>5}  {len(flops_seen):>5}  {result}")

    for problem in problems:
        print(f"FAIL  {problem}")
    passed = not problems and detected == len(FAULTS)
    print(f"total {time.monotonic() - started:.0f} s")
    print("SCAN CAPTURE PASS" if passed else "SCAN CAPTURE FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
