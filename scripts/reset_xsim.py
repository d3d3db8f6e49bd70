#!/usr/bin/env python3
# Reset X check of ele in Icarus: every output known from reset on, score_data only while score_valid is high, scan_out not checked

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parents[1]
TESTBENCH_DIR = REPO / "scripts" / "reset_xsim"
TESTBENCH = TESTBENCH_DIR / "reset_xsim_tb.v"
CLOCK_GATE = TESTBENCH_DIR / "clock_gate.v"
CLOCK_GATE_CHECK = TESTBENCH_DIR / "clock_gate_check.v"
SRAM_MODELS = [REPO / "tb" / "sram" / "fakeram_256x128.v", REPO / "tb" / "sram" / "fakeram7_64x256.v"]
INTERFACE = REPO / "doc" / "interface.rst"

# Outputs the testbench checks, by clock, and those it leaves out
CHECKED = {
    "tile_ready": "clk_core",
    "load_ready": "clk_core",
    "score_valid": "clk_core",
    "score_data": "clk_core",
    "ring_out_valid": "clk_ring",
    "ring_out_data": "clk_ring",
}
UNCHECKED = {"scan_out"}

ORDINALS = {"first": 1, "second": 2, "third": 3, "fourth": 4, "fifth": 5, "sixth": 6}
TIMEOUT_S = 600


class CheckError(Exception):
    pass


