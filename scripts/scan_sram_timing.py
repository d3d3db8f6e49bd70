#!/usr/bin/env python3
# scan_en and SRAM pin timing of the final layout, each mode at SS and FF with sign-off's parasitics

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

REPO = Path(__file__).resolve().parents[1]
SCRIPT = REPO / "scripts" / "scan_sram_timing.tcl"
TIMEOUT_S = 1800

# Items each session must print
EXPECTED = {
    ("func", "SS"): ["sram_check_derate", "sram_setup"],
    ("func", "FF"): ["sram_check_derate", "sram_hold"],
    ("shift", "SS"): ["sram_check_derate", "sram_setup", "scan_en_reach", "scan_en_setup"],
    ("shift", "FF"): ["sram_check_derate", "sram_hold", "scan_en_reach", "scan_en_hold"],
}


def run_session(mode, corner, args, work):
    log = work / f"{mode}_{corner}.log"
    environment = dict(os.environ,
                       TIMING_DB=str(Path(args.db).resolve()),
                       TIMING_SPEF=str((Path(args.signoff) / "parasitics" / f"{corner}.spef").resolve()),
                       TIMING_MODE=mode, TIMING_CORNER=corner, TIMING_WORK=str(work.resolve()),
                       ELE_PORT_REFERENCE=str(Path(args.reference).resolve()),
                       TIMING_UNMENDED="1" if args.unmended else "0")
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)]
    try:
        result = subprocess.run(command, cwd=REPO, env=environment, capture_output=True, text=True,
                                timeout=TIMEOUT_S)
        text = result.stdout + result.stderr
        returncode = result.returncode
    except subprocess.TimeoutExpired:
        text, returncode = f"timed out after {TIMEOUT_S} s", -1
    except FileNotFoundError as error:
        text, returncode = f"cannot run openroad: {error}", -1
    log.write_text(text)
    return mode, corner, text, returncode, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("db")
    parser.add_argument("--signoff", required=True, help="the sign-off run's folder, with parasitics/")
    parser.add_argument("--reference", required=True, help="the port budgets' reference file")
    parser.add_argument("--work", required=True)
    parser.add_argument("--unmended", action="store_true",
                        help="hold scan_en at 1 in shift and take the SRAM check derates off")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(max_workers=4) as pool:
        sessions = list(pool.map(lambda key: run_session(*key, args, work), EXPECTED))

    failures = []
    print(f"{'mode':6} {'corner':6} {'item':18} {'result':6} figure")
    for mode, corner, text, returncode, log in sessions:
        items = {}
        for line in text.splitlines():
            match = re.match(r"item (\S+) (pass|fail) (.*)$", line)
            if match:
                items[match.group(1)] = (match.group(2), match.group(3))
            elif line.startswith("ERROR"):
                failures.append(f"{mode} {corner}: {line} (log {log})")
        for name in EXPECTED[(mode, corner)]:
            if name not in items:
                failures.append(f"{mode} {corner}: no {name} in {log}")
                continue
            status, figure = items[name]
            print(f"{mode:6} {corner:6} {name:18} {status:6} {figure}")
            if status != "pass":
                failures.append(f"{mode} {corner}: {name} {figure}")
        if returncode != 0 or "done" not in text.splitlines():
            failures.append(f"{mode} {corner}: session ended with {returncode} before its end (log {log})")

    for failure in failures:
        print(f"FAIL {failure}")
    print("SCAN SRAM TIMING " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
