#!/usr/bin/env python3
"""Hand-off views against the final database, the flow SDC and flat timing."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts" / "views"))
from finish_lef import LANDING_X, LANDING_Y, PAD_LENGTH  # noqa: E402

CORNERS = ("SS", "FF")
MODES = ("func", "shift")

# Hand-off SDCs by name, with their mode and the clk_core period in ps that
# the flow SDC is read at. The grade's period (None) comes from design.json,
# and the 1.0 GHz grade's functional mode is read at 1000 ps from the same
# database.
PERIOD_PS = 1000
SDCS = {mode: (mode, None) for mode in MODES}
SDCS[f"func_{PERIOD_PS}ps"] = ("func", PERIOD_PS)

SESSION_SECONDS = 900

# The model and the flat timing come from the same timer, netlist, SPEF and
# constraints. Inputs and clock pins agree to a fraction of a picosecond, and
# outputs wherever the model's load table, which follows the driving cell
# alone, holds for the block's own wire. 5 ps is 0.55% of the clk_core period
# and a sixth of its setup uncertainty, and it still shows the 25 ps of a
# clock port's driving cell or a model taken at the wrong corner.
MODEL_TOLERANCE_PS = 5.0
SDC_TOLERANCE_PS = 1.0
GRID_UM = 0.0005

# Clock-to-output figure of each model: the latest path's serves setup at
# the top, the earliest path's serves hold
CLOCK_TO_OUTPUT = {"SS": "latest", "FF": "earliest"}

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
STRAP_LAYERS = ["M8", "M9"]
PHYSICAL_CLASSES = ("TAPCELL", "FILLER", "DECAP")


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def guarded(self, name, function, *args):
        """Runs one group of items; a crash or an unreadable input fails it."""
        try:
            function(self, *args)
        except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
            self.item(name, False, f"{type(error).__name__}: {error}")


# Tool sessions

def session(work, name, tool, script, env):
    """One OpenROAD or OpenSTA session; returns its log's lines."""
    log = work / f"{name}.log"
    command = [tool, "-no_init", "-exit"] + (["-no_splash"] if tool == "openroad" else []) \
        + ["-threads", "1", str(ROOT / "scripts" / "views" / script)]
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, env=dict(os.environ, **env), stdout=output,
                                    stderr=subprocess.STDOUT, timeout=SESSION_SECONDS, cwd=ROOT)
    except FileNotFoundError as error:
        raise CheckError(f"{name}: {error}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{name}: no result after {SESSION_SECONDS} s, see {log}")
    lines = log.read_text(errors="replace").splitlines()
    errors = [line for line in lines if line.startswith(("ERROR", "Error", "[ERROR"))]
    if result.returncode != 0 or errors or "done" not in lines:
        raise CheckError(f"{name}: exit {result.returncode}, {errors[:3] or 'unfinished'}, see {log}")
    return lines


def run_sessions(work, views, results, threads):
    reference = results / "5_2_port_reference.tcl"
    if not reference.is_file():
        raise CheckError(f"no port budget reference file {reference}")
    jobs = {"lef": ("openroad", "lef_pins.tcl", {"VIEWS_LEF": str(views / "ele.lef")})}
    for corner in CORNERS:
        common = {"VIEWS_CORNER": corner, "VIEWS_NETLIST": str(views / "ele.v"),
                  "VIEWS_SPEF": str(views / f"ele_{corner}.spef")}
        jobs[f"flat_{corner}"] = ("sta", "flat_ports.tcl", dict(
            common, VIEWS_SDC=str(views / "work" / f"ele_func_{corner}_model.sdc")))
        # A hand-off SDC stands alone, so only the flow's reading gets the period.
        for view, (mode, period) in SDCS.items():
            for source, sdc in (("flow", f"flow/sdc/ele_{mode}.sdc"),
                                ("handoff", str(views / f"ele_{view}_{corner}.sdc"))):
                name = f"sdc_{source}_{view}_{corner}"
                jobs[name] = ("sta", "sdc_slack.tcl", dict(
                    common, VIEWS_SDC=sdc, VIEWS_ENDPOINTS=str(work / f"{name}.endpoints"),
                    ELE_PORT_REFERENCE=str(reference),
                    ELE_CLK_CORE_PERIOD_PS=str(period) if source == "flow" and period else ""))
    # The flat sessions take longest, so they start first.
    order = sorted(jobs, key=lambda name: not name.startswith("flat"))
    results = {}
    with ThreadPoolExecutor(max_workers=threads) as pool:
        futures = {name: pool.submit(session, work, name, *jobs[name]) for name in order}
        for name, future in futures.items():
            try:
                results[name] = future.result()
            except CheckError as error:
                results[name] = error
    return results


