#!/usr/bin/env python3
# ==============================================================
# check_ir.py
# Static drop of both levels at 1.25 times peak power
# ==============================================================

import fnmatch
import json
import re
import sys
from pathlib import Path

from check_pending import read_pending

LIMIT_PCT = 3.0
POWER_FACTOR = 1.25
PEAK_RUN = "test=forwarding"

# The sign-off run gives each supply net's worst drop at the power of the
# forwarding workload, which is the peak, as an item drop/NET whose text
# opens with the drop in percent of the supply.
ITEM = re.compile(r"drop/(\S+)")
VALUE = re.compile(r"\s*([-+0-9.eE]+) %")


def read_drops(folder):
    path = Path(folder) / "report.json"
    report = json.loads(path.read_text())
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise SystemExit(f"check_ir: {path} has no ir check; run the sign-off without --only or --early")
    drops = {}
    for item in check.get("items", []):
        name = ITEM.fullmatch(item["name"])
        if not name:
            continue
        value = VALUE.match(item["text"])
        if not value:
            raise SystemExit(f"check_ir: {path} measured no drop on {name.group(1)}: {item['text']}")
        drops[name.group(1)] = float(value.group(1))
    if not drops:
        raise SystemExit(f"check_ir: {path} holds no drop of any supply net (ir {check.get('status')})")

    # The factor holds only on the peak, which is the bench's forwarding run.
    power = report["checks"].get("power", {})
    total = [item["text"] for item in power.get("items", []) if item["name"] == "total"]
    if not total or PEAK_RUN not in total[0]:
        raise SystemExit(f"check_ir: {path} gives no power of the run {PEAK_RUN}: {total}")
    return drops, total[0]


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: check_ir.py TOP_SIGNOFF_DIR SLICE_SIGNOFF_DIR PENDING")
    top_dir, slice_dir, pending = sys.argv[1:]
    top, top_power = read_drops(top_dir)
    block, block_power = read_drops(slice_dir)
    keys = [key for key in read_pending(pending) if ":" not in key]

    if top.keys() != block.keys():
        raise SystemExit(f"check_ir: the top has the supply nets {sorted(top)} and the slice {sorted(block)}")
    print(f"check_ir: top power {top_power}")
    print(f"check_ir: slice power {block_power}")

    # A static drop is the grid's resistance times currents that follow the
    # power, so it scales linearly with the power. The slice is fed at its
    # pins, which the top's own drop has already lowered, so the worst drop
    # at a cell is at most the sum of the two levels' worst drops.
    failures = 0
    for net in sorted(top):
        total = top[net] + block[net]
        scaled = POWER_FACTOR * total
        figures = (f"{net}: top {top[net]:.3f}% + slice {block[net]:.3f}% = {total:.3f}% at peak power, "
                   f"{scaled:.3f}% at {POWER_FACTOR} times (at most {LIMIT_PCT}%)")
        key = f"lsq_top.ir_margin.{net}"
        if scaled <= LIMIT_PCT:
            print(f"PASS  {figures}")
        elif any(fnmatch.fnmatchcase(key, pattern) for pattern in keys):
            print(f"OPEN  {figures}, listed as pending")
        else:
            print(f"FAIL  {figures}, no row {key} in {pending}")
            failures += 1
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
