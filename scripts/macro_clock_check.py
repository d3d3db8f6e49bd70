#!/usr/bin/env python3
# Formal check of the SRAM macro clock gates in the flattened RTL of ele

import argparse
import json
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

REPO = Path(__file__).resolve().parents[1]
TOP = "ele"
GATE = "ICGx1_ASAP7_75t_L"
MACRO_TYPES = ("fakeram_256x128", "fakeram7_64x256")
MACRO_COUNT = 6
CLOCK = "clk_core"
RESET = "rst_core"
SCAN_ENABLE = "scan_en"
TEST_MODE = "test_mode"
TIMEOUT_S = 300
SAT_TIMEOUT_S = 60

# Register and memory types whose outputs the proof leaves free
FLOPS = {
    "$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
    "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff",
    "$mem", "$mem_v2",
}

# The proof leaves every output of these stubs free, so only the port
# directions matter. The SRAM stubs carry keep because opt_clean would drop an
# instance with unused outputs before it is counted.
STUBS = """\
(* blackbox *)
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
endmodule

(* blackbox, keep *)
module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in,
                        input [127:0] wd_in, input clk, input ce_in);
endmodule

(* blackbox, keep *)
module fakeram7_64x256 (output [255:0] rd_out, input [5:0] addr_in, input we_in,
                        input [255:0] wd_in, input clk, input ce_in);
endmodule
"""

# Names the proof gives the nets of one macro
ENABLE = "check_enable"
CHIP_ENABLE = "check_chip_enable"
CORE_RESET = "check_reset"
EXPECTED = "check_expected"


class CheckError(Exception):
    pass


def run_yosys(script, log, work):
    command = ["yosys", "-q", "-l", str(log), "-s", str(script)]
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=TIMEOUT_S)
    except FileNotFoundError as error:
        raise CheckError(f"cannot run yosys: {error}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"yosys ran past {TIMEOUT_S} s (log {log})")
    text = log.read_text() if log.is_file() else ""
    return result.returncode, text + result.stdout + result.stderr


def last_error(text):
    errors = [line.strip() for line in text.splitlines() if "ERROR:" in line]
    return errors[-1] if errors else "no ERROR line"


# Flattened design

def flatten(rtl, work):
    sources = sorted(rtl.glob("*.v"))
    if not sources:
        raise CheckError(f"no Verilog files in {rtl}")
    (work / "stubs.v").write_text(STUBS)
    lines = ["read_verilog -lib stubs.v"]
    lines += [f"read_verilog -defer -sv {source.resolve()}" for source in sources]
    lines += [
        f"hierarchy -check -top {TOP}",
        "proc",
        "setattr -mod -unset keep_hierarchy",
        "flatten -noscopeinfo",
        "opt_clean",
        "check -assert",
        "write_json flat.json",
    ]
    script = work / "flatten.ys"
    script.write_text("\n".join(lines) + "\n")
    code, text = run_yosys(script, work / "flatten.log", work)
    if code != 0:
        raise CheckError(f"yosys could not read and flatten {rtl}: {last_error(text)} (log {work / 'flatten.log'})")
    try:
        design = json.loads((work / "flat.json").read_text())
        return design["modules"][TOP]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"cannot read the flattened design: {error}")


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.drivers = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    self.drivers.setdefault(bit, []).append(("port", name))
        for name, cell in self.cells.items():
            kind = cell["type"]
            if not kind.startswith("$") and kind != GATE and kind not in MACRO_TYPES:
                raise CheckError(f"cell {name} of module {kind} was not flattened")
            directions = cell.get("port_directions")
            if directions is None or set(directions) != set(cell["connections"]):
                raise CheckError(f"cell {name} ({kind}) has no port directions")
            for pin, bits in cell["connections"].items():
                if directions[pin] != "input":
                    for bit in bits:
                        self.drivers.setdefault(bit, []).append((name, pin))

    def port(self, name, direction):
        port = self.ports.get(name)
        if port is None or port["direction"] != direction or len(port["bits"]) != 1:
            raise CheckError(f"{TOP} has no one-bit {direction} port {name}")
        return port["bits"]

    def net(self, name):
        net = self.module["netnames"].get(name)
        if net is None or len(net["bits"]) != 1:
            raise CheckError(f"{TOP} has no one-bit net {name}")
        return net["bits"]

    def pin(self, cell, pin):
        bits = self.cells[cell]["connections"].get(pin)
        if bits is None or len(bits) != 1:
            raise CheckError(f"pin {pin} of {cell} is not one bit")
        return bits

    def source(self, bits):
        if isinstance(bits[0], str):
            return f"constant {bits[0]}"
        drivers = self.drivers.get(bits[0], [])
        if len(drivers) != 1:
            return f"a net with {len(drivers)} drivers"
        name, pin = drivers[0]
        return f"port {pin}" if name == "port" else f"pin {pin} of {name}"

    # Combinational fan-in of the given bits, cut at registers, macros and gates
    def cone(self, bits):
        cells = set()
        pending = [bit for bit in bits if isinstance(bit, int)]
        seen = set(pending)
        while pending:
            bit = pending.pop()
            drivers = self.drivers.get(bit, [])
            if len(drivers) > 1:
                raise CheckError(f"net bit {bit} has {len(drivers)} drivers")
            if not drivers or drivers[0][0] == "port":
                continue
            name = drivers[0][0]
            cell = self.cells[name]
            if name in cells or cell["type"] in FLOPS or not cell["type"].startswith("$"):
                continue
            cells.add(name)
            for pin, pin_bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    for pin_bit in pin_bits:
                        if isinstance(pin_bit, int) and pin_bit not in seen:
                            seen.add(pin_bit)
                            pending.append(pin_bit)
        return cells


