import unittest

import numpy as np

from model.loop import step_of
from model.resampler import load_coefficients, resample_line, source_positions
from model.tests import pick


class ResamplerTest(unittest.TestCase):
    def test_identity(self):
        generator = np.random.default_rng(1)
        for taps in (6, 8, 10):
            luma_table, chroma_table = load_coefficients(taps)
            for width in (256, 1280, 1920):
                luma = generator.integers(4, 1020, width)
                chroma = generator.integers(4, 1020, width)
                translation = pick("identity", 0, 1)
                out_luma, out_chroma = resample_line(luma, chroma, translation,
                                                     step_of(translation, width),
                                                     luma_table, chroma_table)
                self.assertTrue(np.array_equal(out_luma, luma), f"luma, {taps} taps, {width}")
                self.assertTrue(np.array_equal(out_chroma, chroma), f"chroma, {taps} taps, {width}")

    def test_unit_impulse(self):
        for taps in (6, 8, 10):
            luma_table, chroma_table = load_coefficients(taps)
            impulse = np.zeros(taps, dtype=np.int64)
            impulse[pick("impulse", taps // 2 - 1, taps // 2)] = 256
            self.assertTrue(np.array_equal(luma_table[0], impulse))
            self.assertTrue(np.array_equal(chroma_table[0], [0, 256, 0, 0]))
            for table in (luma_table, chroma_table):
                self.assertTrue(np.all(table.sum(axis=1) == 256))

    def test_flat_line_at_every_phase(self):
        luma_table, chroma_table = load_coefficients(8)
        width = 256
        level = pick("flat", 700, 1100)
        luma = np.full(width, 700)
        for translation in range(-157, 158, 7):
            out_luma, out_chroma = resample_line(luma, luma, translation,
                                                 step_of(translation, width),
                                                 luma_table, chroma_table)
            self.assertTrue(np.all(out_luma == level) and np.all(out_chroma == level))

    def test_source_range(self):
        for width in (256, 1280, 1920):
            limit = 8 * width // 13
            for translation in (-limit, limit):
                position = source_positions(width, translation, step_of(translation, width))
                self.assertGreaterEqual(position[0], 0)
                self.assertLess(position[-1], pick("range", width, width - 1) * 65536)


if __name__ == "__main__":
    unittest.main()
