#!/usr/bin/env python3
"""Count the instances of a gate netlist by kind and by master, with their area."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from audit_cells import verilog_masters  # noqa: E402

PREFIX = "sky130_fd_sc_hd__"


def liberty_areas(paths):
    areas = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    name = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if match and name and name not in areas:
                    areas[name] = float(match.group(1))
    return areas


def kind_of(master):
    if not master.startswith(PREFIX):
        return "macro"
    base = re.sub(r"_\d+$", "", master[len(PREFIX):])
    if base == "conb":
        return "tie"
    if re.match(r"(clk)?buf$|bufbuf$", base):
        return "buffer"
    if re.match(r"(clk)?inv$", base):
        return "inverter"
    if base in ("dlclkp", "sdlclkp"):
        return "clock gate"
    if re.match(r"s?e?df", base):
        return "flip-flop"
    if re.match(r"(decap|fill|tapvpwrvgnd|diode)", base):
        return "physical"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", default=[])
    args = parser.parse_args()

    with open(args.netlist) as handle:
        counts, modules = verilog_masters(handle.read())
    counts = {master: count for master, count in counts.items() if master not in modules}
    if not counts:
        sys.exit(f"error: no cell instances in {args.netlist}")
    areas = liberty_areas(args.liberty)

    by_kind = collections.Counter()
    area_by_kind = collections.Counter()
    for master, count in counts.items():
        kind = kind_of(master)
        by_kind[kind] += count
        area_by_kind[kind] += count * areas.get(master, 0.0)

    total = sum(by_kind.values())
    without = total - by_kind["buffer"] - by_kind["tie"]
    print(f"instances                      {total:8d}")
    print(f"instances without buffers, ties {without:7d}")
    print()
    print(f"{'kind':<14}{'count':>8}{'area um2':>14}")
    for kind in sorted(by_kind, key=lambda item: -by_kind[item]):
        print(f"{kind:<14}{by_kind[kind]:>8}{area_by_kind[kind]:>14.1f}")
    print(f"{'total':<14}{total:>8}{sum(area_by_kind.values()):>14.1f}")
    print()
    print(f"{'master':<40}{'count':>8}{'area um2':>14}")
    for master in sorted(counts, key=lambda item: (-counts[item], item)):
        area = counts[master] * areas.get(master, 0.0)
        print(f"{master:<40}{counts[master]:>8}{area:>14.1f}")
    missing = sorted(master for master in counts if master not in areas)
    if args.liberty and missing:
        print(f"\nno Liberty area for: {' '.join(missing)}")


if __name__ == "__main__":
    main()
