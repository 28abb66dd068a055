"""Loop unit: percentiles, cut test and the translation decision at each field boundary."""

from dataclasses import dataclass

import numpy as np

NO_PERCENTILE = -0x8000
SLEW = 3


def percentile_bin(histogram, percent):
    """Lowest bin whose running total times 256 exceeds total times percent."""
    total = int(np.sum(histogram))
    running = np.cumsum(np.asarray(histogram, dtype=np.int64)) * 256
    above = np.nonzero(running > total * percent)[0]
    return int(above[0])


def bin_disparity(search_min, bin_index):
    return 4 * search_min + 3 * bin_index + 1


def translation_limit(width):
    return (8 * width) // 13


def step_of(translation, width):
    if width <= 0:
        return 65536
    return 65536 - (4096 * abs(translation)) // width


def clamp(value, low, high):
    return max(low, min(high, value))


def budget_delta(near, far, near_left, near_right, settings):
    lows = [settings["budget_near"] - near]
    for strip_near in (near_left, near_right):
        if strip_near is not None:
            lows.append(settings["edge_near"] - strip_near)
    low = max(lows)
    high = settings["budget_far"] - far
    if low <= high:
        if low > 0:
            return low
        if high < 0:
            return high
        return 0
    return (low + high) >> 1


def cut_detected(new_bank, reference_bank, threshold):
    new_bank = np.asarray(new_bank, dtype=np.int64)
    reference_bank = np.asarray(reference_bank, dtype=np.int64)
    difference = int(np.abs(new_bank - reference_bank).sum())
    total = int(new_bank.sum() + reference_bank.sum())
    return 256 * difference > threshold * total


@dataclass
class Boundary:
    """What the loop unit sees at one field boundary."""

    good: bool
    bank: np.ndarray
    tags: tuple
    width: int
    parity: int
    previous_parity: int
    settings: dict


@dataclass
class LoopUnit:
    translation: int = 0
    step: int = 65536
    reference: object = None
    reference_tags: tuple = None
    pending: bool = False
    fields: int = 0
    cuts: int = 0
    target: int = 0
    winners: int = 0
    near: int = NO_PERCENTILE
    far: int = NO_PERCENTILE
    near_left: int = NO_PERCENTILE
    near_right: int = NO_PERCENTILE
    interlaced: bool = False
    last_valid: bool = False
    last_cut: bool = False
    provisional: bool = False
    held_translation: int = 0
    held_step: int = 65536

    def run(self, boundary):
        settings = boundary.settings
        bank = np.asarray(boundary.bank, dtype=np.int64)
        search_min, _ = boundary.tags
        width = boundary.width
        limit = translation_limit(width)
        auto = settings["control"] & 1
        minimum = max(settings["min_count"], 1)

        self.fields = (self.fields + 1) & 0xFFFF
        totals = bank.sum(axis=1)
        self.winners = int(totals.sum()) & 0xFFFF
        valid = boundary.good and int(totals.sum()) >= minimum

        self.interlaced = (boundary.previous_parity is not None
                           and boundary.parity != boundary.previous_parity)
        defer = boundary.parity == 0 and boundary.previous_parity == 1

        # percentiles and target
        target = None
        if valid:
            histogram = bank.sum(axis=0)
            self.near = bin_disparity(search_min, percentile_bin(histogram, settings["near_pct"]))
            self.far = bin_disparity(search_min, percentile_bin(histogram, settings["far_pct"]))
            strips = []
            for region in (0, 2):
                if totals[region] >= minimum:
                    strips.append(bin_disparity(search_min, percentile_bin(bank[region], settings["near_pct"])))
                else:
                    strips.append(None)
            self.near_left = NO_PERCENTILE if strips[0] is None else strips[0]
            self.near_right = NO_PERCENTILE if strips[1] is None else strips[1]
            if auto:
                target = 16 * budget_delta(self.near, self.far, strips[0], strips[1], settings)
        if not auto:
            target = settings["manual_translation"]
        clamped = False
        if target is not None:
            clamped = abs(target) > limit
            target = clamp(target, -limit, limit)
            self.target = target

        # decision
        cut = False
        held = 0 if width < 256 else clamp(self.translation, -limit, limit)
        self.provisional = False
        if not auto:
            self.translation = target
            self.pending = False
        elif valid:
            if self.reference is None:
                cut = True
            elif self.reference_tags == boundary.tags:
                cut = cut_detected(bank, self.reference, settings["cut_threshold"])
            jump = cut or self.pending
            if jump and defer:
                self.pending = True
            elif jump:
                self.translation = target
                self.pending = False
                self.cuts = (self.cuts + 1) & 0xFFFF
                # after two fields with f = 0 the next field may still turn out to be a second field
                self.provisional = boundary.parity == 0 and boundary.previous_parity == 0
                self.held_translation = held
                self.held_step = step_of(held, width)
            elif self.reference_tags == boundary.tags:
                self.translation += clamp(target - self.translation, -SLEW, SLEW)

        self.translation = clamp(self.translation, -limit, limit)
        if width < 256:
            self.translation = 0
        self.step = step_of(self.translation, width)
        self.last_valid = valid
        self.last_cut = cut

        # bank roles
        if valid:
            self.reference = bank.copy()
            self.reference_tags = boundary.tags
        return clamped

    def field_start(self, parity):
        """The next field's v fall: a provisional jump is withdrawn and deferred when its f is 1."""
        withdrawn = self.provisional and parity == 1
        if withdrawn:
            self.translation = self.held_translation
            self.step = self.held_step
            self.pending = True
            self.cuts = (self.cuts - 1) & 0xFFFF
            self.provisional = False
        return withdrawn

    def status_bits(self):
        return ((self.interlaced << 8) | (self.last_valid << 9)
                | (self.last_cut << 10) | (self.pending << 11))
