#!/usr/bin/env python3
"""Summary tables and clock gating estimates from scripts/power_breakdown.tcl's tables."""

import argparse
import collections
import json
import re
import statistics
import sys
import textwrap
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# A gate "with many registers" in the lowest-duty list
MANY_REGISTERS = 32

# Smallest ungated register that is counted as worth a gate of its own
MIN_GROUP_BITS = 4

CLASS_ROWS = [
    ("macro_clock", "SRAM clock pins"),
    ("macro_rest", "SRAM, other pins and leakage"),
    ("macro_allowance", "SRAM allowance added by sign-off"),
    ("clock_tree_above", "clock tree above the gates"),
    ("clock_tree_below", "clock tree below the gates"),
    ("clock_gate", "clock gates"),
    ("register_clock", "register clock pins"),
    ("register_data", "register data"),
    ("combinational", "combinational logic"),
    ("repair_buffer", "repair and port buffers"),
    ("tap_filler_decap", "tap, filler and decap cells"),
    ("other", "other"),
]


class BreakdownError(Exception):
    pass


def read_table(path, columns, numeric=()):
    """Rows of a TSV file as dicts; every named column must be present and every line complete."""
    if not path.is_file():
        raise BreakdownError(f"{path} not found")
    lines = path.read_text().splitlines()
    if not lines:
        raise BreakdownError(f"{path} is empty")
    header = lines[0].split("\t")
    if missing := [column for column in columns if column not in header]:
        raise BreakdownError(f"{path}: no column {', '.join(missing)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise BreakdownError(f"{path} line {number}: {len(fields)} fields, expected {len(header)}")
        row = dict(zip(header, fields))
        for column in numeric:
            if row[column] == "":
                continue
            try:
                row[column] = float(row[column])
            except ValueError:
                raise BreakdownError(f"{path} line {number}: {column} is '{row[column]}', not a number") from None
        rows.append(row)
    return rows


SESSION_KEYS = ["instances", "instances_off_by_1pct", "worst_difference_w", "totals_from", "registers_unclocked",
                "other_clock_loads"]


def read_session(path):
    rows = read_table(path, ["key", "value"])
    session = {row["key"]: row["value"] for row in rows}
    if missing := [key for key in SESSION_KEYS if key not in session]:
        raise BreakdownError(f"{path}: no {', '.join(missing)}")
    return session


def register_group(name):
    """The RTL register a flop was made from: its name without the bit index and the cell suffix."""
    base = re.sub(r"\$.*$", "", name)
    if re.fullmatch(r"_\d+_", base):
        return "(unnamed)"
    return re.sub(r"\[\d+\]$", "", base)


def milliwatts(watts):
    return watts * 1e3


class Breakdown:
    def __init__(self, tables, signoff, limits):
        self.session = read_session(tables / "session.tsv")
        power_columns = ["internal_w", "switching_w", "leakage_w", "total_w", "clock_w", "signoff_w"]
        self.instances = read_table(tables / "instances.tsv", ["instance", "cell", "class", "unit", "gate"] + power_columns,
                                    power_columns)
        self.registers = read_table(tables / "registers.tsv",
                                    ["register", "unit", "gate", "clock", "leaf_driver", "clock_rate", "q_rate"],
                                    ["clock_rate", "q_rate", "q_probability", "d_rate", "leaf_loads"])
        self.gates = read_table(tables / "gates.tsv",
                                ["gate", "unit", "parent_gate", "clock", "leaf_driver", "enable_probability",
                                 "enable_rate", "clock_rate", "gated_rate"],
                                ["enable_probability", "enable_rate", "clock_rate", "gated_rate", "leaf_loads"])
        self.macros = read_table(tables / "macros.tsv",
                                 ["macro", "cell", "unit", "gate", "leaf_driver", "clock_rate", "enable_probability",
                                  "enable_rate", "clock_energy_j"],
                                 ["clock_rate", "enable_probability", "enable_rate", "clock_energy_j", "leaf_loads"])
        self.tree = read_table(tables / "tree.tsv", ["instance", "class", "gate", "clock", "leaf_driver"], ["leaf_loads"])
        report_path = signoff / "report.json"
        if not report_path.is_file():
            raise BreakdownError(f"{report_path} not found")
        try:
            self.signoff_mw = float(json.loads(report_path.read_text())["figures"]["power_mw"])
        except (KeyError, TypeError, ValueError, json.JSONDecodeError) as error:
            raise BreakdownError(f"{report_path}: no figures.power_mw ({error})") from None
        if not limits.is_file():
            raise BreakdownError(f"{limits} not found")
        self.macro_allowance_mw = tomllib.loads(limits.read_text()).get("power", {}).get("macro_mw", {})

        self.fallback = self.session.get("totals_from") == "signoff"
        self.by_name = {row["instance"]: row for row in self.instances}
        for row in self.instances:
            row["power"] = row["signoff_w"] if self.fallback else row["total_w"]
            if row["clock_w"] == "":
                row["clock_w"] = 0.0
        # A register's change fraction counts the cycles of its clock port, not of its gated clock.
        port_rate = collections.defaultdict(float)
        for row in self.registers + self.gates:
            port_rate[row["clock"]] = max(port_rate[row["clock"]], row["clock_rate"])
        for row in self.registers:
            rate = port_rate[row["clock"]]
            row["fraction"] = row["q_rate"] / (rate / 2) if rate else 0.0
        for row in self.gates:
            row["duty"] = row["gated_rate"] / row["clock_rate"] if row["clock_rate"] else 0.0
        self.reconcile()
        self.gate_model()

    # Totals
    def reconcile(self):
        self.signoff_table_mw = milliwatts(sum(row["signoff_w"] for row in self.instances))
        self.session_mw = milliwatts(sum(row["total_w"] for row in self.instances))
        copies = collections.Counter(row["cell"] for row in self.instances if row["class"] == "macro")
        self.allowance_parts = {cell: (count, self.macro_allowance_mw.get(cell, 0.0)) for cell, count in copies.items()}
        self.allowance_mw = sum(count * each for count, each in self.allowance_parts.values())
        self.difference_mw = self.signoff_mw - self.signoff_table_mw
        if abs(self.difference_mw - self.allowance_mw) > 0.001:
            raise BreakdownError(
                f"sign-off's {self.signoff_mw:.4f} mW less its instance table's {self.signoff_table_mw:.4f} mW is "
                f"{self.difference_mw:.4f} mW, not the {self.allowance_mw:.4f} mW of power.macro_mw")

    # Cost of one more gate, from the gates of clk_core in this run
    def gate_model(self):
        fixed, per_duty = [], []
        for gate in self.gates:
            if gate["clock"] != "clk_core":
                continue
            row = self.by_name[gate["gate"]]
            fixed.append(row["clock_w"] + row["leakage_w"])
            if gate["duty"] >= 0.2:
                per_duty.append((row["total_w"] - row["clock_w"] - row["leakage_w"]) / gate["duty"])
        if not fixed or not per_duty:
            raise BreakdownError("no clk_core gates to take a gate's own power from")
        self.gate_fixed_w = statistics.median(fixed)
        self.gate_per_duty_w = statistics.median(per_duty)

    def gate_cost(self, duty):
        return self.gate_fixed_w + duty * self.gate_per_duty_w

    # Tables
    def by_class(self):
        sums = collections.defaultdict(float)
        counts = collections.Counter()
        for row in self.instances:
            kind = row["class"]
            if kind == "macro":
                sums["macro_clock"] += row["clock_w"]
                sums["macro_rest"] += row["power"] - row["clock_w"]
                counts["macro_clock"] += 1
                counts["macro_rest"] += 1
            elif kind == "register":
                sums["register_clock"] += row["clock_w"]
                sums["register_data"] += row["power"] - row["clock_w"]
                counts["register_clock"] += 1
                counts["register_data"] += 1
            else:
                sums[kind] += row["power"]
                counts[kind] += 1
        if unknown := set(sums) - {key for key, _ in CLASS_ROWS}:
            raise BreakdownError(f"instance classes not known to this script: {', '.join(sorted(unknown))}")
        sums["macro_allowance"] = self.allowance_mw / 1e3
        counts["macro_allowance"] = sum(count for count, _ in self.allowance_parts.values())
        return [(label, counts[key], milliwatts(sums[key])) for key, label in CLASS_ROWS]

    def by_unit(self):
        power = collections.defaultdict(float)
        counts = collections.Counter()
        registers = collections.Counter()
        for row in self.instances:
            if row["class"] == "tap_filler_decap":
                continue
            power[row["unit"]] += row["power"]
            counts[row["unit"]] += 1
            registers[row["unit"]] += row["class"] == "register"
        rows = [(unit, counts[unit], registers[unit], milliwatts(power[unit])) for unit in power]
        rows.sort(key=lambda row: -row[3])
        return rows

    def gate_rows(self):
        behind = collections.defaultdict(lambda: {"registers": 0, "macros": 0, "register_clock": 0.0,
                                                  "register_total": 0.0, "tree": 0.0, "fractions": []})
        for register in self.registers:
            if register["gate"]:
                entry = behind[register["gate"]]
                row = self.by_name[register["register"]]
                entry["registers"] += 1
                entry["register_clock"] += row["clock_w"]
                entry["register_total"] += row["power"]
                entry["fractions"].append(register["fraction"])
        for macro in self.macros:
            if macro["gate"]:
                behind[macro["gate"]]["macros"] += 1
        for row in self.instances:
            if row["class"] == "clock_tree_below":
                behind[row["gate"]]["tree"] += row["power"]
        rows = []
        for gate in self.gates:
            entry = behind[gate["gate"]]
            rows.append({
                "gate": gate["gate"], "unit": gate["unit"], "parent": gate["parent_gate"],
                "enable_probability": gate["enable_probability"], "enable_rate": gate["enable_rate"],
                "duty": gate["duty"], "registers": entry["registers"], "macros": entry["macros"],
                "gate_mw": milliwatts(self.by_name[gate["gate"]]["power"]), "tree_mw": milliwatts(entry["tree"]),
                "register_clock_mw": milliwatts(entry["register_clock"]),
                "register_mw": milliwatts(entry["register_total"]),
                "change_bound": min(1.0, sum(entry["fractions"])),
            })
        return rows

    def gate_units(self, gates):
        units = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
        for gate in gates:
            entry = units[gate["unit"]]
            entry[0] += 1
            entry[1] += gate["registers"]
            entry[2] += gate["duty"] * gate["registers"]
            entry[3] += gate["gate_mw"]
            entry[4] += gate["tree_mw"]
            entry[5] += gate["register_clock_mw"]
        rows = [(unit, count, registers, weighted / registers if registers else 0.0, gate_mw, tree_mw, clock_mw)
                for unit, (count, registers, weighted, gate_mw, tree_mw, clock_mw) in units.items()]
        rows.sort(key=lambda row: -(row[4] + row[5]))
        return rows

    def ungated_groups(self):
        groups = collections.defaultdict(lambda: {"unit": "", "clock": "", "registers": [], "clock_w": 0.0, "total_w": 0.0})
        for register in self.registers:
            if register["gate"]:
                continue
            row = self.by_name[register["register"]]
            group = groups[register_group(register["register"])]
            group["unit"] = register["unit"]
            group["clock"] = register["clock"]
            group["registers"].append(register)
            group["clock_w"] += row["clock_w"]
            group["total_w"] += row["power"]
        for name, group in groups.items():
            fractions = [register["fraction"] for register in group["registers"]]
            group["name"] = name
            group["mean_fraction"] = statistics.fmean(fractions)
            group["duty_low"] = max(fractions)
            group["duty_high"] = min(1.0, sum(fractions))
            group["saving_high"] = max(0.0, group["clock_w"] * (1 - group["duty_low"]) - self.gate_cost(group["duty_low"]))
            group["saving_low"] = max(0.0, group["clock_w"] * (1 - group["duty_high"]) - self.gate_cost(group["duty_high"]))
            if len(fractions) < MIN_GROUP_BITS:
                group["saving_high"] = group["saving_low"] = 0.0
        return sorted(groups.values(), key=lambda group: -group["clock_w"])

    def ungated_units(self, groups):
        units = collections.defaultdict(lambda: [0, 0.0, 0.0, [], 0.0, 0.0])
        for group in groups:
            entry = units[group["unit"]]
            entry[0] += len(group["registers"])
            entry[1] += group["clock_w"]
            entry[2] += group["total_w"]
            entry[3] += [register["fraction"] for register in group["registers"]]
            entry[4] += group["saving_low"]
            entry[5] += group["saving_high"]
        rows = [(unit, count, milliwatts(clock_w), milliwatts(total_w), statistics.fmean(fractions),
                 milliwatts(low), milliwatts(high))
                for unit, (count, clock_w, total_w, fractions, low, high) in units.items()]
        rows.sort(key=lambda row: -row[2])
        return rows

    # Tree cells that a new gate would take behind it
    def stopping_cells(self, candidate_of):
        """{candidate: [tree cells whose clock sinks all belong to it]}, for sinks mapped by candidate_of."""
        children = collections.defaultdict(list)
        for row in self.tree:
            children[row["leaf_driver"]].append(("tree", row["instance"]))
        for row in self.gates:
            children[row["leaf_driver"]].append(("sink", row["gate"]))
        for row in self.registers:
            children[row["leaf_driver"]].append(("sink", row["register"]))
        for row in self.macros:
            children[row["leaf_driver"]].append(("sink", row["macro"]))
        below = {}

        def candidates(cell):
            if cell in below:
                return below[cell]
            found = set()
            for kind, name in children.get(cell, []):
                if kind == "sink":
                    found.add(candidate_of.get(name))
                else:
                    found |= candidates(name)
            below[cell] = found
            return found

        sys.setrecursionlimit(max(10000, sys.getrecursionlimit()))
        stops = collections.defaultdict(list)
        loads_only = []
        for row in self.tree:
            if row["class"] != "clock_tree_above":
                continue
            found = candidates(row["instance"])
            if not children.get(row["instance"]):
                loads_only.append(row)
            elif len(found) == 1 and None not in found:
                stops[next(iter(found))].append(row["instance"])
        # A dummy load stops with the cell that drives it.
        for row in loads_only:
            for candidate, cells in stops.items():
                if row["leaf_driver"] in cells:
                    cells.append(row["instance"])
                    break
        return stops

    def savings(self, groups):
        items = []
        candidate_of = {macro["macro"]: ("macro", macro["macro"]) for macro in self.macros if not macro["gate"]}
        for group in groups:
            if group["saving_high"] > 0:
                for register in group["registers"]:
                    candidate_of[register["register"]] = ("group", group["name"])
        stops = self.stopping_cells(candidate_of)

        macro_rows = []
        for macro in self.macros:
            if macro["gate"]:
                continue
            row = self.by_name[macro["macro"]]
            duty = macro["enable_probability"]
            pin = row["clock_w"] * (1 - duty)
            cost = self.gate_cost(duty)
            tree_w = sum(self.by_name[cell]["power"] for cell in stops.get(("macro", macro["macro"]), []))
            macro_rows.append({"macro": macro["macro"], "cell": macro["cell"], "duty": duty,
                               "clock_mw": milliwatts(row["clock_w"]), "pin_mw": milliwatts(pin),
                               "cost_mw": milliwatts(cost), "net_mw": milliwatts(pin - cost),
                               "tree_cells": len(stops.get(("macro", macro["macro"]), [])),
                               "tree_mw": milliwatts(tree_w * (1 - duty))})
        group_rows = []
        for group in groups:
            if group["saving_high"] <= 0:
                continue
            cells = stops.get(("group", group["name"]), [])
            tree_w = sum(self.by_name[cell]["power"] for cell in cells)
            group_rows.append({"group": group["name"], "registers": len(group["registers"]),
                               "low_mw": milliwatts(group["saving_low"]), "high_mw": milliwatts(group["saving_high"]),
                               "tree_cells": len(cells),
                               "tree_low_mw": milliwatts(tree_w * (1 - group["duty_high"])),
                               "tree_high_mw": milliwatts(tree_w * (1 - group["duty_low"]))})

        sram = sum(row["net_mw"] for row in macro_rows)
        items.append({"key": "a", "what": "Gating each SRAM clock by its access (``ce_in``)", "mw": sram,
                      "range": f"saves {sram:.2f} mW",
                      "how": "The estimate is the clock pin power times (1 - ce_in static probability), less a gate's own power at that duty"})
        low = sum(row["low_mw"] for row in group_rows)
        high = sum(row["high_mw"] for row in group_rows)
        items.append({"key": "b", "what": "Gating ungated registers by the cycles in which D differs from Q",
                      "mw": high, "range": f"saves {low:.3f} to {high:.3f} mW",
                      "how": f"The estimate is each register's clock pin power times (1 - duty), less a gate's own power, for registers of "
                             f"{MIN_GROUP_BITS} bits or more, with the duty between the largest bit's change fraction "
                             "and the sum over its bits"})
        tree_sram = sum(row["tree_mw"] for row in macro_rows)
        tree_low = sum(row["tree_low_mw"] for row in group_rows)
        tree_high = sum(row["tree_high_mw"] for row in group_rows)
        items.append({"key": "c", "what": "The clock tree cells that would stop behind those gates",
                      "mw": tree_sram + tree_high,
                      "range": f"save {tree_sram + tree_low:.3f} to {tree_sram + tree_high:.3f} mW",
                      "how": "The estimate is the power of tree cells above the gates whose every sink would be behind one new gate of "
                             "(a) or (b), times (1 - that gate's duty)"})
        return items, macro_rows, group_rows

    def idle_gates(self, gates):
        """Gates open in more cycles than any of their registers can change in."""
        rows = []
        for gate in gates:
            if not gate["registers"] or gate["macros"] or gate["duty"] <= gate["change_bound"]:
                continue
            share = 1 - gate["change_bound"] / gate["duty"]
            variable = gate["gate_mw"] - milliwatts(self.by_name[gate["gate"]]["clock_w"] + self.by_name[gate["gate"]]["leakage_w"])
            saving = share * (gate["register_clock_mw"] + gate["tree_mw"] + max(0.0, variable))
            if saving > 0:
                rows.append({**gate, "share": share, "saving_mw": saving})
        rows.sort(key=lambda row: -row["saving_mw"])
        return rows

    def delay_cells(self):
        sums = collections.defaultdict(lambda: [0, 0.0])
        for row in self.tree:
            family = re.match(r"(clock_delay|delaybuf)", row["instance"])
            if family:
                entry = sums[(row["class"], family[1])]
                entry[0] += 1
                entry[1] += self.by_name[row["instance"]]["power"]
        return {key: (count, milliwatts(watts)) for key, (count, watts) in sums.items()}


# Output
def text_table(headers, rows):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(headers[column]), *(len(row[column]) for row in cells)) if cells else len(headers[column])
              for column in range(len(headers))]

    def line(values):
        return "  ".join(value.rjust(width) if index else value.ljust(width)
                         for index, (value, width) in enumerate(zip(values, widths)))

    return "\n".join([line(headers), line(["-" * width for width in widths])] + [line(row) for row in cells])


