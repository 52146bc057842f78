#!/usr/bin/env python3
# ==============================================================
# check_route.py
# Router violations and unrouted nets must be listed
# ==============================================================

import re
import sys
from pathlib import Path


def read_pending(path):
    keys = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def read_counts(path):
    # The route stage ends with one line such as
    # "route: 12 router violations, 0 unrouted nets ..."
    pattern = re.compile(r"^route: (\d+) router violations, (\d+) unrouted nets")
    counts = None
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            counts = (int(match.group(1)), int(match.group(2)))
    if counts is None:
        raise SystemExit(f"check_route: {path} has no line with the router's counts")
    return counts


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: check_route.py LEVEL ROUTE_LOG PENDING")
    level, log, pending = sys.argv[1:]
    violations, unrouted = read_counts(log)
    text = f"{level} route: {violations} router violations, {unrouted} unrouted nets"
    if violations == 0 and unrouted == 0:
        print(f"PASS  {text}")
        return
    if f"{level}.flow.route" in read_pending(pending):
        print(f"OPEN  {text}, listed as pending")
        return
    print(f"FAIL  {text}, not in {pending}")
    sys.exit(1)


if __name__ == "__main__":
    main()
