#!/usr/bin/env python3
# ============================================================================
# r1_unregistered_write.py - access writes wired straight to the write ports
# ============================================================================
"""usage: r1_unregistered_write.py STAT_BANKS.sv OUT.sv

Writes a copy of the derivative's statistics banks in which an access write
reaches its register file in its request cycle, a cycle before any read, as
a derivative without the access write register would."""

import sys

REPLACEMENTS = [
    ("assign write_row  = access_valid ? access_entry[ENTRY_INDEX_BITS-1:FILE_SEL_BITS]",
     "assign write_row  = st_load ? st_addr[ENTRY_INDEX_BITS-1:FILE_SEL_BITS]"),
    ("assign write_word = access_valid ? access_data : write_data[lane];",
     "assign write_word = st_load ? st_wdata : write_data[lane];"),
    ("assign access_hit = access_valid && (access_entry[FILE_SEL_BITS-1:0] == FILE_SEL_BITS'(select));",
     "assign access_hit = st_load && (st_addr[FILE_SEL_BITS-1:0] == FILE_SEL_BITS'(select));"),
]


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    text = open(sys.argv[1]).read()
    for old, new in REPLACEMENTS:
        if text.count(old) != 1:
            raise SystemExit(f"r1_unregistered_write: {old!r} found {text.count(old)} times")
        text = text.replace(old, new)
    open(sys.argv[2], "w").write(text)


if __name__ == "__main__":
    main()
