#!/usr/bin/env python3
# ============================================================================
# stamp.py - content stamp of a stage's inputs
# ============================================================================
"""Writes the SHA-256 of each input into the stamp file, and touches the
stamp only when a sum differs, so that make redoes a stage on changed
content and not on changed dates."""

import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: stamp.py STAMP INPUT...")
    stamp, inputs = sys.argv[1], sys.argv[2:]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        raise SystemExit(f"stamp {stamp}: missing input {' '.join(missing)}")
    text = "".join(f"{digest(path)}  {path}\n" for path in inputs)
    if os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read() == text:
                return
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
