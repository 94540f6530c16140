#!/usr/bin/env python3
"""Supply feed points for sign-off's drop analysis: each crossing of the block's TopMetal1 straps with
the chip's TopMetal2 straps, at an assumed chip pitch. Prints the [power] sources as TOML."""
import argparse
import re


def straps(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    block = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)[1]
    found = {}
    for net in re.split(r"^\s*- ", block, flags=re.M)[1:]:
        name = net.split()[0]
        xs = {int(m[1]) / units for m in re.finditer(r"TopMetal1 \d+ \+ SHAPE STRIPE \( (\d+) \d+ \) \( \1 \d+ \)", net)}
        spans = [(int(m[1]) / units, int(m[2]) / units) for m in re.finditer(r"TopMetal1 \d+ \+ SHAPE STRIPE \( \d+ (\d+) \) \( \d+ (\d+) \)", net)]
        if xs:
            found[name] = (sorted(xs), min(s[0] for s in spans), max(s[1] for s in spans))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--pitch", type=float, default=200.0, help="chip TopMetal2 pitch in um")
    parser.add_argument("--offset", type=float, default=100.0, help="first chip strap above the strap ends, in um")
    args = parser.parse_args()
    for net, (xs, low, high) in sorted(straps(args.def_file).items()):
        ys = []
        y = low + args.offset
        while y < high:
            ys.append(y)
            y += args.pitch
        points = [f'["TopMetal1", {x:.2f}, {y:.2f}]' for y in ys for x in xs]
        lines = [", ".join(points[i:i + 4]) for i in range(0, len(points), 4)]
        print(f"sources.{net} = [\n  " + ",\n  ".join(lines) + ",\n]")


if __name__ == "__main__":
    main()
