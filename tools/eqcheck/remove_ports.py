#!/usr/bin/env python3
"""Copy a gate netlist with some output ports of its top turned into plain wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.DOTALL)
    if not header:
        sys.exit(f"error: module {args.top} not found in {args.netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]

    for port in args.port:
        if port not in ports:
            sys.exit(f"error: {args.top} has no port {port}")
        ports.remove(port)
        body, count = re.subn(r"\boutput(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", r"wire\1", body)
        if count != 1:
            sys.exit(f"error: no output declaration of {port}")

    new_header = f"module {args.top}({', '.join(ports)});"
    text = text[:header.start()] + new_header + body + text[body_end:]
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