def lines_of(results, name):
    result = results[name]
    if isinstance(result, Exception):
        raise CheckError(str(result))
    return result


# Readers

def read_layout(path):
    facts = {"die": None, "pins": {}, "straps": [], "wiring": {}}
    for line in path.read_text().splitlines():
        words = line.split()
        if words[0] == "die":
            facts["die"] = tuple(float(value) for value in words[1:5])
        elif words[0] == "pin":
            facts["pins"].setdefault(words[1], []).append(
                (words[2], words[3], tuple(float(value) for value in words[4:8])))
        elif words[0] == "strap":
            facts["straps"].append((words[1], words[2], tuple(float(value) for value in words[3:7])))
        elif words[0] == "wiring":
            facts["wiring"][words[1]] = int(words[2])
        else:
            raise CheckError(f"{path}: cannot read '{line}'")
    return facts


def verilog_ports(path):
    """Port bits with their directions, and instance counts by master."""
    ports = {}
    masters = {}
    supplies = {"VDD": 0, "VSS": 0}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;")
    instance = re.compile(r"^ (?!input |output |inout |wire |assign )(\w+) (\\\S+\s+|\S+\s*)\(")
    with open(path) as netlist:
        for line in netlist:
            found = declaration.match(line)
            if found:
                direction, high, low, name = found.groups()
                if high is None:
                    ports[name] = direction
                else:
                    step = 1 if int(high) >= int(low) else -1
                    for index in range(int(low), int(high) + step, step):
                        ports[f"{name}[{index}]"] = direction
                continue
            found = instance.match(line)
            if found:
                masters[found.group(1)] = masters.get(found.group(1), 0) + 1
            supplies["VDD"] += line.count(".VDD(VDD)")
            supplies["VSS"] += line.count(".VSS(VSS)")
    if not ports:
        raise CheckError(f"{path}: no ports")
    return ports, masters, supplies


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    """The Liberty that write_timing_model writes: one statement a line."""
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    top = Group("top", "")
    stack = [top]
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line:
            continue
        group = re.match(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', line)
        attribute = re.match(r'^(\w+)\s*:\s*(.*?)\s*;?$', line)
        complex_attribute = re.match(r'^(\w+)\s*\((.*)\)\s*;$', line)
        if group:
            child = Group(group.group(1), group.group(2))
            stack[-1].groups.append(child)
            stack.append(child)
        elif line == "}":
            stack.pop()
            if not stack:
                raise CheckError(f"{path}:{number}: unbalanced braces")
        elif attribute:
            stack[-1].attributes[attribute.group(1)] = attribute.group(2).strip().strip('"')
        elif complex_attribute:
            stack[-1].attributes[complex_attribute.group(1)] = complex_attribute.group(2)
        else:
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
    if len(stack) != 1:
        raise CheckError(f"{path}: unbalanced braces")
    libraries = top.find("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: expected one library")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace('"', "").replace(",", " ").split()]


def table_value(table, load):
    """A scalar, or a one-axis table at the given load, linear between points."""
    values = numbers(table.attributes["values"])
    if "index_1" not in table.attributes:
        if len(values) != 1:
            raise CheckError(f"{table.kind} without an index has {len(values)} values")
        return values[0]
    axis = numbers(table.attributes["index_1"])
    if len(axis) != len(values) or len(axis) < 2:
        raise CheckError(f"{table.kind}: index and values differ in length")
    at = max(1, min(len(axis) - 1, next((i for i, x in enumerate(axis) if x >= load), len(axis) - 1)))
    x0, x1, y0, y1 = axis[at - 1], axis[at], values[at - 1], values[at]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def model_pins(library):
    cells = library.find("cell")
    if len(cells) != 1:
        raise CheckError("expected one cell in the model")
    pins = {}
    for pin in cells[0].find("pin") + [bit for bus in cells[0].find("bus") for bit in bus.find("pin")]:
        pins[pin.name] = pin
    return cells[0], pins


