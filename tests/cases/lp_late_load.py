#!/usr/bin/env python3
# ============================================================================
# lp_late_load.py - read data registers loaded one cycle late
# ============================================================================
"""usage: lp_late_load.py COPY ASSERTION

Edits the RTL of the copy so that the register that the named assertion
guards loads exactly one cycle after its read data is valid. Each edited
text must be found exactly once."""

import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Edits by assertion
# ----------------------------------------------------------------------------
# L2 stage enable taken from valid[2] in place of valid[1]
LANE_EDITS = [
    ("assign stage_enable = {valid[STAGES-2:0], in_valid};",
     "assign stage_enable = {valid[STAGES-2:2], valid[2], valid[0], in_valid};"),
]

# st_capture behind one more register
ACCESS_EDITS = [
    ("  logic                        st_capture;\n",
     "  logic                        st_capture;\n  logic                        st_read_late;\n"),
    ("      st_capture <= 1'b0;\n",
     "      st_capture <= 1'b0;\n      st_read_late <= 1'b0;\n"),
    ("      st_capture <= st_read;\n",
     "      st_read_late <= st_read;\n      st_capture <= st_read_late;\n"),
]

# Half selects from the registered grant and half, a cycle after the
# registers that they replace
SELECT_LOW_EDITS = [
    ("select_low  <= read_granted && !half;", "select_low  <= capture_pending && !capture_half;"),
]

SELECT_HIGH_EDITS = [
    ("select_high <= read_granted && half;", "select_high <= capture_pending && capture_half;"),
]

# Transpose load from capture_pending delayed by one register
TRANSPOSE_EDITS = [
    ("    assign transpose_load[b] = capture_pending && load_buffer == 1'(b);\n",
     "    logic pending_late;\n\n"
     "    always_ff @(posedge clk) begin\n"
     "      pending_late <= capture_pending;\n"
     "    end\n\n"
     "    assign transpose_load[b] = pending_late && load_buffer == 1'(b);\n"),
]

FAULTS = {
    "l2_loads_after_read":        ("rtl/norm_lane.sv", LANE_EDITS),
    "st_rdata_loads_after_read":  ("rtl/stat_banks.sv", ACCESS_EDITS),
    "select_low_after_read":      ("rtl/tile_reader.sv", SELECT_LOW_EDITS),
    "select_high_after_read":     ("rtl/tile_reader.sv", SELECT_HIGH_EDITS),
    "transpose_loads_after_read": ("rtl/tile_reader.sv", TRANSPOSE_EDITS),
}


def main():
    if len(sys.argv) != 3 or sys.argv[2] not in FAULTS:
        raise SystemExit(__doc__ + "\nassertions: " + " ".join(FAULTS))
    name, edits = FAULTS[sys.argv[2]]
    path = Path(sys.argv[1]) / name
    text = path.read_text()
    if f"{sys.argv[2]} : assert property" not in text:
        raise SystemExit(f"lp_late_load: {path} holds no assertion {sys.argv[2]}")
    for old, new in edits:
        if text.count(old) != 1:
            raise SystemExit(f"lp_late_load: {old.strip()!r} found {text.count(old)} times in {path}")
        text = text.replace(old, new)
    path.write_text(text)
    print(f"{path}: {len(edits)} edits for {sys.argv[2]}")


if __name__ == "__main__":
    main()
