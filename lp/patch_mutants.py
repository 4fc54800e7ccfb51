#!/usr/bin/env python3
# ============================================================================
# patch_mutants.py - mutants of the power recovery against the top bench
# ============================================================================
"""usage: patch_mutants.py COPY WORK --patch PATCH --assert-text TEXT
         [--build-hook HOOK] [--bind FILE]... [--run PLUSARGS]... [--threads N]
         [--timeout S] [--every-run] [--only NAME]...

Makes one mutant of the RTL of COPY for each changed line or operator of
PATCH that is not an assertion or a comment, and checks that every such
line has a mutant or a written reason. Each mutant's top bench is built in
WORK by HOOK (FILE_LIST TOP FOLDER THREADS DEFINES..., which writes
FOLDER/obj/bench) and run with the given runs, and so is the bench with the
checkers of each FILE bound in. The
copy as it is must pass every run of both benches first. A mutant is caught
when a run ends in BENCH FAIL or a failed assertion (TEXT), and a mutant
that no run catches must be listed with its reason. A build failure, a
crash, a time-out or a run without a verdict fails the script."""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------
CORNER_TURN = "rtl/corner_turn.sv"
STAT_BANKS  = "rtl/stat_banks.sv"
TILE_READER = "rtl/tile_reader.sv"
TOP         = "rtl/tobago_ctn.sv"

MACRO_GATE     = "clock_gate u_macro_gate ("
BANK_GATE      = "clock_gate u_bank_gate ("
TRANSPOSE_GATE = "clock_gate u_transpose_gate ("
TOP_TURN       = "corner_turn u_corner_turn ("

TRANSPOSE_LOAD = "assign transpose_load[b] = capture_pending && load_buffer == 1'(b);"
TRANSPOSE_GATE_ENABLE = ".enable    (transpose_load[b] || !rst_n),"

# Each mutant replaces one line, the first after its anchor (or the only one
# in the file without an anchor), with the new text.
MUTANTS = [
    # corner-turn gates
    ("ct_enable_stuck_0",    CORNER_TURN, MACRO_GATE, ".enable    (macro_enable[h][t]),", ".enable    (1'b0),"),
    ("ct_enable_stuck_1",    CORNER_TURN, MACRO_GATE, ".enable    (macro_enable[h][t]),", ".enable    (1'b1),"),
    ("ct_enable_inverted",   CORNER_TURN, MACRO_GATE, ".enable    (macro_enable[h][t]),", ".enable    (!macro_enable[h][t]),"),
    ("ct_enable_write_only", CORNER_TURN, MACRO_GATE, ".enable    (macro_enable[h][t]),", ".enable    (macro_write[h][t]),"),
    ("ct_scan_en_1",         CORNER_TURN, MACRO_GATE, ".scan_en   (scan_en),", ".scan_en   (1'b1),"),
    ("ct_scan_en_0",         CORNER_TURN, MACRO_GATE, ".scan_en   (scan_en),", ".scan_en   (1'b0),"),
    ("ct_gate_clock_low",    CORNER_TURN, MACRO_GATE, ".clk       (clk),", ".clk       (1'b0),"),
] + [
    (f"ct_h{h}_t{t}_clk", CORNER_TURN, f"sram_256x256 u_ct_h{h}_t{t} (", f".clk    (macro_clk[{h}][{t}]),",
     ".clk    (clk),")
    for h in range(2) for t in range(4)
] + [
    ("ct_h0_t0_other_half", CORNER_TURN, "sram_256x256 u_ct_h0_t0 (", ".clk    (macro_clk[0][0]),",
     ".clk    (macro_clk[1][0]),"),

    # corner-turn scan enable at the top
    ("top_ct_scan_en_1", TOP, TOP_TURN, ".scan_en        (scan_en),", ".scan_en        (1'b1),"),
    ("top_ct_scan_en_0", TOP, TOP_TURN, ".scan_en        (scan_en),", ".scan_en        (1'b0),"),

    # statistics bank gates
    ("sb_enable_stuck_0",  STAT_BANKS, BANK_GATE, ".enable    (bank_enable[BANK]),", ".enable    (1'b0),"),
    ("sb_enable_stuck_1",  STAT_BANKS, BANK_GATE, ".enable    (bank_enable[BANK]),", ".enable    (1'b1),"),
    ("sb_enable_inverted", STAT_BANKS, BANK_GATE, ".enable    (bank_enable[BANK]),", ".enable    (!bank_enable[BANK]),"),
    ("sb_scan_en_1",       STAT_BANKS, BANK_GATE, ".scan_en   (scan_en),", ".scan_en   (1'b1),"),
    ("sb_scan_en_0",       STAT_BANKS, BANK_GATE, ".scan_en   (scan_en),", ".scan_en   (1'b0),"),
    ("sb_gate_clock_low",  STAT_BANKS, BANK_GATE, ".clk       (clk),", ".clk       (1'b0),"),
] + [
    (f"sb_bank{bank}_clk", STAT_BANKS, f"sram_256x64 u_bank{bank} (", f".clk    (bank_clk[{bank}]),", ".clk    (clk),")
    for bank in range(8)
] + [
    ("sb_bank0_other_bank", STAT_BANKS, "sram_256x64 u_bank0 (", ".clk    (bank_clk[0]),", ".clk    (bank_clk[1]),"),

    # transpose loads and their gates
    ("tr_load_compare_inverted", TILE_READER, None, TRANSPOSE_LOAD,
     "assign transpose_load[b] = capture_pending && load_buffer != 1'(b);"),
    ("tr_load_and_as_or", TILE_READER, None, TRANSPOSE_LOAD,
     "assign transpose_load[b] = capture_pending || load_buffer == 1'(b);"),
    ("tr_load_pending_lost", TILE_READER, None, TRANSPOSE_LOAD,
     "assign transpose_load[b] = load_buffer == 1'(b);"),
    ("tr_load_buffer_lost", TILE_READER, None, TRANSPOSE_LOAD,
     "assign transpose_load[b] = capture_pending;"),
    ("tr_gate_or_as_and", TILE_READER, TRANSPOSE_GATE, TRANSPOSE_GATE_ENABLE,
     ".enable    (transpose_load[b] && !rst_n),"),
    ("tr_gate_reset_lost", TILE_READER, TRANSPOSE_GATE, TRANSPOSE_GATE_ENABLE,
     ".enable    (transpose_load[b]),"),
    ("tr_gate_reset_inverted", TILE_READER, TRANSPOSE_GATE, TRANSPOSE_GATE_ENABLE,
     ".enable    (transpose_load[b] || rst_n),"),
    ("tr_gate_load_lost", TILE_READER, TRANSPOSE_GATE, TRANSPOSE_GATE_ENABLE,
     ".enable    (!rst_n),"),
]

