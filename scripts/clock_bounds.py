#!/usr/bin/env python3
"""Holds the clk tree of a clock report (scripts/clock_report.tcl) to bounds: mean insertion,
skew over the flip-flops, skew over every sink with the SRAM clock pins, and tree cells
(buffers and inverters with the clock gates). Every bound given must be read and met."""
import argparse
import re
import sys


def read_report(path):
    text = open(path).read()
    figures = {}
    patterns = {
        "mean": r"^insertion_mean_ns ([0-9.]+)$",
        "skew": r"^skew_ns ([0-9.]+)$",
        "skew_flops": r"^flip_flops \d+: mean [0-9.]+, [0-9.]+ to [0-9.]+, skew ([0-9.]+) ns$",
        "buffers": r"^buffers (\d+) ",
    }
    for name, pattern in patterns.items():
        match = re.search(pattern, text, re.M)
        if match:
            figures[name] = float(match.group(1))
    groups = text.split("gated groups:", 1)
    if len(groups) == 2:
        gates = [line for line in groups[1].splitlines()[1:]
                 if line.startswith("  ") and not line.strip().startswith("(ungated)")]
        if "buffers" in figures and gates:
            figures["cells"] = figures["buffers"] + len(gates)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--mean", type=float, help="mean insertion delay, ns, at most")
    parser.add_argument("--skew-flops", type=float, help="skew over the flip-flops, ns, at most")
    parser.add_argument("--skew", type=float, help="skew with the SRAM clock pins, ns, at most")
    parser.add_argument("--cells", type=int, help="buffers, inverters and gates of the tree, at most")
    arguments = parser.parse_args()
    figures = read_report(arguments.report)
    bounds = {"mean": arguments.mean, "skew_flops": arguments.skew_flops, "skew": arguments.skew,
              "cells": arguments.cells}
    failed = 0
    checked = 0
    for name, bound in bounds.items():
        if bound is None:
            continue
        checked += 1
        if name not in figures:
            print(f"FAIL {name}: not found in {arguments.report}")
            failed += 1
            continue
        value = figures[name]
        verdict = "PASS" if value <= bound else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} {name} {value:g} (at most {bound:g})")
    if checked == 0:
        print("FAIL no bound given")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
