#!/usr/bin/env python3
"""Print one field of design.json for make: the top, the RTL files, include folders or defines."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("field", choices=["top", "files", "inc", "defines"])
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"error: {args.design}: {error}")

    value = design.get(args.field)
    if args.field == "top":
        if not value:
            sys.exit(f"error: {args.design} names no top")
        print(value)
        return

    value = value or []
    if args.field == "defines":
        if not isinstance(value, list) or not all(isinstance(name, str) and name.strip() for name in value):
            sys.exit(f"error: {args.design}: defines must be a list of names")
        print(" ".join(value))
        return
    missing = [path for path in value if not os.path.exists(path)]
    if missing:
        sys.exit(f"error: {args.design} lists missing paths: {' '.join(missing)}")
    if args.field == "files" and not value:
        sys.exit(f"error: {args.design} lists no RTL files")
    print(" ".join(value))


if __name__ == "__main__":
    main()
