#!/usr/bin/env python3
"""Block figures that sign-off does not measure, at the slow and fast corners."""

import argparse
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ("slow", "fast")
SESSION_SECONDS = 420

# Bounds: the requirements' Vt target, the skew and the unshared clock
# variation of the specification's stage budget, and the insertion delay at SS
SLVT_SHARE_MAX = 32.0
CORE_SKEW_MAX = 25.0
CORE_VARIATION_MAX = 15.0
CORE_INSERTION_MAX = 350.0
UTILIZATION_WARNING = 70.0

BLOCK_KEYS = [
    "cells", "cells_lvt", "cells_rvt", "cells_slvt", "cells_other",
    "left_out_tapcell", "left_out_filler", "left_out_decap", "slvt_share",
    "core_area", "macros", "macro_area", "cell_area", "tap_area", "fill_area",
    "utilization", "utilization_with_macros", "clock_tree_built", "scan_inputs_left_out",
    "gates_left_out",
]
for clock in ("clk_core", "clk_ring"):
    BLOCK_KEYS += [f"{clock}.{key}" for key in (
        "sinks", "registers", "srams", "unclocked", "insertion_min", "insertion_mean",
        "insertion_max", "spread")]
    BLOCK_KEYS += [f"{clock}.{check}_{scope}{part}" for check in ("setup", "hold")
                   for scope in ("report", "registers") for part in ("", "_uncertainty")]
BLOCK_TEXTS = ["database", "corner", "clock_tree", "parasitics", "derates"]

NET_KEYS = ["scan_inputs_left_out", "stall.copies"]
NET_TEXTS = ["database", "corner", "clock_tree", "parasitics", "stall.pattern", "broadcast.pattern"]
for group in ("stall", "broadcast"):
    NET_KEYS += [f"{group}.{key}" for key in ("nets", "slack_ns", "flops", "srams")]
    NET_TEXTS += [f"{group}.start", f"{group}.end"]


class FigureError(Exception):
    pass


def shown(path):
    """A path inside the repository relative to its root, others as they are."""
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def run_session(script, corner, args, nominal=False):
    """One OpenROAD session of one script at one corner; returns its parsed output."""
    env = dict(os.environ, FIGURES_DB=shown(args.db), FIGURES_CORNER=corner)
    env.pop("FIGURES_SPEF", None)
    env.pop("FIGURES_NOMINAL", None)
    if nominal:
        env["FIGURES_NOMINAL"] = "1"
    spef = getattr(args, f"spef_{corner}")
    if spef:
        env["FIGURES_SPEF"] = shown(spef)
    if args.stall_pattern:
        env["FIGURES_STALL_PATTERN"] = args.stall_pattern
    if args.broadcast_pattern:
        env["FIGURES_BROADCAST_PATTERN"] = args.broadcast_pattern
    log = args.work / f"{Path(script).stem}_{corner}{'_nominal' if nominal else ''}.log"
    command = ["openroad", "-exit", "-no_init", "-no_splash", str(ROOT / script)]
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, env=env, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=SESSION_SECONDS, cwd=ROOT)
    except FileNotFoundError as error:
        raise FigureError(f"{script} {corner}: {error}")
    except subprocess.TimeoutExpired:
        raise FigureError(f"{script} {corner}: no result after {SESSION_SECONDS} s, see {log}")
    return parse_log(script, corner, log, result.returncode)


def parse_part(words):
    """part GROUP NAME... NETS FLOPS BUSIEST SLACK START END, or None."""
    if len(words) < 9:
        return None
    nets, flops, busiest, slack, start, end = words[-6:]
    try:
        part = {"group": words[1], "name": " ".join(words[2:-6]), "nets": int(nets),
                "flops": int(flops), "busiest": int(busiest), "slack": float(slack),
                "start": start, "end": end}
    except ValueError:
        return None
    return part if math.isfinite(part["slack"]) else None


def parse_log(script, corner, log, returncode):
    figures = {}
    texts = {}
    parts = []
    errors = []
    done = False
    for line in log.read_text(errors="replace").splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "figure":
            try:
                value = float(words[2]) if len(words) == 3 else math.nan
            except ValueError:
                value = math.nan
            if not math.isfinite(value):
                errors.append(f"cannot read: {line}")
            figures[words[1] if len(words) > 1 else ""] = value
        elif words[0] == "text" and len(words) >= 2:
            texts[words[1]] = " ".join(words[2:])
        elif words[0] == "part":
            part = parse_part(words)
            if part is None:
                errors.append(f"cannot read: {line}")
            else:
                parts.append(part)
        elif words[0] in ("ERROR", "Error:") or line.startswith("[ERROR"):
            errors.append(line)
        elif line == "done":
            done = True
    if returncode != 0:
        errors.append(f"openroad exited with {returncode}")
    if not done:
        errors.append("the script did not finish")
    if not errors:
        keys, names = (BLOCK_KEYS, BLOCK_TEXTS) if "block" in script else (NET_KEYS, NET_TEXTS)
        errors += [f"figure {key} missing" for key in keys if key not in figures]
        errors += [f"line {name} missing" for name in names if name not in texts]
    if errors:
        raise FigureError(f"{script} {corner} ({log}):\n    " + "\n    ".join(errors))
    return {"figures": figures, "texts": texts, "parts": parts}


