#!/usr/bin/env python3
"""Writes the testbench's case folders under tests/cases."""

import argparse
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import casefile
import mask
import stream
from scaler import BLOCKS_PER_TILE, BLOCK_LAYOUT, beat_position, block_size

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
INDEX_ORDER = list(range(BLOCKS_PER_TILE))
RESERVED_INDEX = 25


class Tile:
    def __init__(self, shift, style, pixel_mask, blocks, order=None):
        self.shift = shift
        self.style = style
        self.pixel_mask = pixel_mask
        self.blocks = blocks
        self.order = order or INDEX_ORDER
        self.reserved_before = set()
        self.last_early = set()
        self.last_missing = set()
        self.mask_last_early = False


# masks

def disc_mask(center_y, center_x, radius):
    y, x = np.mgrid[0:mask.TILE, 0:mask.TILE]
    return (y - center_y) ** 2 + (x - center_x) ** 2 <= radius ** 2


def rect_mask(top, bottom, left, right):
    region = np.zeros((mask.TILE, mask.TILE), dtype=bool)
    region[top:bottom, left:right] = True
    return region


def full_mask():
    return np.ones((mask.TILE, mask.TILE), dtype=bool)


def empty_mask():
    return np.zeros((mask.TILE, mask.TILE), dtype=bool)


# coefficients

