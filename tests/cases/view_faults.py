#!/usr/bin/env python3
"""Write a copy of a Liberty or LEF view without one pin, for the view checks to reject."""

import argparse
import re
import sys


def drop_liberty_pin(text, pin):
    start = re.search(r'^\s*pin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), text, re.MULTILINE)
    if not start:
        sys.exit(f"no pin {pin} in the Liberty")
    depth = 0
    for index in range(start.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[:start.start()] + text[index + 1:]
    sys.exit(f"pin {pin} is not closed")


def drop_lef_pin(text, pin):
    pattern = r"^\s*PIN %s\s*$.*?^\s*END %s\s*$\n?" % (re.escape(pin), re.escape(pin))
    result, count = re.subn(pattern, "", text, count=1, flags=re.MULTILINE | re.DOTALL)
    if count != 1:
        sys.exit(f"no pin {pin} in the LEF")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["liberty", "lef"])
    parser.add_argument("view")
    parser.add_argument("output")
    parser.add_argument("pin")
    arguments = parser.parse_args()

    text = open(arguments.view).read()
    if arguments.kind == "liberty":
        text = drop_liberty_pin(text, arguments.pin)
    else:
        text = drop_lef_pin(text, arguments.pin)
    with open(arguments.output, "w") as handle:
        handle.write(text)


main()
