#!/usr/bin/env python3
"""Fail on any cell of the removal list in a gate netlist (Verilog) or a DEF."""

import argparse
import collections
import re
import sys

VERILOG_INSTANCE = re.compile(r"^\s*(\\?[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\(",
                              re.MULTILINE)
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0",
                    "supply1", "tri", "wand", "wor", "parameter", "localparam", "always",
                    "initial", "function", "task", "endmodule", "logic", "defparam"}
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def read_list(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            text = line.split("#", 1)[0].strip()
            if text:
                names.add(text)
    if not names:
        raise ValueError(f"{path} lists no cells")
    return names


def verilog_masters(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    if not re.search(r"\bmodule\b", text):
        raise ValueError("no module")
    modules = set(re.findall(r"\bmodule\s+(\\?\S+?)\s*[(#;]", text))
    counts = collections.Counter()
    for statement in text.split(";"):
        match = VERILOG_INSTANCE.match(statement)
        if match and match.group(1) not in VERILOG_KEYWORDS:
            counts[match.group(1).lstrip("\\")] += 1
    return counts, modules


def def_masters(text):
    counts = collections.Counter()
    inside = False
    for line in text.splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside:
            match = DEF_COMPONENT.match(line)
            if match:
                counts[match.group(2)] += 1
    return counts, set()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--list", default="flow/dont_use.txt")
    args = parser.parse_args()

    try:
        listed = read_list(args.list)
    except (OSError, ValueError) as error:
        print(f"AUDIT FAIL: cannot read the cell list: {error}")
        return 1

    failed = False
    for path in args.netlists:
        try:
            with open(path) as handle:
                text = handle.read()
            if path.endswith(".def"):
                counts, modules = def_masters(text)
            else:
                counts, modules = verilog_masters(text)
        except (OSError, UnicodeDecodeError, ValueError) as error:
            print(f"AUDIT FAIL: {path}: unreadable netlist ({error})")
            failed = True
            continue

        cells = {master: count for master, count in counts.items() if master not in modules}
        if not cells:
            print(f"AUDIT FAIL: {path}: no cell instances found")
            failed = True
            continue

        found = {master: count for master, count in cells.items() if master in listed}
        total = sum(cells.values())
        if found:
            failed = True
            for master in sorted(found):
                print(f"AUDIT FAIL: {path}: {found[master]} x {master}")
        else:
            print(f"AUDIT PASS: {path}: {total} instances of {len(cells)} masters, none listed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
