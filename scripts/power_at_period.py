#!/usr/bin/env python3
"""Workload power of the built layout at another clk_core period.

Sign-off measures power on the workload run at the speed grade's period. This
writes a copy of the sign-off configuration whose design description and
functional constraints carry another clk_core period, and runs sign-off's
power check alone on it, so that the workload runs again at that period.
"""

import argparse
import json
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("period_ps", type=int, help="clk_core period, ps")
    parser.add_argument("--work", default="build/power_at_period", help="folder for the copies and the run")
    arguments = parser.parse_args()
    work = pathlib.Path(arguments.work)
    if work.is_absolute():
        sys.exit("ERROR --work must be a folder under the project root")
    work.mkdir(parents=True, exist_ok=True)

    # design description with the period
    design = json.loads((ROOT / "design.json").read_text())
    entries = [clock for clock in design["clocks"] if clock.get("port") == "clk_core"]
    if len(entries) != 1:
        sys.exit("ERROR design.json: no single clk_core entry")
    entries[0]["period_ns"] = entries[0]["target_ns"] = arguments.period_ps / 1000.0
    (work / "design.json").write_text(json.dumps(design, indent=2) + "\n")

    # configuration: the same file, the copied design description, and the
    # period for every mode's constraints
    text = (ROOT / "signoff" / "ele.toml").read_text()
    text, found = re.subn(r'^design = "design.json"$', f'design = "{work}/design.json"', text, flags=re.M)
    if found != 1:
        sys.exit("ERROR signoff/ele.toml: no design line")
    text, found = re.subn(r"^vars = \{ (ELE_PORT_REFERENCE = .*) \}$",
                          rf'vars = {{ \1, ELE_CLK_CORE_PERIOD_PS = "{arguments.period_ps}" }}', text, flags=re.M)
    if found < 1:
        sys.exit("ERROR signoff/ele.toml: no mode vars")
    configuration = work / "ele.toml"
    configuration.write_text(f"# Written by scripts/power_at_period.py: signoff/ele.toml at {arguments.period_ps} ps\n" + text)

    out = work / "signoff"
    command = ["signoff", "run", str(configuration), "--only", "power", "--out", str(out)]
    print(" ".join(command))
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (work / "signoff.log").write_text(result.stdout + result.stderr)
    report = out / "report.json"
    if not report.exists():
        print(result.stdout[-2000:] + result.stderr[-2000:])
        sys.exit("ERROR no report from the power check")
    check = json.loads(report.read_text())["checks"].get("power", {})
    figures = check.get("figures", {})
    if check.get("status") != "pass" or "power_mw" not in figures:
        for item in check.get("items", []):
            print(item.get("name"), item.get("text"))
        sys.exit(f"POWER AT {arguments.period_ps} PS FAIL: power check {check.get('status')}")
    for item in check.get("items", []):
        print(item.get("name"), item.get("text"))
    keys = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
            "leakage_power_mw", "workload_ns")
    print(" ".join(f"{key}={figures[key]['value']:.3f}" for key in keys if key in figures))
    print(f"POWER AT {arguments.period_ps} PS {figures['power_mw']['value']:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
