#!/usr/bin/env python3
# ============================================================================
# bench_set.py - runs of the derivative's benches on a copy of its sources
# ============================================================================
"""usage: bench_set.py lists SOURCES COPY OUT
       bench_set.py judge OUT --pass
       bench_set.py judge OUT --shown RUN:TEXT [RUN:TEXT ...]

lists: writes the file lists of the top bench and of the slice's extra
benches, with every path under SOURCES moved to COPY, and OUT/runs.txt, one
run a line: NAME TOP LIST PLUSARG CASES_DIR. The top bench's runs are the
plusargs of COPY/design.json; the slice benches' runs are the extra benches
of the slice's sign-off configuration (signoff/ctn_slice_rf.toml).

judge --pass: every run of OUT/runs.txt has a log and a status, exit status
0, no BENCH FAIL and BENCH PASS as its last line of its own.

judge --shown: every run has a log and a status, and each RUN named fails
(status other than 0) with a line of the bench's own, ERROR cycle N: TEXT...
A run that fails only on an assertion of the RTL does not show its fault."""

import json
import re
import sys
import tomllib
from pathlib import Path

SLICE_CONFIG = Path("signoff/ctn_slice_rf.toml")

# Models of the macros and cells that the benches need beside the RTL
TOP_MODELS   = ["tb/models/fakeregfile_128x64.v", "tb/models/fakeram7_256x256.v",
                "tb/models/asap7_cells.v", "scripts/four_state_cells.v"]
SLICE_MODELS = ["tb/models/fakeregfile_128x64.v", "tb/models/asap7_cells.v",
                "scripts/four_state_cells.v"]

CASES = re.compile(r'^CASES_DIR="([^"\s]+)"$')


def fail(message):
    raise SystemExit(f"bench_set: {message}")


def moved(path, sources, copy):
    prefix = sources.rstrip("/") + "/"
    return copy.rstrip("/") + "/" + path[len(prefix):] if path.startswith(prefix) else path


def cases_dir(defines, sources, copy, what):
    if len(defines) != 1 or not CASES.match(defines[0]):
        fail(f"{what}: defines {defines} are not one CASES_DIR")
    return moved(CASES.match(defines[0]).group(1), sources, copy)


def tests_of(plusargs, what):
    tests = []
    for plusarg in plusargs:
        if not re.fullmatch(r"\+test=\w+", plusarg):
            fail(f"{what}: run {plusarg!r} is not +test=NAME")
        tests.append(plusarg)
    if not tests:
        fail(f"{what}: no runs")
    return tests


def lists(sources, copy, out):
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads((Path(copy) / "design.json").read_text())
    slice_design = json.loads((Path(copy) / "designs/ctn_slice.json").read_text())
    config = tomllib.loads(SLICE_CONFIG.read_text())
    runs = []

    bench = design["bench"]
    top_list = out / "top.f"
    top_list.write_text("\n".join([moved(f, sources, copy) for f in design["files"]] + TOP_MODELS
                                  + [moved(f, sources, copy) for f in bench["files"]]) + "\n")
    cases = cases_dir(bench.get("defines", []), sources, copy, "design.json")
    for plusarg in tests_of(bench.get("plusargs", []), "design.json"):
        runs.append(("top_" + plusarg.split("=")[1], bench["top"], top_list, plusarg, cases))

    extra = config.get("extra_bench", [])
    if not extra:
        fail(f"{SLICE_CONFIG}: no extra benches")
    for entry in extra:
        what = f"{SLICE_CONFIG} bench {entry['top']}"
        bench_list = out / f"{entry['top']}.f"
        bench_list.write_text("\n".join([moved(f, sources, copy) for f in slice_design["files"]] + SLICE_MODELS
                                        + [moved(f, sources, copy) for f in entry["files"]]) + "\n")
        cases = cases_dir(entry.get("defines", [f'CASES_DIR="{sources}/tests/cases"']), sources, copy, what)
        for plusarg in tests_of(entry.get("plusargs", []), what):
            runs.append((f"{entry['top']}_{plusarg.split('=')[1]}", entry["top"], bench_list, plusarg, cases))

    for _, _, listed, _, _ in runs:
        for name in listed.read_text().split():
            if not Path(name).is_file():
                fail(f"{listed} names {name}, which is missing")
    (out / "runs.txt").write_text("".join(" ".join(map(str, run)) + "\n" for run in runs))
    print(f"{out}/runs.txt: {len(runs)} runs")


def read_runs(out):
    path = out / "runs.txt"
    if not path.is_file():
        fail(f"{path} is missing")
    names = [line.split()[0] for line in path.read_text().splitlines() if line.strip()]
    if not names:
        fail(f"{path} lists no runs")
    logs = {}
    for name in names:
        log, status = out / f"{name}.log", out / f"{name}.log.status"
        if not log.is_file() or not status.is_file():
            fail(f"run {name}: no log or no status in {out}")
        text = status.read_text().strip()
        if not text.isdigit():
            fail(f"run {name}: status {text!r} is not a number")
        logs[name] = (int(text), log.read_text(errors="replace").splitlines())
    return logs


def own_lines(lines):
    return [line for line in lines if not line.startswith("[")]


def first_error(lines):
    for line in own_lines(lines):
        if line.startswith("ERROR") or line.startswith("BENCH FAIL"):
            return line
    return ""


def judge(out, shown):
    logs = read_runs(out)
    failed = 0
    for name, (status, lines) in logs.items():
        mine = own_lines(lines)
        passed = status == 0 and not any("BENCH FAIL" in line for line in lines) \
            and bool(mine) and mine[-1] == "BENCH PASS"
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} {name}" + ("" if passed else f": status {status}, {first_error(lines)}"))
    if shown is None:
        if failed:
            fail(f"{failed} of {len(logs)} runs failed in {out}")
        print(f"all {len(logs)} runs passed in {out}")
        return
    missing = []
    for item in shown:
        name, _, text = item.partition(":")
        if name not in logs or not text:
            fail(f"--shown {item!r}: no such run, or no text")
        status, lines = logs[name]
        pattern = re.compile(r"^ERROR cycle \d+: " + re.escape(text))
        seen = [line for line in own_lines(lines) if pattern.match(line)]
        if status == 0 or not seen:
            missing.append(f"{name} did not fail with '{text}'")
        else:
            print(f"shown by {name}: {seen[0]}")
    if missing:
        fail("; ".join(missing))
    print(f"{failed} of {len(logs)} runs failed in {out}, each named run with its message")


def main(argv):
    if len(argv) == 4 and argv[0] == "lists":
        lists(argv[1], argv[2], Path(argv[3]))
    elif len(argv) == 3 and argv[0] == "judge" and argv[2] == "--pass":
        judge(Path(argv[1]), None)
    elif len(argv) >= 4 and argv[0] == "judge" and argv[2] == "--shown":
        judge(Path(argv[1]), argv[3:])
    else:
        fail(__doc__)


if __name__ == "__main__":
    main(sys.argv[1:])
