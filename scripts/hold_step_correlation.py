#!/usr/bin/env python3
"""Post-route hold step against sign-off: the step's worst endpoints beside sign-off's slack there."""

import argparse
import re
import sys
from pathlib import Path

CORNERS = {"fast": "FF", "slow": "SS"}
CHECKS = {"min": "hold", "max": "setup"}
ENDPOINT = re.compile(r"^ECO endpoint (\S+) (\S+) (\S+) (min|max) (-?[\d.]+) (\S+)$")


def step_endpoints(log, label):
    found = {}
    for line in Path(log).read_text(errors="replace").splitlines():
        match = ENDPOINT.match(line)
        if match and match.group(1) == label:
            _, mode, corner, check, slack, pin = match.groups()
            found.setdefault((mode, corner, check), []).append((pin, float(slack)))
    return found


def signoff_slacks(folder, mode, corner, check):
    path = Path(folder) / "timing" / mode / CORNERS[corner] / "sta.tsv"
    slacks = {}
    for line in path.read_text(errors="replace").splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != check:
            continue
        if len(fields) < 6:
            raise ValueError(f"{path}: unreadable line {line!r}")
        value = float(fields[4]) * 1000.0
        pin = fields[5]
        slacks[pin] = min(value, slacks.get(pin, value))
    if not slacks:
        raise ValueError(f"{path}: no {check} slack")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="detailed routing log with the hold step's lines")
    parser.add_argument("signoff", help="the sign-off run's folder for the block")
    parser.add_argument("--label", default="after", help="the step's reading: before or after")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    args = parser.parse_args()

    endpoints = step_endpoints(args.log, args.label)
    expected = [(mode, corner, check) for mode in ("func", "shift") for corner, check in (("fast", "min"), ("slow", "max"))]
    missing = [key for key in expected if key not in endpoints]
    if missing:
        print(f"FAIL no '{args.label}' endpoints in {args.log} for {missing}")
        return 1

    differ = 0
    print(f"{'mode':6} {'corner':6} {'check':6} {'step ps':>9} {'signoff ps':>10} {'diff':>6}  endpoint")
    for mode, corner, check in expected:
        slacks = signoff_slacks(args.signoff, mode, corner, check)
        for pin, slack in endpoints[(mode, corner, check)]:
            if pin not in slacks:
                print(f"{mode:6} {CORNERS[corner]:6} {CHECKS[check]:6} {slack:9.2f} {'none':>10} {'':>6}  {pin}")
                differ += 1
                continue
            difference = slack - slacks[pin]
            mark = "" if abs(difference) <= args.tolerance else "  differs"
            differ += bool(mark)
            print(f"{mode:6} {CORNERS[corner]:6} {CHECKS[check]:6} {slack:9.2f} {slacks[pin]:10.2f} {difference:6.2f}  {pin}{mark}")
    count = sum(len(endpoints[key]) for key in expected)
    verdict = "PASS" if not differ else "FAIL"
    print(f"{verdict} {count - differ} of {count} endpoints within {args.tolerance} ps of sign-off")
    return 0 if not differ else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL {type(error).__name__}: {error}")
        sys.exit(1)
