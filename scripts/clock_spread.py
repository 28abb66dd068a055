#!/usr/bin/env python3
"""Spread of the trial top's register clock arrivals against the block's mean
register arrival, from the flat timing's clock tables, against a limit."""
import argparse
import glob
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True, help="folder of the flat timing's sessions")
    parser.add_argument("--corner", default="ss_100C_1v60")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
    parser.add_argument("--limit", type=float, default=0.40)
    args = parser.parse_args()

    failed = 0
    rows = 0
    for mode in args.modes:
        path = os.path.join(args.sessions, f"flat_{mode}_{args.corner}_clock.tsv")
        if not os.path.isfile(path):
            print(f"FAIL no clock table {path}")
            failed += 1
            continue
        clocks = set()
        for line in open(path):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                print(f"FAIL unread line in {path}: {line.strip()}")
                failed += 1
                continue
            clock, block_count, mean, top_count, worst, pin, at_pin = fields
            clocks.add(clock)
            rows += 1
            verdict = "PASS" if abs(float(worst)) <= args.limit else "FAIL"
            if verdict == "FAIL":
                failed += 1
            print(f"{verdict} {mode} {args.corner} {clock}: block mean {float(mean):.3f} ns over {block_count} registers, "
                  f"{float(mean) - float(at_pin):.3f} ns behind its pin, top registers {top_count}, "
                  f"worst {float(worst):+.3f} ns at {pin} (limit {args.limit:.2f})")
        for clock in ("clk", "reg_clk"):
            if clock not in clocks:
                print(f"FAIL {path} has no line for {clock}")
                failed += 1
    if rows == 0:
        failed += 1
    sys.exit(1 if failed else 0)


main()
