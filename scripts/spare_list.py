#!/usr/bin/env python3
"""List the spare-cell islands of a routed DEF: name, centre and cells."""

import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--prefix", default="spare_")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start = text.find("\nCOMPONENTS")
    end = text.find("\nEND COMPONENTS")
    if not units or start < 0 or end < 0:
        sys.exit("spare_list: no units or components in %s" % args.def_file)
    scale = float(units.group(1))

    islands = collections.OrderedDict()
    pattern = re.compile(r"-\s+(%s(g\d+_\d+|s\d+|f\d+)_)(\S+)\s+sky130_fd_sc_hd__(\w+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                         % re.escape(args.prefix))
    for match in pattern.finditer(text[start:end]):
        island = match.group(2)
        islands.setdefault(island, []).append((match.group(4), int(match.group(5)) / scale, int(match.group(6)) / scale))
    if not islands:
        sys.exit("spare_list: no spares with the prefix %s" % args.prefix)

    print("# spare islands of %s: island, centre x and y (um), cells" % args.def_file)
    for island, cells in sorted(islands.items()):
        x = sum(cell[1] for cell in cells) / len(cells)
        y = sum(cell[2] for cell in cells) / len(cells)
        kinds = collections.Counter(cell[0] for cell in cells)
        listing = " ".join("%s:%d" % (kind, count) for kind, count in sorted(kinds.items()))
        print("%s%s_ %9.1f %9.1f %s" % (args.prefix, island, x, y, listing))


if __name__ == "__main__":
    main()
