#!/usr/bin/env python3
# ==============================================================
# drop_map.py
# Picture of a rail's static drop from sign-off
# ==============================================================

# Usage: drop_map.py VOLTAGE.csv NET SUPPLY_V DIE_WIDTH DIE_HEIGHT OUT.png [FULL_SCALE_PCT]
# Each 1 um square shows the worst drop of the pins in it, black for 0%
# through red and yellow to white at the full scale (2.5% of the supply
# unless given) or more. Squares without a pin are grey.

import csv
import struct
import sys
import zlib
from pathlib import Path

FULL_SCALE_PCT = 2.5
SCALE = 2


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (7, 8):
        raise SystemExit("usage: drop_map.py VOLTAGE.csv NET SUPPLY_V DIE_WIDTH DIE_HEIGHT OUT.png "
                         "[FULL_SCALE_PCT]")
    voltages, net, out = sys.argv[1], sys.argv[2], sys.argv[6]
    supply, die_width, die_height = map(float, sys.argv[3:6])
    full_scale = float(sys.argv[7]) if len(sys.argv) == 8 else FULL_SCALE_PCT
    if full_scale <= 0:
        raise SystemExit(f"drop_map: full scale {full_scale}% is not above 0")

    width, height = int(die_width) + 1, int(die_height) + 1
    grid = [[None] * width for _ in range(height)]
    pins = 0
    with open(voltages, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = (supply - volts if net == "VDD" else volts) / supply * 100
            x = min(max(int(float(row["X location"])), 0), width - 1)
            y = min(max(int(float(row["Y location"])), 0), height - 1)
            if grid[y][x] is None or drop > grid[y][x]:
                grid[y][x] = drop
            pins += 1
    if pins == 0:
        raise SystemExit(f"drop_map: no pin voltages in {voltages}")

    # Black, red, yellow, white
    rows = []
    for line in reversed(grid):
        row = []
        for drop in line:
            if drop is None:
                row += [38, 38, 38] * SCALE
                continue
            level = min(max(drop / full_scale, 0.0), 1.0)
            row += [int(255 * min(3 * level, 1)), int(255 * min(max(3 * level - 1, 0), 1)),
                    int(255 * min(max(3 * level - 2, 0), 1))] * SCALE
        rows += [row] * SCALE
    write_png(out, width * SCALE, height * SCALE, rows)

    worst = max(drop for line in grid for drop in line if drop is not None)
    print(f"drop_map: {net} {pins} pins, worst {worst:.2f}% of {supply} V, full scale {full_scale}%, {out}")


if __name__ == "__main__":
    main()
