#!/usr/bin/env python3
# ==============================================================
# check_pending.py
# Negative slack must stand in the pending list
# ==============================================================

import re
import sys
from pathlib import Path


def read_pending(path):
    keys = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        keys.append(line.split()[0])
    return keys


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


def listed(keys, level, check):
    # The flow's own figure may stand under a key of its own, since the
    # sign-off's extraction can pass where the flow's estimate misses.
    if f"{level}.flow_slack.{check}" in keys:
        return True
    for key in keys:
        parts = key.split(":")
        if parts[0] not in (level, "*") or len(parts) < 2:
            continue
        if parts[1] != "slack":
            continue
        if len(parts) == 2 or parts[2].startswith(check) or parts[2] == "*":
            return True
    return False


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: check_pending.py LEVEL SUMMARY PENDING")
    level, summary, pending = sys.argv[1:]
    figures = read_summary(summary)
    keys = read_pending(pending)
    failures = 0

    # Setup and hold at the last stage
    for check, name in (("setup", "wns max"), ("hold", "worst slack min")):
        slack = figures[name]
        if slack >= 0:
            print(f"PASS  {level} {check} slack {slack:.1f} ps")
        elif listed(keys, level, check):
            print(f"OPEN  {level} {check} slack {slack:.1f} ps, listed as pending")
        else:
            print(f"FAIL  {level} {check} slack {slack:.1f} ps, not in {pending}")
            failures += 1

    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
