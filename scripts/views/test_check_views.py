#!/usr/bin/env python3
"""The views check's FF clock-to-output and 1.0 GHz SDC items, given good and deliberately bad inputs."""

import argparse
import contextlib
import io
import re
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import check_views  # noqa: E402

RAISE_PS = 20.0
SUMMARY = f"model FF clock-to-output {check_views.CLOCK_TO_OUTPUT['FF']}"
SDC_VIEW = f"func_{check_views.PERIOD_PS}ps"
SDC_GROUP = f"sdc {SDC_VIEW} FF"


def clock_to_output(report, model, lines):
    _, pins = check_views.model_pins(check_views.read_liberty(model))
    flat = check_views.read_flat(lines)
    check_views.check_clock_to_output(report, "FF", pins, flat)


def sdc_inputs(folder, text, flow, handoff, flow_free, handoff_free):
    """A views folder with the FF hand-off SDC and the check's sessions; returns check_sdc's arguments."""
    folder.mkdir()
    if text is not None:
        (folder / f"ele_{SDC_VIEW}_FF.sdc").write_text(text)
    (folder / f"sdc_flow_{SDC_VIEW}_FF.endpoints").write_text(flow_free)
    (folder / f"sdc_handoff_{SDC_VIEW}_FF.endpoints").write_text(handoff_free)
    results = {f"sdc_flow_{SDC_VIEW}_FF": flow, f"sdc_handoff_{SDC_VIEW}_FF": handoff}
    return check_views.check_sdc, results, folder, folder, SDC_VIEW, "FF"


def run(group, function, *args):
    report = check_views.Report()
    printed = io.StringIO()
    with contextlib.redirect_stdout(printed):
        report.guarded(group, function, *args)
    return report, printed.getvalue().splitlines()