# Items

def check_files(report, views, results_dir):
    expected = ["ele.gds", "ele.lef", "ele.v", "ele_lvs.v", "ele_SS.spef", "ele_FF.spef",
                "ele_SS.lib", "ele_FF.lib"] + [f"ele_{view}_{corner}.sdc" for view in SDCS for corner in CORNERS]
    for name in expected:
        path = views / name
        size = path.stat().st_size if path.exists() else 0
        report.item(f"file {name}", size > 0, f"{size} bytes" if size else "missing or empty")
    source = results_dir / "6_final.gds"
    digests = []
    for path in (views / "ele.gds", source):
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for chunk in iter(lambda: stream.read(1 << 20), b""):
                digest.update(chunk)
        digests.append(digest.hexdigest())
    report.item("gds", digests[0] == digests[1], f"ele.gds {'equals' if digests[0] == digests[1] else 'differs from'} "
                f"{source} (sha256 {digests[0][:12]})")


def check_layout(report, facts):
    high = {layer: count for layer, count in facts["wiring"].items() if layer not in SIGNAL_LAYERS}
    report.item("layout wiring", not high and bool(facts["wiring"]),
                "signal wiring on " + ", ".join(f"{layer} {count}" for layer, count in sorted(facts["wiring"].items())))


def area(rect):
    return max(0.0, rect[2] - rect[0]) * max(0.0, rect[3] - rect[1])


def overlap(a, b):
    return area((max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])))


