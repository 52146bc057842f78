#!/usr/bin/env python3
# ==============================================================
# manifest.py
# Sizes, sums and commit of the hand-off files
# ==============================================================

# Usage: python3 scripts/manifest.py FOLDER FILE...
# Writes FOLDER/manifest.tsv, or fails on the first run with a file missing.

import hashlib
import subprocess
import sys
from pathlib import Path


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True, check=True)
    return result.stdout.strip()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: manifest.py FOLDER FILE...")
    folder = Path(sys.argv[1])
    names = sys.argv[2:]
    manifest = folder / "manifest.tsv"

    # A stale manifest must never outlive a failed run
    manifest.unlink(missing_ok=True)

    missing = [name for name in names if not (folder / name).is_file()]
    empty = [name for name in names if name not in missing and (folder / name).stat().st_size == 0]
    if missing or empty:
        for name in missing:
            print(f"manifest: missing {folder / name}", file=sys.stderr)
        for name in empty:
            print(f"manifest: empty {folder / name}", file=sys.stderr)
        raise SystemExit(1)

    # The stage stamps tie every file to the checkout's sources, so the
    # files carry the checkout's commit. Local changes are marked.
    commit = git("rev-parse", "HEAD")
    tree = "modified" if git("status", "--porcelain") else "clean"

    rows = ["file\tbytes\tsha256\tcommit\ttree"]
    for name in names:
        path = folder / name
        rows.append(f"{name}\t{path.stat().st_size}\t{sha256(path)}\t{commit}\t{tree}")
    manifest.write_text("\n".join(rows) + "\n")
    print(f"manifest: {len(names)} files in {manifest}, commit {commit[:7]}, tree {tree}")


if __name__ == "__main__":
    main()
