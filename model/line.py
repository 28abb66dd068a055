"""Prints the expected output of one line of one eye for a case."""

import argparse
import os
import sys

from .case import parse
from .design import DEFAULT_DESIGN, run_for_case
from .pictures import field_picture
from .resampler import load_coefficients, resample_line
from .simulate import expected

TESTBENCH_TABLE = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                               "tests", "cases", "coefficients_luma.hex")


def testbench_taps():
    """The tap count that heads the testbench's luma table."""
    with open(TESTBENCH_TABLE) as handle:
        for text in handle:
            if text.strip() and not text.startswith("//"):
                return int(text, 16)
    raise ValueError(f"{TESTBENCH_TABLE}: no tap count")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.line", description=__doc__)
    parser.add_argument("case")
    parser.add_argument("field", type=int, help="output field")
    parser.add_argument("line", type=int, help="active line of the field, from 0")
    parser.add_argument("--eye", choices=("l", "r"), default="l")
    parser.add_argument("--taps", type=int, help="LUMA_TAPS (default: that of the testbench's table)")
    parser.add_argument("--design", default=DEFAULT_DESIGN, help="design file of the run (default: design.json)")
    arguments = parser.parse_args(argv)

    case = parse(arguments.case, run=run_for_case(arguments.case, arguments.design))
    fields, _, _ = expected(case)
    _, translation, step, _ = fields[arguments.field]
    if arguments.eye == "r":
        translation = -translation
    entry = case.fields[arguments.field]
    raster = case.raster_of(arguments.field)
    picture = field_picture(raster.width, raster.height, entry.seed, entry.disparities,
                            entry.flat, lines=[arguments.line])
    luma, chroma = picture[arguments.eye]
    out_luma, out_chroma = resample_line(luma[0], chroma[0], translation, step,
                                         *load_coefficients(arguments.taps or testbench_taps()))
    print(f"# field {arguments.field} line {arguments.line} eye {arguments.eye}"
          f" translation {translation} step {step}: x y c")
    for x, (y, c) in enumerate(zip(out_luma, out_chroma)):
        print(x, y, c)
    return 0


if __name__ == "__main__":
    sys.exit(main())