def check_lef(report, lines, facts):
    size = None
    pins = {}
    obstructions = {}
    for line in lines:
        words = line.split()
        if words[:1] == ["size"]:
            size = (float(words[1]), float(words[2]))
        elif words[:1] == ["pin"]:
            pins.setdefault(words[1], []).append((words[2], words[3], words[4],
                                                  tuple(float(value) for value in words[5:9])))
        elif words[:1] == ["obs"]:
            obstructions.setdefault(words[1], []).append(tuple(float(value) for value in words[2:6]))
    die = facts["die"]
    report.item("lef size", size is not None and abs(size[0] - die[2]) < GRID_UM and abs(size[1] - die[3]) < GRID_UM,
                f"{size} against the die {die[2]} x {die[3]}")

    # Signal pins, by edge
    signal = {name: shapes for name, shapes in pins.items() if shapes[0][1] == "SIGNAL"}
    edges = {}
    misplaced = []
    for name, shapes in sorted(signal.items()):
        placed = facts["pins"].get(name, [])
        written = sorted((layer, rect) for _, _, layer, rect in shapes)
        expected = sorted((layer, rect) for _, layer, rect in placed)
        direction = shapes[0][0]
        same = len(written) == len(expected) and all(
            a[0] == b[0] and all(abs(x - y) < GRID_UM for x, y in zip(a[1], b[1]))
            for a, b in zip(written, expected)) and all(direction == io for io, _, _ in placed)
        layer, rect = written[0]
        edge = ("west" if rect[0] < GRID_UM else "east" if rect[2] > die[2] - GRID_UM
                else "south" if rect[1] < GRID_UM else "north" if rect[3] > die[3] - GRID_UM else "inside")
        if not same or edge == "inside":
            misplaced.append(name)
        edges.setdefault((edge, layer), []).append(name)
    missing = sorted(set(facts["pins"]) - set(signal))
    for (edge, layer), names in sorted(edges.items()):
        wrong = [name for name in names if name in misplaced]
        report.item(f"lef pins {edge} {layer}", not wrong and edge != "inside",
                    f"{len(names)} pins as placed" + (f", misplaced: {' '.join(wrong[:8])}" if wrong else ""))
    report.item("lef pins complete", not missing, f"{len(signal)} signal pins"
                + (f", missing: {' '.join(missing[:8])}" if missing else ", every placed pin present"))

    # Supply pins on the landing pads of their own straps
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        shapes = pins.get(net, [])
        straps = [rect for strap_net, layer, rect in facts["straps"] if strap_net == net and layer == "M9"]
        expected = {(round(x, 2), y) for x in LANDING_X[net] for y in LANDING_Y}
        found = set()
        bad = []
        for direction, kind, layer, rect in shapes:
            centre = (round((rect[0] + rect[2]) / 2, 2), round((rect[1] + rect[3]) / 2, 2))
            on_strap = any(rect[0] >= strap[0] - GRID_UM and rect[2] <= strap[2] + GRID_UM
                           and rect[1] >= strap[1] and rect[3] <= strap[3] for strap in straps)
            if kind != use or layer != "M9" or not on_strap or abs(rect[3] - rect[1] - PAD_LENGTH) > GRID_UM:
                bad.append(centre)
            found.add(centre)
        ok = shapes and not bad and found == expected
        report.item(f"lef supply {net}", ok, f"{len(shapes)} pads on the M9 {net} straps, "
                    f"{len(expected)} landing points in the integration notes"
                    + (f", wrong: {bad[:4]}" if bad else "") + ("" if found == expected else ", points differ"))

    # Obstructions
    for layer in SIGNAL_LAYERS:
        rects = obstructions.get(layer, [])
        holes = [rect for shapes in signal.values() for _, _, pin_layer, rect in shapes if pin_layer == layer]
        covered = sum(area(rect) for rect in rects) + sum(area(hole) for hole in holes)
        clash = sum(overlap(rect, hole) for rect in rects for hole in holes)
        inside = all(rect[0] >= -GRID_UM and rect[1] >= -GRID_UM and rect[2] <= die[2] + GRID_UM
                     and rect[3] <= die[3] + GRID_UM for rect in rects)
        ok = rects and inside and clash < 1e-6 and abs(covered - area(die)) < 1e-3
        report.item(f"lef obstruction {layer}", ok, f"{len(rects)} rectangles and {len(holes)} pins cover "
                    f"{covered:.3f} of {area(die):.3f} um2" + (f", {clash:.4f} um2 over pins" if clash >= 1e-6 else ""))
    for layer in STRAP_LAYERS:
        rects = obstructions.get(layer, [])
        pads = [rect for net in ("VDD", "VSS") for _, _, pin_layer, rect in pins.get(net, []) if pin_layer == layer]
        straps = [rect for _, strap_layer, rect in facts["straps"] if strap_layer == layer]
        short = [strap for strap in straps
                 if abs(sum(overlap(strap, rect) for rect in rects + pads) - area(strap)) > 1e-3]
        extra = sum(area(rect) for rect in rects) - sum(area(strap) for strap in straps) + sum(area(pad) for pad in pads)
        ok = straps and not short and abs(extra) < 1e-3
        report.item(f"lef obstruction {layer}", ok, f"{len(straps)} straps covered by {len(rects)} rectangles"
                    + (f" and {len(pads)} pads" if pads else "") + (f", {len(short)} straps uncovered" if short else "")
                    + (f", {extra:.3f} um2 off the straps" if abs(extra) >= 1e-3 else ""))
    others = sorted(set(obstructions) - set(SIGNAL_LAYERS) - set(STRAP_LAYERS))
    report.item("lef obstruction layers", not others, "M1 to M9 only" if not others else f"also {others}")
    return {name: shapes[0][0].lower() for name, shapes in signal.items()}