def run(command, log, cwd, timeout=TIMEOUT_S):
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError as error:
        raise CheckError(f"cannot run {command[0]}: {error}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} ran past {timeout} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = "\n".join((result.stdout + result.stderr).strip().splitlines()[-20:])
        raise CheckError(f"{command[0]} exited with {result.returncode} (log {log}):\n{tail}")
    return result.stdout + result.stderr


# Interface document

def sections(text):
    lines = text.splitlines()
    found = {}
    title = None
    for number, line in enumerate(lines):
        if number + 1 < len(lines) and re.fullmatch(r"-{3,}", lines[number + 1]) and len(lines[number + 1]) == len(line):
            title = line.strip()
            found[title] = []
            continue
        if title is not None:
            found[title].append(line)
    return found


def first_table(lines, where):
    borders = [number for number, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+\s*", line)]
    if len(borders) < 3:
        raise CheckError(f"no table in {where}")
    top, head, bottom = borders[:3]
    starts = [match.start() for match in re.finditer(r"=+", lines[top])]

    def cells(line):
        bounds = starts[1:] + [None]
        return [line[start:end].strip() for start, end in zip(starts, bounds)]

    header = cells(lines[top + 1])
    rows = []
    for line in lines[head + 1:bottom]:
        if not line.strip():
            continue
        row = cells(line)
        if not row[0] and rows:
            rows[-1] = [(old + " " + new).strip() for old, new in zip(rows[-1], row)]
        else:
            rows.append(row)
    return header, rows


def read_interface():
    if not INTERFACE.is_file():
        raise CheckError(f"missing {INTERFACE}")
    found = sections(INTERFACE.read_text())
    for title in ("Ports", "Resets"):
        if title not in found:
            raise CheckError(f"interface document has no section {title}")

    # ports
    header, rows = first_table(found["Ports"], "section Ports")
    if header[:4] != ["Port", "Dir", "Width", "Clock"]:
        raise CheckError(f"unexpected port table header {header}")
    ports = {}
    frequency = {}
    for row in rows:
        name, direction, width, clock, function = row[:5]
        if direction not in ("in", "out") or not re.fullmatch(r"\d+", width):
            raise CheckError(f"cannot parse port row {row}")
        ports[name] = (direction, int(width), clock)
        # a clock with speed grades runs at its slowest: at 1.0 GHz the
        # clk_core half period divides clk_ring's, so the samples between
        # clk_core edges keep clear of clk_ring edges, which at 909 ps they
        # would meet within a few hundred cycles
        speeds = re.findall(r"([\d.]+)\s*(GHz|MHz)", function)
        if name.startswith("clk_") and speeds:
            frequency[name] = min(float(value) * (1000.0 if unit == "GHz" else 1.0) for value, unit in speeds)
    for clock in ("clk_core", "clk_ring"):
        if clock not in frequency:
            raise CheckError(f"no frequency for {clock} in the port table")
    period_ps = {clock: round(1.0e6 / megahertz) for clock, megahertz in frequency.items()}

    # reset lengths
    header, rows = first_table(found["Resets"], "section Resets")
    minimum_ps = {}
    for row in rows:
        name = row[0]
        lengths = []
        for cell in row[1:3]:
            match = re.fullmatch(r"(\d+)\s+(clk_core|clk_ring)\s+cycles", cell)
            if not match:
                raise CheckError(f"cannot parse reset length '{cell}' of {name}")
            lengths.append(int(match.group(1)) * period_ps[match.group(2)])
        minimum_ps[name] = max(lengths)
    for reset in ("rst_core_n", "rst_ring_n"):
        if reset not in minimum_ps:
            raise CheckError(f"no minimum length for {reset}")

    prose = " ".join(" ".join(found["Resets"]).split())
    match = re.search(r"both resets must be low together for at least (\d+) ``(clk_core|clk_ring)`` cycles", prose)
    if not match:
        raise CheckError("no power-up reset length in section Resets")
    together_ps = int(match.group(1)) * period_ps[match.group(2)]

    # edges after which the outputs are driven
    edges = {}
    for clock, reset in (("clk_core", "rst_core_n"), ("clk_ring", "rst_ring_n")):
        pattern = rf"is low from the (\w+) ``{clock}`` edge after ``{reset}`` falls until the (\w+) edge after it rises"
        match = re.search(pattern.replace("is low", r"(?:is|are) low"), prose)
        if not match or match.group(1) not in ORDINALS or match.group(2) not in ORDINALS:
            raise CheckError(f"no statement of when the {clock} outputs are driven in section Resets")
        edges[clock] = (ORDINALS[match.group(1)], ORDINALS[match.group(2)])

    return ports, period_ps, minimum_ps, together_ps, edges


# Verilog sources

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def has_initial_value(text):
    text = strip_comments(text)
    return bool(re.search(r"\binitial\b", text) or re.search(r"^\s*reg\b[^;]*=", text, flags=re.M))


def top_ports(text, where):
    text = strip_comments(text)
    match = re.search(r"\bmodule\s+ele\b(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        raise CheckError(f"no module ele in {where}")
    ports = {}
    direction = None
    width = 1
    for fragment in re.split(r"([,;()])", match.group(1)):
        if fragment in (";", "(", ")"):
            direction = None
            continue
        if fragment == ",":
            continue
        words = fragment.split()
        if not words:
            continue
        declaration = re.fullmatch(
            r"\s*(input|output|inout)\s+(?:(?:wire|reg|logic)\s+)?(?:signed\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_]\w*)\s*",
            fragment)
        if declaration:
            direction = declaration.group(1)
            width = abs(int(declaration.group(2)) - int(declaration.group(3))) + 1 if declaration.group(2) else 1
            ports[declaration.group(4)] = (direction, width)
        elif direction and re.fullmatch(r"\s*[A-Za-z_]\w*\s*", fragment):
            ports[fragment.strip()] = (direction, width)
        else:
            direction = None
    if not ports:
        raise CheckError(f"cannot parse the ports of ele in {where}")
    return ports


def testbench_connections():
    text = strip_comments(TESTBENCH.read_text())
    match = re.search(r"\bele\s+dut\s*\((.*?)\);", text, flags=re.S)
    if not match:
        raise CheckError("no ele instance in the testbench")
    return set(re.findall(r"\.(\w+)\s*\(", match.group(1)))


def compare_ports(design_ports, documented, connected):
    problems = []
    for name, (direction, width, _) in documented.items():
        expected = ("input" if direction == "in" else "output", width)
        if name not in design_ports:
            problems.append(f"{name} is in the interface document but not in the design")
        elif design_ports[name] != expected:
            problems.append(f"{name} is {design_ports[name]} in the design and {expected} in the interface document")
    for name in design_ports:
        if name not in documented:
            problems.append(f"{name} is in the design but not in the interface document")
        if name not in connected:
            problems.append(f"{name} is not connected in the testbench")
    for name in connected - set(design_ports):
        problems.append(f"{name} is connected in the testbench but is no port of the design")
    outputs = {name for name, (direction, _) in design_ports.items() if direction == "output"}
    for name in sorted(outputs - set(CHECKED) - UNCHECKED):
        problems.append(f"output {name} has no rule in this check")
    for name, clock in CHECKED.items():
        if name in documented and documented[name][2] != clock:
            problems.append(f"{name} is on {documented[name][2]} in the interface document, the check assumes {clock}")
    if problems:
        raise CheckError("port lists disagree:\n  " + "\n  ".join(problems))


# Kit views

def liberty_files():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    folder = Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM"
    files = sorted(path for path in folder.glob("*_TT_*.lib*")
                   if re.search(r"_(LVT|RVT|SLVT)_TT_", path.name) and path.suffix in (".lib", ".gz"))
    if not files:
        raise CheckError(f"no TT Liberty files in {folder}")
    return files


def liberty_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_cells(files):
    cells = {}
    for path in files:
        text = liberty_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            depth = 0
            for position in range(match.end() - 1, len(text)):
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            cells[match.group(1)] = text[match.end():position]
    return cells


def check_clock_gates(cells):
    gates = {name: body for name, body in cells.items() if name.startswith("ICG")}
    if not gates:
        raise CheckError("no ICG cells in the Liberty files")
    for name, body in gates.items():
        kind = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)\"?", body)
        pins = {}
        for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", body, flags=re.S):
            direction = re.search(r"direction\s*:\s*(\w+)", match.group(2))
            pins[match.group(1)] = direction.group(1) if direction else None
        table = re.search(r"statetable\s*\(\s*\"CLK ENA SE\"\s*,\s*\"IQ\"\s*\)\s*\{\s*\\?\s*table\s*:\s*\"([^\"]*)\"", body)
        rows = re.sub(r"[\s\\]", "", table.group(1)) if table else ""
        output = re.search(r"state_function\s*:\s*\"([^\"]*)\"", body)
        if (not kind or kind.group(1) != "latch_posedge_precontrol"
                or {pin: direction for pin, direction in pins.items() if direction != "internal"}
                != {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"}
                or rows != "LLL:-:L,LLH:-:H,LHL:-:H,LHH:-:H,H--:-:N"
                or not output or output.group(1).replace(" ", "") != "CLK&IQ"):
            raise CheckError(f"{name} in the Liberty files is not the gate that the clock gate model describes "
                             "(latch open while CLK is low on ENA | SE, GCLK = CLK & latch)")
    return sorted(gates)


def clock_gate_cells(names, path):
    text = ""
    for name in names:
        text += (f"module {name} (input CLK, input ENA, input SE, output GCLK);\n"
                 f"  reset_xsim_clock_gate u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                 f"endmodule\n")
    path.write_text(text)


def cell_models(files, out):
    script = out / "cells.ys"
    script.write_text("".join(f"read_liberty -ignore_miss_func {path}\n" for path in files)
                      + f"write_verilog -noattr {out / 'cells_yosys.v'}\n")
    run(["yosys", "-q", "-s", str(script)], out / "yosys.log", out)

    text = (out / "cells_yosys.v").read_text()
    if has_initial_value(text):
        raise CheckError("the generated cell models give a register an initial value")
    models = {}
    kept = []
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, flags=re.S | re.M):
        name, body = match.group(1), match.group(3)
        inputs = re.findall(r"^\s*input\s+(\w+);", body, flags=re.M)
        outputs = re.findall(r"^\s*output\s+(\w+);", body, flags=re.M)
        if not outputs:
            continue
        models[name] = (inputs, outputs, body)
        kept.append(match.group(0))
    (out / "cells.v").write_text("\n".join(kept) + "\n")
    return models


def netlist_cell_types(text):
    defined = set(re.findall(r"^\s*module\s+(\\\S+|\w+)", text, flags=re.M))
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1", "tri"}
    used = set()
    for match in re.finditer(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, flags=re.M):
        if match.group(1) not in keywords:
            used.add(match.group(1))
    return used - defined


# Four-state check of the generated cell models

def cell_kind(inputs, body):
    sensitivities = re.findall(r"\balways\s*@\s*(\([^)]*\)|\*)", body)
    if not sensitivities:
        return "logic"
    if "CLK" in inputs and all(re.fullmatch(r"\(\s*posedge\s+\w+\s*\)", item) for item in sensitivities):
        return "flop"
    return "other"


def cell_check_source(models, names):
    modules = []
    instances = []
    for number, name in enumerate(names):
        inputs, outputs, body = models[name]
        flop = cell_kind(inputs, body) == "flop"
        data = [pin for pin in inputs if not (flop and pin == "CLK")]
        count = len(data)
        connections = [f".{pin}(stimulus[{bit}])" for bit, pin in enumerate(data)]
        connections += [f".{pin}(response[{bit}])" for bit, pin in enumerate(outputs)]
        if flop:
            connections.append(".CLK(clock)")
        settle = "#1 clock = 1'b1; #1 clock = 1'b0; #1;" if flop else "#1;"
        power_up = ""
        if flop:
            power_up = (f"    clock = 1'b0;\n"
                        f"    stimulus = {{{count}{{1'bx}}}};\n"
                        f"    #1 if (response !== {{{len(outputs)}{{1'bx}}}}) initialised = 1;\n")
        probe = ""
        if {"D", "SE", "SI"} <= set(data):
            for level in (0, 1):
                probe += (f"    stimulus = {count}'d0;\n"
                          f"    stimulus[{data.index('D')}] = 1'b{level};\n"
                          f"    stimulus[{data.index('SI')}] = 1'b{level};\n"
                          f"    stimulus[{data.index('SE')}] = 1'bx;\n"
                          f"    {settle}\n"
                          f"    $display(\"XMUX {name} {level} %b\", response);\n")
        modules.append(f"""
module xcheck_{number};
  reg  [{max(count, 1) - 1}:0] stimulus;
  reg  clock;
  wire [{len(outputs) - 1}:0] response;
  reg  [{len(outputs) - 1}:0] model;
  reg  [{len(outputs) - 1}:0] exact;
  integer mask, value, fill, index, ones, first;
  integer vectors, optimistic, pessimistic, wrong, unknown, initialised;

  {name} dut ({", ".join(connections)});

  task sample_model;
    begin
      model = response;
      for (index = 0; index < {len(outputs)}; index = index + 1)
        if (model[index] === 1'bz) model[index] = 1'bx;
    end
  endtask

  task merge_exact;
    begin
      if (first)
        exact = response;
      for (index = 0; index < {len(outputs)}; index = index + 1)
        if (exact[index] !== response[index] || response[index] === 1'bz) exact[index] = 1'bx;
      first = 0;
    end
  endtask

  initial begin
    vectors = 0; optimistic = 0; pessimistic = 0; wrong = 0; unknown = 0; initialised = 0;
{power_up}    for (mask = 0; mask < {1 << count}; mask = mask + 1) begin
      ones = 0;
      for (index = 0; index < {count}; index = index + 1)
        ones = ones + mask[index];
      if (ones <= 3)
        for (value = 0; value < {1 << count}; value = value + 1)
          if ((value & mask) == 0) begin
            stimulus = value;
            for (index = 0; index < {count}; index = index + 1)
              if (mask[index]) stimulus[index] = 1'bx;
            {settle}
            sample_model;
            first = 1;
            fill = 0;
            begin : completions
              forever begin
                stimulus = value | fill;
                {settle}
                merge_exact;
                fill = (fill - mask) & mask;
                if (fill == 0) disable completions;
              end
            end
            vectors = vectors + 1;
            for (index = 0; index < {len(outputs)}; index = index + 1)
              if (mask == 0 && model[index] === 1'bx) unknown = unknown + 1;
              else if (exact[index] === 1'bx && model[index] !== 1'bx) optimistic = optimistic + 1;
              else if (exact[index] !== 1'bx && model[index] === 1'bx) pessimistic = pessimistic + 1;
              else if (exact[index] !== model[index]) wrong = wrong + 1;
          end
    end
{probe}    $display("XCHECK {name} vectors %0d optimistic %0d pessimistic %0d wrong %0d unknown %0d initialised %0d",
             vectors, optimistic, pessimistic, wrong, unknown, initialised);
  end
endmodule
""")
        instances.append(f"  xcheck_{number} u_{number} ();\n")
    return ("`timescale 1ns/1ns\n" + "".join(modules)
            + "\nmodule xcheck_top;\n" + "".join(instances) + "endmodule\n")


def check_cells(models, used, out):
    names = sorted(name for name, (inputs, _, body) in models.items() if cell_kind(inputs, body) in ("logic", "flop"))
    others = sorted(name for name, (inputs, _, body) in models.items() if cell_kind(inputs, body) == "other")
    unsupported = sorted(set(others) & used)
    if unsupported:
        raise CheckError(f"the netlist uses cells whose four-state behaviour this check cannot test: {', '.join(unsupported)}")

    source = out / "cell_check.v"
    source.write_text(cell_check_source(models, names))
    run(["iverilog", "-g2012", "-o", str(out / "cell_check.vvp"), "-s", "xcheck_top", str(source), str(out / "cells.v")],
        out / "cell_check_build.log", out)
    output = run(["vvp", "-n", str(out / "cell_check.vvp")], out / "cell_check.log", out)

    results = {}
    for match in re.finditer(r"^XCHECK (\S+) vectors (\d+) optimistic (\d+) pessimistic (\d+) wrong (\d+) unknown (\d+) initialised (\d+)$",
                             output, flags=re.M):
        results[match.group(1)] = [int(value) for value in match.groups()[1:]]
    missing = sorted(set(names) - set(results))
    if missing:
        raise CheckError(f"cell check gave no result for {', '.join(missing[:10])}")

    faults = []
    notes = []
    for name in names:
        vectors, optimistic, pessimistic, wrong, unknown, initialised = results[name]
        if optimistic or wrong or unknown or initialised:
            line = (f"{name}: {optimistic} optimistic, {wrong} wrong, {unknown} unknown on known inputs"
                    + (", starts known" if initialised else ""))
            (faults if name in used else notes).append(line)
    checked_used = [name for name in names if name in used]
    total_vectors = sum(results[name][0] for name in names)
    pessimistic_cells = [name for name in names if results[name][2]]
    print(f"cell models: {len(names)} cells checked with up to three unknown inputs, {total_vectors} vectors, "
          f"{len(checked_used)} of them in the netlist")
    print(f"cell models: unknown where every completion of the inputs agrees (pessimistic) in {len(pessimistic_cells)} cells"
          + (f", for example {', '.join(pessimistic_cells[:3])}" if pessimistic_cells else ""))
    print(f"cell models: not checked (latches, asynchronous set and reset), none in the netlist: {len(others)}")

    selects = {}
    for match in re.finditer(r"^XMUX (\S+) ([01]) (\S+)$", output, flags=re.M):
        selects.setdefault(match.group(1), []).append(match.group(3))
    if not selects:
        raise CheckError("cell check found no scan flop to probe the select")
    known = [name for name, values in selects.items() if all("x" not in value for value in values)]
    print(f"cell models: scan flop with SE unknown and D = SI gives a {'known' if len(known) == len(selects) else 'partly unknown'} "
          f"QN ({len(known)} of {len(selects)} cells known)")
    for line in notes:
        print(f"cell models: note, unused cell {line}")
    if faults:
        raise CheckError("generated cell models hide unknowns:\n  " + "\n  ".join(faults))


# Simulation

def off_edge(time_ps, half_ps, phase_ps, guard_ps):
    offset = (time_ps - phase_ps) % half_ps
    return min(offset, half_ps - offset) >= guard_ps


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of ele in Icarus")
    parser.add_argument("design", help="RTL folder (every .v in it) or a gate-level netlist file")
    parser.add_argument("--cycles", type=int, default=256, help="clk_core cycles checked after the outputs are driven again")
    parser.add_argument("--ring-phase", type=int, default=1370, help="first clk_ring rising edge, ps")
    arguments = parser.parse_args()

    if arguments.cycles < 200:
        print("RESET XSIM FAIL: at least 200 cycles must be checked")
        return 1

    design = Path(arguments.design).resolve()
    netlist = design.is_file()
    if netlist:
        label = design.stem
    elif design.is_dir():
        label = "rtl" if design == REPO / "rtl" else "rtl_" + design.name
    else:
        print(f"RESET XSIM FAIL: no such design {design}")
        return 1
    out = REPO / "build" / "reset_xsim" / label
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    try:
        for tool in ("iverilog", "vvp") + (("yosys",) if netlist else ()):
            if not shutil.which(tool):
                raise CheckError(f"{tool} is not on PATH")
        for path in [TESTBENCH, CLOCK_GATE, CLOCK_GATE_CHECK] + SRAM_MODELS:
            if not path.is_file():
                raise CheckError(f"missing {path}")

        documented, period_ps, minimum_ps, together_ps, edges = read_interface()

        if netlist:
            sources = [design]
        else:
            sources = sorted(design.glob("*.v"))
            if not sources:
                raise CheckError(f"no .v files in {design}")
        text = "\n".join(path.read_text() for path in sources)
        for path in sources + SRAM_MODELS:
            if has_initial_value(path.read_text()):
                raise CheckError(f"{path} gives a register an initial value, which would hide an unknown")
        design_ports = top_ports(text, design)
        compare_ports(design_ports, documented, testbench_connections())

        # clock gate model
        files = liberty_files()
        cells = liberty_cells(files)
        gate_names = check_clock_gates(cells)
        used_gates = sorted(set(re.findall(r"\b(ICG\w*_ASAP7_75t_\w+)\b", text)))
        unknown_gates = sorted(set(used_gates) - set(gate_names))
        if unknown_gates:
            raise CheckError(f"clock gates not in the Liberty files: {', '.join(unknown_gates)}")
        clock_gate_cells(gate_names, out / "clock_gate_cells.v")
        run(["iverilog", "-g2012", "-o", str(out / "clock_gate_check.vvp"), "-s", "reset_xsim_clock_gate_check",
             str(CLOCK_GATE_CHECK), str(CLOCK_GATE)], out / "clock_gate_check_build.log", out)
        output = run(["vvp", "-n", str(out / "clock_gate_check.vvp")], out / "clock_gate_check.log", out)
        print("\n".join(line for line in output.splitlines() if line.startswith("CLOCK GATE")))
        if "CLOCK GATE CHECK PASS" not in output:
            raise CheckError("the clock gate model does not keep unknowns")

        # cell models
        libraries = []
        if netlist:
            models = cell_models(files, out)
            used = netlist_cell_types(text)
            available = set(models) | set(gate_names) | {"fakeram_256x128", "fakeram7_64x256"}
            missing = sorted(used - available)
            if missing:
                raise CheckError(f"no model for {', '.join(missing[:20])}")
            print(f"cell models: {len(models)} from {len(files)} Liberty files, {len(used)} cell types in the netlist")
            check_cells(models, used, out)
            libraries = [out / "cells.v"]

        # reset timing
        core_half = period_ps["clk_core"] // 2
        ring_half = period_ps["clk_ring"] // 2
        longest = max(list(minimum_ps.values()) + [together_ps])
        release = longest + longest // 2 + 132
        while not (off_edge(release, core_half, 0, 50) and off_edge(release, ring_half, arguments.ring_phase, 50)):
            release += 37
        for sample in range(core_half // 2, release + 400 * period_ps["clk_core"], core_half):
            if not off_edge(sample, ring_half, arguments.ring_phase, 50):
                raise CheckError(f"a clk_ring edge falls within 50 ps of the sample at {sample} ps, choose another --ring-phase")
        print(f"resets: minimum {minimum_ps['rst_core_n'] / 1000:g} ns core, {minimum_ps['rst_ring_n'] / 1000:g} ns ring, "
              f"{together_ps / 1000:g} ns together at power-up; both held low from 0 to {release / 1000:.3f} ns")
        print(f"rule: clk_core outputs checked from edge {edges['clk_core'][0]} after the fall, clk_ring outputs from edge "
              f"{edges['clk_ring'][0]}, for {arguments.cycles} clk_core cycles after edge {edges['clk_core'][1]} after the rise; "
              f"ring_out_data always, score_data only while score_valid is high, scan_out not checked")

        parameters = {
            "CORE_HALF_PS": core_half,
            "RING_HALF_PS": ring_half,
            "RING_PHASE_PS": arguments.ring_phase,
            "RELEASE_PS": release,
            "CORE_FALL_EDGES": edges["clk_core"][0],
            "CORE_RISE_EDGES": edges["clk_core"][1],
            "RING_FALL_EDGES": edges["clk_ring"][0],
            "RING_RISE_EDGES": edges["clk_ring"][1],
            "CHECK_CYCLES": arguments.cycles,
            "TIMEOUT_PS": release + (arguments.cycles + 100) * period_ps["clk_core"] + 10 * period_ps["clk_ring"],
        }
        command = ["iverilog", "-g2012", "-o", str(out / "sim.vvp"), "-s", "reset_xsim_tb"]
        command += [f"-Preset_xsim_tb.{name}={value}" for name, value in parameters.items()]
        command += [str(TESTBENCH), str(CLOCK_GATE), str(out / "clock_gate_cells.v")]
        command += [str(path) for path in SRAM_MODELS + libraries + sources]
        build = run(command, out / "build.log", out)
        port_warnings = [line for line in build.splitlines() if TESTBENCH.name in line and "warning" in line.lower()]
        if port_warnings:
            raise CheckError("testbench warnings:\n  " + "\n  ".join(port_warnings))

        output = run(["vvp", "-n", str(out / "sim.vvp")], out / "sim.log", out)
    except CheckError as error:
        print(f"error: {error}")
        print("RESET XSIM FAIL")
        return 1

    done = re.search(r"^RESET XSIM DONE samples (\d+) cycles (\d+) release ([\d.]+) ns end ([\d.]+) ns$", output, flags=re.M)
    first_seen = re.findall(r"^RESET XSIM X (.+) at ([\d.]+) ns value (\S+)$", output, flags=re.M)
    unknown = re.findall(r"^RESET XSIM UNKNOWN (.+) first ([\d.]+) ns last ([\d.]+) ns samples (\d+)$", output, flags=re.M)
    if not done or "RESET XSIM TIMEOUT" in output:
        print("error: the simulation did not finish (log %s)" % (out / "sim.log"))
        print("RESET XSIM FAIL")
        return 1

    values = {name: value for name, _, value in first_seen}
    failed = False
    if not any(name.startswith("score_data while") for name, *_ in unknown):
        print("note: score_data was also known while score_valid was low")
    for name, first, last, count in unknown:
        if name.startswith("score_data while"):
            print(f"note: {name} unknown from {first} ns to {last} ns ({count} samples), allowed")
            continue
        failed = True
        print(f"unknown: {name} from {first} ns to {last} ns, {count} samples, first value {values.get(name, '?')}")
    print(f"simulation: released at {done.group(3)} ns, {done.group(2)} clk_core cycles checked after release, "
          f"{done.group(1)} samples, ended at {done.group(4)} ns")
    if int(done.group(2)) < arguments.cycles:
        print("error: fewer cycles checked than asked for")
        failed = True
    print("RESET XSIM FAIL" if failed else "RESET XSIM PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
