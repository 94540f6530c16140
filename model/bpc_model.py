#!/usr/bin/env python3
"""Reference model of the ROI scaler and bit-plane coder."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import casefile
import stream
from scaler import sram_words

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BAND_ORDER = ["HL1", "LH1", "HH1", "HL2", "LH2", "HH2", "LL3", "HL3", "LH3", "HH3"]


def case_folder(name):
    return name if os.path.isdir(name) else os.path.join(ROOT, "tests", "cases", name)


def is_respin(name):
    """Cases named respin_* expect the respin's behaviour."""
    return os.path.basename(os.path.normpath(case_folder(name))).startswith("respin_")


def load(name):
    coef, masks, configs, expect, meta = casefile.read_case(case_folder(name))
    return stream.run(coef, masks, configs, respin=is_respin(name)), expect, meta


def write_trace(result, out):
    os.makedirs(out, exist_ok=True)
    for tile in result.tiles:
        for coded in tile.blocks:
            block = coded.block
            stem = os.path.join(out, "t%d_b%d" % (tile.number, block.index))

            with open(stem + ".ops", "w") as handle:
                for op in coded.ops:
                    handle.write(" ".join(str(field) for field in op) + "\n")

            with open(stem + ".out", "w") as handle:
                for kind, value in coded.events:
                    handle.write("B %02x\n" % value if kind == "B" else "%s %d\n" % (kind, value))

            with open(stem + ".blk", "w") as handle:
                handle.write("desc %d %d %d %d %d %d %d\n" % (
                    block.index, tile.number % 2, block.shift, block.style,
                    block.top_plane, int(block.coded), int(block.small)))
                for word in sram_words(block):
                    handle.write("%016x\n" % word)


def write_masks(result, out):
    os.makedirs(out, exist_ok=True)
    for tile in result.tiles:
        planes = [("pixel", tile.pixel_mask)] + [(band, tile.bands[band]) for band in BAND_ORDER]
        for name, plane in planes:
            rows, columns = plane.shape
            path = os.path.join(out, "t%d_%s.hex" % (tile.number, name.lower()))
            with open(path, "w") as handle:
                handle.write("// tile %d %s %dx%d, bit x of a line is column x\n"
                             % (tile.number, name, rows, columns))
                for row in plane:
                    value = sum(1 << x for x, bit in enumerate(row) if bit)
                    handle.write("%0*x\n" % (columns // 4, value))


def check(name, result, expect, meta):
    """Recomputes a case from its stimulus and compares it with its expected words."""
    lines = [casefile.expect_line(tile.number, coded.block.index, kind, data, last)
             for tile in result.tiles for coded in tile.blocks
             for kind, data, last in coded.words]
    errors = []
    if lines != expect:
        mismatch = next((n for n, (a, b) in enumerate(zip(lines, expect)) if a != b),
                        min(len(lines), len(expect)))
        errors.append("expect.hex differs from the model at word %d (%d words against %d)"
                      % (mismatch, len(expect), len(lines)))
    tiles = meta[3]
    stats = meta[5 + 3 * tiles:7 + 3 * tiles]
    figures = [round(result.coded_planes_per_coefficient() * 1000),
               round(result.decisions_per_coefficient() * 1000)]
    if stats != figures:
        errors.append("statistics in meta.hex %s, model %s" % (stats, figures))
    for error in errors:
        print("%s: %s" % (name, error))
    return not errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for command, text in (("trace", "per-block op stream, coder outputs and SRAM words"),
                          ("mask", "subband ROI masks of every tile")):
        sub = commands.add_parser(command, help=text)
        sub.add_argument("--case", required=True, help="case name or folder")
        sub.add_argument("--out", required=True)
    sub = commands.add_parser("check", help="recompute cases and compare with their files")
    sub.add_argument("cases", nargs="*")
    sub = commands.add_parser("stats", help="print the statistics of cases")
    sub.add_argument("cases", nargs="*")
    args = parser.parse_args()

    if args.command in ("check", "stats"):
        names = args.cases or sorted(os.listdir(os.path.join(ROOT, "tests", "cases")))
        if not names:
            print("no cases found")
            return 1
        failed = 0
        for name in names:
            result, expect, meta = load(name)
            if args.command == "stats":
                print("%-12s all    coded planes/coef %6.3f  MQ decisions/coef %6.3f" % (
                    name, result.coded_planes_per_coefficient(), result.decisions_per_coefficient()))
                for tile in result.tiles:
                    single = stream.CaseResult([tile], False, False, False)
                    print("%-12s tile %d coded planes/coef %6.3f  MQ decisions/coef %6.3f  s %2d  style %02x" % (
                        "", tile.number, single.coded_planes_per_coefficient(),
                        single.decisions_per_coefficient(), tile.shift, tile.style))
            elif not check(name, result, expect, meta):
                failed += 1
        if args.command == "check":
            print("CHECK %s (%d of %d cases differ)" % ("FAIL" if failed else "PASS", failed, len(names)))
        return 1 if failed else 0

    result, _, _ = load(args.case)
    if args.command == "trace":
        write_trace(result, args.out)
    else:
        write_masks(result, args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
