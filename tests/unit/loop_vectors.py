#!/usr/bin/env python3
"""Field sequence for the statistics and loop unit bench, with the reference model's results."""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model.loop import Boundary, LoopUnit  # noqa: E402
from model.registers import reset_settings, setting_values  # noqa: E402

REGIONS = 3
BINS = 64
SETTING_NAMES = ("control", "manual_translation", "search_min", "strip_blocks", "min_count",
                 "near_pct", "far_pct", "budget_near", "budget_far", "edge_near", "cut_threshold")
RESET, FIELD = 1, 0


def default_settings():
    return setting_values(reset_settings())


def scene(rng, total, centre=None, spread=None):
    """Winners of one field spread around a few disparities, split over the three regions."""
    if centre is None:
        centre = int(rng.integers(4, 60))
    if spread is None:
        spread = float(rng.uniform(1.0, 6.0))
    bank = np.zeros((REGIONS, BINS), dtype=np.int64)
    shares = rng.dirichlet([1.0, 3.0, 1.0])
    for region in range(REGIONS):
        count = int(round(total * shares[region]))
        offset = int(rng.integers(-6, 7))
        bins = np.clip(np.rint(rng.normal(centre + offset, spread, count)), 0, BINS - 1)
        np.add.at(bank[region], bins.astype(np.int64), 1)
    return bank


def nudge(rng, bank, changes):
    """The same shot one field later: a few winners move by one bin."""
    bank = bank.copy()
    for _ in range(changes):
        region = int(rng.integers(0, REGIONS))
        filled = np.nonzero(bank[region])[0]
        if len(filled) == 0:
            continue
        source = int(rng.choice(filled))
        target = int(np.clip(source + rng.choice([-1, 1]), 0, BINS - 1))
        bank[region, source] -= 1
        bank[region, target] += 1
    return bank


