#!/usr/bin/env python3
"""Fails when a cell that power recovery swapped in or added is on the cell list."""

import argparse
import sys
from pathlib import Path


def read_list(path):
    cells = set()
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        cells.update(line.split())
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("changes", help="lines of 'resized NAME OLD NEW', 'added NAME MASTER', 'removed NAME MASTER'")
    parser.add_argument("cell_list", help="cells that must never appear")
    args = parser.parse_args()

    listed = read_list(args.cell_list)
    if not listed:
        sys.exit(f"FAIL cell list {args.cell_list} is empty")
    text = Path(args.changes).read_text()
    counts = {"resized": 0, "added": 0, "removed": 0}
    faults = []
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind not in counts or len(fields) != (4 if kind == "resized" else 3):
            sys.exit(f"FAIL {args.changes}:{number}: unread line '{line}'")
        counts[kind] += 1
        if kind != "removed" and fields[-1] in listed:
            faults.append(f"{fields[1]} {fields[-1]}")
    for fault in faults:
        print(f"FAIL listed cell swapped in: {fault}")
    checked = counts["resized"] + counts["added"]
    if faults:
        sys.exit(f"FAIL {len(faults)} of {checked} swapped-in cells are on the cell list")
    print(f"PASS {checked} swapped-in cells ({counts['resized']} resized, {counts['added']} added), "
          f"none on the cell list; {counts['removed']} removed")


if __name__ == "__main__":
    main()
