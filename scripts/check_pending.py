#!/usr/bin/env python3
# ==============================================================
# check_pending.py
# Negative slack must stand in the pending list
# ==============================================================

import re
import sys
from pathlib import Path


# A row's figure is the first slack in picoseconds that its text gives.
# The flow repeats to the picosecond at a pinned thread count, so the
# tolerance only covers the rounding of the figures in the rows.
TOLERANCE_PS = 0.5


def read_pending(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, text = line.partition(" ")
        rows[key] = text.strip()
    return rows


def row_figure(text):
    match = re.search(r"(-?[0-9]+(?:\.[0-9]+)?) ps\b", text)
    return float(match.group(1)) if match else None


def read_summary(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        if re.fullmatch(r"\s*corner \w+ setup -?[0-9.]+ hold -?[0-9.]+\s*", line):
            continue
        match = re.fullmatch(r"\s*(wns max|tns max|worst slack min)\s+(-?[0-9.]+)\s*", line)
        if not match:
            raise SystemExit(f"check_pending: cannot read line '{line}' in {path}")
        figures[match.group(1)] = float(match.group(2))
    for name in ("wns max", "worst slack min"):
        if name not in figures:
            raise SystemExit(f"check_pending: {path} has no '{name}' line")
    return figures


def pending_row(rows, level, check):
    # The flow's own figure may stand under a key of its own, since the
    # sign-off's extraction can pass where the flow's estimate misses.
    key = f"{level}.flow_slack.{check}"
    if key in rows:
        return key
    for key in rows:
        parts = key.split(":")
        if parts[0] not in (level, "*") or len(parts) < 2:
            continue
        if parts[1] != "slack":
            continue
        if len(parts) == 2 or parts[2].startswith(check) or parts[2] == "*":
            return key
    return None


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: check_pending.py LEVEL SUMMARY PENDING")
    level, summary, pending = sys.argv[1:]
    figures = read_summary(summary)
    rows = read_pending(pending)
    failures = 0

    # Setup and hold at the last stage
    for check, name in (("setup", "wns max"), ("hold", "worst slack min")):
        slack = figures[name]
        if slack >= 0:
            print(f"PASS  {level} {check} slack {slack:.1f} ps")
            continue
        key = pending_row(rows, level, check)
        if key is None:
            print(f"FAIL  {level} {check} slack {slack:.1f} ps, not in {pending}")
            failures += 1
            continue
        listed = row_figure(rows[key])
        if listed is None:
            print(f"FAIL  {level} {check} slack {slack:.1f} ps, row {key} gives no figure in ps")
            failures += 1
        elif slack < listed - TOLERANCE_PS:
            print(f"FAIL  {level} {check} slack {slack:.1f} ps, worse than {listed:.1f} ps in row {key}")
            failures += 1
        else:
            print(f"OPEN  {level} {check} slack {slack:.1f} ps, listed as pending at {listed:.1f} ps ({key})")

    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
