#!/usr/bin/env python3
# ============================================================================
# equivalence.py - eqcheck proof of a layout netlist against the RTL
# ============================================================================
"""usage: equivalence.py NETLIST WORK_DIR

The level comes from the environment of the make recipe (TOP, RTL_FILES,
BLACK_BOXES, SYNTH_LIBS, THREADS). The scan outputs leave both designs and
scan_en is held at 0, so the proof covers the functional logic; the chains
themselves are flushed in simulation."""

import glob
import os
import re
import shutil
import subprocess
import sys

SCAN_OUTPUT = "scan_out"
BUDGET_S = 1200


def libraries():
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("SEQ", "SIMPLE", "INVBUF", "AO", "OA"):
            files.extend(sorted(glob.glob(os.path.join(kit, f"asap7sc7p5t_{group}_{vt}_SS_nldm_2*.lib*"))))
    return files + os.environ["SYNTH_LIBS"].split()


def without_scan_output(source, target):
    """A copy of the netlist in which the scan output is a wire."""
    with open(source) as handle:
        text = handle.read()
    header_end = text.index(");")
    header = re.sub(rf"\b{SCAN_OUTPUT}\s*,\s*|,\s*{SCAN_OUTPUT}\b(?=\s*(?:\)|$))", "", text[:header_end])
    body = re.sub(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{SCAN_OUTPUT};", r"\1wire\2 " + SCAN_OUTPUT + ";",
                  text[header_end:], count=1, flags=re.M)
    if header == text[:header_end] or body == text[header_end:]:
        raise SystemExit(f"{source}: no output {SCAN_OUTPUT} to remove")
    with open(target, "w") as handle:
        handle.write(header + body)


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    netlist = os.path.realpath(sys.argv[1])
    work = os.path.realpath(sys.argv[2])
    top = os.environ["TOP"]
    clocks = os.environ.get("CLOCK_PORTS", "clk").split()

    # The checker refuses inputs in its own folder and paths through links.
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    libs = libraries()

    reference = [
        "gatesyn", "ref", "--top", top, "-o", os.path.join(inputs, "ref.v"),
        "--remove-port", SCAN_OUTPUT, "--threads", os.environ.get("THREADS", "8"),
    ]
    for lib in libs:
        reference += ["--lib", lib]
    for box in os.environ.get("BLACK_BOXES", "").split():
        reference += ["--blackbox", box]
    # REFERENCE_RTL_FILES proves the netlist against other sources, as a
    # speed grade's netlist is proved against the late change's RTL.
    reference += os.environ.get("REFERENCE_RTL_FILES", os.environ["RTL_FILES"]).split()
    with open(os.path.join(work, "ref.log"), "w") as log:
        if subprocess.call(reference, stdout=log, stderr=subprocess.STDOUT):
            raise SystemExit(f"reference failed, see {work}/ref.log")

    without_scan_output(netlist, os.path.join(inputs, "net.v"))
    stages = os.path.join(os.path.dirname(netlist), "synth_stages")
    shutil.copytree(stages, os.path.join(inputs, "stages"))

    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in clocks) + "]",
        "constants: {scan_en: 0}",
        "ignored_cells: ['TAPCELL_ASAP7_75t_R', 'TAPCELL_ASAP7_75t_L', 'TAPCELL_ASAP7_75t_SL']",
        "hints: ['in/stages']",
        f"threads: {os.environ.get('THREADS', '8')}",
        f"budget_wall_s: {BUDGET_S}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if len(clocks) > 1:
        # Glitches and crossings between the clocks are left to sign-off.
        job.append("control_rule: off")
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(work, "eqcheck.out"), "w") as handle:
        handle.write(result.stdout)
    summary = result.stdout.strip().splitlines()[-5:]
    print("\n".join(summary))

    # Only a proof passes: 1 is a difference, 2 and up no answer.
    report = os.path.join(os.path.dirname(work), "reports", "equivalence.txt")
    if result.returncode != 0:
        raise SystemExit(f"eqcheck exit {result.returncode}, see {work}/eqcheck.out")
    with open(report, "w") as handle:
        handle.write("\n".join(summary) + "\n")


if __name__ == "__main__":
    main()
