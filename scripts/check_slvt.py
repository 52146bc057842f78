#!/usr/bin/env python3
# ==============================================================
# check_slvt.py
# SLVT share of a level's final netlist
# ==============================================================

import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

from check_pending import read_pending

LIMIT_PCT = 25.0

# ASAP7 masters end in their threshold flavour: _L, _R, _SL or _SRAM.
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}

# Taps, fillers and decaps carry no logic, and the flow's netlist holds
# taps that the sign-off netlist leaves out, so neither count.
PHYSICAL = ("TAPCELL*", "FILLER*", "DECAP*")


def count_masters(path, level):
    masters = Counter()
    inside = False
    found = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["module"]:
            inside = re.match(r"module\s+\\?([A-Za-z0-9_$]+)", line.strip()).group(1) == level
            found = found or inside
            continue
        if words[:1] == ["endmodule"]:
            inside = False
            continue
        if not inside:
            continue
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            masters[match.group(1)] += 1
    if not found:
        raise SystemExit(f"check_slvt: {path} has no module {level}")
    return masters


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: check_slvt.py LEVEL NETLIST PENDING")
    level, netlist, pending = sys.argv[1:]
    masters = count_masters(netlist, level)

    flavours = Counter()
    skipped = Counter()
    for master, count in masters.items():
        match = FLAVOUR.search(master)
        if not match:
            skipped["macros and blocks"] += count
        elif any(fnmatch.fnmatchcase(master, pattern) for pattern in PHYSICAL):
            skipped["taps, fillers and decaps"] += count
        else:
            flavours[match.group(1)] += count

    cells = sum(flavours.values())
    if cells == 0:
        raise SystemExit(f"check_slvt: no kit cell found in module {level} of {netlist}")
    share = 100.0 * flavours["SL"] / cells
    mix = ", ".join(f"{name} {flavours[name]}" for name in ("L", "R", "SL", "SRAM") if flavours[name])
    left_out = ", ".join(f"{count} {name}" for name, count in sorted(skipped.items())) or "nothing"
    figures = f"{share:.1f}% SLVT of {cells} cells (at most {LIMIT_PCT:.0f}%); {mix}; left out {left_out}"

    key = f"{level}.slvt_share"
    if share <= LIMIT_PCT:
        print(f"PASS  {level} {figures}")
    elif any(fnmatch.fnmatchcase(key, pattern) for pattern in read_pending(pending) if ":" not in pattern):
        print(f"OPEN  {level} {figures}, listed as pending")
    else:
        print(f"FAIL  {level} {figures}, no row {key} in {pending}")
        sys.exit(1)


if __name__ == "__main__":
    main()