# Changed lines of the patch that get no mutant of their own
UNMUTATED = {
    (CORNER_TURN, "input  logic                                                  scan_en,"):
        "port, mutated at its connection in the top",
    (CORNER_TURN, "logic [CT_HALVES-1:0][SAMPLES_PER_BLOCK-1:0]  macro_clk;"): "declaration",
    (CORNER_TURN, "clock_gate u_macro_gate ("): "instance, mutated at its connections",
    (CORNER_TURN, ".gated_clk (macro_clk[h][t])"): "gate output, mutated at its eight loads",
    (STAT_BANKS, "logic [BANKS-1:0]                    bank_clk;"): "declaration",
    (STAT_BANKS, "clock_gate u_bank_gate ("): "instance, mutated at its connections",
    (STAT_BANKS, ".gated_clk (bank_clk[BANK])"): "gate output, mutated at its eight loads",
    (TILE_READER, "logic [1:0]                transpose_load;"): "declaration",
}

# Mutants that no run of either bench can catch
MISSES = {
    "ct_scan_en_0": "the scan enable of a macro gate acts in scan shift only, and the top bench never shifts",
    "sb_scan_en_0": "the scan enable of a macro gate acts in scan shift only, and the top bench never shifts",
    "top_ct_scan_en_0": "the scan enable of a macro gate acts in scan shift only, and the top bench never shifts",
}

MODELS = ("tb/models/",)


def fail(message):
    print(f"patch_mutants: {message}", flush=True)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Changed lines of the patch
# ----------------------------------------------------------------------------
def changed_lines(patch):
    """(file, line) of each added line that is not a comment, an assertion
    or a closing parenthesis."""
    lines = []
    name = None
    in_assertion = False
    for raw in patch.read_text().splitlines():
        if raw.startswith("+++ "):
            name = re.sub(r"^b/", "", raw[4:].split("\t")[0].strip())
            continue
        if not raw.startswith("+"):
            continue
        text = raw[1:].strip()
        if re.match(r"\w+\s*:\s*assert\s+property\b", text):
            in_assertion = True
        if in_assertion:
            in_assertion = not text.endswith(");")
            continue
        if not text or text.startswith("//") or text == ");":
            continue
        lines.append((name, text))
    return lines


