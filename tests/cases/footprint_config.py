#!/usr/bin/env python3
# ============================================================================
# footprint_config.py - top configuration naming another slice view
# ============================================================================
"""usage: footprint_config.py TOP.toml OUT.toml SLICE.lef

Copies the top's sign-off configuration with the lef of its ctn_slice
macro replaced by SLICE.lef."""

import re
import sys
import tomllib

BLOCK = "ctn_slice"


def main():
    source, target, view = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    pattern = re.compile(rf'^(\[\[macro\]\]\n(?:(?!\[).*\n)*?lef\s*=\s*)"[^"]*"', re.M)
    found = [match for match in pattern.finditer(text) if re.search(rf'^name\s*=\s*"{BLOCK}"', match.group(0), re.M)]
    if len(found) != 1:
        raise SystemExit(f"{source}: {len(found)} [[macro]] tables name {BLOCK} with a lef")
    start, end = found[0].span()
    text = text[:start] + found[0].group(1) + f'"{view}"' + text[end:]

    lefs = [macro.get("lef") for macro in tomllib.loads(text)["macro"] if macro["name"] == BLOCK]
    if lefs != [view]:
        raise SystemExit(f"{target} would name {lefs}, not {view}")
    with open(target, "w") as handle:
        handle.write(text)
    print(f"{target} names {view} for {BLOCK}")


if __name__ == "__main__":
    main()
