#!/usr/bin/env python3
# ============================================================================
# patch_mutants.py - mutants of the statistics hold against the bench
# ============================================================================
"""usage: patch_mutants.py COPY WORK [--run PLUSARGS]... [--threads N] [--timeout S]

Makes one mutant of COPY/rtl/norm_lane.sv for each changed line or
operator of the hold, builds the copy's top bench on each in WORK and runs
the given runs (default +test=hold). The bench must pass on the copy as it
is, and every mutant must make a run end in BENCH FAIL. A run that cannot
be built, crashes, times out or ends without a verdict fails the script."""

import argparse
import json
import shutil
import subprocess
import sys
import time
from pathlib import Path

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------
# Each mutant replaces one line of the hold, found exactly once in the file.
FLAG_LINE = "clipped_l7  <= clipped_l6 || held_l6;"
HOLD_LINE = "assign held_l6 = (ewma_shift_l6 == '0);"

MUTANTS = [
    ("or_as_and",        FLAG_LINE, "clipped_l7  <= clipped_l6 && held_l6;"),
    ("clip_term_lost",   FLAG_LINE, "clipped_l7  <= held_l6;"),
    ("compare_inverted", HOLD_LINE, "assign held_l6 = (ewma_shift_l6 != '0);"),
    ("compare_all_ones", HOLD_LINE, "assign held_l6 = (ewma_shift_l6 == '1);"),
    ("hold_stuck_0",     HOLD_LINE, "assign held_l6 = 1'b0;"),
    ("hold_stuck_1",     HOLD_LINE, "assign held_l6 = 1'b1;"),
    ("shift_from_port",  HOLD_LINE, "assign held_l6 = (ewma_shift == '0);"),
]

LANE_FILE = "rtl/norm_lane.sv"
MODELS    = ["tb/models/fakeram_256x64.v", "tb/models/fakeram7_256x256.v", "tb/models/asap7_cells.v"]


def fail(message):
    print(f"patch_mutants: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Build and runs
# ----------------------------------------------------------------------------
def build(copy, design, lane_file, folder, threads):
    """Verilator build of the top bench with lane_file in place of the lane."""
    bench = design["bench"]
    # design.json may name the copy through a link, so paths are compared
    # resolved, and the lane must be replaced exactly once.
    target = (copy / LANE_FILE).resolve()
    files = [lane_file if Path(path).resolve() == target else path for path in design["files"]]
    if files.count(lane_file) != 1 and lane_file != str(target):
        fail(f"{target} is not among the design's files exactly once")
    files += [str(copy / model) for model in MODELS] + bench["files"]
    for path in files:
        if not Path(path).is_file():
            fail(f"{path} is missing")
    defines = [f"-D{define}" for define in bench.get("defines", [])]
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", bench.get("timescale", "1ns/1ps"), "-j", str(threads),
               "--top-module", bench["top"], "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--Mdir", str(folder / "obj"), "-o", "bench"] + defines + files
    log = folder / "build.log"
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    binary = folder / "obj" / "bench"
    if status != 0 or not binary.is_file():
        fail(f"build in {folder} failed, log in {log}")
    return binary


def run(binary, plusargs, period, log, timeout, root):
    """One run: pass, caught (BENCH FAIL) or an error, with its first message."""
    command = [str(binary)] + plusargs.split() + [f"+period_ns={period}"]
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=root,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return "timed out", f"no end within {timeout} s", time.time() - start
    seconds = time.time() - start
    lines = log.read_text(errors="replace").splitlines()
    own = [line for line in lines if not line.startswith("- ") and not line.startswith("[")]
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    errors = [line for line in lines if line.startswith("ERROR")]
    if failures:
        return "caught", (errors or failures)[0], seconds
    if status == 0 and own and own[-1] == "BENCH PASS":
        return "pass", "", seconds
    return "no verdict", f"exit {status}, last line: {own[-1] if own else '(none)'}", seconds


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("copy", type=Path)
    parser.add_argument("work", type=Path)
    parser.add_argument("--run", action="append", dest="runs")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    options = parser.parse_args()
    runs = options.runs or ["+test=hold"]
    copy = options.copy.resolve()
    root = Path.cwd()

    design_file = copy / "design.json"
    lane_file = copy / LANE_FILE
    for path in (design_file, lane_file):
        if not path.is_file():
            fail(f"{path} is missing")
    design = json.loads(design_file.read_text())
    period = design["clocks"][0]["period_ns"]
    source = lane_file.read_text()

    if options.work.exists():
        shutil.rmtree(options.work)
    options.work.mkdir(parents=True)

    # Mutant files, each one line changed
    cases = [("none", str(lane_file))]
    for name, old, new in MUTANTS:
        if source.count(old) != 1:
            fail(f"mutant {name}: '{old}' is not in {lane_file} exactly once")
        folder = options.work / name
        folder.mkdir()
        mutant = folder / "norm_lane.sv"
        mutant.write_text(source.replace(old, new))
        cases.append((name, str(mutant)))

    rows = []
    problems = []
    for name, lane in cases:
        folder = options.work / name
        binary = build(copy, design, lane, folder, options.threads)
        verdicts = []
        for index, plusargs in enumerate(runs):
            log = folder / f"run{index}.log"
            verdict, message, seconds = run(binary, plusargs, period, log, options.timeout, root)
            verdicts.append(verdict)
            rows.append(f"{name:18} {plusargs:22} {verdict:10} {seconds:7.1f} s  {message}")
            print(rows[-1], flush=True)
            if verdict not in ("pass", "caught"):
                problems.append(f"{name}, {plusargs}: {verdict} ({message}), log in {log}")
        if name == "none" and any(verdict != "pass" for verdict in verdicts):
            problems.append("the bench does not pass on the copy without a mutant")
            break
        if name != "none" and "caught" not in verdicts:
            problems.append(f"mutant {name} survives every run")

    summary = options.work / "summary.txt"
    summary.write_text("\n".join(rows + problems) + "\n")
    for problem in problems:
        print(f"patch_mutants: {problem}")
    if problems:
        sys.exit(1)
    print(f"patch_mutants: all {len(MUTANTS)} mutants caught, summary in {summary}")


if __name__ == "__main__":
    main()
