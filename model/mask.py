"""ROI mask propagation through three levels of 5/3 synthesis support."""

import numpy as np

from scaler import BLOCK_LAYOUT, block_origin, block_size

TILE = 128
LEVELS = 3
BEATS_PER_LINE = TILE // 8
BEATS_PER_TILE = TILE * BEATS_PER_LINE


def propagate_1d(mask, axis):
    """Splits a boolean array along axis into its low and high halves' masks."""
    mask = np.moveaxis(np.asarray(mask, dtype=bool), axis, 0)
    half = mask.shape[0] // 2
    even = mask[0::2]
    odd = mask[1::2]
    low = np.zeros((half,) + mask.shape[1:], dtype=bool)
    high = np.zeros_like(low)

    # sample 2m marks L[m], H[m-1], H[m]
    low |= even
    high |= even
    high[:-1] |= even[1:]

    # sample 2m+1 marks L[m], L[m+1], H[m-1], H[m], H[m+1]
    low |= odd
    low[1:] |= odd[:-1]
    high |= odd
    high[:-1] |= odd[1:]
    high[1:] |= odd[:-1]

    return np.moveaxis(low, 0, axis), np.moveaxis(high, 0, axis)


def propagate(pixel_mask):
    """Per-subband masks, keyed "HL1" ... "HH3" and "LL3", indexed [row, column]."""
    bands = {}
    current = np.asarray(pixel_mask, dtype=bool)
    for level in range(1, LEVELS + 1):
        low, high = propagate_1d(current, axis=1)
        ll, lh = propagate_1d(low, axis=0)
        hl, hh = propagate_1d(high, axis=0)
        bands["HL%d" % level] = hl
        bands["LH%d" % level] = lh
        bands["HH%d" % level] = hh
        current = ll
    bands["LL%d" % LEVELS] = current
    return bands


def block_mask(bands, index):
    """ROI flags of block `index`, row-major."""
    band, level, _ = BLOCK_LAYOUT[index]
    row, column = block_origin(index)
    size = block_size(index)
    region = bands["%s%d" % (band, level)][row:row + size, column:column + size]
    return [int(v) for v in region.reshape(-1)]


def pixel_mask_from_beats(beats):
    """128 x 128 pixel mask from 2048 mask bytes, bit i is pixel 8k + i."""
    data = np.array(beats, dtype=np.uint8).reshape(TILE, BEATS_PER_LINE)
    bits = np.unpackbits(data[:, :, None], axis=2, bitorder="little")
    return bits.reshape(TILE, TILE).astype(bool)


def beats_from_pixel_mask(pixel_mask):
    bits = np.asarray(pixel_mask, dtype=np.uint8).reshape(TILE, BEATS_PER_LINE, 8)
    return [int(v) for v in np.packbits(bits, axis=2, bitorder="little").reshape(-1)]
