#!/usr/bin/env python3
"""Plusargs of the scan shift bench from the scan chain description."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("description", help="scan chain description (JSON)")
    parser.add_argument("--chains", type=int, default=9, help="chains the bench shifts")
    args = parser.parse_args()

    with open(args.description) as file:
        chains = json.load(file)["chains"]
    if len(chains) != args.chains:
        sys.exit(f"{args.description}: {len(chains)} chains, the bench shifts {args.chains}")

    for index, chain in enumerate(chains):
        if chain["chain"] != index or chain["length"] != len(chain["cells"]):
            sys.exit(f"{args.description}: chain {index} is out of order or its length is wrong")
    lengths = ",".join(str(chain["length"]) for chain in chains)
    inverting = ",".join(str(int(chain["inverting"])) for chain in chains)
    print(f"+lengths={lengths} +inverting={inverting}")


if __name__ == "__main__":
    main()
