#!/usr/bin/env python3
"""Print what the power run takes from a design file: the clock period, the bench's files, folders, defines or a run's plusargs."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("field", choices=["period", "files", "include", "defines", "plusargs"])
    parser.add_argument("--design", required=True)
    parser.add_argument("--case", help="the run whose plusargs are printed, by its +test= name")
    args = parser.parse_args()

    try:
        with open(args.design) as file:
            design = json.load(file)
        bench = design["bench"]
        if args.field == "period":
            period = float(design["clocks"][0]["period_ns"])
            if period <= 0:
                raise ValueError(f"clock period {period}")
            print(f"{period:g}")
        elif args.field == "files":
            print(" ".join(bench["files"]))
        elif args.field == "include":
            print(" ".join(f"-I{folder}" for folder in bench.get("inc") or []))
        elif args.field == "defines":
            print(" ".join(f"-D{define}" for define in bench.get("defines") or []))
        else:
            runs = [run for run in bench["plusargs"] if f"+test={args.case}" in run.split()]
            if len(runs) != 1:
                raise ValueError(f"{len(runs)} runs with +test={args.case}")
            print(runs[0])
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        sys.exit(f"error: {args.design}: {error}")


if __name__ == "__main__":
    main()