def check_cover(patch):
    mutated = {(path, line.strip()) for _, path, _, line, _ in MUTANTS}
    missing = [f"{path}: {line}" for path, line in changed_lines(patch)
               if (path, line) not in mutated and (path, line) not in UNMUTATED]
    if missing:
        fail("changed lines with no mutant and no reason:\n  " + "\n  ".join(missing))
    stale = [f"{path}: {line}" for path, line in list(mutated) + list(UNMUTATED)
             if (path, line) not in set(changed_lines(patch))]
    if stale:
        fail("mutated or listed lines that the patch does not change:\n  " + "\n  ".join(stale))


def mutate(source, anchor, line, new):
    start = 0
    if anchor is not None:
        if source.count(anchor) != 1:
            return None
        start = source.index(anchor)
    pattern = re.compile(r"^([ \t]*)" + re.escape(line) + r"[ \t]*$", re.MULTILINE)
    match = pattern.search(source, start)
    if match is None or (anchor is None and len(pattern.findall(source)) != 1):
        return None
    return source[:match.start()] + match.group(1) + new + source[match.end():]


# ----------------------------------------------------------------------------
# Builds and runs
# ----------------------------------------------------------------------------
def build(hook, files, defines, folder, threads, timeout):
    """The bench's binary, or None with the build log's name."""
    folder.mkdir(parents=True, exist_ok=True)
    listing = folder / "files.f"
    listing.write_text("\n".join(files) + "\n")
    log = folder / "build.log"
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run([hook, str(listing), "tobago_ctn_tb", str(folder), str(threads)] + defines,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
    binary = folder / "obj" / "bench"
    if status != 0 or not binary.is_file():
        return None, time.time() - start

    # Only the binary is kept, since each build leaves about 240 MB of objects
    binary = binary.replace(folder / "bench")
    shutil.rmtree(folder / "obj")
    return binary, time.time() - start


def run(binary, plusargs, period, log, timeout, assert_text):
    """One run: pass, caught or an error, with its first message."""
    command = [str(binary)] + plusargs.split() + ["+seed=1", f"+period_ns={period}"]
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return "timed out", f"no end within {timeout} s", time.time() - start
    seconds = time.time() - start
    lines = log.read_text(errors="replace").splitlines()
    own = [line for line in lines if not line.startswith("- ") and not line.startswith("[")]
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    errors = [line for line in lines if line.startswith("ERROR")]
    # A report that does not name the assertion names it on an indented
    # line that follows
    assertions = [line + (" " + lines[index + 1].strip() if index + 1 < len(lines)
                          and lines[index + 1][:1].isspace() else "")
                  for index, line in enumerate(lines) if assert_text in line]
    if failures:
        return "caught", (errors or failures)[0], seconds
    if assertions:
        return "caught", " ".join(assertions[0].split()), seconds
    if status == 0 and own and own[-1] == "BENCH PASS":
        return "pass", "", seconds
    return "no verdict", f"exit {status}, last line: {own[-1] if own else '(none)'}", seconds


def job(case, bench, files, options, defines, period, threads):
    """Build of one mutant's bench and its runs, up to the first catch."""
    try:
        return bench_runs(case, bench, files, options, defines, period, threads)
    except OSError as error:
        return [(case, bench, "(build)", "error", str(error), 0.0)]


def bench_runs(case, bench, files, options, defines, period, threads):
    folder = options.work / case / bench
    binary, build_seconds = build(options.build_hook, files, defines, folder, threads, options.build_timeout)
    if binary is None:
        return [(case, bench, "(build)", "build failed", f"log in {folder / 'build.log'}", build_seconds)]
    rows = [(case, bench, "(build)", "built", "", build_seconds)]
    for index, plusargs in enumerate(options.runs):
        log = folder / f"run{index}.log"
        verdict, message, seconds = run(binary, plusargs, period, log, options.timeout, options.assert_text)
        rows.append((case, bench, plusargs, verdict, message, seconds))
        if verdict != "pass" and not options.every_run and case != "none":
            break
    return rows


def show(row):
    case, bench, plusargs, verdict, message, seconds = row
    line = f"{case:26} {bench:6} {plusargs:16} {verdict:12} {seconds:7.1f} s  {message}"
    print(line, flush=True)
    return line


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("copy", type=Path)
    parser.add_argument("work", type=Path)
    parser.add_argument("--patch", type=Path, required=True)
    parser.add_argument("--assert-text", required=True)
    parser.add_argument("--build-hook", default="tools/bench_build.sh")
    parser.add_argument("--bind", type=Path, action="append", default=[])
    parser.add_argument("--run", action="append", dest="runs")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--build-timeout", type=int, default=1800)
    parser.add_argument("--every-run", action="store_true")
    parser.add_argument("--only", action="append")
    options = parser.parse_args()
    options.runs = options.runs or ["+test=stats", "+test=workload", "+test=stream", "+test=resets"]
    options.build_hook = str(Path(options.build_hook).resolve())
    copy = options.copy.resolve()
    options.work = options.work.resolve()
    total_start = time.time()

    check_cover(options.patch)

    # Design, list and the copy's files
    design_file = copy / "design.json"
    listing = copy / "tb" / "tobago_ctn_tb.f"
    for path in [design_file, listing, Path(options.build_hook)] + options.bind:
        if not path.is_file():
            fail(f"{path} is missing")
    design = json.loads(design_file.read_text())
    period = design["clocks"][0]["period_ns"]
    defines = [f"-D{define}" for define in design["bench"].get("defines", [])]
    files = [str(copy / line.strip()) for line in listing.read_text().splitlines() if line.strip()]
    for path in design["files"]:
        if str(Path(path).resolve()) not in [str(Path(name).resolve()) for name in files]:
            fail(f"{path} of {design_file} is not in {listing}")
    for path in files:
        if not Path(path).is_file():
            fail(f"{path} is missing")
    benches = {"plain": []}
    if options.bind:
        benches["bound"] = [str(path.resolve()) for path in options.bind]

    if options.work.exists():
        shutil.rmtree(options.work)
    options.work.mkdir(parents=True)

    # Mutant files, each one line changed
    sources = {}
    cases = {"none": files}
    known = [mutant[0] for mutant in MUTANTS]
    for name in options.only or []:
        if name not in known:
            fail(f"no mutant {name}")
    for name, path, anchor, line, new in MUTANTS:
        if options.only and name not in options.only:
            continue
        source = sources.setdefault(path, (copy / path).read_text())
        mutant = mutate(source, anchor, line, new)
        if mutant is None:
            fail(f"mutant {name}: '{line}' after '{anchor}' is not in {copy / path} exactly once")
        folder = options.work / name
        folder.mkdir()
        (folder / Path(path).name).write_text(mutant)
        target = str(copy / path)
        cases[name] = [str(folder / Path(path).name) if file == target else file for file in files]
        if cases[name].count(str(folder / Path(path).name)) != 1:
            fail(f"mutant {name}: {target} is not in the list exactly once")

    rows = []
    problems = []

    # The copy as it is, on both benches
    threads_each = max(1, options.threads // len(benches))
    with ThreadPoolExecutor(max_workers=len(benches)) as pool:
        results = list(pool.map(lambda bench: job("none", bench, cases["none"] + benches[bench], options,
                                                  defines, period, threads_each), benches))
    for result in results:
        for row in result:
            rows.append(show(row))
            if row[3] not in ("built", "pass"):
                problems.append(f"none, {row[1]}, {row[2]}: {row[3]} {row[4]}")
    if problems:
        problems.append("the benches do not pass on the copy without a mutant")
    else:
        # Mutants, one thread each
        jobs = [(name, bench) for name in cases if name != "none" for bench in benches]
        verdicts = {}
        with ThreadPoolExecutor(max_workers=options.threads) as pool:
            futures = [pool.submit(job, name, bench, cases[name] + benches[bench], options, defines, period, 1)
                       for name, bench in jobs]
            for future in futures:
                for row in future.result():
                    rows.append(show(row))
                    name, bench, plusargs, verdict, message, _ = row
                    if verdict not in ("built", "pass", "caught"):
                        problems.append(f"{name}, {bench}, {plusargs}: {verdict} ({message})")
                    verdicts.setdefault(name, []).append((bench, plusargs, verdict))

        # Verdicts by mutant
        caught = 0
        for name in cases:
            if name == "none":
                continue
            catches = [f"{bench} {plusargs}" for bench, plusargs, verdict in verdicts[name] if verdict == "caught"]
            if catches:
                caught += 1
                rows.append(f"caught   {name:26} by {', '.join(catches)}")
                if name in MISSES:
                    problems.append(f"mutant {name} is listed as a miss but was caught")
            elif name in MISSES:
                rows.append(f"missed   {name:26} listed: {MISSES[name]}")
            else:
                problems.append(f"mutant {name} survives every run")
        listed = len([name for name in cases if name in MISSES])
        rows.append(f"{caught} of {len(cases) - 1} mutants caught, {listed} listed as misses, "
                    f"benches: {', '.join(benches)}, {time.time() - total_start:.0f} s in all")

    summary = options.work / "summary.txt"
    summary.write_text("\n".join(rows + problems) + "\n")
    for line in rows:
        if line.startswith(("caught ", "missed ")) or " mutants caught" in line:
            print(line)
    for problem in problems:
        print(f"patch_mutants: {problem}")
    if problems:
        sys.exit(1)
    print(f"patch_mutants: every mutant caught or listed, summary in {summary}")


if __name__ == "__main__":
    main()
