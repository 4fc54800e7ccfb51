#!/usr/bin/env python3
# ============================================================================
# power_targets.py - power savings of the release against its baseline
# ============================================================================

import argparse
import csv
import json
import math
import sys
from pathlib import Path

FIGURES = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_ns"]


class CheckError(Exception):
    pass


def read_run(folder):
    report = Path(folder) / "report.json"
    instances = Path(folder) / "power" / "instances.tsv"
    for path in (report, instances):
        if not path.is_file():
            raise CheckError(f"{path} is missing")
    figures = json.loads(report.read_text()).get("figures", {})
    run = {}
    for name in FIGURES:
        value = figures.get(name)
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            raise CheckError(f"{report} has no figure {name}")
        run[name] = float(value)

    # Liberty power of the macros' and the cells' instances
    macros = cells = 0.0
    rows = 0
    with instances.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or not {"instance", "cell", "total_w"} <= set(reader.fieldnames):
            raise CheckError(f"{instances} has no instance, cell and total_w columns")
        for row in reader:
            try:
                watts = float(row["total_w"])
            except (TypeError, ValueError):
                raise CheckError(f"{instances}: unparsed line {reader.line_num}")
            if row["cell"].startswith("fakeram") or row["cell"] == "ctn_slice":
                macros += watts * 1e3
            else:
                cells += watts * 1e3
            rows += 1
    if not rows:
        raise CheckError(f"{instances} lists no instance")
    run["instance_macro_mw"] = macros
    run["instance_cell_mw"] = cells
    run["cell_power_mw"] = run["power_mw"] - run["macro_power_mw"]
    return run


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", nargs=4, required=True,
                        metavar=("NAME", "BASELINE", "RELEASE", "MIN_SAVING_MW"),
                        help="a level's sign-off folders and its least saving of total power")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    failures = []
    try:
        for name, baseline_dir, release_dir, least in args.level:
            baseline = read_run(baseline_dir)
            release = read_run(release_dir)
            if abs(baseline["workload_ns"] - release["workload_ns"]) > 0.01 * baseline["workload_ns"]:
                failures.append(f"{name}: windows differ ({baseline['workload_ns']:.1f} and "
                                f"{release['workload_ns']:.1f} ns)")
            lines.append(f"{name}: window {baseline['workload_ns']:.1f} ns (baseline), "
                         f"{release['workload_ns']:.1f} ns (release)")
            lines.append(f"  {'figure':26s} {'baseline':>10s} {'release':>10s} {'saving':>10s}")
            for figure in FIGURES[:-1] + ["cell_power_mw", "instance_macro_mw", "instance_cell_mw"]:
                lines.append(f"  {figure:26s} {baseline[figure]:10.3f} {release[figure]:10.3f} "
                             f"{baseline[figure] - release[figure]:10.3f}")
            saving = baseline["power_mw"] - release["power_mw"]
            if saving < float(least):
                failures.append(f"{name}: total power saving {saving:.2f} mW is below {float(least):.1f} mW")
            else:
                lines.append(f"  PASS total power saving {saving:.2f} mW, at least {float(least):.1f} mW")
            if release["cell_power_mw"] > baseline["cell_power_mw"]:
                failures.append(f"{name}: cell power {release['cell_power_mw']:.3f} mW is above the baseline's "
                                f"{baseline['cell_power_mw']:.3f} mW")
            else:
                lines.append(f"  PASS cell power {release['cell_power_mw']:.3f} mW, baseline "
                             f"{baseline['cell_power_mw']:.3f} mW")
    except CheckError as error:
        failures.append(f"cannot check: {error}")

    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("verdict " + ("FAIL" if failures else "PASS"))
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