def check_netlists(report, views):
    cells = {"class": {}, "master": {}}
    for line in (views / "work" / "netlist_cells.txt").read_text().splitlines():
        words = line.split()
        if words[0] == "class":
            cells["class"][words[1]] = int(words[2])
        elif words[0] == "master":
            cells["master"][words[2]] = words[1]
        else:
            raise CheckError(f"netlist_cells.txt: cannot read '{line}'")
    gate_ports, gate_masters, _ = verilog_ports(views / "ele.v")
    physical_in_gate = sum(count for master, count in gate_masters.items() if master in cells["master"])
    report.item("netlist ele.v", physical_in_gate == 0,
                f"{sum(gate_masters.values())} instances, {physical_in_gate} taps, fill or decaps")
    lvs_ports, lvs_masters, supplies = verilog_ports(views / "ele_lvs.v")
    for kind in PHYSICAL_CLASSES:
        found = sum(count for master, count in lvs_masters.items() if cells["master"].get(master) == kind)
        expected = cells["class"].get(kind, 0)
        report.item(f"netlist ele_lvs.v {kind}", found == expected and expected > 0,
                    f"{found} in the netlist, {expected} in the database")
    instances = sum(lvs_masters.values())
    supplied = supplies["VDD"] == instances and supplies["VSS"] == instances
    report.item("netlist ele_lvs.v supplies", supplied and lvs_ports.get("VDD") == "inout"
                and lvs_ports.get("VSS") == "inout",
                f"{instances} instances, {supplies['VDD']} on VDD and {supplies['VSS']} on VSS")
    lvs_signal = {name: direction for name, direction in lvs_ports.items() if name not in ("VDD", "VSS")}
    report.item("netlist ports", lvs_signal == gate_ports, f"{len(gate_ports)} port bits in both netlists")
    return gate_ports


def check_spef(report, views):
    for corner in CORNERS:
        path = views / f"ele_{corner}.spef"
        nets = 0
        design = None
        with open(path) as spef:
            for line in spef:
                if line.startswith("*DESIGN "):
                    design = line.split('"')[1]
                elif line.startswith("*D_NET "):
                    nets += 1
        report.item(f"spef {corner}", design == "ele" and nets > 0, f"design {design}, {nets} nets")
    same = (views / "ele_SS.spef").read_bytes() == (views / "ele_FF.spef").read_bytes()
    report.item("spef corners", same, "SS and FF are one extraction with the platform's single RC rule set"
                if same else "SS and FF differ, yet the platform has one RC rule set")


def worst_slacks(lines, name):
    slacks = {}
    for line in lines:
        found = re.match(r"^worst slack (max|min) (\S+)$", line)
        if found:
            slacks["setup" if found.group(1) == "max" else "hold"] = float(found.group(2))
    if len(slacks) != 2:
        raise CheckError(f"{name}: no worst slack lines")
    return slacks


def clock_periods(lines, name):
    periods = {}
    for line in lines:
        found = re.match(r"^clock (\S+) (\S+)$", line)
        if found:
            periods[found.group(1)] = float(found.group(2))
    if not periods:
        raise CheckError(f"{name}: no clock lines")
    return periods


def endpoints(path):
    names = set()
    for line in path.read_text().splitlines():
        if line.startswith("  "):
            names.add(line.strip())
        elif line.strip() and not line.startswith("Warning: There are"):
            raise CheckError(f"{path}: cannot read '{line}'")
    return names


def check_sdc(report, results, work, views, view, corner):
    text = (views / f"ele_{view}_{corner}.sdc").read_text()
    code = [line for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]
    left = [line for line in code if re.search(r"\bsource\b|::env|-reference_pin|at_mean_arrival|port_reference|port_budget"
                                               r"|ele_clk_core_period", line)]
    report.item(f"sdc {view} {corner} text", not left,
                f"{len(code)} commands, stands alone" if not left else f"still flow-bound: {left[0]}")
    flow_lines = lines_of(results, f"sdc_flow_{view}_{corner}")
    handoff_lines = lines_of(results, f"sdc_handoff_{view}_{corner}")
    flow_clocks = clock_periods(flow_lines, "flow")
    handoff_clocks = clock_periods(handoff_lines, "hand-off")
    report.item(f"sdc {view} {corner} clocks", handoff_clocks == flow_clocks,
                ", ".join(f"{clock} {period:g} ps" for clock, period in sorted(flow_clocks.items()))
                + (" in both" if handoff_clocks == flow_clocks else " in the flow, hand-off "
                   + ", ".join(f"{clock} {period:g} ps" for clock, period in sorted(handoff_clocks.items()))))
    flow = worst_slacks(flow_lines, "flow")
    handoff = worst_slacks(handoff_lines, "hand-off")
    for check in ("setup", "hold"):
        difference = handoff[check] - flow[check]
        report.item(f"sdc {view} {corner} {check}", abs(difference) <= SDC_TOLERANCE_PS,
                    f"flow {flow[check]:.3f} ps, hand-off {handoff[check]:.3f} ps")
    flow_free = endpoints(work / f"sdc_flow_{view}_{corner}.endpoints")
    handoff_free = endpoints(work / f"sdc_handoff_{view}_{corner}.endpoints")
    new = sorted(handoff_free - flow_free)
    report.item(f"sdc {view} {corner} unconstrained", not new,
                f"flow {len(flow_free)}, hand-off {len(handoff_free)} unconstrained endpoints"
                + (f", new: {' '.join(new[:6])}" if new else ", none that the flow constrains"))


