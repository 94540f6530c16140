#!/usr/bin/env python3
"""Writes the metal-only respin's case folders, tests/cases/respin_*."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import casefile
import mask
import stream
from gen_cases import (CASES, Tile, case_workload, coefficient_beats, disc_mask, empty_mask,
                       mask_beats, rect_mask, small_tile, zero_tile)
from scaler import BLOCKS_PER_TILE, BLOCK_LAYOUT, block_origin, block_size
from t1 import STYLE_CAUSAL

# LL3 coefficient (6, 10) is ROI only through the dilation of all three levels
DILATED_PIXEL = (41, 73)
DILATED_CORNER = (6, 10)


def case_causal():
    """Dense tiles with style bit 3 set, then clear, then set with reset and segmentation."""
    rng = np.random.default_rng(303)
    region = disc_mask(60, 70, 40)
    causal = small_tile(rng, 5, STYLE_CAUSAL, region, scale=4)
    plain = Tile(5, 0, region, dict(causal.blocks))
    mixed = small_tile(rng, 9, STYLE_CAUSAL | 0b100010, disc_mask(30, 90, 50), scale=4)
    return [causal, plain, mixed]


def subband(index):
    band, level, _ = BLOCK_LAYOUT[index]
    return "%s%d" % (band, level)


def roi_tile(shift, pixel_mask, roi_magnitude, ring_magnitude):
    """Every ROI coefficient at roi_magnitude and the background ring around the dilated
    mask at ring_magnitude, with signs alternating like a checkerboard."""
    bands = mask.propagate(pixel_mask)
    blocks = zero_tile()
    for index in range(BLOCKS_PER_TILE):
        roi = bands[subband(index)]
        ring = np.zeros_like(roi)
        padded = np.pad(roi, 1)
        for dy in (-1, 0, 1):
            for dx in (-1, 0, 1):
                ring |= padded[1 + dy:1 + dy + roi.shape[0], 1 + dx:1 + dx + roi.shape[1]]
        ring &= ~roi

        row, column = block_origin(index)
        size = block_size(index)
        window = (slice(row, row + size), slice(column, column + size))
        y, x = np.mgrid[0:size, 0:size]
        sign = np.where((y + x) % 2, -1, 1)
        blocks[index] = sign * np.where(roi[window], roi_magnitude, np.where(ring[window], ring_magnitude, 0))
    return Tile(shift, 0, pixel_mask, blocks)


def bands_without_dilation(pixel_mask, plain_level):
    """Subband masks with one level split plainly, each coefficient taking its own two samples."""
    def split(current, axis):
        current = np.moveaxis(current, axis, 0)
        plain = current[0::2] | current[1::2]
        return np.moveaxis(plain, 0, axis), np.moveaxis(plain.copy(), 0, axis)

    bands = {}
    current = np.asarray(pixel_mask, dtype=bool)
    for level in range(1, mask.LEVELS + 1):
        split_1d = split if level == plain_level else mask.propagate_1d
        low, high = split_1d(current, 1)
        bands["LL%d" % level], bands["LH%d" % level] = split_1d(low, 0)
        bands["HL%d" % level], bands["HH%d" % level] = split_1d(high, 0)
        current = bands["LL%d" % level]
    return bands


def case_underrun():
    """Background maxima on both sides of 2^s, each tile's flag read, held and cleared.
    The last two tiles have ROI coefficients at 2^s or above and background below it."""
    tiles = []
    for shift, peak in ((14, 16383), (13, 8192), (13, 8191), (0, 0), (0, 1)):
        blocks = zero_tile()
        blocks[4][5, 6] = -3
        blocks[17][2, 9] = 2
        blocks[9][30, 1] = -peak if peak else 0
        tiles.append(Tile(shift, 0, empty_mask(), blocks))
    # an all-zero tile at s = 0 has no background to reach 2^0
    tiles[3].blocks[4][5, 6] = 0
    tiles[3].blocks[17][2, 9] = 0

    # ROI at 2^9 from one pixel, background ring at 2^9 - 1, one ROI coefficient at the top
    pixel = np.zeros((mask.TILE, mask.TILE), dtype=bool)
    pixel[DILATED_PIXEL] = True
    tiles.append(roi_tile(9, pixel, 512, 511))
    tiles[5].blocks[9][20, 5] = -16383

    # ROI at 1 against a zero background at s = 0, the mask on the tile's right edge
    tiles.append(roi_tile(0, rect_mask(89, 98, 121, 128), 1, 0))
    return tiles


def case_underrun_clear():
    """One tile in which only the last block reaches 2^s, on its last beat, so the scaler's
    held summary still meets the compare when the bench clears the flag with the scaler idle."""
    blocks = zero_tile()
    blocks[4][5, 6] = -3
    blocks[17][2, 9] = 15
    blocks[18][15, 15] = -16
    return [Tile(4, 0, empty_mask(), blocks)]


CASE_BUILDERS = {
    "respin_causal": case_causal,
    "respin_underrun": case_underrun,
    "respin_underrun_clear": case_underrun_clear,
    # the sustained workload again, for the respin's throughput figures and its STATUS bit 3
    "respin_workload": case_workload,
}


def tile_flags(result):
    return [int(any(stream.underruns(coded.block) for coded in tile.blocks)) for tile in result.tiles]


def check_features(name, tiles, result):
    def expect(condition, text):
        if not condition:
            raise AssertionError("case %s: %s" % (name, text))

    if name == "respin_causal":
        base = stream.run(coefficient_beats(tiles), mask_beats(tiles), [(t.shift, t.style) for t in tiles])
        for number, tile in enumerate(tiles):
            changed = [c.words for c in result.tiles[number].blocks] != [c.words for c in base.tiles[number].blocks]
            expect(changed == bool(tile.style & STYLE_CAUSAL),
                   "tile %d: causal coding %s the words" % (number, "keeps" if not changed else "changes"))
    elif name == "respin_workload":
        base = stream.run(coefficient_beats(tiles), mask_beats(tiles), [(t.shift, t.style) for t in tiles])
        expect([c.words for c in result.blocks()] == [c.words for c in base.blocks()],
               "style 0 words differ from the base")
    elif name == "respin_underrun":
        expect(tile_flags(result) == [0, 1, 0, 0, 1, 0, 0], "underrun flags %s" % tile_flags(result))

        # the flag of the last two tiles would be 1 with every coefficient taken as background
        for number in (5, 6):
            tile = result.tiles[number]
            threshold = 1 << tile.shift
            roi = [m for c in tile.blocks for m, r in zip(c.block.magnitude, c.block.roi) if r]
            background = [m for c in tile.blocks for m, r in zip(c.block.magnitude, c.block.roi) if not r]
            expect(min(roi) >= threshold and max(background) < threshold,
                   "tile %d: ROI and background are not on either side of 2^s" % number)

        tile = result.tiles[5]
        corner = next(c.block for c in tile.blocks if c.block.index == 15)
        place = DILATED_CORNER[0] * corner.width + DILATED_CORNER[1]
        expect(corner.roi[place] and corner.magnitude[place] == 1 << tile.shift,
               "LL3 %s is not ROI at 2^s" % (DILATED_CORNER,))
        for level in range(1, mask.LEVELS + 1):
            plain = bands_without_dilation(tile.pixel_mask, level)["LL3"]
            expect(not plain[DILATED_CORNER], "LL3 %s is ROI without the dilation of level %d"
                   % (DILATED_CORNER, level))

    elif name == "respin_underrun_clear":
        last = result.tiles[-1]
        flags = [stream.underruns(coded.block) for coded in last.blocks]
        expect(flags == [False] * (BLOCKS_PER_TILE - 1) + [True],
               "underrun flags of the last tile's blocks %s" % flags)
        expect(last.blocks[-1].block.magnitude[-1] == 1 << last.shift,
               "the last coefficient of the last block is not at 2^s")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", default=CASES)
    args = parser.parse_args()

    for name in args.cases or CASE_BUILDERS:
        tiles = CASE_BUILDERS[name]()
        coef = coefficient_beats(tiles)
        masks = mask_beats(tiles)
        result = stream.run(coef, masks, [(tile.shift, tile.style) for tile in tiles], respin=True)
        check_features(name, tiles, result)
        folder = os.path.join(args.out, name)
        casefile.write_case(folder, coef, masks, result)
        for file_name in ("meta.hex", "coef.hex", "mask.hex", "expect.hex"):
            path = os.path.join(folder, file_name)
            text = open(path).read()
            open(path, "w").write(text.replace("gen_cases.py", "gen_respin.py", 1))
        # expected STATUS bit 3 after each tile, read by the respin testbench
        with open(os.path.join(folder, "underrun.hex"), "w") as handle:
            handle.write(casefile.HEADER.replace("gen_cases", "gen_respin"))
            handle.write("".join("%x\n" % flag for flag in tile_flags(result)))
        print("%-22s tiles %d  coded planes/coef %6.3f  MQ decisions/coef %6.3f  underrun %s" % (
            name, len(tiles), result.coded_planes_per_coefficient(),
            result.decisions_per_coefficient(), "".join(str(f) for f in tile_flags(result))))


if __name__ == "__main__":
    main()
