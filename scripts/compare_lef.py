#!/usr/bin/env python3
"""Compare two LEF abstracts of one block: the same pins with the same shapes, in any order, and the same rest."""

import re
import sys


def parts(path):
    text = open(path).read()
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        pins[match.group(1)] = match.group(2)
    rest = re.sub(r"^  PIN (\S+)\n.*?^  END \1\n", "", text, flags=re.M | re.S)
    return pins, rest


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_lef.py FIRST.lef SECOND.lef")
    first_pins, first_rest = parts(sys.argv[1])
    second_pins, second_rest = parts(sys.argv[2])
    if not first_pins:
        sys.exit("compare_lef: %s has no pins" % sys.argv[1])
    differ = sorted(name for name in set(first_pins) | set(second_pins)
                    if first_pins.get(name) != second_pins.get(name))
    if differ or first_rest != second_rest:
        print("compare_lef: FAIL, %d pins differ (%s)%s" % (len(differ), ", ".join(differ[:5]),
              ", and the obstructions or header differ" if first_rest != second_rest else ""))
        sys.exit(1)
    print("compare_lef: the same %d pins and obstructions" % len(first_pins))


if __name__ == "__main__":
    main()
