import unittest

import numpy as np

from model.estimator import decimate, field_statistics
from model.loop import bin_disparity
from model.pictures import field_picture, mix
from model.tests import pick

SETTINGS = {"search_min": -24, "strip_blocks": 2, "texture_min": 512, "confidence_min": 64}


class EstimatorTest(unittest.TestCase):
    def test_hash(self):
        # values of the 32-bit mix worked by hand from its definition
        self.assertEqual(int(mix(0)), 0)
        self.assertEqual(int(mix(pick("hash", 1, 2))), 1753845952)

    def test_decimation(self):
        luma = np.arange(4 * 16, dtype=np.int64).reshape(4, 16) * 10
        decimated = decimate(luma)
        self.assertEqual(decimated.shape, (2, 4))
        # (0+10+20+30)>>4 = 3 and (160+...+190)>>4 = 43, averaged with rounding up
        self.assertEqual(int(decimated[0, 0]), pick("decimation", 23, 22))

    def test_winner_matches_disparity(self):
        width, height = 1280, 128
        for disparity in (-90, -41, -3, 0, 7, 50, 93):
            disparities = pick("winner", (disparity,) * 3, (disparity + 9,) * 3)
            picture = field_picture(width, height, 77, (disparity,) * 3)
            shifted = field_picture(width, height, 77, disparities)
            bank, tags, detail = field_statistics(picture["l"][0], shifted["r"][0], SETTINGS)
            expected = (disparity - 4 * tags[0] - 1) / 3
            # blocks whose match would leave the line see clamped candidates
            columns = np.arange(width // 128)
            inside = (128 * columns + disparity >= 0) & (128 * columns + 127 + disparity < width)
            kept = detail["confident"] & inside[None, :]
            confident = detail["bins"][kept]
            self.assertGreater(len(confident), detail["bins"].size // 2, f"disparity {disparity}")
            self.assertTrue(np.all(np.abs(confident - expected) <= 1.0),
                            f"disparity {disparity}: bins {sorted(set(confident.tolist()))}")
            self.assertEqual(int(bank.sum()), int(detail["confident"].sum()))
            self.assertLessEqual(abs(bin_disparity(tags[0], int(np.median(confident))) - disparity), 3)

    def test_regions(self):
        picture = field_picture(1920, 64, 5, (-60, 0, 60))
        bank, tags, _ = field_statistics(picture["l"][0], picture["r"][0],
                                         dict(SETTINGS, strip_blocks=pick("regions", 5, 4)))
        self.assertEqual(tags, (-24, 5))
        left, center, right = (set(np.nonzero(bank[region])[0].tolist()) for region in range(3))
        self.assertTrue(left <= {11, 12} and center <= {31, 32} and right <= {51, 52})

    def test_flat_field(self):
        picture = field_picture(256, 32, 5, (0, 0, 0), flat=pick("flat_field", True, False))
        bank, _, _ = field_statistics(picture["l"][0], picture["r"][0], SETTINGS)
        self.assertEqual(int(bank.sum()), 0)

    def test_strip_clamp(self):
        picture = field_picture(256, 32, 9, (8, 8, 8))
        _, tags, detail = field_statistics(picture["l"][0], picture["r"][0],
                                           dict(SETTINGS, strip_blocks=pick("strip", 7, 0)))
        self.assertEqual(tags[1], 1)
        self.assertEqual(detail["region"][0].tolist(), [0, 2])


if __name__ == "__main__":
    unittest.main()
