#!/usr/bin/env python3
"""Power report of a stage from the power run's files; exits 1 on a missing part."""
import argparse
import json
import re
import sys

GROUPS = ("Clock", "Sequential", "Combinational", "Macro")
PARTS = ("internal", "switching", "leakage", "total")
TIME_UNITS_NS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3, "ms": 1e6, "s": 1e9}


def fail(message):
    print(f"POWER FAIL: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def saif_duration_ns(path):
    try:
        with open(path) as file:
            header = file.read(4096)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    scale = re.search(r"\(TIMESCALE\s+([0-9.]+)\s*([a-z]+)\s*\)", header)
    duration = re.search(r"\(DURATION\s+([0-9.]+)\s*\)", header)
    if not scale or not duration or scale.group(2) not in TIME_UNITS_NS:
        fail(f"{path} has no TIMESCALE or DURATION")
    return float(duration.group(1)) * float(scale.group(1)) * TIME_UNITS_NS[scale.group(2)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="report_power JSON")
    parser.add_argument("--annotation", required=True, help="annotated and unannotated net counts")
    parser.add_argument("--saif", required=True)
    parser.add_argument("--bench-log", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("--period", type=float, required=True, help="clk period of the design file, ns")
    parser.add_argument("--min-annotated", type=float, default=99.0, help="least annotated share of nets, %%")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        power = json.loads(read_text(args.power))
    except json.JSONDecodeError as error:
        fail(f"{args.power} is not JSON: {error}")
    milliwatts = {}
    for group in GROUPS + ("Total",):
        if group not in power:
            fail(f"{args.power} has no {group} group")
        for part in PARTS:
            if part not in power[group]:
                fail(f"{args.power} has no {part} power for {group}")
        milliwatts[group] = {part: 1e3 * float(power[group][part]) for part in PARTS}

    annotation = read_text(args.annotation)
    counts = dict(re.findall(r"^(nets_\w+) (\d+)$", annotation, re.M))
    for key in ("nets_annotated", "nets_clock", "nets_unannotated"):
        if key not in counts:
            fail(f"{args.annotation} has no {key}")
    period = re.search(r"^clock_period_ns ([0-9.]+)$", annotation, re.M)
    if not period:
        fail(f"{args.annotation} has no clock_period_ns")
    if abs(float(period.group(1)) - args.period) > 1e-4:
        fail(f"clk is {period.group(1)} ns in the power report and {args.period} ns in the design file")
    annotated = int(counts["nets_annotated"])
    clocked = int(counts["nets_clock"])
    unannotated = int(counts["nets_unannotated"])
    nets = annotated + clocked + unannotated
    if nets == 0:
        fail("no nets counted")
    share = 100.0 * (annotated + clocked) / nets

    bench_lines = [line for line in read_text(args.bench_log).splitlines() if line.startswith("BENCH ")]
    if not bench_lines:
        fail(f"{args.bench_log} has no BENCH verdict; the workload run did not end")
    bench = bench_lines[-1]
    if bench != "BENCH PASS":
        fail(f"the workload run ended in {bench}")

    total = milliwatts["Total"]
    lines = [
        f"stage {args.stage}",
        "corner tt_025C_1v80",
        f"period_ns {args.period:g}",
        f"parasitics {args.parasitics}",
        f"workload_ns {saif_duration_ns(args.saif):.0f}",
        f"bench {bench}",
        f"power_mw {total['total']:.2f}",
        f"internal_mw {total['internal']:.2f}",
        f"switching_mw {total['switching']:.2f}",
        f"leakage_mw {total['leakage']:.2f}",
    ]
    lines += [f"{group.lower()}_mw {milliwatts[group]['total']:.2f}" for group in GROUPS]
    lines += [
        f"logic_mw {total['total'] - milliwatts['Macro']['total']:.2f}",
        f"nets_annotated {annotated}",
        f"nets_clock {clocked}",
        f"nets_unannotated {unannotated}",
        f"annotated_pct {share:.2f}",
    ]
    with open(args.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if share < args.min_annotated:
        fail(f"{share:.2f}% of nets annotated or on an ungated clock, under {args.min_annotated}%")


if __name__ == "__main__":
    main()
