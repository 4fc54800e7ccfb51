#!/usr/bin/env python3
# ============================================================================
# four_state_lost_reset.py - RTL copy with the run bit's reset removed
# ============================================================================

import glob
import os
import shutil
import sys

TARGET = "ctn_regs.sv"
RESET_LINE = "      cfg_run <= 1'b0;\n"


def main():
    if len(sys.argv) != 3:
        print("usage: four_state_lost_reset.py RTL_DIR OUT_DIR")
        return 2
    source, out = sys.argv[1:]
    os.makedirs(out, exist_ok=True)
    for path in glob.glob(os.path.join(source, "*.sv")):
        shutil.copy(path, out)

    # No write is issued in the four-state run, so the run bit, and with it
    # det_ready, stays unknown.
    path = os.path.join(out, TARGET)
    with open(path) as handle:
        text = handle.read()
    if text.count(RESET_LINE) != 1:
        print(f"{path} holds the run bit's reset {text.count(RESET_LINE)} times, not once")
        return 1
    with open(path, "w") as handle:
        handle.write(text.replace(RESET_LINE, ""))
    print(f"removed the reset of cfg_run in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