def read_flat(lines):
    flat = {"ports": {}, "arcs": {}, "tree": {}, "load": None,
            "output": {"latest": {}, "earliest": {}}, "unloaded": {"latest": {}, "earliest": {}}}
    figures = {"output": ("output", "latest"), "earliest": ("output", "earliest"),
               "unloaded": ("unloaded", "latest"), "unloaded_earliest": ("unloaded", "earliest")}
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "port":
            flat["ports"][words[1]] = words[2]
        elif words[0] == "load":
            flat["load"] = float(words[1])
        elif words[0] in ("setup", "hold"):
            flat["arcs"][(words[1], words[0], words[2], words[3])] = float(words[4])
        elif words[0] in figures:
            if len(words) != 5:
                raise CheckError(f"flat timing: cannot read '{line}'")
            key = (words[1], "output", words[2], words[3])
            load, figure = figures[words[0]]
            flat[load][figure][key] = float(words[4])
            if words[0] == "output":
                flat["arcs"][key] = float(words[4])
        elif words[0] == "tree":
            flat["tree"][(words[1], words[2], words[3])] = (float(words[4]), words[5])
    empty = [f"{load} {figure}" for load in ("output", "unloaded") for figure, values in flat[load].items()
             if not values]
    if flat["load"] is None or not flat["arcs"] or not flat["tree"] or empty:
        raise CheckError("flat timing gave no load, arcs or insertion delays"
                         + (f", and no {', '.join(empty)} clock-to-output" if empty else ""))
    return flat


def model_arcs(pins, load):
    """Setup, hold and clock-to-output figures of the model, keyed as the flat ones."""
    arcs = {}
    tree = {}
    kinds = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "output"}
    for name, pin in pins.items():
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                for table in timing.groups:
                    edge = {"cell_rise": "rise", "cell_fall": "fall"}.get(table.kind)
                    if edge:
                        tree[(name, kind[:3], edge)] = table_value(table, 0.0)
                continue
            if kind not in kinds:
                raise CheckError(f"{name}: arc type {kind} has no flat counterpart here")
            related = timing.attributes["related_pin"]
            for table in timing.groups:
                edge = {"rise_constraint": "rise", "fall_constraint": "fall",
                        "cell_rise": "rise", "cell_fall": "fall"}.get(table.kind)
                if edge is None:
                    continue
                at = float(pin.attributes.get("capacitance", 0.0)) + load
                arcs[(name, kinds[kind], related, edge)] = table_value(table, at)
    return arcs, tree


def corner_conditions(corner):
    library = Path(os.environ["FLOW_HOME"]) / f"platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_{corner}_nldm_220123.lib"
    conditions = {}
    with open(library) as stream:
        for line in stream:
            found = re.match(r"\s*(nom_voltage|nom_temperature)\s*:\s*([-\d.]+)", line)
            if found:
                conditions[found.group(1)] = float(found.group(2))
            if len(conditions) == 2:
                return conditions
    raise CheckError(f"{library}: no nominal conditions")


