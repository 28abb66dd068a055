"""Disparity estimator and statistics of one field."""

import numpy as np

CANDIDATES = 48
BLOCK_WIDTH = 32
BLOCK_LINES = 8
BINS = 64
REGIONS = 3


def decimate(luma):
    """Decimated lines of one eye from its field luma (lines, width)."""
    lines, width = luma.shape
    across = luma.reshape(lines, width // 4, 4).sum(axis=2) >> 4
    pairs = lines // 2
    even = across[0:2 * pairs:2]
    odd = across[1:2 * pairs:2]
    return (even + odd + 1) >> 1


def clamp_search_min(value):
    return max(-47, min(0, value))


def strip_count(strip_blocks, block_columns):
    return min(strip_blocks, block_columns // 2)


def block_sads(left, right, search_min):
    """SAD of every block and candidate, shape (rows, columns, 48)."""
    decimated_lines, width = left.shape
    rows = decimated_lines // BLOCK_LINES
    columns = width // BLOCK_WIDTH
    left = left[:rows * BLOCK_LINES].reshape(rows, BLOCK_LINES, width)
    right = right[:rows * BLOCK_LINES].reshape(rows, BLOCK_LINES, width)
    x = np.arange(width)
    sads = np.empty((rows, columns, CANDIDATES), dtype=np.int64)
    for k in range(CANDIDATES):
        index = np.clip(x + search_min + k, 0, width - 1)
        difference = np.abs(left - right[:, :, index]).sum(axis=1)
        sads[:, :, k] = difference[:, :columns * BLOCK_WIDTH].reshape(rows, columns, BLOCK_WIDTH).sum(axis=2)
    return sads


def block_texture(left):
    decimated_lines, width = left.shape
    rows = decimated_lines // BLOCK_LINES
    columns = width // BLOCK_WIDTH
    blocks = left[:rows * BLOCK_LINES, :columns * BLOCK_WIDTH].reshape(rows, BLOCK_LINES, columns, BLOCK_WIDTH)
    return np.abs(np.diff(blocks, axis=3)).sum(axis=(1, 3))


def winners(sads):
    """Best candidate, best and second SAD, and refined disparity of every block."""
    best_k = np.argmin(sads, axis=2)
    best = np.take_along_axis(sads, best_k[..., None], axis=2)[..., 0]

    k = np.arange(CANDIDATES)
    far_enough = np.abs(k[None, None, :] - best_k[..., None]) >= 2
    second = np.where(far_enough, sads, np.iinfo(np.int64).max).min(axis=2)

    inner = (best_k > 0) & (best_k < CANDIDATES - 1)
    a = np.take_along_axis(sads, np.clip(best_k - 1, 0, CANDIDATES - 1)[..., None], axis=2)[..., 0]
    c = np.take_along_axis(sads, np.clip(best_k + 1, 0, CANDIDATES - 1)[..., None], axis=2)[..., 0]
    den = a + c - 2 * best
    num = a - c
    magnitude = np.where((den == 0) | (4 * np.abs(num) < den), 0,
                         np.where(4 * np.abs(num) < 3 * den, 1, 2))
    offset = np.where(inner, np.sign(num) * magnitude, 0)
    disparity = np.clip(4 * best_k + offset, 0, 191)
    return best_k, best, second, disparity


def field_statistics(left_luma, right_luma, settings):
    """Histogram bank (3 regions x 64 bins) of one field and the per-block detail.

    settings holds the active search_min, strip_blocks, texture_min and
    confidence_min, with search_min and strip_blocks as register values.
    """
    left = decimate(left_luma)
    right = decimate(right_luma)
    search_min = clamp_search_min(settings["search_min"])
    sads = block_sads(left, right, search_min)
    rows, columns, _ = sads.shape
    texture = block_texture(left)
    best_k, best, second, disparity = winners(sads)
    confident = (texture >= settings["texture_min"]) & (second - best >= settings["confidence_min"])
    bins = disparity // 3

    strip = strip_count(settings["strip_blocks"], columns)
    column = np.arange(columns)
    region = np.where(column < strip, 0, np.where(column >= columns - strip, 2, 1))
    region = np.broadcast_to(region[None, :], (rows, columns))

    bank = np.zeros((REGIONS, BINS), dtype=np.int64)
    np.add.at(bank, (region[confident], bins[confident]), 1)
    detail = {
        "sads": sads, "texture": texture, "best_k": best_k, "best": best,
        "second": second, "disparity": disparity, "bins": bins,
        "confident": confident, "region": region,
    }
    tags = (search_min, strip)
    return bank, tags, detail
