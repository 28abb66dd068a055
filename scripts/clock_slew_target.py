#!/usr/bin/env python3
"""Derive the clock tree's slew target at ss from sign-off's clock slew limit at tt.

For each clock buffer of the tree, and each input slew of its Liberty tables,
the load at which the tt output transition reaches the limit is interpolated,
and the ss transition at that load and input slew is read. The smallest
ss/tt ratio over the buffers, less a margin for the builder's wire estimate,
gives the target.
"""

import argparse
import os
import re
import sys

LIB = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/lib")
CELLS = ["sky130_fd_sc_hd__clkbuf_2", "sky130_fd_sc_hd__clkbuf_4", "sky130_fd_sc_hd__clkbuf_8"]


def transition_tables(path, cell):
    text = open(path).read()
    start = text.find(f'cell ("{cell}")')
    if start < 0:
        sys.exit(f"error: {cell} not found in {path}")
    end = text.find("\n    cell (", start + 10)
    body = text[start:end if end > 0 else len(text)]
    tables = {}
    pattern = (r'(rise_transition|fall_transition)\s*\("?\w+"?\)\s*\{\s*index_1\s*\("([^"]*)"\);\s*'
               r'index_2\s*\("([^"]*)"\);\s*values\s*\(([^;]*)\);')
    for match in re.finditer(pattern, body):
        slews = [float(v) for v in match.group(2).split(",")]
        loads = [float(v) for v in match.group(3).split(",")]
        rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(4))]
        tables[match.group(1)] = (slews, loads, rows)
    if len(tables) != 2:
        sys.exit(f"error: {cell} in {path} has {len(tables)} transition tables, not 2")
    return tables


def interpolate(xs, ys, x):
    for index in range(len(xs) - 1):
        if xs[index] <= x <= xs[index + 1]:
            share = (x - xs[index]) / (xs[index + 1] - xs[index])
            return ys[index] + share * (ys[index + 1] - ys[index])
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limit-ns", type=float, default=0.150, help="sign-off's clock slew limit at tt")
    parser.add_argument("--margin", type=float, default=0.15, help="share kept back for the wire estimate")
    parser.add_argument("--max-input-slew", type=float, default=0.3, help="largest input slew of a tree cell at tt")
    parser.add_argument("--liberty-dir", default=LIB)
    args = parser.parse_args()

    ratios = []
    for cell in CELLS:
        slow = transition_tables(os.path.join(args.liberty_dir, "sky130_fd_sc_hd__ss_100C_1v60.lib"), cell)
        typical = transition_tables(os.path.join(args.liberty_dir, "sky130_fd_sc_hd__tt_025C_1v80.lib"), cell)
        for edge in ("rise_transition", "fall_transition"):
            slews, loads, rows = typical[edge]
            slow_slews, slow_loads, slow_rows = slow[edge]
            for index, slew in enumerate(slews):
                if slew > args.max_input_slew:
                    continue
                load = interpolate(rows[index], loads, args.limit_ns)
                if load is None:
                    continue
                slow_at_load = [interpolate(slow_loads, row, load) for row in slow_rows]
                if None in slow_at_load:
                    continue
                ratio = interpolate(slow_slews, slow_at_load, slew) / args.limit_ns
                ratios.append((ratio, cell, edge, slew, load))
    if len(ratios) < 6:
        sys.exit(f"error: only {len(ratios)} table rows reach {args.limit_ns} ns")
    ratios.sort()
    for ratio, cell, edge, slew, load in ratios:
        print(f"{cell:28s} {edge:16s} input {slew:.3f} ns  load {load * 1000:6.1f} fF  ss/tt {ratio:.3f}")
    lowest = ratios[0][0]
    target = args.limit_ns * lowest * (1.0 - args.margin)
    print(f"lowest ss/tt transition ratio {lowest:.3f}; target at ss {args.limit_ns:.3f} x {lowest:.3f} "
          f"x {1.0 - args.margin:.2f} = {target:.3f} ns")


if __name__ == "__main__":
    main()
