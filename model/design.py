"""The testbench's settings in a design file: the clk period and each run's cadence and .expect folder."""

import argparse
import json
import os
import sys
from dataclasses import dataclass

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_DESIGN = os.path.join(REPOSITORY, "design.json")
CASES = os.path.join(REPOSITORY, "tests", "cases")

# the testbench's cadence for a run that gives none
GAP_CYCLE = 11
GAP_FIRST = 10

# the specification's raster rule: de low at most once in any 5 clocks of active video
RULE_CLOCKS = 5


class DesignError(Exception):
    pass


@dataclass(frozen=True)
class Run:
    name: str
    plusargs: str
    period_ns: float
    gap_cycle: int = GAP_CYCLE
    gap_first: int = GAP_FIRST
    expect_folder: str = CASES

    @property
    def case_path(self):
        return os.path.join(CASES, self.name + ".case")


def gaps_after(pixels, cycle, first):
    """Gaps of a line of this many pixels: one after each pixel count first + j (cycle - 1), the last pixel
    included."""
    if pixels < first:
        return 0
    return (pixels - first) // (cycle - 1) + 1


def check_cadence(cycle, first, where):
    if cycle < RULE_CLOCKS:
        raise DesignError(f"{where}: a gap every {cycle} clocks breaks the rule of one in {RULE_CLOCKS}")
    if not 1 <= first <= cycle - 1:
        raise DesignError(f"{where}: the first gap must come after 1 to {cycle - 1} pixels, not {first}")


def plusarg_values(entry, where):
    values = {}
    for word in entry.split():
        if not word.startswith("+") or "=" not in word:
            raise DesignError(f"{where}: cannot read plusarg '{word}'")
        key, value = word[1:].split("=", 1)
        values[key] = value
    return values


def load(path=DEFAULT_DESIGN):
    """The first clock's period and the runs of the bench, in the design file's order."""
    try:
        with open(path) as handle:
            design = json.load(handle)
        period_ns = float(design["clocks"][0]["period_ns"])
        entries = design["bench"]["plusargs"]
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        raise DesignError(f"{path}: {error}") from error

    runs = []
    for entry in entries:
        values = plusarg_values(entry, path)
        if "test" not in values:
            raise DesignError(f"{path}: '{entry}' names no test")
        try:
            cycle = int(values.get("gap_cycle", GAP_CYCLE))
            first = int(values.get("gap_first", GAP_FIRST))
        except ValueError as error:
            raise DesignError(f"{path}: '{entry}': {error}") from error
        check_cadence(cycle, first, f"{path}: '{entry}'")
        folder = values.get("expect_folder", values.get("cases", "tests/cases"))
        runs.append(Run(values["test"], entry, period_ns, cycle, first, os.path.join(REPOSITORY, folder)))

    names = [run.name for run in runs]
    twice = sorted({name for name in names if names.count(name) > 1})
    if twice:
        raise DesignError(f"{path}: {', '.join(twice)} run more than once, and share one .expect file")
    return period_ns, runs


def run_for_case(case_path, design=DEFAULT_DESIGN):
    """The design file's run of a case file, or the default cadence at the design's period beside the case."""
    period_ns, runs = load(design)
    for run in runs:
        if os.path.realpath(run.case_path) == os.path.realpath(case_path):
            return run
    name = os.path.splitext(os.path.basename(case_path))[0]
    return Run(name, f"+test={name}", period_ns, expect_folder=os.path.dirname(os.path.abspath(case_path)))


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.design", description=__doc__)
    parser.add_argument("--design", default=DEFAULT_DESIGN)
    parser.add_argument("what", choices=("period", "runs", "plusargs"),
                        help="the clk period, every run's name, or the plusargs of the runs named")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args(argv)

    try:
        period_ns, runs = load(arguments.design)
    except DesignError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    if arguments.what == "period":
        print(f"{period_ns:g}")
    elif arguments.what == "runs":
        print(" ".join(run.name for run in runs))
    else:
        by_name = {run.name: run for run in runs}
        missing = [name for name in arguments.names if name not in by_name]
        if missing:
            print(f"error: {arguments.design} has no run {', '.join(missing)}", file=sys.stderr)
            return 1
        for name in arguments.names:
            print(by_name[name].plusargs)
    return 0


if __name__ == "__main__":
    sys.exit(main())