def skew(figures, clock, check):
    """Register to register skew without the clock uncertainty."""
    return figures[f"{clock}.{check}_registers"] - figures[f"{clock}.{check}_registers_uncertainty"]


def parasitics_notes(args):
    if not (args.spef_slow and args.spef_fast):
        return ["A corner without a SPEF uses the placement estimate with the platform's one layer RC set."]
    if args.spef_slow.resolve() == args.spef_fast.resolve():
        return ["Both corners read the same SPEF, so the fast corner is not at minimum RC."]
    return []


def short_parasitics(text):
    """SPEF file name or the estimate, for a table column."""
    words = text.split()
    return f"SPEF {Path(words[1]).name}" if words[0] == "SPEF" else "estimate, placement"


def verdict(ok):
    return "PASS" if ok else "MISS"


def block_report(results, nominal, args, misses):
    slow = results["slow"]["figures"]
    lines = [
        "Generated by scripts/figures.py from scripts/block_figures.tcl; do not edit.",
        "",
        f"Database: {shown(args.db)}",
    ]
    for corner in CORNERS:
        texts = results[corner]["texts"]
        lines.append(f"Corner {texts['corner']}: parasitics {texts['parasitics']}, clock tree {texts['clock_tree']}")
    lines += parasitics_notes(args)

    share = slow["slvt_share"]
    ok = share <= SLVT_SHARE_MAX
    if not ok:
        misses.append(f"SLVT share {share:.2f}% above {SLVT_SHARE_MAX:.0f}%")
    lines += [
        "",
        "Vt share",
        "--------",
        "",
        "Every standard cell with logic is counted. Macros are not, and neither are the physical-only",
        f"cells: {slow['left_out_tapcell']:.0f} tap cells (TAPCELL, LEF class CORE WELLTAP), {slow['left_out_filler']:.0f} fillers",
        f"(FILLER) and {slow['left_out_decap']:.0f} decaps (DECAP), both CORE SPACER. These carry no logic and are placed by",
        "rule, so their number follows the area rather than the logic.",
        "",
        f"{'Vt':<8}{'Cells':>8}",
        f"{'LVT':<8}{slow['cells_lvt']:>8.0f}",
        f"{'RVT':<8}{slow['cells_rvt']:>8.0f}",
        f"{'SLVT':<8}{slow['cells_slvt']:>8.0f}",
        f"{'other':<8}{slow['cells_other']:>8.0f}",
        f"{'total':<8}{slow['cells']:>8.0f}",
        "",
        f"SLVT share {share:.2f}%, bound {SLVT_SHARE_MAX:.0f}%: {verdict(ok)}",
    ]

    utilization = slow["utilization"]
    lines += [
        "",
        "Utilization",
        "-----------",
        "",
        f"Core {slow['core_area']:.1f} um2, {slow['macros']:.0f} macros {slow['macro_area']:.1f} um2 at their footprint",
        "(the 2 um halos are not taken off), logic cells {:.1f} um2, tap cells {:.1f} um2,".format(slow["cell_area"], slow["tap_area"]),
        f"fill and decaps {slow['fill_area']:.1f} um2 (not counted).",
        "",
        f"Standard cells over core less macros: {utilization:.2f}%",
        f"Cells and macros over core, as the floorplan counts: {slow['utilization_with_macros']:.2f}% (54% at the floorplan)",
    ]
    if utilization > UTILIZATION_WARNING:
        lines.append(f"WARNING utilization {utilization:.2f}% is above {UTILIZATION_WARNING:.0f}%")

    lines += [
        "",
        "Clock trees",
        "-----------",
        "",
        "Insertion delay is the late rising arrival at the register and SRAM clock pins, with the 5% derate.",
        "The last four columns give the range at the registers and at the SRAMs alone.",
        "",
        f"{'Clock':<10}{'Corner':<8}{'Sinks':>6}{'SRAMs':>6}{'Min':>8}{'Mean':>8}{'Max':>8}{'Spread':>8}"
        f"{'Registers':>11}{'':>8}{'SRAMs':>9}{'':>8}",
    ]
    for clock in ("clk_core", "clk_ring"):
        for corner in CORNERS:
            f = results[corner]["figures"]
            ranges = [f"{f[key]:.1f}" if key in f else "-" for kind in ("register", "sram")
                      for key in (f"{clock}.{kind}_insertion_min", f"{clock}.{kind}_insertion_max")]
            lines.append(
                f"{clock:<10}{corner:<8}{f[clock + '.sinks']:>6.0f}{f[clock + '.srams']:>6.0f}"
                f"{f[clock + '.insertion_min']:>8.1f}{f[clock + '.insertion_mean']:>8.1f}"
                f"{f[clock + '.insertion_max']:>8.1f}{f[clock + '.spread']:>8.1f}"
                f"{ranges[0]:>11}{ranges[1]:>8}{ranges[2]:>9}{ranges[3]:>8}")
    lines += [
        "",
        "Skew from report_clock_skew. The register to register figure leaves out scan inputs (held by",
        "scan_en in this mode) and clock gate enables (early in the tree by design), and has the clock",
        "uncertainty taken off, as the stage budget counts it apart. The figure over every check is the",
        "report as the constraints stand, uncertainty included. The stage budget counts 25 ps of skew and,",
        "apart from it, 15 ps of clock variation that the tree does not share. Skew is therefore read",
        "in a second session with the derates taken off, and the variation is what the 5% derates add.",
        "",
        f"{'Clock':<10}{'Corner':<8}{'Setup, registers':>18}{'no derates':>12}{'variation':>11}"
        f"{'every check':>13}{'Hold, registers':>17}{'every check':>13}",
    ]
    for clock in ("clk_core", "clk_ring"):
        for corner in CORNERS:
            f = results[corner]["figures"]
            n = nominal[corner]["figures"]
            lines.append(
                f"{clock:<10}{corner:<8}{skew(f, clock, 'setup'):>18.1f}{skew(n, clock, 'setup'):>12.1f}"
                f"{skew(f, clock, 'setup') - skew(n, clock, 'setup'):>11.1f}{f[clock + '.setup_report']:>13.1f}"
                f"{skew(f, clock, 'hold'):>17.1f}{f[clock + '.hold_report']:>13.1f}")
    lines += ["", "All times in ps.", ""]
    for corner in CORNERS:
        f = results[corner]["figures"]
        n = nominal[corner]["figures"]
        if not f["clock_tree_built"]:
            misses.append(f"{corner}: the database has no clock tree")
            lines.append(f"{corner}: MISS, the database has no clock tree")
        if f["clk_core.unclocked"]:
            misses.append(f"{corner}: {f['clk_core.unclocked']:.0f} clk_core sinks without a clock arrival")
        setup = skew(n, "clk_core", "setup")
        ok = setup <= CORE_SKEW_MAX
        lines.append(f"clk_core setup skew at {corner} without derates {setup:.1f} ps, "
                     f"bound {CORE_SKEW_MAX:.0f} ps: {verdict(ok)}")
        if not ok:
            misses.append(f"clk_core setup skew at {corner} {setup:.1f} ps above {CORE_SKEW_MAX:.0f} ps")
        variation = skew(f, "clk_core", "setup") - setup
        ok = variation <= CORE_VARIATION_MAX
        lines.append(f"clk_core unshared clock variation at {corner} {variation:.1f} ps, "
                     f"bound {CORE_VARIATION_MAX:.0f} ps: {verdict(ok)}")
        if not ok:
            misses.append(f"clk_core unshared clock variation at {corner} {variation:.1f} ps "
                          f"above {CORE_VARIATION_MAX:.0f} ps")
    insertion = slow["clk_core.insertion_max"]
    ok = insertion <= CORE_INSERTION_MAX
    lines.append(f"clk_core insertion delay at slow {insertion:.1f} ps, bound {CORE_INSERTION_MAX:.0f} ps: {verdict(ok)}")
    if not ok:
        misses.append(f"clk_core insertion delay {insertion:.1f} ps above {CORE_INSERTION_MAX:.0f} ps")
    return "\n".join(line.rstrip() for line in lines) + "\n"


