#!/usr/bin/env python3
"""Compare the resampler bench's captured lines and outputs with the reference model."""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model.resampler import load_coefficients, resample_line  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump", help="lines written by the bench with +dump=FILE")
    parser.add_argument("--luma-taps", type=int, default=8)
    args = parser.parse_args()

    luma_table, chroma_table = load_coefficients(args.luma_taps)
    lines = 0
    failures = 0
    for number, text in enumerate(pathlib.Path(args.dump).read_text().splitlines()):
        fields = [int(word) for word in text.split()]
        width, translation, step = fields[:3]
        samples = np.array(fields[3:], dtype=np.int64).reshape(width, 4)
        luma, chroma = resample_line(samples[:, 0], samples[:, 1], translation, step,
                                     luma_table, chroma_table)
        wrong = np.flatnonzero((luma != samples[:, 2]) | (chroma != samples[:, 3]))
        if wrong.size:
            x = wrong[0]
            print(f"line {number}: {wrong.size} pixels differ, first at {x}: "
                  f"bench {samples[x, 2]} {samples[x, 3]}, model {luma[x]} {chroma[x]}")
            failures += 1
        lines += 1

    if lines == 0:
        sys.exit(f"error: {args.dump} holds no lines")
    if failures:
        sys.exit(f"FAIL: {failures} of {lines} lines differ from the model")
    print(f"PASS model check: {lines} lines at {args.luma_taps} luma taps")


if __name__ == "__main__":
    main()
