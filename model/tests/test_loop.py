import unittest

import numpy as np

from model.loop import Boundary, LoopUnit, budget_delta, cut_detected, percentile_bin
from model.registers import reset_settings, setting_values
from model.tests import pick

WIDTH = 1920
SEARCH_MIN = -24


def histogram(counts):
    values = np.zeros(64, dtype=np.int64)
    for index, count in counts.items():
        values[index] = count
    return values


def bank_at(bin_index, count=40):
    """A bank with all winners of every region in one bin."""
    return np.array([histogram({bin_index: count})] * 3)


def settings(**changes):
    values = setting_values(reset_settings())
    values.update(changes)
    return values


def boundary(bank, parity=0, previous=None, good=True, tags=(SEARCH_MIN, 2), **changes):
    # the edge strips are left out of the target unless a test asks for them
    changes.setdefault("edge_near", -100)
    return Boundary(good, bank, tags, WIDTH, parity, previous, settings(**changes))


class PercentileTest(unittest.TestCase):
    def test_single_bin(self):
        for percent in (0, 5, 128, 250, 255):
            self.assertEqual(percentile_bin(histogram({17: 3}), percent), 17)

    def test_extremes(self):
        values = histogram({3: 1, 40: 10, 60: 1})
        self.assertEqual(percentile_bin(values, 0), 3)
        self.assertEqual(percentile_bin(values, 255), pick("extremes", 60, 40))

    def test_exact_share_is_not_enough(self):
        # 256 * 1 equals 4 * 64, so bin 0 does not exceed a quarter of 4 winners
        values = histogram({0: 1, 1: 1, 2: 1, 63: 1})
        self.assertEqual(percentile_bin(values, pick("exact", 64, 63)), 1)
        self.assertEqual(percentile_bin(values, 63), 0)

    def test_budget(self):
        limits = settings(budget_near=-40, budget_far=60, edge_near=0)
        self.assertEqual(budget_delta(-10, 30, None, None, limits), 0)
        self.assertEqual(budget_delta(-50, 30, None, None, limits), 10)
        self.assertEqual(budget_delta(-10, 70, None, None, limits), -10)
        self.assertEqual(budget_delta(-10, 30, -5, None, limits), 5)
        self.assertEqual(budget_delta(-50, 70, None, None, limits), pick("squeeze", 0, -1))
        self.assertEqual(budget_delta(-51, 70, None, None, limits), 0)
        self.assertEqual(budget_delta(-52, 69, None, None, limits), 1)


