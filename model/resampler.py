"""Resampler reference for one line of one eye."""

import json
import os

import numpy as np

COEFFICIENTS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "coefficients.json")


def load_coefficients(luma_taps=8, path=COEFFICIENTS):
    with open(path) as handle:
        tables = json.load(handle)
    luma = np.array(tables["luma"][str(luma_taps)], dtype=np.int64)
    chroma = np.array(tables["chroma"], dtype=np.int64)
    if luma.shape != (32, luma_taps) or chroma.shape != (32, 4):
        raise ValueError(f"{path}: unexpected table shapes {luma.shape} and {chroma.shape}")
    return luma, chroma


def source_positions(width, translation, step):
    """P(x) in units of 2^-16 pixel for every output pixel x."""
    start = 2048 * (translation + abs(translation))
    return start + np.arange(width, dtype=np.int64) * step


def clip(values):
    return np.clip(values, 4, 1019)


def resample_line(luma, chroma, translation, step, luma_table, chroma_table):
    """Output luma and chroma of one line, for the eye's own translation."""
    luma = np.asarray(luma, dtype=np.int64)
    chroma = np.asarray(chroma, dtype=np.int64)
    width = len(luma)
    taps = luma_table.shape[1]
    x = np.arange(width, dtype=np.int64)
    position = source_positions(width, translation, step)
    n = position >> 16

    # luma
    phase = (position >> 11) & 31
    window = n[:, None] - taps // 2 + 1 + np.arange(taps)[None, :]
    samples = luma[np.clip(window, 0, width - 1)]
    luma_out = clip((np.sum(luma_table[phase] * samples, axis=1) + 128) >> 8)

    # chroma keeps the type (Cb or Cr) of the output pixel
    odd = (n ^ x) & 1
    base = n - odd
    chroma_phase = (odd << 4) | ((position >> 12) & 15)
    window = base[:, None] - 2 + 2 * np.arange(4)[None, :]
    window = np.where(window < 0, window & 1, window)
    window = np.where(window > width - 1, width - 2 + (window & 1), window)
    samples = chroma[window]
    chroma_out = clip((np.sum(chroma_table[chroma_phase] * samples, axis=1) + 128) >> 8)
    return luma_out, chroma_out
