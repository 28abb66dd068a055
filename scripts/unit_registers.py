#!/usr/bin/env python3
"""Flip-flops of two gate netlists by unit, and the luma level stage that a setting adds."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_counts import kind_of  # noqa: E402

INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+\\?(\S+)\s*\(", re.MULTILINE)
STAGE = re.compile(r"^(u_resampler_[lr]\.u_luma)\.part_sum\[")


def registers(path, depth):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"error: {error}")
    units = collections.Counter()
    stage = collections.Counter()
    for master, name in INSTANCE.findall(text):
        if kind_of(master) != "flip-flop":
            continue
        path = name.split(".")[:-1]
        units[".".join(path[:depth]) if path else "(top)"] += 1
        match = STAGE.match(name)
        if match:
            stage[match.group(1)] += 1
    if not units:
        sys.exit(f"error: no flip-flops in {path}")
    return units, stage


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the netlist with the setting")
    parser.add_argument("--base", required=True, help="the netlist without it")
    parser.add_argument("--depth", type=int, default=2, help="levels of the instance name that make a unit")
    parser.add_argument("--stage-bits", type=int, required=True, help="level stage bits expected in each luma filter")
    args = parser.parse_args()

    units, stage = registers(args.netlist, args.depth)
    base, _ = registers(args.base, args.depth)

    print(f"{'unit':<34}{'base':>8}{'setting':>9}{'added':>7}")
    changed = []
    for unit in sorted(set(units) | set(base)):
        added = units[unit] - base[unit]
        if added:
            changed.append(unit)
            print(f"{unit:<34}{base[unit]:>8}{units[unit]:>9}{added:>+7}")
    print(f"{'total':<34}{sum(base.values()):>8}{sum(units.values()):>9}{sum(units.values()) - sum(base.values()):>+7}")

    failed = False
    for luma in ("u_resampler_l.u_luma", "u_resampler_r.u_luma"):
        print(f"{luma}: {stage[luma]} level stage registers")
        if stage[luma] != args.stage_bits:
            print(f"FAIL: {luma} holds {stage[luma]} level stage registers, not {args.stage_bits}")
            failed = True
    outside = [unit for unit in changed if not unit.startswith("u_resampler_")]
    if outside:
        print(f"FAIL: registers changed outside the resamplers: {' '.join(outside)}")
        failed = True
    if failed:
        sys.exit(1)
    print("PASS: the level stage stands in both luma filters and nowhere else")


if __name__ == "__main__":
    main()
