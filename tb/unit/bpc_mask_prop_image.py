#!/usr/bin/env python3
"""Packs the reference model's subband masks into mask SRAM words, 512 a tile.

Reads the files of `bpc_model.py mask` (t<tile>_<band>.hex) and writes one
hex word a line in tile order, for the mask propagator bench's +image.
"""

import argparse
import glob
import os
import re
import sys


def read_band(folder, tile, band):
    rows = []
    with open(os.path.join(folder, "t%d_%s.hex" % (tile, band))) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                rows.append(int(line, 16))
    return rows


def tile_words(folder, tile):
    words = [0] * 512
    for base, band in ((0, "hl1"), (128, "lh1"), (256, "hh1")):
        for y, row in enumerate(read_band(folder, tile, band)):
            words[base + 2 * y] = row & 0xFFFFFFFF
            words[base + 2 * y + 1] = row >> 32
    for base, band in ((384, "hl2"), (416, "lh2"), (448, "hh2")):
        for y, row in enumerate(read_band(folder, tile, band)):
            words[base + y] = row
    for base, low, high in ((480, "ll3", "hl3"), (496, "lh3", "hh3")):
        for y, (a, b) in enumerate(zip(read_band(folder, tile, low), read_band(folder, tile, high))):
            words[base + y] = (b << 16) | a
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("masks", help="folder written by bpc_model.py mask")
    parser.add_argument("out", help="image file to write")
    args = parser.parse_args()
    tiles = sorted({int(m.group(1)) for m in
                    (re.match(r"t(\d+)_hl1\.hex$", os.path.basename(p))
                     for p in glob.glob(os.path.join(args.masks, "t*_hl1.hex"))) if m})
    if not tiles or tiles != list(range(len(tiles))):
        print("no complete set of tiles in %s" % args.masks)
        return 1
    with open(args.out, "w") as handle:
        for tile in tiles:
            for word in tile_words(args.masks, tile):
                handle.write("%08x\n" % word)
    return 0


if __name__ == "__main__":
    sys.exit(main())
