"""Test pictures shared with the testbench."""

import numpy as np

MASK32 = 0xFFFFFFFF


def mix(value):
    v = np.asarray(value, dtype=np.uint64) & MASK32
    v ^= v >> np.uint64(16)
    v = (v * np.uint64(0x7FEB352D)) & MASK32
    v ^= v >> np.uint64(15)
    v = (v * np.uint64(0x846CA68B)) & MASK32
    v ^= v >> np.uint64(16)
    return v


def texture(seed, lines, positions):
    """T(x, l) for every line in lines (rows) and position in positions (columns)."""
    lines = np.asarray(lines, dtype=np.int64)[:, None]
    positions = np.asarray(positions, dtype=np.int64)[None, :]
    key = ((seed << 20) ^ (lines << 11) ^ (positions & 0x7FF)) & MASK32
    return mix(key)


def disparity_map(width, disparities):
    x = np.arange(width, dtype=np.int64)
    d0, d1, d2 = disparities
    return np.where(3 * x < width, d0, np.where(3 * x < 2 * width, d1, d2))


def luma_of(code):
    return (64 + (code & 0x3FF) * 7 // 8).astype(np.int64)


def chroma_of(code):
    return (448 + ((code >> np.uint64(16)) & 0x7F)).astype(np.int64)


def field_picture(width, height, seed, disparities, flat=False, lines=None):
    """Luma and chroma of both eyes, arrays of shape (lines, width)."""
    if lines is None:
        lines = np.arange(height)
    lines = np.asarray(lines)
    if flat:
        plane = np.full((len(lines), width), 512, dtype=np.int64)
        return {"l": (plane, plane.copy()), "r": (plane.copy(), plane.copy())}

    if max(abs(int(d)) for d in disparities) > 256:
        raise ValueError("disparity beyond 256 pixels")
    x = np.arange(width, dtype=np.int64)
    left = texture(seed, lines, x)
    right = texture(seed, lines, x - disparity_map(width, disparities))
    return {
        "l": (luma_of(left), chroma_of(left)),
        "r": (luma_of(right), chroma_of(right)),
    }
