#!/usr/bin/env python3
# ============================================================================
# design_memories.py - statistics memories of the derivative's design files
# ============================================================================
"""usage: design_memories.py COPY DESIGN.json...

Names the register-file wrapper in place of the SRAM wrapper in each design
file of the copy, and the register file in place of the SRAM in its macro
list. Paths stay relative to the copy."""

import json
import sys
from pathlib import Path

SOURCES = {"rtl/sram_256x64.sv": "rtl/regfile_128x64.sv"}
MACROS  = {"fakeram_256x64": "fakeregfile_128x64"}


def swap(items, table, path, what):
    found = [item for item in items if item in table]
    if len(found) != len(table):
        raise SystemExit(f"design_memories: {path} lists {found} of the {what} {sorted(table)}")
    return [table.get(item, item) for item in items]


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    copy = Path(sys.argv[1])
    for name in sys.argv[2:]:
        path = copy / name
        design = json.loads(path.read_text())
        design["files"] = swap(design["files"], SOURCES, path, "sources")
        design["macros"] = swap(design["macros"], MACROS, path, "macros")
        for source in design["files"]:
            if not (copy / source).exists():
                raise SystemExit(f"design_memories: {copy / source} is missing")
        path.write_text(json.dumps(design, indent=2) + "\n")
        print(f"{path}: {', '.join(design['macros'])}")


if __name__ == "__main__":
    main()
