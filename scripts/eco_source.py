#!/usr/bin/env python3
"""Copy the frozen sources to a folder, apply the ECO patches there, and write its design.json."""

import argparse
import json
import os
import shutil
import subprocess
import sys

COPIED = ["rtl", "tb", "tests/cases", "model"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the copy, under build/")
    parser.add_argument("patches", nargs="*", help="applied in order with patch -p1")
    args = parser.parse_args()

    folder = os.path.normpath(args.folder)
    if not folder.startswith("build/"):
        sys.exit("eco_source: the copy must lie under build/")
    staging = folder + ".new"
    shutil.rmtree(staging, ignore_errors=True)
    os.makedirs(staging)
    for path in COPIED:
        shutil.copytree(path, os.path.join(staging, path),
                        ignore=shutil.ignore_patterns("__pycache__"))

    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "-s", "--no-backup-if-mismatch", "-d", staging,
                                 "-i", os.path.abspath(patch)], capture_output=True, text=True)
        if result.returncode != 0 or result.stdout.strip():
            sys.exit(f"eco_source: {patch} does not apply cleanly\n{result.stdout}{result.stderr}")

    # Paths in design.json count from the project's root, as sign-off reads them
    with open("design.json") as handle:
        design = json.load(handle)
    design["files"] = [os.path.join(folder, path) for path in design["files"]]
    design["inc"] = [os.path.join(folder, path) for path in design["inc"] or []]
    bench = design["bench"]
    bench["files"] = [os.path.join(folder, path) for path in bench["files"]]
    bench["inc"] = [os.path.join(folder, path) for path in bench["inc"] or []]
    bench["data"] = [os.path.join(folder, path) for path in bench["data"] or []]
    cases = os.path.join(folder, "tests/cases")
    bench["plusargs"] = [f"{arguments} +cases={cases}" for arguments in bench["plusargs"]]
    with open(os.path.join(staging, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")

    shutil.rmtree(folder, ignore_errors=True)
    os.rename(staging, folder)
    print(f"eco_source: {folder} with {len(args.patches)} patches")


if __name__ == "__main__":
    main()
