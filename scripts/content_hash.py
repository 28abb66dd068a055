#!/usr/bin/env python3
"""One hash over the content of the files given, without the comment lines of scripts."""

import hashlib
import os
import sys

# Whole-line comments of these scripts change no result
COMMENTED = {".tcl": "#", ".sdc": "#", ".py": "#", ".mk": "#", ".sh": "#", ".toml": "#"}


def significant(path):
    with open(path, "rb") as handle:
        data = handle.read()
    marker = COMMENTED.get(os.path.splitext(path)[1])
    if marker is None:
        return data
    lines = []
    for line in data.decode().splitlines():
        text = line.rstrip()
        if not text.strip() or text.lstrip().startswith(marker):
            continue
        lines.append(text)
    return "\n".join(lines).encode()


def main(paths):
    if not paths:
        print("usage: content_hash.py FILE...", file=sys.stderr)
        return 2
    total = hashlib.sha256()
    for path in paths:
        if not os.path.isfile(path):
            print(f"content_hash: no file {path}", file=sys.stderr)
            return 1
        digest = hashlib.sha256(significant(path)).hexdigest()
        total.update(f"{path} {digest}\n".encode())
    print(total.hexdigest())
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
