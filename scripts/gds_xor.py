#!/usr/bin/env python3
"""XOR of the base and respin layouts on every layer below Metal1."""
import argparse
import sys
import time

import klayout.db as db

# Metal1 and up, with their vias, as the DEF is streamed with the kit's layer map. A metal-only
# respin may change these and nothing else.
ROUTING_LAYERS = {8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}


def read(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        sys.exit("gds_xor: %s has no cell %s" % (path, top_name))
    return layout, top


def layers(layout):
    return {(info.layer, info.datatype) for info in (layout.get_info(i) for i in layout.layer_indexes())}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("respin")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    base, base_top = read(args.base, args.top)
    respin, respin_top = read(args.respin, args.top)
    base_layers = layers(base)
    respin_layers = layers(respin)
    compared = sorted(key for key in set(base_layers) | set(respin_layers) if key[0] not in ROUTING_LAYERS)
    if not compared:
        sys.exit("gds_xor: no layer below Metal1 in either layout")

    # Hierarchical regions keep the cells' own shapes apart from their placements, which makes
    # the XOR of two layouts of the same cells quick.
    store = db.DeepShapeStore()
    store.threads = args.threads
    rows = []
    differing = 0
    for key in compared:
        start = time.time()
        regions = []
        for layout, top in ((base, base_top), (respin, respin_top)):
            regions.append(db.Region(top.begin_shapes_rec(layout.layer(*key)), store))
        difference = regions[0] ^ regions[1]
        count = difference.count()
        differing += count
        rows.append("%3d/%-3d %10d %10d %8d  %5.1f s" % (key[0], key[1], regions[0].count(), regions[1].count(),
                                                      count, time.time() - start))

    with open(args.report, "w") as handle:
        handle.write("# layer  base shapes  respin shapes  xor shapes  time\n")
        handle.write("\n".join(rows) + "\n")
        handle.write("XOR %s: %d layers below Metal1, %d differing shapes\n"
                     % ("EMPTY" if differing == 0 else "NOT EMPTY", len(compared), differing))
    print(open(args.report).read(), end="")
    return 0 if differing == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