class DecisionTest(unittest.TestCase):
    def test_first_valid_field_is_a_cut(self):
        loop = LoopUnit()
        loop.run(boundary(bank_at(10)))
        # bin 10 is -65 pixels, 25 beyond the near budget, so t = 25 * 16
        self.assertEqual((loop.translation, loop.cuts), (400, 1))
        self.assertEqual(loop.step, 65536 - 4096 * 400 // WIDTH)

    def test_slew_within_a_shot(self):
        loop = LoopUnit()
        loop.run(boundary(bank_at(10)))
        near = histogram({10: 38, 11: 2})
        loop.run(boundary(np.array([near] * 3), near_pct=pick("slew", 255, 0)))
        self.assertEqual(loop.target, 352)
        self.assertEqual((loop.translation, loop.cuts), (397, 1))

    def test_cut(self):
        loop = LoopUnit()
        loop.run(boundary(bank_at(10)))
        loop.run(boundary(bank_at(pick("cut", 50, 10))))
        self.assertEqual((loop.translation, loop.cuts, loop.last_cut), (0, 2, True))

    def test_invalid_field_holds_and_keeps_reference(self):
        loop = LoopUnit()
        loop.run(boundary(bank_at(10)))
        reference = loop.reference.copy()
        loop.run(boundary(bank_at(50), good=pick("hold", False, True)))
        self.assertEqual(loop.translation, 400)
        self.assertTrue(np.array_equal(loop.reference, reference))
        loop.run(boundary(bank_at(10, count=pick("hold", 2, 40))))
        self.assertEqual(loop.translation, 400)
        self.assertFalse(loop.last_valid)

    def test_settings_change_holds(self):
        loop = LoopUnit()
        loop.run(boundary(bank_at(10)))
        loop.run(boundary(bank_at(50), tags=(pick("tags", -20, SEARCH_MIN), 2)))
        self.assertEqual((loop.translation, loop.cuts, loop.last_cut), (400, 1, False))
        self.assertEqual(loop.reference_tags, (-20, 2))

    def test_interlaced_jump_waits_for_first_field(self):
        loop = LoopUnit()
        loop.run(boundary(bank_at(10), parity=1, previous=0))
        self.assertEqual(loop.translation, 400)
        # a cut in a first field would land on a second field, so it waits
        loop.run(boundary(bank_at(50), parity=0, previous=pick("defer", 1, 0)))
        self.assertEqual((loop.translation, loop.pending), (400, True))
        loop.run(boundary(bank_at(32), parity=1, previous=0))
        self.assertEqual((loop.translation, loop.pending, loop.cuts), (0, False, 2))

    def test_jump_after_progressive_waits_for_second_field(self):
        # After two fields with f = 0 a jump is taken provisionally and withdrawn when the next field has f = 1
        loop = LoopUnit()
        loop.run(boundary(bank_at(10), parity=0, previous=0))
        self.assertEqual((loop.translation, loop.cuts, loop.provisional), (400, 1, True))
        self.assertTrue(loop.field_start(pick("withdraw", 1, 0)))
        self.assertEqual((loop.translation, loop.step, loop.pending, loop.cuts), (0, 65536, True, 0))
        # the boundary of that second field takes its own target
        loop.run(boundary(bank_at(60), parity=1, previous=0))
        self.assertEqual((loop.translation, loop.pending, loop.cuts, loop.provisional), (-400, False, 1, False))

    def test_progressive_jump_stands(self):
        loop = LoopUnit()
        loop.run(boundary(bank_at(10), parity=0, previous=0))
        self.assertFalse(loop.field_start(pick("progressive", 0, 1)))
        self.assertEqual((loop.translation, loop.pending, loop.cuts), (400, False, 1))
        # a jump after f = 1 lands on a first field and is never withdrawn
        loop.run(boundary(bank_at(60), parity=1, previous=0))
        self.assertFalse(loop.provisional)

    def test_withdrawn_jump_keeps_the_clamp(self):
        # the withdrawn jump leaves the held translation clamped to the new width, as a deferral would
        loop = LoopUnit()
        loop.run(boundary(bank_at(10), parity=0, previous=0))
        near = Boundary(True, bank_at(60), (SEARCH_MIN, 2), pick("narrow", 512, WIDTH), 0, 0,
                        settings(edge_near=-100))
        loop.run(near)
        loop.field_start(1)
        self.assertEqual((loop.translation, loop.step), (315, 65536 - 4096 * 315 // 512))

    def test_pending_jump_survives_invalid_field(self):
        loop = LoopUnit()
        loop.run(boundary(bank_at(10), parity=1, previous=0))
        loop.run(boundary(bank_at(60), parity=0, previous=1))
        loop.run(boundary(bank_at(60), parity=1, previous=0, good=pick("survive", False, True)))
        self.assertTrue(loop.pending)
        loop.run(boundary(bank_at(60), parity=0, previous=1))
        self.assertTrue(loop.pending)
        # bin 60 is 85 pixels, 25 beyond the far budget
        loop.run(boundary(bank_at(60), parity=1, previous=0))
        self.assertEqual((loop.translation, loop.pending, loop.cuts), (-400, False, 2))

    def test_manual_mode_clamps(self):
        loop = LoopUnit()
        clamped = loop.run(boundary(bank_at(10), control=0,
                                    manual_translation=pick("manual", 5000, 1000)))
        self.assertTrue(clamped)
        self.assertEqual(loop.translation, 8 * WIDTH // 13)
        self.assertEqual(loop.cuts, 0)

    def test_cut_threshold(self):
        reference = np.array([histogram({10: 100})] * 3)
        new = np.array([histogram({10: 80, 11: 20})] * 3)
        # diff 120 of a total of 600: 256 * 120 = 30720 against 51 * 600 and 52 * 600
        self.assertTrue(cut_detected(new, reference, pick("threshold", 51, 52)))
        self.assertFalse(cut_detected(new, reference, 52))


if __name__ == "__main__":
    unittest.main()
