#!/usr/bin/env python3
"""Put the wiring of the fix's nets, routed in a scratch session, into the edited DEF.

Every other line of the edited DEF is kept as it is, so the held nets keep
their wires byte for byte. The nets of the fix must carry the same pins in
both files.
"""

import argparse
import re
import sys


def net_entries(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    body = text[start:end]
    header_end = body.index(";") + 1
    entries = re.split(r"\n(?=\s+- )", body[header_end:])
    names = {}
    for index, entry in enumerate(entries):
        match = re.match(r"\s+- (\S+)", entry)
        if match:
            names[match.group(1)] = index
    return start, end, body[:header_end], entries, names


def pins(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\( (\S+ \S+) \)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edited", help="DEF with the netlist edits and the held wires")
    parser.add_argument("routed", help="DEF of the scratch session that routed the fix's nets")
    parser.add_argument("output")
    parser.add_argument("nets", nargs="+")
    args = parser.parse_args()

    edited = open(args.edited).read()
    routed = open(args.routed).read()
    start, end, header, entries, names = net_entries(edited)
    _, _, _, routed_entries, routed_names = net_entries(routed)
    for net in args.nets:
        key = net.replace("[", "\\[").replace("]", "\\]") if net not in names else net
        if key not in names or key not in routed_names:
            sys.exit("eco_splice: net %s is missing from one of the DEFs" % net)
        new = routed_entries[routed_names[key]]
        if pins(new) != pins(entries[names[key]]):
            sys.exit("eco_splice: net %s has other pins in the routed DEF" % net)
        if "+ ROUTED" not in new:
            sys.exit("eco_splice: net %s has no wiring in the routed DEF" % net)
        entries[names[key]] = new
    output = edited[:start] + header + "\n".join(entries) + edited[end:]
    with open(args.output, "w") as handle:
        handle.write(output)
    print("eco_splice: %d nets spliced into %s" % (len(args.nets), args.output))


if __name__ == "__main__":
    main()
