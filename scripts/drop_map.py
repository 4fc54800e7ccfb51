#!/usr/bin/env python3
# ============================================================================
# drop_map.py - picture of a level's static drop per rail
# ============================================================================
"""usage: drop_map.py IR_DIR OUT.png --limit PERCENT [--volts V] [--bin UM] [--zoom PX]

Reads VDD.voltage.csv and VSS.voltage.csv from the ir folder of a sign-off
run and writes one PNG, VDD on the left and VSS on the right. Each square
of BIN um shows the largest drop of the cell pins inside it, from blue at no
drop to red at the limit, and is drawn ZOOM pixels wide. Squares above the
limit are white. A square without a pin takes the largest drop of its
neighbours, and stays black if none has one. A strip along the bottom of
each panel gives the scale."""

import argparse
import csv
import struct
import sys
import zlib

RAILS = ("VDD", "VSS")
GAP = 8
STRIP = 6


def read_drops(path, rail, volts):
    drops = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                voltage = float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                raise SystemExit(f"{path}: unreadable row {row}")
            drops.append((x, y, volts - voltage if rail == "VDD" else voltage))
    if not drops:
        raise SystemExit(f"{path}: no pins")
    return drops


def colour(fraction):
    """Blue through green and yellow to red, white above the limit."""
    if fraction > 1.0:
        return (255, 255, 255)
    stops = ((0.0, (0, 0, 200)), (0.33, (0, 180, 0)), (0.66, (230, 220, 0)), (1.0, (220, 0, 0)))
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(first, second))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[y] for value in pixel) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("ir_dir")
    parser.add_argument("out")
    parser.add_argument("--limit", type=float, required=True, help="drop limit in percent of the supply")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--bin", type=float, default=2.0, help="square size in um")
    parser.add_argument("--zoom", type=int, default=1, help="pixels per square")
    args = parser.parse_args()

    limit = args.limit / 100.0 * args.volts
    drops = {rail: read_drops(f"{args.ir_dir}/{rail}.voltage.csv", rail, args.volts) for rail in RAILS}
    every = drops["VDD"] + drops["VSS"]
    west = min(x for x, _, _ in every)
    south = min(y for _, y, _ in every)
    columns = int((max(x for x, _, _ in every) - west) / args.bin) + 1
    rows = int((max(y for _, y, _ in every) - south) / args.bin) + 1

    panel_width = columns * args.zoom
    width = 2 * panel_width + GAP
    height = rows * args.zoom + GAP + STRIP
    pixels = [[(0, 0, 0)] * width for _ in range(height)]
    for index, rail in enumerate(RAILS):
        worst = {}
        for x, y, drop in drops[rail]:
            square = (rows - 1 - int((y - south) / args.bin), int((x - west) / args.bin))
            worst[square] = max(drop, worst.get(square, 0.0))
        filled = dict(worst)
        for row in range(rows):
            for column in range(columns):
                if (row, column) not in worst:
                    around = [worst[(row + i, column + j)] for i in (-1, 0, 1) for j in (-1, 0, 1)
                              if (row + i, column + j) in worst]
                    if around:
                        filled[(row, column)] = max(around)

        left = index * (panel_width + GAP)
        for (row, column), drop in filled.items():
            shade = colour(drop / limit)
            for i in range(args.zoom):
                for j in range(args.zoom):
                    pixels[row * args.zoom + i][left + column * args.zoom + j] = shade
        for column in range(panel_width):
            for row in range(rows * args.zoom + GAP, height):
                pixels[row][left + column] = colour(column / max(panel_width - 1, 1))
        peak = max(drop for _, _, drop in drops[rail])
        print(f"{rail}: {len(drops[rail])} pins, worst {peak * 1000:.2f} mV ({peak / args.volts * 100:.3f} %), "
              f"limit {limit * 1000:.2f} mV")

    write_png(args.out, width, height, pixels)
    print(f"wrote {args.out} ({width} x {height} px)")


if __name__ == "__main__":
    sys.exit(main())
