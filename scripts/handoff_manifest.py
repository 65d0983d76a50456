#!/usr/bin/env python3
"""Writes the hand-off manifest: each view with its source, corner, size and sha256."""

import argparse
import csv
import hashlib
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--view", nargs=3, action="append", required=True, metavar=("FILE", "SOURCE", "CORNER"))
    args = parser.parse_args()

    rows = []
    for name, source, corner in args.view:
        path = Path(name)
        if not path.is_file():
            print(f"handoff_manifest: {path} is missing")
            return 1
        rows.append([path.name, source, corner, path.stat().st_size, sha256(path)])

    with args.out.open("w", newline="") as out:
        table = csv.writer(out)
        table.writerow(["file", "source", "corner", "bytes", "sha256"])
        table.writerows(rows)
    print(f"handoff_manifest: {len(rows)} views in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
