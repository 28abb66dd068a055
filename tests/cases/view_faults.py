#!/usr/bin/env python3
"""Write a faulty copy of a Liberty or LEF view, for the view checks to reject.

liberty and lef drop the named pin, sdc renames the named port wherever the
constraints name it, and faster takes 10% off every clock-to-output delay.
"""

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


def rename_sdc_port(text, pin):
    pattern = r"get_ports \{%s\}" % re.escape(pin)
    result, count = re.subn(pattern, "get_ports {%s_renamed}" % pin, text)
    if count == 0:
        sys.exit(f"the constraints never name the port {pin}")
    return result


def faster_outputs(text):
    """Scale the delay tables of every clock-to-output arc by 0.9."""
    def scale_table(match):
        values = re.sub(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group(0)) * 0.9:.5f}", match.group(2))
        return match.group(1) + values

    def scale_group(match):
        body = match.group(0)
        if "timing_type : rising_edge;" not in body:
            return body
        return re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()([^;]*)", scale_table, body)

    result, count = re.subn(r"timing\(\) \{.*?\n      \}", scale_group, text, flags=re.DOTALL)
    if "rising_edge" not in text or count == 0:
        sys.exit("no clock-to-output arc in the Liberty")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["liberty", "lef", "sdc", "faster"])
    parser.add_argument("view")
    parser.add_argument("output")
    parser.add_argument("pin", nargs="?")
    arguments = parser.parse_args()
    if arguments.kind != "faster" and not arguments.pin:
        parser.error(f"{arguments.kind} needs the pin to drop")

    text = open(arguments.view).read()
    if arguments.kind == "liberty":
        text = drop_liberty_pin(text, arguments.pin)
    elif arguments.kind == "lef":
        text = drop_lef_pin(text, arguments.pin)
    elif arguments.kind == "sdc":
        text = rename_sdc_port(text, arguments.pin)
    else:
        text = faster_outputs(text)
    with open(arguments.output, "w") as handle:
        handle.write(text)


main()