def rst_table(headers, rows):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(headers[column]), *(len(row[column]) for row in cells)) if cells else len(headers[column])
              for column in range(len(headers))]
    border = " ".join("=" * width for width in widths)

    def line(values):
        return " ".join(value.ljust(width) if index == 0 else value.rjust(width)
                        for index, (value, width) in enumerate(zip(values, widths))).rstrip()

    return "\n".join([border, line(headers), border] + [line(row) for row in cells] + [border])


def percent(part, whole):
    return f"{100 * part / whole:.1f}" if whole else "n/a"


def literal(name):
    return f"``{name}``"


def wrap(text, **options):
    """Text filled to 78 columns, never breaking a line at the minus sign of "1 - x"."""
    return textwrap.fill(text.replace(" - ", "\0-\0"), width=78, **options).replace("\0", " ")


def section(title, before="", headers=None, rows=None, after="", entries=None, text_only=False):
    return {"title": title, "before": before, "headers": headers, "rows": rows or [], "after": after,
            "entries": entries or [], "text_only": text_only}


def build(breakdown, args):
    """The summary as sections: a title, text before and after, and a table or a numbered list."""
    total = breakdown.signoff_mw
    classes = breakdown.by_class()
    class_sum = sum(row[2] for row in classes)
    units = breakdown.by_unit()
    gates = breakdown.gate_rows()
    gate_units = breakdown.gate_units(gates)
    groups = breakdown.ungated_groups()
    ungated_units = breakdown.ungated_units(groups)
    items, macro_rows, group_rows = breakdown.savings(groups)
    idle = breakdown.idle_gates(gates)
    delays = breakdown.delay_cells()
    session = breakdown.session
    sections = []

    totals = (f"Sign-off's power is {total:.2f} mW ({literal('power_mw')}). Its instance table sums to "
              f"{breakdown.signoff_table_mw:.4f} mW, and this session to {breakdown.session_mw:.4f} mW, with "
              f"{session['instances_off_by_1pct']} of {session['instances']} instances more than 1% from sign-off's "
              f"figure (largest difference {float(session['worst_difference_w']):.3g} W). The remaining "
              f"{breakdown.difference_mw:.2f} mW is the allowance that sign-off adds to every SRAM copy from "
              f"{literal('power.macro_mw')} in {literal('signoff/ele.limits.toml')} ("
              + ", ".join(f"{count} x {each:g} mW for {literal(cell)}" for cell, (count, each)
                          in sorted(breakdown.allowance_parts.items()))
              + "). It does not depend on activity and is not in the instance table. "
              + ("Totals are this session's." if not breakdown.fallback
                 else "The session did not reproduce sign-off within 1%, so totals are sign-off's own per-instance figures."))
    if int(session["registers_unclocked"]) or int(session["other_clock_loads"]):
        totals += (f" The clock walk found {session['registers_unclocked']} registers on no clock net and "
                   f"{session['other_clock_loads']} clock pins of cells that are neither tree cells, gates, "
                   "registers nor SRAMs.")
    sections.append(section("Totals", totals))

    rows = [(label, count, f"{mw:.3f}", percent(mw, total)) for label, count, mw in classes]
    rows.append(("total", "", f"{class_sum:.3f}", percent(class_sum, total)))
    after = (f"The classes add up to {class_sum:.4f} mW against sign-off's {total:.4f} mW "
             f"(difference {class_sum - total:+.4f} mW). Register clock pins are the registers' internal power in a "
             "second computation in the same session, with the toggle rate of every other register pin set to zero "
             "and static probabilities kept. Register data is the rest of the registers' power, including their "
             "output nets and leakage. SRAM clock pins are the clock pin's internal energy per edge from the macro "
             "Liberty times the pin's toggle rate. ")
    physical = [row for row in breakdown.instances if row["class"] == "tap_filler_decap"]
    dynamic = milliwatts(sum(row["internal_w"] + row["switching_w"] for row in physical))
    physical_mw = milliwatts(sum(row["power"] for row in physical))
    if physical_mw == 0:
        after += "Tap, filler and decap cells draw no power at all in the timer."
    else:
        after += (f"Tap, filler and decap cells draw {physical_mw:.4f} mW, "
                  + ("all of it leakage." if dynamic == 0 else f"of which {dynamic:.4f} mW is not leakage."))
    sections.append(section("By class", "", ["class", "instances", "mW", "share %"], rows, after))

    rows = [(literal(unit), count, registers, f"{mw:.3f}", percent(mw, total)) for unit, count, registers, mw in units]
    rows.append(("SRAM allowance (sign-off)", "", "", f"{breakdown.allowance_mw:.3f}", percent(breakdown.allowance_mw, total)))
    after = ("The unit is the first part of the instance name. Synthesis flattened the logic, so combinational "
             "cells, repair buffers and the clock tree above the gates have no unit and are counted as "
             f"{literal('flat')}. Tree cells below a gate are counted in the gate's unit. Tap, filler and decap "
             "cells are left out (no power).")
    sections.append(section("By unit", "", ["unit", "instances", "registers", "mW", "share %"], rows, after))

    rows = [(literal(unit), count, registers, f"{duty:.3f}", f"{gate_mw:.3f}", f"{tree_mw:.3f}", f"{clock_mw:.3f}")
            for unit, count, registers, duty, gate_mw, tree_mw, clock_mw in gate_units]
    rows.append(("total", len(gates), sum(gate["registers"] for gate in gates),
                 f"{sum(gate['duty'] * gate['registers'] for gate in gates) / max(1, sum(gate['registers'] for gate in gates)):.3f}",
                 f"{sum(gate['gate_mw'] for gate in gates):.3f}", f"{sum(gate['tree_mw'] for gate in gates):.3f}",
                 f"{sum(gate['register_clock_mw'] for gate in gates):.3f}"))
    nested = sum(1 for gate in gates if gate["parent"])
    with_macros = sum(1 for gate in gates if gate["macros"])
    before = ("Duty is the gated clock's toggle rate over the clock's on the workload. It equals the enable's "
              "static probability wherever the enable is steady over a cycle. The unit's duty is weighted by "
              "registers. "
              + (f"None of the {len(gates)} gates drives an SRAM or sits behind another gate." if not nested + with_macros
                 else f"Of the {len(gates)} gates, {with_macros} drive an SRAM and {nested} sit behind another gate."))
    sections.append(section("Clock gates by unit", before,
                     ["unit", "gates", "registers", "duty", "gates mW", "tree below mW", "register clock mW"], rows, ""))

    rows = [(gate["gate"], f"{gate['enable_probability']:.4f}", f"{gate['enable_rate']:.4g}", f"{gate['duty']:.4f}",
             gate["registers"], gate["macros"], f"{gate['gate_mw']:.4f}", f"{gate['tree_mw']:.4f}",
             f"{gate['register_clock_mw']:.4f}", f"{gate['register_mw']:.4f}")
            for gate in sorted(gates, key=lambda gate: (gate["unit"], gate["gate"]))]
    sections.append(section("Clock gates", "", ["gate", "ENA probability", "ENA toggles/s", "duty", "registers", "macros",
                                                "gate mW", "tree below mW", "register clock mW", "register mW"],
                            rows, text_only=True))

    many = sorted((gate for gate in gates if gate["registers"] >= MANY_REGISTERS), key=lambda gate: (gate["duty"], gate["gate"]))
    rows = [(literal(gate["gate"]), f"{gate['enable_probability']:.4f}", f"{gate['duty']:.4f}", gate["registers"],
             f"{gate['tree_mw']:.4f}", f"{gate['register_clock_mw']:.4f}") for gate in many[:10]]
    sections.append(section(f"Lowest-duty gates with {MANY_REGISTERS} registers or more", "",
                     ["gate", "ENA probability", "duty", "registers", "tree below mW", "register clock mW"], rows, ""))

    rows = [(literal(unit), count, f"{clock_mw:.4f}", f"{total_mw:.4f}", f"{fraction:.4f}", f"{low:.4f}", f"{high:.4f}")
            for unit, count, clock_mw, total_mw, fraction, low, high in ungated_units]
    before = ("Registers clocked straight from the tree, with no gate. The change fraction is the share of clock "
              "cycles in which a register's D differs from its Q, taken as its output's toggle rate over the clock "
              "frequency, and averaged over the unit's registers. The saving is that of one gate per RTL register "
              "(see item b below).")
    sections.append(section("Ungated registers by unit", before,
                     ["unit", "registers", "clock pins mW", "total mW", "change fraction", "saving mW from", "to"],
                     rows, ""))

    rows = [(literal(group["name"]), len(group["registers"]), f"{milliwatts(group['clock_w']):.4f}",
             f"{group['duty_low']:.4f}", f"{group['duty_high']:.4f}", f"{milliwatts(group['saving_low']):.4f}",
             f"{milliwatts(group['saving_high']):.4f}")
            for group in groups[:args.groups]]
    before = (f"The {min(args.groups, len(groups))} ungated RTL registers with the most clock pin power, of "
              f"{len(groups)}. A gate for the whole register must open at least in the cycles of its most active bit "
              "(duty from) and at most in the sum of all bits' cycles (duty to).")
    sections.append(section("Ungated registers with the most clock power", before,
                     ["register", "bits", "clock pins mW", "duty from", "duty to", "saving mW from", "to"], rows, ""))

    rows = [(literal(row["macro"]), f"{row['duty']:.4f}", f"{row['clock_mw']:.3f}", f"{row['pin_mw']:.3f}",
             f"{row['cost_mw']:.4f}", f"{row['net_mw']:.3f}", row["tree_cells"], f"{row['tree_mw']:.4f}")
            for row in macro_rows]
    rows.append(("total", "", f"{sum(row['clock_mw'] for row in macro_rows):.3f}",
                 f"{sum(row['pin_mw'] for row in macro_rows):.3f}", f"{sum(row['cost_mw'] for row in macro_rows):.4f}",
                 f"{sum(row['net_mw'] for row in macro_rows):.3f}", sum(row["tree_cells"] for row in macro_rows),
                 f"{sum(row['tree_mw'] for row in macro_rows):.4f}"))
    before = (f"A new gate's own power is taken from this run's {literal('clk_core')} gates: "
              f"{milliwatts(breakdown.gate_fixed_w) * 1e3:.2f} uW with its enable low (median of the clock pin's "
              f"internal power and leakage) and {milliwatts(breakdown.gate_per_duty_w) * 1e3:.2f} uW more per unit "
              "of duty (median over gates of duty 0.2 or more). The second figure includes the gated net, which for "
              "an SRAM is a single buffer, so the cost is on the high side.")
    sections.append(section("SRAM clock gating", before,
                     ["macro", "ce_in duty", "clock pin mW", "saved mW", "gate mW", "net mW", "tree cells", "tree saved mW"],
                     rows, ""))

    if group_rows:
        rows = [(literal(row["group"]), row["registers"], f"{row['low_mw']:.4f}", f"{row['high_mw']:.4f}",
                 row["tree_cells"], f"{row['tree_low_mw']:.4f}", f"{row['tree_high_mw']:.4f}")
                for row in sorted(group_rows, key=lambda row: -(row["high_mw"] + row["tree_high_mw"]))[:args.groups]]
        sections.append(section("Ungated registers worth a gate", "",
                         ["register", "bits", "saved mW from", "to", "tree cells", "tree saved mW from", "to"], rows, ""))

    if idle:
        rows = [(literal(row["gate"]), row["registers"], f"{row['duty']:.4f}", f"{row['change_bound']:.4f}",
                 f"{row['saving_mw']:.4f}") for row in idle[:args.groups]]
        before = ("Gates that open in more cycles than all their registers' bits change in together (the sum of the "
                  "bits' change fractions), so some of their open cycles load nothing. The saving is the share of "
                  "open cycles that need not be, times the registers' clock pins, the tree below and the gate's "
                  "own switching.")
        sections.append(section("Gates open in cycles that load nothing", before,
                         ["gate", "registers", "duty", "change bound", "saving mW"], rows, ""))

    rows = [(where.replace("_", " "), literal(family + "*"), count, f"{mw:.3f}")
            for (where, family), (count, mw) in sorted(delays.items())]
    sections.append(section("Delay cells in the clock tree", "", ["class", "cells", "count", "mW"], rows, ""))

    idle_mw = sum(row["saving_mw"] for row in idle)
    if idle:
        items.append({"key": "d", "what": "Closing the gates that open in cycles that load nothing", "mw": idle_mw,
                      "range": f"saves up to {idle_mw:.3f} mW",
                      "how": "The estimate is the share of open cycles beyond the sum of the registers' change fractions, times the "
                             "registers' clock pins, the tree below and the gate's switching, as if each enable opened "
                             "only on a change"})
    delay_mw = sum(mw for _, mw in delays.values())
    items.append({"key": "d", "what": "The delay cells of the clock tree", "mw": 0.0,
                  "range": f"take {delay_mw:.2f} mW in all, which is not estimated as a saving",
                  "how": "They balance branches and would go only with a tree built differently"})
    items.sort(key=lambda item: -item["mw"])
    entries = [f"({item['key']}) {item['what']} {item['range']}. {item['how']}." for item in items]
    after = (f"Item (a) alone would take sign-off's figure from {total:.2f} to about "
             f"{total - items_mw(items, 'a'):.1f} mW. The SRAM allowance stays as it is, since sign-off adds it "
             "whatever the activity.")
    sections.append(section("Savings", "In order of the estimate:", entries=entries, after=after))
    return sections


