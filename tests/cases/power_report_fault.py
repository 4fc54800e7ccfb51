#!/usr/bin/env python3
# ============================================================================
# power_report_fault.py - faulty copy of a sign-off power report
# ============================================================================
"""usage: power_report_fault.py RUN_DIR OUT_DIR total|cells|lost MW

Copies a sign-off run's report.json and power/instances.tsv. 'total' adds
MW to the total power, 'cells' adds MW to the total and to the sequential
part (the macros' part unchanged), and 'lost' drops the macros' part."""

import json
import shutil
import sys
from pathlib import Path

run, out, kind, watts = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3], float(sys.argv[4])
report = json.loads((run / "report.json").read_text())
figures = report["figures"]
if kind in ("total", "cells"):
    figures["power_mw"] += watts
if kind == "cells":
    figures["sequential_power_mw"] += watts
if kind == "lost":
    del figures["macro_power_mw"]
(out / "power").mkdir(parents=True, exist_ok=True)
(out / "report.json").write_text(json.dumps(report, indent=1))
shutil.copy(run / "power" / "instances.tsv", out / "power" / "instances.tsv")