def activity(rng, size, cells=4):
    """Smooth positive field that clusters large coefficients like edges do."""
    coarse = rng.gamma(1.5, 1.0 / 1.5, size=(cells, cells))
    return np.kron(coarse, np.ones((size // cells, size // cells)))


def laplacian_block(rng, size, scale, limit=16383, peaking=1.0):
    """Laplacian magnitudes; a peaking above 1 thins out the small ones."""
    magnitude = scale * rng.exponential(1.0, size=(size, size)) ** peaking * activity(rng, size)
    magnitude = np.minimum(np.floor(magnitude), limit).astype(np.int64)
    sign = np.where(rng.random((size, size)) < 0.5, -1, 1)
    return magnitude * sign


def wavelet_tile(rng, scales, peaking=1.0):
    """One block array per index, scales keyed by level ("LL" for LL3)."""
    blocks = {}
    for index, (band, level, _) in enumerate(BLOCK_LAYOUT):
        scale = scales["LL"] if band == "LL" else scales[level]
        blocks[index] = laplacian_block(rng, block_size(index), scale, peaking=peaking)
    return blocks


def zero_tile():
    return {index: np.zeros((block_size(index),) * 2, dtype=np.int64)
            for index in range(BLOCKS_PER_TILE)}


# case definitions

def case_workload():
    rng = np.random.default_rng(2024)
    tiles = []
    shapes = [disc_mask(64, 64, 51), disc_mask(58, 70, 50), rect_mask(16, 112, 20, 105)]
    # Tuned to land just above 20 coded planes and 14 MQ decisions per
    # coefficient in every tile. More decisions than 15 a coefficient would
    # exceed what 3 lanes can code at 5 cycles a coefficient.
    for shape in shapes:
        blocks = wavelet_tile(rng, {1: 0.17, 2: 0.255, 3: 0.38, "LL": 0.68}, peaking=4.5)
        tiles.append(Tile(11, 0, shape, blocks))
    return tiles


def small_tile(rng, shift, style, pixel_mask, scale=3):
    return Tile(shift, style, pixel_mask, wavelet_tile(rng, {1: scale, 2: scale, 3: scale, "LL": scale}))


def case_mixed():
    rng = np.random.default_rng(11)
    left_region = rect_mask(0, 128, 0, 48)

    # tile 0 at s = 10
    tile0 = small_tile(rng, 10, 0, left_region, scale=1)
    tile0.blocks[1] = laplacian_block(rng, 32, 6)
    tile0.blocks[3] = np.zeros((32, 32), dtype=np.int64)

    # Column 0 is all significant after the top plane, so the SP scan skips
    # it while (0, 1) still needs its negative left neighbour for the sign.
    skipped_sign = np.zeros((32, 32), dtype=np.int64)
    skipped_sign[0:4, 0] = [-8, 8, 8, 8]
    skipped_sign[0, 1] = 4
    tile0.blocks[5] = skipped_sign

    over = tile0.blocks[8].copy()
    over[0, 0] = 20000
    over[5, 7] = -32768
    over[9, 30] = -20000
    tile0.blocks[8] = over

    # tile 1 at s = 12 with context reset and segmentation symbols
    tile1 = small_tile(rng, 12, 0b100010, disc_mask(64, 64, 40), scale=1)

    # tile 2 at s = 15, one 16 x 16 block reaching plane 28
    tile2 = small_tile(rng, 15, 0, rect_mask(0, 128, 0, 64), scale=0.5)
    deep = rng.integers(0, 16384, size=(16, 16)) * np.where(rng.random((16, 16)) < 0.5, -1, 1)
    deep[3, 3] = 16383
    tile2.blocks[15] = deep
    return [tile0, tile1, tile2]


def case_r2_sequence():
    rng = np.random.default_rng(22)
    tile = small_tile(rng, 4, 0, disc_mask(64, 64, 48), scale=2)
    for index in (0, 2, 3, 5, 15):
        tile.blocks[index] = laplacian_block(rng, block_size(index), 120)
    for index in (1, 4):
        tile.blocks[index] = np.zeros((32, 32), dtype=np.int64)
    first = [0, 1, 2, 15, 3, 4, 16, 5]
    tile.order = first + [i for i in INDEX_ORDER if i not in first]
    return [tile]


def case_deep_flat():
    rng = np.random.default_rng(33)
    deep = Tile(15, 0, full_mask(), zero_tile())
    values = rng.integers(0, 16384, size=(32, 32))
    values[17, 5] = 16383
    deep.blocks[14] = values * np.where(rng.random((32, 32)) < 0.5, -1, 1)
    deep.order = [i for i in INDEX_ORDER if i != 14] + [14]
    flat = Tile(15, 0, disc_mask(64, 64, 50), zero_tile())
    tiny = small_tile(rng, 15, 0, empty_mask(), scale=0.6)
    return [deep, flat, tiny]


def case_dwt_order():
    rng = np.random.default_rng(44)
    tile = Tile(6, 0, disc_mask(60, 68, 45), wavelet_tile(rng, {1: 20, 2: 40, 3: 80, "LL": 200}))
    tile.order = [0, 1, 4, 5, 8, 9, 2, 3, 6, 7, 10, 11, 12, 13, 14, 15, 16, 17, 18]
    return [tile]


def case_framing():
    rng = np.random.default_rng(55)
    tile = small_tile(rng, 5, 0, disc_mask(64, 64, 45))
    tile.reserved_before = {2}
    tile.last_early = {6}
    tile.last_missing = {12}
    tile.mask_last_early = True
    tile.blocks[9][4, 4] = 20000
    return [tile]


def case_random(seed):
    def build():
        rng = np.random.default_rng(seed)
        shift = int(rng.integers(0, 16))
        style = int(rng.integers(0, 64))
        center = rng.integers(20, 108, size=2)
        radius = int(rng.integers(15, 60))
        return [small_tile(rng, shift, style, disc_mask(center[0], center[1], radius),
                           scale=float(rng.uniform(1, 6)))]
    return build


CASE_BUILDERS = {
    "workload": case_workload,
    "mixed": case_mixed,
    "r2_sequence": case_r2_sequence,
    "deep_flat": case_deep_flat,
    "dwt_order": case_dwt_order,
    "framing": case_framing,
    "random_1": case_random(101),
    "random_2": case_random(102),
    "random_3": case_random(103),
}


# beats

def coefficient_beats(tiles):
    beats = []
    for tile in tiles:
        for index in tile.order:
            if index in tile.reserved_before:
                beats.append((0x1234, RESERVED_INDEX, 0))
            values = tile.blocks[index]
            width = block_size(index)
            count = width * width
            for k in range(count):
                y, x = beat_position(k, width)
                last = k == count - 1
                if index in tile.last_early:
                    last = k == count - 2
                elif index in tile.last_missing:
                    last = False
                beats.append((int(values[y, x]) & 0xFFFF, index, int(last)))
    return beats


def mask_beats(tiles):
    beats = []
    for tile in tiles:
        data = mask.beats_from_pixel_mask(tile.pixel_mask)
        final = len(data) - 2 if tile.mask_last_early else len(data) - 1
        beats += [(value, int(k == final)) for k, value in enumerate(data)]
    return beats


def build_case(name):
    tiles = CASE_BUILDERS[name]()
    coef = coefficient_beats(tiles)
    masks = mask_beats(tiles)
    result = stream.run(coef, masks, [(tile.shift, tile.style) for tile in tiles])
    check_features(name, result)
    return coef, masks, result


# The cases promise particular blocks to the testbench, so a change of seed or
# data that loses one of them must stop the generator.
def check_features(name, result):
    def block(tile, index):
        return next(c.block for c in result.tiles[tile].blocks if c.block.index == index)

    def expect(condition, text):
        if not condition:
            raise AssertionError("case %s: %s" % (name, text))

    if name == "workload":
        for tile in result.tiles:
            single = stream.CaseResult([tile], False, False, False)
            expect(single.coded_planes_per_coefficient() >= 20,
                   "tile %d has fewer than 20 coded planes per coefficient" % tile.number)
            expect(single.decisions_per_coefficient() >= 14,
                   "tile %d has fewer than 14 MQ decisions per coefficient" % tile.number)
        expect(all(t.style == 0 and [c.block.index for c in t.blocks] == INDEX_ORDER
                   for t in result.tiles), "style or block order")
    elif name == "mixed":
        expect(not block(0, 3).coded, "tile 0 block 3 is not all zero")
        background = block(0, 1)
        expect(background.coded and not any(background.roi) and background.shift == 10,
               "tile 0 block 1 is not pure background at s = 10")
        skipped_sign = block(0, 5)
        expect(not any(skipped_sign.roi) and skipped_sign.top_plane == 3
               and skipped_sign.negative[0] == 1, "tile 0 block 5 is not the skipped-sign block")
        expect(block(0, 8).saturated, "no saturation in tile 0 block 8")
        deep = block(2, 15)
        expect(deep.shift == 15 and deep.top_plane == 28, "s = 15 block does not reach plane 28")
        expect([(t.shift, t.style) for t in result.tiles] == [(10, 0), (12, 0b100010), (15, 0)],
               "tile configuration")
    elif name == "r2_sequence":
        order = [c.block for c in result.tiles[0].blocks]
        expect(order[0].top_plane >= 8 and not order[1].coded and order[2].top_plane >= 8,
               "first three blocks are not deep, all zero, deep")
    elif name == "deep_flat":
        last = result.tiles[0].blocks[-1].block
        expect(last.passes == 85 and not any(c.block.coded for c in result.tiles[0].blocks[:-1]),
               "tile 0 is not one 29-plane block")
        expect(not any(c.block.coded for c in result.tiles[1].blocks), "tile 1 is not all zero")
        expect(max(c.block.top_plane for c in result.tiles[2].blocks) <= 3, "tile 2 is not flat")
    elif name == "framing":
        expect(result.coef_frame and result.mask_frame and result.saturated, "framing flags")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", default=CASES)
    args = parser.parse_args()

    for name in args.cases or CASE_BUILDERS:
        start = time.time()
        coef, masks, result = build_case(name)
        casefile.write_case(os.path.join(args.out, name), coef, masks, result)
        status = [flag for flag, value in (("SATURATED", result.saturated),
                                           ("COEF_FRAME", result.coef_frame),
                                           ("MASK_FRAME", result.mask_frame)) if value]
        print("%-12s tiles %d  coded planes/coef %6.3f  MQ decisions/coef %6.3f  status %s  (%.1f s)" % (
            name, len(result.tiles), result.coded_planes_per_coefficient(),
            result.decisions_per_coefficient(), "+".join(status) or "-", time.time() - start))


if __name__ == "__main__":
    main()
