#!/usr/bin/env python3
"""Copy of a gate netlist with one scan chain broken, for the shift bench to reject.

By default the SCD connections of two flops of a chain are swapped, which
closes the cells between them into a loop and shortens the chain. With
--cut the first flop's SCD is tied low instead.
"""
import argparse
import json
import re
import sys


def instance_span(netlist, name):
    """Start and end of the instance statement named NAME, escaped or not."""
    escaped = "\\" + name + " " if re.search(r"[^A-Za-z0-9_$]", name) else name
    pattern = re.compile(r"(?m)^\s*\w+\s+" + re.escape(escaped) + r"\s*\(")
    found = list(pattern.finditer(netlist))
    if len(found) != 1:
        sys.exit(f"instance {name}: {len(found)} matches in the netlist")
    start = found[0].start()
    return start, netlist.index(";", start)


def scd_span(netlist, name):
    start, end = instance_span(netlist, name)
    match = re.compile(r"\.SCD\((.*?)\)").search(netlist, start, end)
    if not match:
        sys.exit(f"instance {name} has no SCD connection")
    return match.start(1), match.end(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("description", help="scan chain description (JSON)")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=4)
    parser.add_argument("--first", type=int, default=100, help="position of the first flop in the chain")
    parser.add_argument("--second", type=int, default=600, help="position of the second flop")
    parser.add_argument("--cut", action="store_true", help="tie the first flop's SCD low instead")
    args = parser.parse_args()

    with open(args.description) as file:
        cells = json.load(file)["chains"][args.chain]["cells"]
    with open(args.netlist) as file:
        netlist = file.read()

    first = cells[args.first]
    if args.cut:
        start, end = scd_span(netlist, first)
        netlist = netlist[:start] + "1'b0" + netlist[end:]
        change = f"SCD of {first} tied low"
    else:
        second = cells[args.second]
        spans = sorted([scd_span(netlist, first), scd_span(netlist, second)])
        (start_a, end_a), (start_b, end_b) = spans
        net_a = netlist[start_a:end_a]
        net_b = netlist[start_b:end_b]
        netlist = netlist[:start_a] + net_b + netlist[end_a:start_b] + net_a + netlist[end_b:]
        change = f"SCD of {first} and {second} swapped"

    with open(args.output, "w") as file:
        file.write(netlist)
    print(f"chain {args.chain}: {change}")


if __name__ == "__main__":
    main()
