#!/usr/bin/env python3
"""Sum sign-off's per-instance power by unit and by cell kind, with each
unit's flip-flops split into gated and free-running ones."""

import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*(sky130_\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
CLOCK_BUFFERS = ("clkbuf", "clkinv", "clkdlybuf", "buf_", "inv_")
GATES = ("dlclkp", "sdlclkp")
REPAIR = ("rebuffer", "load_slew", "remap", "split", "wire", "max_cap", "max_length", "hold", "input", "output")
AREA = {}
PHYSICAL = re.compile(r"(fill|tapvpwrvgnd|decap|diode)")


def kind(cell):
    return cell.split("__", 1)[1] if "__" in cell else cell


def drive(cell):
    match = re.search(r"_(\d+)$", kind(cell))
    return int(match.group(1)) if match else 0


def is_flop(cell):
    return bool(re.match(r"s?e?df|s?dfr|s?dfs|dfb|sdfb|edf", kind(cell)))


def unit_of(name, depth):
    parts = name.split(".")
    if len(parts) == 1:
        return "(top)"
    return ".".join(parts[:min(depth, len(parts) - 1)])


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in CELL.finditer(text):
        cell, name, body = match.groups()
        name = name.lstrip("\\")
        pins = {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(body)}
        cells[name] = (cell, pins)
    if not cells:
        sys.exit(f"power_breakdown: no cells read from {path}")
    return cells


def clock_network(cells, roots=("clk", "reg_clk")):
    """Tree cells reached from the clock ports through buffers, inverters and
    clock gates, and for each flip-flop the clock gate that its clock passes."""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("A", "CLK", "GATE_N") or pin.startswith("A"):
                loads[net].append((name, pin))
    tree = set()
    source = {}
    frontier = [(root, None) for root in roots]
    seen = set()
    while frontier:
        net, gate = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            cell, pins = cells[name]
            base = kind(cell)
            if any(tag in base for tag in GATES) and pin == "CLK":
                tree.add(name)
                frontier.append((pins.get("GCLK", ""), name))
            elif base.startswith(CLOCK_BUFFERS) and pin == "A":
                tree.add(name)
                output = pins.get("X", pins.get("Y", ""))
                frontier.append((output, gate))
            elif is_flop(cell) and pin == "CLK":
                source[name] = gate
    return source, tree


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="instances.tsv of sign-off's power check")
    parser.add_argument("netlist", help="the routed netlist")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels of a unit")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    source, tree = clock_network(cells)
    gates = {name for name, (cell, _) in cells.items() if any(tag in kind(cell) for tag in GATES)}

    rows = []
    with open(args.instances) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_breakdown: unexpected columns {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_breakdown: unparsed line {line!r}")
            rows.append((fields[0], fields[1], *map(float, fields[2:])))
    missing = [name for name, cell, *_ in rows if cell.startswith("sky130_fd_sc") and name not in cells
               and not re.match(r"(FILL|TAP|PHY|ANTENNA|DECAP|fill|tap)", name)]

    def group(row):
        name, cell = row[0], row[1]
        if not cell.startswith("sky130_fd_sc"):
            return "macro"
        if PHYSICAL.match(kind(cell)):
            return "physical"
        if name in tree:
            return "clock tree"
        if name.startswith("spare_"):
            return "spare"
        if is_flop(cell):
            return "flip-flop, gated" if source.get(name) else "flip-flop, free-running"
        if name.startswith(REPAIR) or "rebuffer" in name:
            return "repair buffer"
        if drive(cell) > 2:
            return "logic above drive 2"
        return "logic"

    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.defaultdict(lambda: collections.defaultdict(int))
    by_kind = collections.defaultdict(float)
    by_repair = collections.defaultdict(lambda: [0, 0.0, 0.0])
    kind_count = collections.Counter()
    total = 0.0
    for row in rows:
        name, cell, internal, switching, leakage, power = row
        if not cell.startswith("sky130_fd_sc"):
            unit = unit_of(name, args.depth)
        elif name in tree:
            unit = "(clock tree)"
        else:
            unit = unit_of(name, args.depth)
        kind_name = group(row)
        by_unit[unit][kind_name] += power
        counts[unit][kind_name] += 1
        by_kind[kind(cell)] += power
        if kind_name == "repair buffer":
            prefix = re.sub(r"[0-9_]*$", "", name)
            is_buffer = kind(cell).startswith(("buf", "inv", "clkbuf", "dlygate", "dlymetal"))
            entry = by_repair[f"{prefix} ({'buffer' if is_buffer else 'gate'})"]
            entry[0] += 1
            entry[1] += power
            entry[2] += AREA.get(kind(cell), 0.0)
        kind_count[kind(cell)] += 1
        total += power

    columns = ["flip-flop, gated", "flip-flop, free-running", "clock tree", "logic", "logic above drive 2",
               "repair buffer", "spare", "physical", "macro"]
    with open(args.output, "w") as out:
        out.write(f"# total {total * 1e3:.3f} mW over {len(rows)} instances\n")
        out.write(f"# instances of the power report not found in the netlist: {len(missing)}\n")
        out.write("unit\ttotal_mw\t" + "\t".join(f"{column}_mw\t{column}_count" for column in columns) + "\n")
        for unit in sorted(by_unit, key=lambda key: -sum(by_unit[key].values())):
            values = by_unit[unit]
            out.write(f"{unit}\t{sum(values.values()) * 1e3:.3f}\t" + "\t".join(
                f"{values[column] * 1e3:.3f}\t{counts[unit][column]}" for column in columns) + "\n")
        out.write("\ngroup\tcount\ttotal_mw\n")
        for column in columns:
            out.write(f"{column}\t{sum(counts[unit][column] for unit in counts)}\t"
                      f"{sum(by_unit[unit][column] for unit in by_unit) * 1e3:.3f}\n")
        out.write("\nrepair cells\tcount\ttotal_mw\n")
        for prefix in sorted(by_repair, key=lambda key: -by_repair[key][1]):
            count, power, _ = by_repair[prefix]
            out.write(f"{prefix}\t{count}\t{power * 1e3:.3f}\n")
        out.write("\nkind\tcount\ttotal_mw\n")
        for name in sorted(by_kind, key=lambda key: -by_kind[key]):
            out.write(f"{name}\t{kind_count[name]}\t{by_kind[name] * 1e3:.3f}\n")
    print(f"power_breakdown: {total * 1e3:.3f} mW, {len(by_unit)} units, {len(tree)} tree cells, "
          f"{len(gates)} clock gates, {sum(1 for gate in source.values() if gate)} of {len(source)} "
          f"flip-flops gated, {len(missing)} instances not in the netlist")
    if missing:
        sys.exit(f"power_breakdown: {len(missing)} instances are not in the netlist, such as {missing[:3]}")


if __name__ == "__main__":
    main()