# Clock structure of one macro, giving the gate that clocks it

def clock_gate_of(netlist, macro, clock, scan_enable):
    clk = netlist.pin(macro, "clk")
    if isinstance(clk[0], str):
        raise CheckError(f"clk is tied to {clk[0]}")
    drivers = netlist.drivers.get(clk[0], [])
    if len(drivers) != 1:
        raise CheckError(f"clk has {len(drivers)} drivers")
    gate, pin = drivers[0]
    if gate == "port":
        raise CheckError(f"clk comes straight from port {pin}")
    kind = netlist.cells[gate]["type"]
    if kind != GATE or pin != "GCLK":
        raise CheckError(f"clk is driven by {kind} {gate} pin {pin}, not by the GCLK of an {GATE}")
    if netlist.pin(gate, "CLK") != clock:
        raise CheckError(f"gate {gate} has CLK on {netlist.source(netlist.pin(gate, 'CLK'))}, not port {CLOCK}")
    if netlist.pin(gate, "SE") != scan_enable:
        raise CheckError(f"gate {gate} has SE on {netlist.source(netlist.pin(gate, 'SE'))}, not port {SCAN_ENABLE}")
    return gate


# Proof that ENA of the gate equals ce_in | rst_core

def proof_module(netlist, macro, gate, reset):
    enable = netlist.pin(gate, "ENA")
    chip_enable = netlist.pin(macro, "ce_in")
    cells = netlist.cone(enable + chip_enable + reset)
    used = set()
    for name in cells:
        for bits in netlist.cells[name]["connections"].values():
            used.update(bit for bit in bits if isinstance(bit, int))
    expected = 1 + max(bit for net in netlist.module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))

    netnames = {
        name: net for name, net in netlist.module["netnames"].items()
        if name in (TEST_MODE, SCAN_ENABLE) or used.intersection(net["bits"])
    }
    netnames[ENABLE] = {"hide_name": 0, "bits": enable}
    netnames[CHIP_ENABLE] = {"hide_name": 0, "bits": chip_enable}
    netnames[CORE_RESET] = {"hide_name": 0, "bits": reset}
    netnames[EXPECTED] = {"hide_name": 0, "bits": [expected]}

    one = format(1, "032b")
    zero = format(0, "032b")
    check_cells = {name: netlist.cells[name] for name in sorted(cells)}
    check_cells["check_or"] = {
        "hide_name": 0,
        "type": "$or",
        "parameters": {"A_SIGNED": zero, "B_SIGNED": zero, "A_WIDTH": one, "B_WIDTH": one, "Y_WIDTH": one},
        "attributes": {},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": chip_enable, "B": reset, "Y": [expected]},
    }
    module = {"attributes": {"top": one}, "ports": {}, "cells": check_cells, "netnames": netnames}
    return {"creator": "macro_clock_check", "modules": {"macro_check": module}}, len(cells)


SAT_HEADER = re.compile(r"^\d+\. Executing SAT pass")
MODEL_ROW = re.compile(r"^\s+\\(\w+)\s+(\S+)\s+(\S+)\s+([01xz]+)\s*$")


def sat_sections(text):
    sections = []
    for line in text.splitlines():
        if SAT_HEADER.match(line):
            sections.append([])
        elif sections:
            sections[-1].append(line)
    return sections