def check_model(report, results, views, corner, lef_pins, netlist_ports):
    path = views / f"ele_{corner}.lib"
    library = read_liberty(path)
    header = path.read_text()[:4000]
    expected = corner_conditions(corner)
    found = {key: float(library.attributes.get(key, "nan")) for key in expected}
    report.item(f"model {corner} conditions", found == expected,
                f"nom_voltage {found['nom_voltage']} V, nom_temperature {found['nom_temperature']} C, "
                f"the {corner} cell libraries give {expected['nom_voltage']} V, {expected['nom_temperature']} C")
    report.item(f"model {corner} header", "estimates" in header and "typical only" in header,
                "states that arcs resting on the typical-only SRAM views are estimates"
                if "estimates" in header else "no statement on the SRAM views")
    figure = CLOCK_TO_OUTPUT[corner]
    statement = f"At {corner} it is the {figure} path's"
    report.item(f"model {corner} clock-to-output statement", statement in header,
                f"the header says '{statement}'" if statement in header
                else f"the header does not say '{statement}'")
    sdc = (views / "work" / f"ele_func_{corner}_model.sdc").read_text()
    driving = [line for line in sdc.splitlines() if line.strip().startswith("set_driving_cell")]
    report.item(f"model {corner} constraints", not driving, "written from an SDC without set_driving_cell"
                if not driving else f"its SDC sets {driving[0]}")

    _, pins = model_pins(library)
    directions = {name: pin.attributes.get("direction") for name, pin in pins.items()}
    sources = (directions, lef_pins, netlist_ports)
    differ = sorted(name for name in set().union(*sources) if len({source.get(name) for source in sources}) > 1)
    report.item(f"model {corner} pins", not differ,
                f"{len(directions)} model pins, {len(lef_pins)} LEF signal pins, {len(netlist_ports)} netlist ports"
                + (f", differ in name or direction: {' '.join(differ[:6])}" if differ else ", same names and directions"))

    flat = read_flat(lines_of(results, f"flat_{corner}"))
    arcs, tree = model_arcs(pins, flat["load"])
    report.item(f"model {corner} arcs", set(arcs) == set(flat["arcs"]),
                f"{len(arcs)} in the model, {len(flat['arcs'])} in flat timing"
                + ("" if set(arcs) == set(flat["arcs"]) else
                   f", only in one: {sorted(set(arcs) ^ set(flat['arcs']))[:4]}"))
    worst = 0.0
    for name in sorted(pins):
        if directions[name] == "output":
            continue
        keys = sorted(key for key in set(arcs) | set(flat["arcs"]) if key[0] == name)
        if not keys:
            report.item(f"model {corner} {name}", True, "no arc in the model and no timed path in flat timing")
            continue
        parts = []
        ok = True
        for key in keys:
            model_value = arcs.get(key)
            flat_value = flat["arcs"].get(key)
            if model_value is None or flat_value is None:
                ok = False
                parts.append(f"{key[1]} {key[3]} "
                             f"{'missing in the model' if model_value is None else 'not in flat timing'}")
                continue
            difference = model_value - flat_value
            worst = max(worst, abs(difference))
            if abs(difference) > MODEL_TOLERANCE_PS:
                ok = False
            parts.append(f"{key[1]} {key[3]} {model_value:.1f}/{flat_value:.1f}")
        report.item(f"model {corner} {name}", ok, f"model/flat ps, {', '.join(parts)}")
    worst = max(worst, check_clock_to_output(report, corner, pins, flat))
    for key in sorted(set(tree) | set(flat["tree"])):
        model_value = tree.get(key)
        flat_value, pin = flat["tree"].get(key, (None, ""))
        ok = model_value is not None and flat_value is not None and abs(model_value - flat_value) <= MODEL_TOLERANCE_PS
        report.item(f"model {corner} {key[0]} {key[1]}_clock_tree_path {key[2]}", ok,
                    f"model {model_value if model_value is None else f'{model_value:.1f}'} ps, "
                    f"flat {flat_value if flat_value is None else f'{flat_value:.1f}'} ps at {pin}")
    report.item(f"model {corner} largest difference", worst <= MODEL_TOLERANCE_PS,
                f"{worst:.2f} ps against {MODEL_TOLERANCE_PS} ps")


