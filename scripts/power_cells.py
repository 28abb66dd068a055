#!/usr/bin/env python3
"""Cells that repair added or sized up, stage by stage, and their power."""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

STAGES = ["1_4_scan", "2_1_gpl", "2_3_spares", "2_4_place", "3_1_cts", "3_2_repair", "3_3_hold",
          "4_1_grt", "4_2_route", "4_3_recover", "sinopia_dbc"]
CELL = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\S+)\s*\(", re.M)
MASTER = re.compile(r"^sky130_fd_sc_hd__(\w+?)_(\d+)$")
NO_LOGIC = ("tapvpwrvgnd", "decap", "fill", "diode", "conb")

# What each stage's script runs, for the added cells
STAGE_STEP = {
    "2_1_gpl": "timing-driven global placement",
    "2_3_spares": "spare cells",
    "2_4_place": "repair_design at placement",
    "3_1_cts": "clock tree",
    "3_2_repair": "repair_design and repair_timing behind the tree",
    "3_3_hold": "hold repair",
    "4_1_grt": "repair on global routes",
    "4_3_recover": "power recovery",
}


def read_cells(path):
    text = Path(path).read_text()
    return {name.lstrip("\\"): master for master, name in CELL.findall(text)}


def kind_and_drive(master):
    match = MASTER.match(master)
    if not match:
        return master.replace("sky130_fd_sc_hd__", ""), 0
    return match.group(1), int(match.group(2))


def is_buffer(kind):
    return kind in ("buf", "clkbuf", "inv", "clkinv", "bufinv", "clkinvlp", "bufbuf")


def origin(name, stage):
    prefix = re.sub(r"[_0-9]*$", "", name.split("/")[-1])
    for known in ("rebuffer", "load_slew", "remap", "hold", "wire", "max_cap", "antbuf", "split", "clone"):
        if prefix.startswith(known):
            prefix = known
    if name.startswith("spare_"):
        prefix = "spare"
    elif name.startswith(("clkbuf_", "clk_trunk")) or "_cts" in name or "grt_fine" in name:
        prefix = "clock tree"
    elif prefix.endswith("_port_buffer"):
        prefix = "port buffer"
    return f"{STAGE_STEP.get(stage, stage)}: {prefix}"


# report_power -instances -format json, or rows of instance, cell, internal,
# switching, leakage and total power, in watts
def read_power(path):
    power = {}
    if path.endswith(".json"):
        for row in json.loads(Path(path).read_text()):
            power[row["name"].replace("\\", "")] = row["total"] * 1e3
        return power
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 6 and fields[1].startswith("sky130"):
            power[fields[0].lstrip("\\")] = float(fields[5]) * 1e3
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", default="build/flow")
    parser.add_argument("--synth", default="build/synth/sinopia_dbc.v")
    parser.add_argument("--final", help="netlist to judge; default the flow's last")
    parser.add_argument("--power", help="instance power: name, cell, internal, switching, leakage, total (W)")
    args = parser.parse_args()

    stages = []
    for stage in STAGES:
        path = Path(args.flow) / f"{stage}.v"
        if path.exists():
            stages.append((stage, read_cells(path)))
    if not stages:
        sys.exit(f"no stage netlists in {args.flow}")
    # Drives are counted from the netlist after the scan swap
    synth = read_cells(args.synth)
    synth.update({name: master for name, master in stages[0][1].items() if name in synth})
    final = read_cells(args.final) if args.final else stages[-1][1]
    power = read_power(args.power) if args.power else {}
    if args.power and not power:
        sys.exit(f"no instance figures in {args.power}")

    def first_stage(name):
        for stage, cells in stages:
            if name in cells:
                return stage
        return "final"

    added = collections.defaultdict(lambda: [0, 0, 0.0, collections.Counter()])
    sized = collections.defaultdict(lambda: [0, 0, 0.0])
    sized_total = [0, 0.0]
    kept_total = [0, 0.0]
    total_power = sum(power.values())
    for name, master in final.items():
        kind, drive = kind_and_drive(master)
        watts = power.get(name, 0.0)
        if kind.startswith(NO_LOGIC):
            continue
        if name in synth:
            base_kind, base_drive = kind_and_drive(synth[name])
            if drive > base_drive:
                sized[kind][0] += 1
                sized[kind][1] += 1 if drive > 2 else 0
                sized[kind][2] += watts
                sized_total[0] += 1
                sized_total[1] += watts
            else:
                kept_total[0] += 1
                kept_total[1] += watts
            continue
        row = added[origin(name, first_stage(name))]
        row[0] += 1
        row[1] += 1 if is_buffer(kind) else 0
        row[2] += watts
        row[3][master.replace("sky130_fd_sc_hd__", "")] += 1

    unit = "mW"
    print(f"cells of the final netlist: {len(final)}; power of the file: {total_power:.3f} {unit}" if power
          else f"cells of the final netlist: {len(final)}")
    print()
    print(f"{'added by':64s} {'cells':>7s} {'buffers':>7s} {'power':>9s}  masters")
    for key in sorted(added, key=lambda key: -added[key][0]):
        count, buffers, watts, masters = added[key]
        top = ", ".join(f"{master} {number}" for master, number in masters.most_common(4))
        print(f"{key:64s} {count:7d} {buffers:7d} {watts:9.3f}  {top}")
    print()
    print("synthesis cells sized up, by kind")
    print(f"{'kind':16s} {'cells':>7s} {'past 2':>7s} {'power':>9s}")
    for kind in sorted(sized, key=lambda kind: -sized[kind][0]):
        print(f"{kind:16s} {sized[kind][0]:7d} {sized[kind][1]:7d} {sized[kind][2]:9.3f}")
    print(f"{'all':16s} {sized_total[0]:7d} {sum(row[1] for row in sized.values()):7d} {sized_total[1]:9.3f}")
    print(f"{'not sized up':16s} {kept_total[0]:7d} {kept_total[1]:9.3f}")


if __name__ == "__main__":
    main()
