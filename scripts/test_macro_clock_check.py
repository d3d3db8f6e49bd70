#!/usr/bin/env python3
# Mutants of the SRAM clock gating against macro_clock_check.py

import argparse
import re
import shutil
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

REPO = Path(__file__).resolve().parents[1]
CHECK = REPO / "scripts" / "macro_clock_check.py"
RTL = REPO / "rtl"
TIMEOUT_S = 600

BIG = "ele_sram_256x128.v"
SMALL = "ele_sram_64x256.v"
TOP = "ele.v"
POSE = "u_pose_ram.u_macro"
SEGMENT = "u_seg_ram.u_macro"
BANKS = [f"u_tile_bank{index}.u_macro" for index in range(4)]

SPARE_MACRO = """\
  fakeram7_64x256 u_spare (
    .clk     (macro_clk),
    .ce_in   (1'b0),
    .we_in   (1'b0),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  ()
  );

endmodule"""

# Each case gives its edits as (file, text, replacement), the macros that must
# fail (None when the check must pass) and a phrase of the summary line
CASES = [
    ("enable tied high", [(BIG, ".enable    (chip_enable | rst),", ".enable    (1'b1),")],
     [SEGMENT] + BANKS, "1 of 6 pass"),
    ("reset term dropped", [(SMALL, ".enable    (chip_enable | rst),", ".enable    (chip_enable),")],
     [POSE], "5 of 6 pass"),
    ("reads not clocked", [(SMALL, ".enable    (chip_enable | rst),", ".enable    (write_enable | rst),")],
     [POSE], "5 of 6 pass"),
    ("wrapper reset tied low", [(TOP, "u_tile_bank2 (\n    .clk          (clk_core),\n    .rst          (rst_core),",
                                 "u_tile_bank2 (\n    .clk          (clk_core),\n    .rst          (1'b0),")],
     [BANKS[2]], "5 of 6 pass"),
    ("macro clocked from clk", [(BIG, ".clk     (macro_clk),", ".clk     (clk),")],
     [SEGMENT] + BANKS, "1 of 6 pass"),
    ("gate on the ring clock", [(TOP, "u_seg_ram (\n    .clk          (clk_core),", "u_seg_ram (\n    .clk          (clk_ring),")],
     [SEGMENT], "5 of 6 pass"),
    ("scan enable tied low", [(SMALL, ".scan_en   (scan_en),", ".scan_en   (1'b0),")],
     [POSE], "5 of 6 pass"),
    ("seventh macro", [(SMALL, "\nendmodule", "\n" + SPARE_MACRO)],
     [POSE, "u_pose_ram.u_spare"], "found 7 macros, expected 6"),
    ("syntax error", [(SMALL, "wire macro_clk;", "wire macro_clk")],
     [], "yosys could not read and flatten"),
    # test_mode is held at 0 in the proof, so this one must still pass
    ("ce_in without test_mode", [(BIG, ".ce_in   (chip_enable & ~test_mode),", ".ce_in   (chip_enable),"),
                                 (SMALL, ".ce_in   (chip_enable & ~test_mode),", ".ce_in   (chip_enable),")],
     None, "PASS 6 of 6"),
]


def run_check(rtl, work):
    command = [sys.executable, str(CHECK), "--rtl", str(rtl), "--work", str(work)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return None, f"ran past {TIMEOUT_S} s"
    return result.returncode, result.stdout + result.stderr


def judge(code, output, failing, summary):
    if code is None:
        return output
    lines = output.strip().splitlines()
    if not lines or not lines[-1].startswith("MACRO CLOCK CHECK "):
        return f"no summary line (exit {code})"
    if summary not in lines[-1]:
        return f"summary '{lines[-1]}' does not say '{summary}'"
    if failing is None:
        passes = [line for line in lines if line.startswith("PASS ")]
        if code != 0 or lines[-1] != "MACRO CLOCK CHECK PASS 6 of 6" or len(passes) != 6:
            return f"expected a pass, got exit {code} and '{lines[-1]}'"
        return None
    if code == 0 or not lines[-1].startswith("MACRO CLOCK CHECK FAIL"):
        return f"expected a failure, got exit {code} and '{lines[-1]}'"
    failed = sorted(match.group(1) for match in (re.match(r"FAIL (\S+) \(", line) for line in lines) if match)
    if failed != sorted(failing):
        return f"failed macros {failed}, expected {sorted(failing)}"
    return None


def mutant(folder, edits):
    rtl = folder / "rtl"
    shutil.copytree(RTL, rtl)
    for file, text, replacement in edits:
        path = rtl / file
        source = path.read_text()
        if source.count(text) != 1:
            return None, f"edit of {file} does not apply: {text!r} found {source.count(text)} times"
        path.write_text(source.replace(text, replacement))
    return rtl, None


def run_case(root, case):
    name, edits, failing, summary = case
    folder = root / re.sub(r"\W+", "_", name)
    folder.mkdir()
    rtl = RTL
    if edits:
        rtl, problem = mutant(folder, edits)
        if problem:
            return name, problem, ""
    code, output = run_check(rtl, folder / "work")
    return name, judge(code, output, failing, summary), output


def main():
    parser = argparse.ArgumentParser(description="Run macro_clock_check.py on the RTL and on mutants of it")
    parser.add_argument("--work", help="keep the mutants and logs in this folder (default a temporary folder)")
    arguments = parser.parse_args()

    cases = [("real RTL", [], None, "PASS 6 of 6")] + CASES
    with tempfile.TemporaryDirectory(prefix="macro_clock_check_") as temporary:
        root = Path(arguments.work) if arguments.work else Path(temporary)
        root.mkdir(parents=True, exist_ok=True)
        with ThreadPoolExecutor(max_workers=4) as pool:
            results = list(pool.map(lambda case: run_case(root, case), cases))

    failures = 0
    for name, problem, output in results:
        summary = output.strip().splitlines()[-1] if output.strip() else "no output"
        if problem:
            failures += 1
            print(f"FAIL {name}: {problem}")
            for line in output.strip().splitlines():
                print(f"    {line}")
        else:
            print(f"ok   {name}: {summary}")
    print(f"{len(results) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