def net_report(results, args, misses):
    slow = results["slow"]
    lines = [
        "Generated by scripts/figures.py from scripts/net_slack.tcl; do not edit.",
        "",
        f"Database: {shown(args.db)}",
    ]
    for corner in CORNERS:
        lines.append(f"Corner {results[corner]['texts']['corner']}: parasitics {results[corner]['texts']['parasitics']}")
    lines += parasitics_notes(args)
    lines += [
        f"Stall nets: every net that leaves an instance whose path matches {slow['texts']['stall.pattern']}",
        f"({slow['figures']['stall.copies']:.0f} ele_stall_copy instances).",
        f"Broadcast nets: outputs of the registers that match {slow['texts']['broadcast.pattern']}.",
        "Flops reached: flops whose D pin lies in the net's combinational fan-out, and every flop behind",
        "a clock gate whose ENA it reaches. Scan inputs and paths to them are left out.",
        "",
        f"{'Group':<11}{'Corner':<7}{'Nets':>6}{'Flops':>7}{'SRAMs':>6}{'Slack (ns)':>11}  {'Parasitics':<24}Worst path",
    ]
    for group in ("stall", "broadcast"):
        for corner in CORNERS:
            f = results[corner]["figures"]
            t = results[corner]["texts"]
            lines.append(
                f"{group:<11}{corner:<7}{f[group + '.nets']:>6.0f}{f[group + '.flops']:>7.0f}{f[group + '.srams']:>6.0f}"
                f"{f[group + '.slack_ns']:>11.3f}  {short_parasitics(t['parasitics']):<24}{t[group + '.start']} -> {t[group + '.end']}")
            if f[group + ".nets"] == 0 or f[group + ".flops"] == 0:
                misses.append(f"{group} at {corner}: {f[group + '.nets']:.0f} nets reaching {f[group + '.flops']:.0f} flops")
    lines += [
        "",
        "By stall copy and by broadcast register, slow corner. Flops reached by the part and by its",
        "busiest net.",
        "",
        f"{'Group':<11}{'Part':<46}{'Nets':>5}{'Flops':>7}{'Busiest':>8}{'Slack (ns)':>11}  Worst path",
    ]
    if not slow["parts"]:
        misses.append("no stall copy or broadcast register reported alone")
    for part in slow["parts"]:
        lines.append(f"{part['group']:<11}{part['name']:<46}{part['nets']:>5}{part['flops']:>7}{part['busiest']:>8}"
                     f"{part['slack']:>11.3f}  {part['start']} -> {part['end']}")
    return "\n".join(line.rstrip() for line in lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", type=Path, default=Path("build/flow/results/asap7/ele/base/6_final.odb"))
    parser.add_argument("--spef-slow", type=Path)
    parser.add_argument("--spef-fast", type=Path)
    parser.add_argument("--stall-pattern", help="regular expression for the stall copies' instance paths")
    parser.add_argument("--broadcast-pattern", help="regular expression for the broadcast registers' names")
    parser.add_argument("--work", type=Path, default=Path("build/figures"))
    parser.add_argument("--reports", type=Path, default=Path("runs"))
    args = parser.parse_args()

    args.db = (ROOT / args.db) if not args.db.is_absolute() else args.db
    for name in ("spef_slow", "spef_fast"):
        spef = getattr(args, name)
        if spef is not None and not spef.is_absolute():
            setattr(args, name, ROOT / spef)
    args.work = ROOT / args.work
    args.reports = ROOT / args.reports
    if not args.db.is_file():
        print(f"figures: database {args.db} not found", file=sys.stderr)
        return 1
    args.work.mkdir(parents=True, exist_ok=True)

    # Six single-threaded sessions side by side, the block figures also without derates
    sessions = [(script, corner, False) for script in ("scripts/block_figures.tcl", "scripts/net_slack.tcl")
                for corner in CORNERS]
    sessions += [("scripts/block_figures.tcl", corner, True) for corner in CORNERS]
    results = {}
    failures = []
    with ThreadPoolExecutor(max_workers=6) as pool:
        futures = {(script, corner, nominal): pool.submit(run_session, script, corner, args, nominal)
                   for script, corner, nominal in sessions}
        for session, future in futures.items():
            try:
                results[session] = future.result()
            except FigureError as error:
                failures.append(str(error))
    if failures:
        for failure in failures:
            print(f"figures: FAIL {failure}", file=sys.stderr)
        print("figures: no report written", file=sys.stderr)
        return 1

    misses = []
    block = block_report({corner: results[("scripts/block_figures.tcl", corner, False)] for corner in CORNERS},
                         {corner: results[("scripts/block_figures.tcl", corner, True)] for corner in CORNERS},
                         args, misses)
    nets = net_report({corner: results[("scripts/net_slack.tcl", corner, False)] for corner in CORNERS}, args, misses)
    args.reports.mkdir(parents=True, exist_ok=True)
    (args.reports / "block_figures.txt").write_text(block)
    (args.reports / "stall_broadcast.txt").write_text(nets)
    print(block)
    print(nets)
    print(f"figures: reports in {args.reports / 'block_figures.txt'} and {args.reports / 'stall_broadcast.txt'}")
    if misses:
        for miss in misses:
            print(f"figures: MISS {miss}", file=sys.stderr)
        return 1
    print("figures: every bound met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
