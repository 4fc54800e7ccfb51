#!/usr/bin/env python3
# ============================================================================
# design_files.py - design files of the patched copy, from the project root
# ============================================================================
"""usage: design_files.py COPY DESIGN.json...

Rewrites each design file of the copy so that its sources, bench files,
data and the bench's folder of test cases name the copy's files from the
project's root, where sign-off runs."""

import json
import sys
from pathlib import Path


def relocate(copy, paths):
    moved = []
    for path in paths:
        target = copy / path
        if not target.exists():
            raise SystemExit(f"design_files: {target} is missing")
        moved.append(str(target))
    return moved


def bench_defines(copy, defines):
    """The bench reads the copy's test cases, which the patched model wrote."""
    cases = copy / "tests" / "cases"
    if not cases.is_dir():
        raise SystemExit(f"design_files: {cases} is missing")
    kept = [define for define in defines if define.split("=", 1)[0] != "CASES_DIR"]
    return kept + [f'CASES_DIR="{cases}"']


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    copy = Path(sys.argv[1])
    for name in sys.argv[2:]:
        path = copy / name
        design = json.loads(path.read_text())
        design["files"] = relocate(copy, design["files"])
        bench = design["bench"]
        for key in ("files", "data"):
            bench[key] = relocate(copy, bench.get(key, []))
        bench["defines"] = bench_defines(copy, bench.get("defines", []))
        for key in ("spec", "model"):
            if design.get(key):
                design[key] = design[key] if not (copy / design[key]).exists() else str(copy / design[key])
        path.write_text(json.dumps(design, indent=2) + "\n")
        print(f"{path}: {len(design['files'])} sources, {len(bench['files'])} bench files")


if __name__ == "__main__":
    main()
