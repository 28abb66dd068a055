#!/usr/bin/env python3
"""Write a copy of the testbench's video source whose gaps ignore part of the cadence.

fixed: the gaps of release 1.4, one after every 10 pixels from the 10th, whatever the run gives
first: the first gap after gap_cycle - 1 pixels, whatever gap_first the run gives
"""

import argparse
import sys

GAP_LINE = "      gap = gaps_due(x, gaps) > gaps_sent;\n"
FAULTS = {
    "fixed": "      gap = gaps && (position % 11 == 10);\n",
    "first": "      gap = gaps && gaps_after(x, gap_cycle, gap_cycle - 1) > gaps_sent;\n",
}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("source")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text = handle.read()
    if text.count(GAP_LINE) != 1:
        sys.exit(f"error: {arguments.source} has not exactly one line '{GAP_LINE.strip()}'")
    with open(arguments.copy, "w") as handle:
        handle.write(text.replace(GAP_LINE, FAULTS[arguments.fault]))


if __name__ == "__main__":
    main()
