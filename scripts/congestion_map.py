#!/usr/bin/env python3
# ==============================================================
# congestion_map.py
# Heat map of a global route's congestion report
# ==============================================================

import re
import struct
import sys
import zlib
from pathlib import Path

ENTRY = re.compile(r"violation type: (\w+) congestion\n.*?\n\tcomment: capacity:\d+ usage:\d+ "
                   r"congestion:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 6:
        raise SystemExit("usage: congestion_map.py REPORT DIE_WIDTH DIE_HEIGHT UM_PER_PIXEL OUT.png")
    report, die_width, die_height, step, out = sys.argv[1], *map(float, sys.argv[2:5]), sys.argv[5]
    text = Path(report).read_text()
    entries = ENTRY.findall(text)
    if text.count("violation type:") != len(entries):
        raise SystemExit(f"congestion_map: {text.count('violation type:') - len(entries)} entries not read")

    width, height = int(die_width / step) + 1, int(die_height / step) + 1
    grid = [[0] * width for _ in range(height)]
    for _, congestion, x0, y0, x1, y1 in entries:
        x, y = (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2
        grid[int(y / step)][int(x / step)] += int(congestion)

    # Grey for no overflow, then yellow to red by tracks over capacity
    peak = max(max(row) for row in grid) or 1
    rows = []
    for line in reversed(grid):
        row = []
        for value in line:
            if value == 0:
                row += [40, 40, 40]
            else:
                share = min(1.0, value / peak)
                row += [255, int(220 * (1 - share)), 0]
        rows.append(row)
    write_png(out, width, height, rows)
    print(f"congestion_map: {len(entries)} gcell edges over capacity, {sum(map(sum, grid))} tracks, "
          f"peak {peak} in a {step} um pixel")


if __name__ == "__main__":
    main()
