#!/usr/bin/env python3
"""Metal4 power straps of a final DEF and the Metal4 tracks that they block."""

import argparse
import re

# Metal4 wide-metal spacing and half the routing wire width, in DEF units (nm)
SPACING = 240
HALF_WIRE = 100


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()
    text = open(args.def_file).read()
    if "SPECIALNETS" not in text:
        raise SystemExit("metal4_share: no SPECIALNETS section in " + args.def_file)
    special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    straps = re.findall(r"Metal4 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", special)
    tracks = re.search(r"TRACKS X (\d+) DO (\d+) STEP (\d+) LAYER Metal4", text)
    if not straps or not tracks:
        raise SystemExit("metal4_share: no Metal4 stripes or tracks in " + args.def_file)

    start, count, step = map(int, tracks.groups())
    centres = sorted({(int(x), int(width)) for width, x, _, _, _ in straps})
    blocked = set()
    for centre, width in centres:
        reach = width // 2 + SPACING + HALF_WIRE
        for index in range(count):
            if abs(start + index * step - centre) < reach:
                blocked.add(index)
    widths = sorted({width / 1000 for _, width in centres})
    print("metal4_share: %d straps, width %s um, %d of %d vertical tracks blocked (%.1f%%)"
          % (len(centres), "/".join("%g" % width for width in widths), len(blocked), count,
             100.0 * len(blocked) / count))


if __name__ == "__main__":
    main()