def items_mw(items, key):
    return sum(item["mw"] for item in items if item["key"] == key)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", type=Path, help="output folder of scripts/power_breakdown.tcl")
    parser.add_argument("signoff", type=Path, help="sign-off output folder of the same run")
    parser.add_argument("--limits", type=Path, default=ROOT / "signoff" / "ele.limits.toml")
    parser.add_argument("--groups", type=int, default=12, help="rows of the per-register tables")
    parser.add_argument("--rst", type=Path, help="also write the tables as reStructuredText")
    args = parser.parse_args()
    try:
        breakdown = Breakdown(args.tables, args.signoff, args.limits)
        sections = build(breakdown, args)
    except BreakdownError as error:
        print(f"power_breakdown: ERROR {error}", file=sys.stderr)
        return 1

    for part in sections:
        print(f"\n{part['title']}\n{'=' * len(part['title'])}")
        if part["before"]:
            print(part["before"].replace("``", ""))
        if part["headers"]:
            print(text_table(part["headers"], [[str(value).replace("``", "") for value in row] for row in part["rows"]]))
        for number, entry in enumerate(part["entries"], 1):
            print(f"{number}. {entry.replace('``', '')}")
        if part["after"]:
            print(part["after"].replace("``", ""))

    if args.rst:
        lines = [wrap("Generated by scripts/power_breakdown.py from the tables of scripts/power_breakdown.tcl "
                      "(make power-breakdown).", initial_indent=".. ", subsequent_indent="   ") + "\n"]
        for part in sections:
            if part["text_only"]:
                continue
            lines.append(f"{part['title']}\n{'-' * len(part['title'])}\n")
            if part["before"]:
                lines.append(wrap(part["before"]) + "\n")
            if part["headers"]:
                lines.append(rst_table(part["headers"], part["rows"]) + "\n")
            if part["entries"]:
                lines.append("\n".join(wrap(entry, initial_indent="#. ", subsequent_indent="   ")
                                       for entry in part["entries"]) + "\n")
            if part["after"]:
                lines.append(wrap(part["after"]) + "\n")
        args.rst.parent.mkdir(parents=True, exist_ok=True)
        args.rst.write_text("\n".join(lines))
        print(f"\npower_breakdown: tables in {args.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
