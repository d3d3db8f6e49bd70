#!/usr/bin/env python3
"""Wismar-ELE speed grade: print the clk_core period in ps.

The period is set in one place, design.json's clk_core entry (period_ns,
with target_ns equal to it); the constraints read it there too
(flow/sdc/ele_grade.tcl). There is no default: a missing or inconsistent
entry is an error (exit 1).
"""

import json
import pathlib
import sys

DESIGN = pathlib.Path(__file__).resolve().parent.parent / "design.json"


def clk_core_period_ps(design=DESIGN):
    entries = [clock for clock in json.loads(pathlib.Path(design).read_text())["clocks"]
               if clock.get("port") == "clk_core"]
    if len(entries) != 1:
        raise ValueError(f"{design}: {len(entries)} clk_core entries, not one")
    period, target = entries[0].get("period_ns"), entries[0].get("target_ns")
    if not isinstance(period, (int, float)) or period <= 0 or period != target:
        raise ValueError(f"{design}: clk_core period_ns {period} and target_ns {target} must be one period")
    return round(period * 1e6) / 1e3


def main():
    try:
        print(f"{clk_core_period_ps():g}")
    except (OSError, KeyError, ValueError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