def strip_tags(settings, width):
    search = max(-47, min(0, settings["search_min"]))
    return search, min(settings["strip_blocks"], width // 128 // 2)


def word(value):
    return value & 0xFFFF


class Sequence:
    def __init__(self, seed):
        self.rng = np.random.default_rng(seed)
        self.records = []
        self.loop = LoopUnit()
        self.filling = default_settings()
        self.active = default_settings()
        self.previous_parity = None
        self.start_seen = False
        self.width = 1920
        self.bank = scene(self.rng, 600)

    def reset(self, settings=None):
        self.loop = LoopUnit()
        self.active = dict(settings or default_settings())
        self.filling = dict(self.active)
        self.previous_parity = None
        self.start_seen = False
        self.records.append((RESET, 0, 0, 0, 0, self.active, np.zeros((REGIONS, BINS), dtype=np.int64), None))

    def field(self, bank, parity=0, good=True, started=True, width=None, change=None):
        """One boundary; change holds the settings written during the field, active from it on.

        started says whether the field's start was seen since the last reset. A good field was
        always seen, and once one start is seen every later field's is too, until the next reset.
        """
        if good and not started:
            raise ValueError("a good field must have had its start seen")
        if self.start_seen and not started:
            raise ValueError("a start once seen stays seen until the next reset")
        if width is not None:
            self.width = width
        if change:
            self.active = dict(self.active, **change)
        tags = strip_tags(self.filling, self.width)
        known = parity if started else None
        previous = self.previous_parity if known is not None else None
        loop = self.loop
        # the bench raises field_parity with the boundary, where a provisional jump is withdrawn
        loop.field_start(parity)
        clamped = loop.run(Boundary(good, bank, tags, self.width, known, previous, dict(self.active)))
        expect = (word(loop.translation), loop.step, loop.winners, word(loop.near), word(loop.far),
                  word(loop.near_left), word(loop.near_right), loop.fields, loop.cuts,
                  word(loop.target), loop.status_bits() >> 8, int(clamped), int(loop.last_valid))
        self.records.append((FIELD, int(good), int(started), parity, self.width, dict(self.active),
                             bank, expect))
        self.previous_parity = known
        self.start_seen = started
        self.filling = dict(self.active)

    def write(self, path):
        with open(path, "w") as out:
            for kind, good, started, parity, width, settings, bank, expect in self.records:
                values = [kind, good, started, parity, width]
                values += [word(settings[name]) for name in SETTING_NAMES]
                values += [int(count) for count in bank.reshape(-1)]
                values += list(expect) if expect is not None else [0] * 13
                out.write(" ".join(str(value) for value in values) + "\n")


def build(seed):
    seq = Sequence(seed)
    rng = seq.rng
    seq.reset()

    # partial field after reset, then the first valid field is a cut
    seq.field(scene(rng, 300), good=False, started=False)
    shot = scene(rng, 700, centre=30)
    seq.field(shot)
    for _ in range(4):
        shot = nudge(rng, shot, 20)
        seq.field(shot)

    # depth budget pushes the target out: slew of 3 a field, then a cut to the clamp at 1920
    shot = scene(rng, 900, centre=2, spread=1.0)
    seq.field(shot)
    for _ in range(3):
        shot = nudge(rng, shot, 10)
        seq.field(shot)

    # invalid fields hold: too few winners, a field that was not good, an empty field
    seq.field(scene(rng, 5))
    seq.field(nudge(rng, shot, 10), good=False)
    seq.field(np.zeros((REGIONS, BINS), dtype=np.int64))
    seq.field(nudge(rng, shot, 10))

    # settings change: the next bank carries other tags, so the loop holds once
    seq.field(nudge(rng, shot, 10), change={"search_min": -30})
    seq.field(scene(rng, 800, centre=40))
    seq.field(scene(rng, 800, centre=10))
    seq.field(nudge(rng, shot, 10), change={"strip_blocks": 5})
    seq.field(nudge(rng, shot, 10))

    # search starts that clamp alike are the same tags
    seq.field(nudge(rng, shot, 10), change={"search_min": -60})
    seq.field(nudge(rng, shot, 10), change={"search_min": -47})
    seq.field(nudge(rng, shot, 10), change={"search_min": 3})
    seq.field(nudge(rng, shot, 10), change={"search_min": 0})
    seq.field(nudge(rng, shot, 10), change={"search_min": -24})
    seq.field(nudge(rng, shot, 10))

    # percentile, strip and budget settings
    seq.field(nudge(rng, shot, 10), change={"near_pct": 0, "far_pct": 255, "min_count": 0,
                                            "edge_near": -20})
    seq.field(scene(rng, 400, centre=50), change={"near_pct": 128, "far_pct": 128,
                                                  "min_count": 150, "budget_near": 100,
                                                  "budget_far": -100})
    seq.field(scene(rng, 400, centre=50), change={"budget_near": 30, "budget_far": 20,
                                                  "cut_threshold": 0})
    seq.field(scene(rng, 400, centre=50), change={"cut_threshold": 255})
    seq.field(scene(rng, 1005, centre=20), change=dict(default_settings()))

    # interlaced: a cut in a first field waits for the next first field
    shot = scene(rng, 600, centre=25)
    for parity in (1, 0, 1, 0):
        shot = nudge(rng, shot, 10)
        seq.field(shot, parity=parity)
    shot = scene(rng, 600, centre=55)
    seq.field(shot, parity=1)
    shot = scene(rng, 600, centre=5)
    seq.field(shot, parity=0)
    shot = nudge(rng, shot, 10)
    seq.field(shot, parity=1)
    shot = nudge(rng, shot, 10)
    seq.field(shot, parity=0)
    # a deferred jump stays pending over an invalid field
    shot = scene(rng, 600, centre=45)
    seq.field(shot, parity=1)
    seq.field(scene(rng, 600, centre=20), parity=0)
    seq.field(scene(rng, 3), parity=1)
    seq.field(nudge(rng, shot, 10), parity=0)
    seq.field(nudge(rng, shot, 10), parity=1)
    seq.field(nudge(rng, shot, 10), parity=0)

    # manual mode, clamped at 1920, 1280 and 256, then narrower than 256
    seq.field(shot, change={"control": 0, "manual_translation": 900})
    seq.field(shot, change={"manual_translation": -900})
    seq.field(shot, width=1280, change={"manual_translation": 500})
    seq.field(shot, width=256, change={"manual_translation": -200})
    seq.field(shot, width=256, change={"manual_translation": 157})
    seq.field(shot, width=224, change={"manual_translation": 100})
    seq.field(scene(rng, 40), width=256, change={"control": 1})
    seq.field(scene(rng, 40, centre=1, spread=0.5), width=256, change={"budget_near": 30})
    seq.field(scene(rng, 40, centre=1, spread=0.5), width=256)
    seq.field(scene(rng, 700), width=1920, change=dict(default_settings()))

    # reset in the middle of a shot, then the first valid field again
    seq.reset()
    seq.field(scene(rng, 500), good=False, started=False, parity=1)
    seq.field(scene(rng, 500), parity=0)
    seq.field(scene(rng, 500), parity=1)

    # reset in vertical blanking: the first field was seen, so its f counts
    seq.reset()
    seq.field(scene(rng, 500, centre=12), parity=1)
    seq.field(scene(rng, 500, centre=50), parity=0)
    seq.field(scene(rng, 500, centre=50), parity=1)

    # Reset, then a first field whose start was seen but whose eyes disagreed. Its f still
    # counts: after f = 1 the first valid field is a cut that waits for the next first field,
    # and after f = 0 the interlaced bit is set and the cut is taken at once.
    seq.reset()
    seq.field(scene(rng, 500, centre=40), good=False, parity=1)
    shot = scene(rng, 500, centre=8)
    seq.field(shot, parity=0)
    shot = nudge(rng, shot, 10)
    seq.field(shot, parity=1)
    seq.field(nudge(rng, shot, 10), parity=0)
    seq.reset()
    seq.field(scene(rng, 500, centre=40), good=False, parity=0)
    shot = scene(rng, 500, centre=50)
    seq.field(shot, parity=1)
    seq.field(nudge(rng, shot, 10), parity=0)

    # random fields
    for _ in range(40):
        change = None
        pick = rng.random()
        if pick < 0.15:
            change = {"search_min": int(rng.integers(-60, 5))}
        elif pick < 0.25:
            change = {"control": int(rng.integers(0, 2)),
                      "manual_translation": int(rng.integers(-1500, 1500))}
        elif pick < 0.35:
            change = {"cut_threshold": int(rng.integers(0, 256)),
                      "near_pct": int(rng.integers(0, 256)),
                      "far_pct": int(rng.integers(0, 256)),
                      "min_count": int(rng.integers(0, 40))}
        elif pick < 0.45:
            change = {"budget_near": int(rng.integers(-200, 200)),
                      "budget_far": int(rng.integers(-200, 200)),
                      "edge_near": int(rng.integers(-200, 200)),
                      "strip_blocks": int(rng.integers(0, 10))}
        if rng.random() < 0.3:
            shot = scene(rng, int(rng.integers(0, 1006)))
        else:
            shot = nudge(rng, shot, int(rng.integers(0, 60)))
        width = int(rng.choice([256, 512, 1280, 1920]))
        seq.field(shot, parity=int(rng.integers(0, 2)), good=bool(rng.random() > 0.1),
                  width=width, change=change)
    return seq


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    seq = build(args.seed)
    seq.write(args.output)
    fields = [record[7] for record in seq.records if record[0] == FIELD]
    flags = [expect[10] for expect in fields]
    print(f"{len(fields)} fields: {sum(flag >> 1 & 1 for flag in flags)} valid, "
          f"{sum(flag >> 2 & 1 for flag in flags)} with a cut, "
          f"{sum(flag >> 3 & 1 for flag in flags)} with a jump deferred, "
          f"{sum(expect[11] for expect in fields)} with the target clamped")


if __name__ == "__main__":
    main()
