#!/usr/bin/env python3
"""Summarize the port arcs of the block's timing views, one column per view."""

import argparse
import bisect
import collections
import re
import sys

# Clock-to-output delays are read at the load that the constraints give every output
OUTPUT_LOAD_PF = 0.02

PIN_GROUP = re.compile(r'^    pin\("([^"]+)"\) \{(.*?)^    \}', re.MULTILINE | re.DOTALL)
TIMING_GROUP = re.compile(r'^      timing\(\) \{(.*?)^      \}', re.MULTILINE | re.DOTALL)
TEMPLATE = re.compile(r'lu_table_template\((\w+)\) \{(.*?)\}', re.DOTALL)
TABLE = re.compile(r'(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\) \{\s*values\(([^;]*)\);', re.DOTALL)


def group_name(pin):
    name = re.sub(r'\[\d+\]$', '', pin)
    if name.startswith("vin_"):
        return "vin_*"
    if name.startswith("vout_"):
        return "vout_*"
    if name in ("reg_ack", "reg_rdata"):
        return "reg_* outputs"
    if name in ("reg_req", "reg_we", "reg_addr", "reg_wdata"):
        return "reg_* inputs"
    return name


def first_value(kind, template, rows):
    """The table's value at zero input transition, at the output load for a delay."""
    row = rows[0]
    loads = template.get("index_2")
    if not kind.startswith("cell") or not loads:
        return row[0]
    index = max(1, min(len(loads) - 1, bisect.bisect_left(loads, OUTPUT_LOAD_PF)))
    low, high = loads[index - 1], loads[index]
    return row[index - 1] + (row[index] - row[index - 1]) * (OUTPUT_LOAD_PF - low) / (high - low)


def read_arcs(path):
    text = open(path).read()
    templates = {}
    for match in TEMPLATE.finditer(text):
        indices = re.findall(r'(index_\d)\("([^"]*)"\)', match.group(2))
        templates[match.group(1)] = {name: [float(value) for value in values.split(",")] for name, values in indices}

    arcs = collections.defaultdict(list)
    for pin in PIN_GROUP.finditer(text):
        group = group_name(pin.group(1))
        for timing in TIMING_GROUP.finditer(pin.group(2)):
            body = timing.group(1)
            kind = re.search(r'timing_type : (\w+);', body).group(1)
            related = re.search(r'related_pin : "([^"]+)";', body)
            related = related.group(1) if related else pin.group(1)
            for table in TABLE.finditer(body):
                # The registers take the rising edge, so the tree's falling edge is left out
                if kind.endswith("clock_tree_path") and table.group(1) == "cell_fall":
                    continue
                rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', table.group(3))]
                template = templates.get(table.group(2), {})
                arcs[(group, related, kind)].append(first_value(table.group(1), template, rows))
    if not arcs:
        raise ValueError(f"{path} has no timing arcs")
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", nargs="+")
    arguments = parser.parse_args()

    try:
        tables = [read_arcs(path) for path in arguments.views]
    except (OSError, ValueError, AttributeError) as error:
        print(f"cannot read the views: {error}")
        return 1

    lines = [["group", "related", "arc"] + [re.sub(r'.*__|\.lib$', '', path) for path in arguments.views]]
    for key in sorted(set().union(*tables)):
        cells = list(key)
        for table in tables:
            values = table.get(key)
            cells.append(f"{min(values):.2f} to {max(values):.2f}" if values else "-")
        lines.append(cells)
    widths = [max(len(line[column]) for line in lines) for column in range(len(lines[0]))]
    for line in lines:
        print("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