def raise_output(text, increase):
    """The model with the first clock-to-output cell_rise table raised; returns it and the output's name."""
    lines = text.splitlines(keepends=True)
    pin = None
    in_arc = False
    in_table = False
    for number, line in enumerate(lines):
        found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if found:
            pin = found.group(1)
        elif re.match(r"\s*timing_type\s*:\s*rising_edge", line):
            in_arc = True
        elif in_arc and re.match(r"\s*cell_rise\s*\(", line):
            in_table = True
        elif in_table and re.match(r"\s*values\s*\(", line):
            head, body, tail = re.match(r'(\s*values\s*\(\s*")([^"]*)(".*)', line, re.S).groups()
            values = ",".join(f"{float(value) + increase:.5f}" for value in body.split(","))
            lines[number] = head + values + tail
            return "".join(lines), pin
    raise SystemExit("no clock-to-output cell_rise table in the model")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", type=Path, help="a views folder after make views and make check-views")
    parser.add_argument("--flat", type=Path, help="flat timing at FF (default work/check/flat_FF.log)")
    args = parser.parse_args()
    views = args.views.resolve()
    good_model = views / "ele_FF.lib"
    latest_model = views / "work" / "ele_FF.raw.lib"
    flat_lines = (args.flat or views / "work" / "check" / "flat_FF.log").read_text().splitlines()

    # Bad inputs
    scratch = tempfile.TemporaryDirectory(prefix="check_views_test_")
    raised, raised_pin = raise_output(good_model.read_text(), RAISE_PS)
    raised_model = Path(scratch.name) / "ele_FF_raised.lib"
    raised_model.write_text(raised)
    earliest = [number for number, line in enumerate(flat_lines) if line.startswith("earliest ")]
    if not earliest:
        raise SystemExit("no earliest lines in the flat timing")
    dropped_name = flat_lines[earliest[0]].split()[1]
    dropped = flat_lines[:earliest[0]] + flat_lines[earliest[0] + 1:]
    garbled = list(flat_lines)
    garbled[earliest[0]] = " ".join(flat_lines[earliest[0]].split()[:4] + ["n/a"])
    no_earliest = [line for line in flat_lines if not line.startswith(("earliest ", "unloaded_earliest "))]

    # Whether the latest-path model shows as wrong depends on the block, so
    # that case is expected to fail only where an output's earliest path is
    # more than the tolerance ahead of its latest.
    figures = check_views.read_flat(flat_lines)["output"]
    latest_fails = any(value - figures["earliest"].get(key, value) > check_views.MODEL_TOLERANCE_PS
                       for key, value in figures["latest"].items())

    # The 1.0 GHz SDC at FF, and the grade's SDC and sessions in its place
    check = views / "work" / "check"
    text = (views / f"ele_{SDC_VIEW}_FF.sdc").read_text()
    flow = (check / f"sdc_flow_{SDC_VIEW}_FF.log").read_text().splitlines()
    handoff = (check / f"sdc_handoff_{SDC_VIEW}_FF.log").read_text().splitlines()
    flow_free = (check / f"sdc_flow_{SDC_VIEW}_FF.endpoints").read_text()
    handoff_free = (check / f"sdc_handoff_{SDC_VIEW}_FF.endpoints").read_text()
    grade_text = (views / "ele_func_FF.sdc").read_text()
    grade_handoff = (check / "sdc_handoff_func_FF.log").read_text().splitlines()
    grade_free = (check / "sdc_handoff_func_FF.endpoints").read_text()
    heading, body = text.split("\n", 1)
    sourced = f"{heading}\nsource flow/sdc/ele_grade.tcl\n{body}"
    timed_out = check_views.CheckError(f"sdc_handoff_{SDC_VIEW}_FF: no result after {check_views.SESSION_SECONDS} s")
    folder = Path(scratch.name)
    good_sdc = sdc_inputs(folder / "good", text, flow, handoff, flow_free, handoff_free)
    grade_sdc = sdc_inputs(folder / "grade", grade_text, flow, grade_handoff, flow_free, grade_free)
    sourced_sdc = sdc_inputs(folder / "sourced", sourced, flow, handoff, flow_free, handoff_free)
    timed_out_sdc = sdc_inputs(folder / "timed_out", text, flow, timed_out, flow_free, handoff_free)
    missing_sdc = sdc_inputs(folder / "missing", None, flow, handoff, flow_free, handoff_free)

    model = ("model FF", clock_to_output)
    cases = [
        ("good model", (*model, good_model, flat_lines), False, [SUMMARY]),
        ("latest-path model (write_timing_model as written)", (*model, latest_model, flat_lines), latest_fails,
         [SUMMARY]),
        (f"{raised_pin} rise raised by {RAISE_PS:.0f} ps", (*model, raised_model, flat_lines), True,
         [f"model FF {raised_pin}", SUMMARY]),
        (f"earliest line of {dropped_name} missing", (*model, good_model, dropped), True,
         [f"model FF {dropped_name}", SUMMARY]),
        ("earliest value unreadable", (*model, good_model, garbled), True, ["model FF"]),
        ("no earliest lines", (*model, good_model, no_earliest), True, ["model FF"]),
        (f"good {SDC_VIEW} SDC", (SDC_GROUP, *good_sdc), False,
         [f"{SDC_GROUP} clocks", f"{SDC_GROUP} setup", f"{SDC_GROUP} hold"]),
        (f"{SDC_VIEW} SDC with the grade's clock", (SDC_GROUP, *grade_sdc), True,
         [f"{SDC_GROUP} clocks", f"{SDC_GROUP} setup"]),
        (f"{SDC_VIEW} SDC still sourcing the grade", (SDC_GROUP, *sourced_sdc), True, [f"{SDC_GROUP} text"]),
        (f"{SDC_VIEW} hand-off session timed out", (SDC_GROUP, *timed_out_sdc), True, [SDC_GROUP]),
        (f"{SDC_VIEW} SDC missing", (SDC_GROUP, *missing_sdc), True, [SDC_GROUP]),
    ]
    wrong = 0
    for title, arguments, should_fail, names in cases:
        report, printed = run(*arguments)
        failures = [line for line in printed if line.startswith("FAIL ")]
        failed_names = {line[5:].split(":")[0] for line in failures}
        passes = [line for line in printed if line.startswith("PASS ") and line[5:].split(":")[0] in names]
        if should_fail:
            ok = report.failed > 0 and all(name in failed_names for name in names)
        else:
            ok = report.failed == 0 and report.passed > 0 and len(passes) == len(names)
        wrong += not ok
        print(f"{'ok' if ok else 'WRONG'} {title}: {report.passed} passed, {report.failed} failed, "
              f"expected {'FAIL' if should_fail else 'PASS'}")
        shown = failures[:3] if should_fail else passes
        for line in shown:
            print(f"    {line}")
    scratch.cleanup()
    print(f"TEST {'PASS' if wrong == 0 else 'FAIL'}")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
