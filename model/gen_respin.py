#!/usr/bin/env python3
"""Writes the metal-only respin's case folders, tests/cases/respin_*."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import casefile
import stream
from gen_cases import (CASES, Tile, case_workload, coefficient_beats, disc_mask, empty_mask,
                       mask_beats, small_tile, zero_tile)
from t1 import STYLE_CAUSAL


def case_causal():
    """Dense tiles with style bit 3 set, then clear, then set with reset and segmentation."""
    rng = np.random.default_rng(303)
    region = disc_mask(60, 70, 40)
    causal = small_tile(rng, 5, STYLE_CAUSAL, region, scale=4)
    plain = Tile(5, 0, region, dict(causal.blocks))
    mixed = small_tile(rng, 9, STYLE_CAUSAL | 0b100010, disc_mask(30, 90, 50), scale=4)
    return [causal, plain, mixed]


def case_underrun():
    """Background maxima on both sides of 2^s, each tile's flag read, held and cleared."""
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
    return tiles


CASE_BUILDERS = {
    "respin_causal": case_causal,
    "respin_underrun": case_underrun,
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
        expect(tile_flags(result) == [0, 1, 0, 0, 1], "underrun flags %s" % tile_flags(result))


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
        print("%-16s tiles %d  coded planes/coef %6.3f  MQ decisions/coef %6.3f  underrun %s" % (
            name, len(tiles), result.coded_planes_per_coefficient(),
            result.decisions_per_coefficient(), "".join(str(f) for f in tile_flags(result))))


if __name__ == "__main__":
    main()