def check_clock_to_output(report, corner, pins, flat):
    """Each output's clock-to-output arcs against the flat figure its model carries; returns the worst difference."""
    figure = CLOCK_TO_OUTPUT[corner]
    loaded, _ = model_arcs(pins, flat["load"])
    unloaded, _ = model_arcs(pins, 0.0)
    models = {"output": loaded, "unloaded": unloaded}
    outputs = sorted({name for name, pin in pins.items() if pin.attributes.get("direction") == "output"}
                     | {name for name, direction in flat["ports"].items() if direction == "output"})
    known = set(loaded) | set(unloaded) | {key for load in models for values in flat[load].values() for key in values}
    worst = (0.0, "")
    failed = []
    timed = 0
    ahead = []
    for name in outputs:
        keys = sorted(key for key in known if key[0] == name and key[1] == "output")
        if not keys:
            report.item(f"model {corner} {name}", True, "no arc in the model and no timed path in flat timing")
            continue
        timed += 1
        parts = []
        ok = True
        for key in keys:
            latest = flat["output"]["latest"].get(key)
            earliest = flat["output"]["earliest"].get(key)
            if latest is not None and earliest is not None and latest - earliest > MODEL_TOLERANCE_PS:
                ahead.append((latest - earliest, f"{name} {key[3]}"))
            for load, label in (("output", ""), ("unloaded", " unloaded")):
                model_value = models[load].get(key)
                flat_value = flat[load][figure].get(key)
                if model_value is None or flat_value is None:
                    ok = False
                    parts.append(f"{key[3]}{label} "
                                 f"{'missing in the model' if model_value is None else f'no {figure} in flat timing'}")
                    continue
                difference = model_value - flat_value
                if abs(difference) > worst[0]:
                    worst = (abs(difference), f"{name} {key[3]}{label}")
                if abs(difference) > MODEL_TOLERANCE_PS:
                    ok = False
                parts.append(f"{key[3]}{label} {model_value:.1f}/{flat_value:.1f}")
        if not ok:
            failed.append(name)
        report.item(f"model {corner} {name}", ok, f"clock-to-output model/flat {figure} ps, {', '.join(parts)}")
    ahead.sort(reverse=True)
    report.item(f"model {corner} clock-to-output {figure}", timed > 0 and not failed,
                f"{timed} of {len(outputs)} outputs timed, worst {worst[0]:.2f} ps ({worst[1] or 'none'})"
                + (f", outside {MODEL_TOLERANCE_PS} ps: {' '.join(failed[:8])}" if failed else "")
                + f", {len(ahead)} output edges with the earliest path over {MODEL_TOLERANCE_PS} ps ahead of the latest"
                + (f", most {ahead[0][0]:.1f} ps ({ahead[0][1]})" if ahead else ""))
    return worst[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, default=ROOT / "build" / "views")
    parser.add_argument("--results", type=Path, required=True, help="the flow's results folder")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    views = args.views.resolve()
    report = Report()

    work = views / "work" / "check"
    try:
        work.mkdir(parents=True, exist_ok=True)
        if "FLOW_HOME" not in os.environ:
            raise CheckError("FLOW_HOME is not set")
        results = run_sessions(work, views, args.results.resolve(), args.threads)
    except (CheckError, OSError) as error:
        report.item("sessions", False, str(error))
        results = None

    report.guarded("files", check_files, views, args.results.resolve())
    facts = None
    try:
        facts = read_layout(views / "work" / "layout.txt")
    except (CheckError, OSError, ValueError, IndexError) as error:
        report.item("layout facts", False, str(error))
    if facts:
        report.guarded("layout", check_layout, facts)
    lef_pins = netlist_ports = None
    if facts and results:
        try:
            lef_pins = check_lef(report, lines_of(results, "lef"), facts)
        except (CheckError, ValueError, KeyError, IndexError) as error:
            report.item("lef", False, str(error))
    try:
        netlist_ports = check_netlists(report, views)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        report.item("netlists", False, str(error))
    report.guarded("spef", check_spef, views)
    if results:
        for view in SDCS:
            for corner in CORNERS:
                report.guarded(f"sdc {view} {corner}", check_sdc, results, work, views, view, corner)
        for corner in CORNERS:
            if lef_pins is None or netlist_ports is None:
                report.item(f"model {corner}", False, "no LEF or netlist pins to compare with")
                continue
            report.guarded(f"model {corner}", check_model, results, views, corner, lef_pins, netlist_ports)

    print(f"{report.passed} passed, {report.failed} failed")
    print(f"VIEWS CHECK {'PASS' if report.failed == 0 and report.passed > 0 else 'FAIL'}")
    return 0 if report.failed == 0 and report.passed > 0 else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a crash is a failure, never a pass
        print(f"FAIL check_views: {type(error).__name__}: {error}")
        print("VIEWS CHECK FAIL")
        sys.exit(1)
