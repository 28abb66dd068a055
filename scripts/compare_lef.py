#!/usr/bin/env python3
"""Compare two LEF abstracts of one block: the same pins with the same shapes, in any order, and the same rest.

With --pins, a LEF is compared pin for pin (direction, use, layers and rectangles, and the
block's size) with a pin table that --write-pins made from an earlier abstract. Antenna
figures are left out there, since they follow the block's own wiring."""

import argparse
import re
import sys

PIN = re.compile(r"^  PIN (\S+)\n(.*?)^  END \1\n", re.M | re.S)


def parts(path):
    text = open(path).read()
    pins = {}
    for match in PIN.finditer(text):
        pins[match.group(1)] = match.group(2)
    rest = PIN.sub("", text)
    return pins, rest


def pin_lines(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size:
        sys.exit(f"compare_lef: {path} has no SIZE")
    lines = [f"SIZE {size.group(1)} {size.group(2)}"]
    for match in PIN.finditer(text):
        name, body = match.groups()
        fields = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if not words or words[0].startswith("ANTENNA") or words[0] in ("PORT", "END"):
                continue
            if words[0] in ("DIRECTION", "USE", "SHAPE"):
                fields.append(f"{words[0]} {words[1]}")
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                fields.append(f"{layer} {' '.join(words[1:5])}")
            else:
                sys.exit(f"compare_lef: unparsed line in pin {name}: {line.strip()}")
        lines.append(f"PIN {name} | " + " | ".join(fields))
    if len(lines) == 1:
        sys.exit(f"compare_lef: {path} has no pins")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="a LEF, or with --pins a pin table")
    parser.add_argument("second", nargs="?", help="the LEF compared with the first")
    parser.add_argument("--pins", action="store_true", help="compare the second LEF with the pin table FIRST")
    parser.add_argument("--write-pins", metavar="TABLE", help="write the pin table of the LEF FIRST")
    parser.add_argument("--source", default="", help="what the table was made from, for its head line")
    args = parser.parse_args()

    if args.write_pins:
        lines = pin_lines(args.first)
        with open(args.write_pins, "w") as out:
            out.write(f"# Pin table written by scripts/compare_lef.py --write-pins from {args.source or args.first}\n")
            out.write("\n".join(lines) + "\n")
        print(f"compare_lef: {len(lines) - 1} pins written to {args.write_pins}")
        return

    if not args.second:
        sys.exit("usage: compare_lef.py FIRST.lef SECOND.lef, or --pins TABLE SECOND.lef")

    if args.pins:
        expected = [line for line in open(args.first).read().splitlines() if line and not line.startswith("#")]
        found = pin_lines(args.second)
        if len(expected) < 2:
            sys.exit(f"compare_lef: {args.first} holds no pins")
        differ = sorted(set(expected) ^ set(found))
        if differ:
            names = sorted({line.split(" | ")[0] for line in differ})
            print("compare_lef: FAIL, %d lines differ (%s)" % (len(differ), ", ".join(names[:5])))
            sys.exit(1)
        print(f"compare_lef: the same size and {len(found) - 1} pins as {args.first}")
        return

    first_pins, first_rest = parts(args.first)
    second_pins, second_rest = parts(args.second)
    if not first_pins:
        sys.exit("compare_lef: %s has no pins" % args.first)
    differ = sorted(name for name in set(first_pins) | set(second_pins)
                    if first_pins.get(name) != second_pins.get(name))
    if differ or first_rest != second_rest:
        print("compare_lef: FAIL, %d pins differ (%s)%s" % (len(differ), ", ".join(differ[:5]),
              ", and the obstructions or header differ" if first_rest != second_rest else ""))
        sys.exit(1)
    print("compare_lef: the same %d pins and obstructions" % len(first_pins))


if __name__ == "__main__":
    main()