def prove(macro, design, work):
    stem = macro.replace(".", "_")
    (work / f"{stem}.json").write_text(json.dumps(design))
    constants = f"-set {TEST_MODE} 0 -set {SCAN_ENABLE} 0 -timeout {SAT_TIMEOUT_S}"
    shown = " ".join(f"-show {name}" for name in (ENABLE, CHIP_ENABLE, CORE_RESET))
    script = work / f"{stem}.ys"
    script.write_text("\n".join([
        f"read_json {stem}.json",
        "hierarchy -top macro_check",
        f"sat {constants} -verify",
        f"sat {constants} -prove {ENABLE} {EXPECTED} {shown} -verify",
    ]) + "\n")
    code, text = run_yosys(script, work / f"{stem}.log", work)
    sections = sat_sections(text)

    # The constraints alone must have a model, or the proof below would hold vacuously.
    if not sections or not any(line.startswith("SAT solving finished - model found:") for line in sections[0]):
        raise CheckError(f"the cone has no model with {TEST_MODE} = 0 and {SCAN_ENABLE} = 0: {last_error(text)}")
    if len(sections) != 2:
        raise CheckError(f"yosys stopped before the proof: {last_error(text)}")

    results = [line for line in sections[1] if line.startswith("SAT proof finished")]
    if len(results) != 1:
        raise CheckError(f"no proof result in {work / (stem + '.log')}: {last_error(text)}")
    if results[0] == "SAT proof finished - no model found: SUCCESS!" and code == 0:
        return None
    if results[0] != "SAT proof finished - model found: FAIL!" or code == 0:
        raise CheckError(f"cannot parse the proof result '{results[0]}' with exit code {code}")

    values = {}
    for line in sections[1]:
        match = MODEL_ROW.match(line)
        if match:
            values[match.group(1)] = match.group(4)
    if set(values) != {ENABLE, CHIP_ENABLE, CORE_RESET}:
        raise CheckError(f"cannot parse the counterexample in {work / (stem + '.log')}")
    return f"ENA = {values[ENABLE]} with ce_in = {values[CHIP_ENABLE]} and {RESET} = {values[CORE_RESET]}"


def check_macro(netlist, macro, gate_users, clock, scan_enable, reset, work):
    try:
        gate = clock_gate_of(netlist, macro, clock, scan_enable)
        if len(gate_users[gate]) > 1:
            raise CheckError(f"gate {gate} also clocks {', '.join(sorted(set(gate_users[gate]) - {macro}))}")
        design, size = proof_module(netlist, macro, gate, reset)
        counterexample = prove(macro, design, work)
        if counterexample:
            return False, f"ENA of {gate} differs from ce_in | {RESET}: {counterexample}"
        return True, f"clocked by {gate}, ENA = ce_in | {RESET} proven over {size} cells"
    except CheckError as error:
        return False, str(error)


def main():
    parser = argparse.ArgumentParser(description="Prove that every SRAM macro of ele is clocked exactly when enabled")
    parser.add_argument("--rtl", default=str(REPO / "rtl"), help="folder of the RTL (default rtl)")
    parser.add_argument("--work", default=str(REPO / "build" / "macro_clock_check"),
                        help="folder for the yosys scripts and logs (default build/macro_clock_check)")
    arguments = parser.parse_args()
    rtl = Path(arguments.rtl).resolve()
    work = Path(arguments.work).resolve()
    start = time.monotonic()

    try:
        work.mkdir(parents=True, exist_ok=True)
        netlist = Netlist(flatten(rtl, work))
        clock = netlist.port(CLOCK, "input")
        scan_enable = netlist.port(SCAN_ENABLE, "input")
        netlist.port(TEST_MODE, "input")
        reset = netlist.net(RESET)
    except CheckError as error:
        print(f"MACRO CLOCK CHECK FAIL {error}")
        return 1

    macros = sorted(name for name, cell in netlist.cells.items() if cell["type"] in MACRO_TYPES)
    gate_users = {}
    for macro in macros:
        for bit in netlist.cells[macro]["connections"].get("clk", []):
            for driver, _ in netlist.drivers.get(bit, []):
                gate_users.setdefault(driver, []).append(macro)

    with ThreadPoolExecutor(max_workers=6) as pool:
        results = list(pool.map(
            lambda macro: check_macro(netlist, macro, gate_users, clock, scan_enable, reset, work), macros))

    for macro, (passed, reason) in zip(macros, results):
        print(f"{'PASS' if passed else 'FAIL'} {macro} ({netlist.cells[macro]['type']}): {reason}")

    passed = sum(1 for ok, _ in results if ok)
    print(f"{len(macros)} macros checked in {time.monotonic() - start:.1f} s, logs in {work}")
    if len(macros) != MACRO_COUNT:
        print(f"MACRO CLOCK CHECK FAIL found {len(macros)} macros, expected {MACRO_COUNT}")
        return 1
    if passed != MACRO_COUNT:
        print(f"MACRO CLOCK CHECK FAIL {passed} of {MACRO_COUNT} pass")
        return 1
    print(f"MACRO CLOCK CHECK PASS {passed} of {MACRO_COUNT}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"MACRO CLOCK CHECK FAIL internal error {type(error).__name__}: {error}")
        sys.exit(1)
