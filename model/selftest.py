#!/usr/bin/env python3
"""Decodes the model's own code-stream words and compares every coefficient."""

import argparse
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np

import casefile
import gen_cases
import mask
import mq
from mq import QE_TABLE

SELFTEST_CASES = ["mixed", "r2_sequence", "deep_flat", "dwt_order", "framing",
                  "random_1", "random_2", "random_3", "workload"]
TRUNCATION_BLOCKS = [("mixed", 0, 0), ("mixed", 1, 13), ("random_3", 0, 8),
                     ("dwt_order", 0, 16), ("framing", 0, 15), ("workload", 1, 17)]


# MQ decoder, T.800 C.3

class MQDecoder:
    def __init__(self, data):
        self.data = data
        self.highest_read = -1
        self.index = [0] * 19
        self.mps = [0] * 19
        self.reset_contexts()
        self.bp = 0
        self.c = self._byte(0) << 16
        self._byte_in()
        self.c = (self.c << 7) & 0xFFFFFFFF
        self.ct -= 7
        self.a = 0x8000

    def reset_contexts(self):
        for context in range(19):
            self.index[context] = 0
            self.mps[context] = 0
        self.index[0] = 4
        self.index[17] = 3
        self.index[18] = 46

    # Past the end of the segment the decoder is fed 0xFF, as the standard asks.
    def _byte(self, position):
        self.highest_read = max(self.highest_read, position)
        return self.data[position] if position < len(self.data) else 0xFF

    def _byte_in(self):
        if self._byte(self.bp) == 0xFF:
            if self._byte(self.bp + 1) > 0x8F:
                self.c += 0xFF00
                self.ct = 8
            else:
                self.bp += 1
                self.c += self._byte(self.bp) << 9
                self.ct = 7
        else:
            self.bp += 1
            self.c += self._byte(self.bp) << 8
            self.ct = 8

    def _renormalize(self):
        while True:
            if self.ct == 0:
                self._byte_in()
            self.a <<= 1
            self.c = (self.c << 1) & 0xFFFFFFFF
            self.ct -= 1
            if self.a & 0x8000:
                break

    def decode(self, context):
        qe, nmps, nlps, switch = QE_TABLE[self.index[context]]
        mps = self.mps[context]
        self.a -= qe
        if (self.c >> 16) < qe:
            # LPS exchange
            if self.a < qe:
                bit = mps
                self.index[context] = nmps
            else:
                bit = 1 - mps
                if switch:
                    self.mps[context] = 1 - mps
                self.index[context] = nlps
            self.a = qe
            self._renormalize()
            return bit
        self.c -= qe << 16
        if self.a & 0x8000:
            return mps
        # MPS exchange
        if self.a < qe:
            bit = 1 - mps
            if switch:
                self.mps[context] = 1 - mps
            self.index[context] = nlps
        else:
            bit = mps
            self.index[context] = nmps
        self._renormalize()
        return bit


# Table D.1 as printed: (sum H, sum V, sum D, label), "x" is any value and
# a trailing "+" means "at least".
ZC_ROWS_LL_LH = [
    (2, "x", "x", 8), (1, "1+", "x", 7), (1, 0, "1+", 6), (1, 0, 0, 5),
    (0, 2, "x", 4), (0, 1, "x", 3), (0, 0, "2+", 2), (0, 0, 1, 1), (0, 0, 0, 0),
]
ZC_ROWS_HH = [
    ("x", "3+", 8), ("1+", 2, 7), (0, 2, 6), ("2+", 1, 5), (1, 1, 4),
    (0, 1, 3), ("2+", 0, 2), (1, 0, 1), (0, 0, 0),
]

# Table D.3: (H, V) -> (label, XOR bit)
SIGN_CONTEXTS = {
    (1, 1): (13, 0), (1, 0): (12, 0), (1, -1): (11, 0),
    (0, 1): (10, 0), (0, 0): (9, 0), (0, -1): (10, 1),
    (-1, 1): (11, 1), (-1, 0): (12, 1), (-1, -1): (13, 1),
}


def _matches(pattern, value):
    if pattern == "x":
        return True
    if isinstance(pattern, str):
        return value >= int(pattern[:-1])
    return value == pattern


def zero_coding_label(band, h, v, d):
    if band == "HH":
        for hv, dd, label in ZC_ROWS_HH:
            if _matches(hv, h + v) and _matches(dd, d):
                return label
    if band == "HL":
        h, v = v, h
    for hh, vv, dd, label in ZC_ROWS_LL_LH:
        if _matches(hh, h) and _matches(vv, v) and _matches(dd, d):
            return label
    raise AssertionError("no Table D.1 row for %s %d %d %d" % (band, h, v, d))


def contribution(first, second):
    """Table D.2: each argument is 1, -1 or 0 for positive, negative, insignificant."""
    total = first + second
    return (total > 0) - (total < 0)


class BlockDecoder:
    def __init__(self, width, band, style, data):
        self.width = width
        self.band = band
        self.style = style
        self.mq = MQDecoder(data)
        self.magnitude = [[0] * width for _ in range(width)]
        self.state = [[0] * width for _ in range(width)]       # 0, +1 or -1 once significant
        self.significant_in = [[-1] * width for _ in range(width)]
        self.refined = [[False] * width for _ in range(width)]
        self.visited_in = [[-1] * width for _ in range(width)]
        self.segmentation_errors = 0

    def _sig(self, y, x):
        if 0 <= y < self.width and 0 <= x < self.width:
            return 1 if self.state[y][x] else 0
        return 0

    def _signed(self, y, x):
        if 0 <= y < self.width and 0 <= x < self.width:
            return self.state[y][x]
        return 0

    def _sums(self, y, x):
        h = self._sig(y, x - 1) + self._sig(y, x + 1)
        v = self._sig(y - 1, x) + self._sig(y + 1, x)
        d = (self._sig(y - 1, x - 1) + self._sig(y - 1, x + 1)
             + self._sig(y + 1, x - 1) + self._sig(y + 1, x + 1))
        return h, v, d

    def _scan(self):
        for stripe in range(0, self.width, 4):
            for x in range(self.width):
                yield stripe, x

    def _become_significant(self, y, x, plane):
        horizontal = contribution(self._signed(y, x - 1), self._signed(y, x + 1))
        vertical = contribution(self._signed(y - 1, x), self._signed(y + 1, x))
        label, xor_bit = SIGN_CONTEXTS[(horizontal, vertical)]
        negative = self.mq.decode(label) ^ xor_bit
        self.state[y][x] = -1 if negative else 1
        self.magnitude[y][x] |= 1 << plane
        self.significant_in[y][x] = plane

    def _zero_coding(self, y, x, plane):
        label = zero_coding_label(self.band, *self._sums(y, x))
        if self.mq.decode(label):
            self._become_significant(y, x, plane)

    def significance(self, plane):
        for stripe, x in self._scan():
            for y in range(stripe, stripe + 4):
                if self.state[y][x] or sum(self._sums(y, x)) == 0:
                    continue
                self.visited_in[y][x] = plane
                self._zero_coding(y, x, plane)

    def refinement(self, plane):
        for stripe, x in self._scan():
            for y in range(stripe, stripe + 4):
                if not self.state[y][x] or self.significant_in[y][x] == plane:
                    continue
                if self.refined[y][x]:
                    label = 16
                else:
                    label = 15 if sum(self._sums(y, x)) else 14
                    self.refined[y][x] = True
                if self.mq.decode(label):
                    self.magnitude[y][x] |= 1 << plane

    def cleanup(self, plane):
        for stripe, x in self._scan():
            rows = range(stripe, stripe + 4)
            first = stripe
            if all(not self.state[y][x] and self.visited_in[y][x] != plane
                   and sum(self._sums(y, x)) == 0 for y in rows):
                if not self.mq.decode(17):
                    continue
                position = self.mq.decode(18) << 1
                position |= self.mq.decode(18)
                self._become_significant(stripe + position, x, plane)
                first = stripe + position + 1
            for y in range(first, stripe + 4):
                if self.state[y][x] or self.visited_in[y][x] == plane:
                    continue
                self._zero_coding(y, x, plane)
        if self.style & 0x20:
            symbol = [self.mq.decode(18) for _ in range(4)]
            if symbol != [1, 0, 1, 0]:
                self.segmentation_errors += 1

    def run(self, top_plane, passes, after_pass=None):
        """Decodes the first `passes` passes; after_pass(number, plane, kind) is called after each."""
        schedule = [("CU", top_plane)]
        for plane in range(top_plane - 1, -1, -1):
            schedule += [("SP", plane), ("MR", plane), ("CU", plane)]
        for number, (kind, plane) in enumerate(schedule[:passes]):
            if kind == "SP":
                self.significance(plane)
            elif kind == "MR":
                self.refinement(plane)
            else:
                self.cleanup(plane)
            if after_pass:
                after_pass(number, plane, kind)
            if self.style & 0x02:
                self.mq.reset_contexts()


# parsing of the expected words

def parse_blocks(lines):
    """Groups expect.hex lines into blocks: header fields, bytes, lengths."""
    blocks = []
    current = None
    for line in lines:
        value = int(line, 16)
        tile = value >> 40
        last = (value >> 39) & 1
        kind = (value >> 37) & 3
        index = (value >> 32) & 0x1F
        data = value & 0xFFFFFFFF
        if kind == 0:
            current = {"tile": tile, "index": index, "passes": data & 0x7F,
                       "small": (data >> 7) & 1, "zero_planes": (data >> 8) & 0x1F,
                       "shift": (data >> 16) & 0xF, "style": (data >> 24) & 0x3F,
                       "code": bytearray(), "lengths": {}, "final": None}
            blocks.append(current)
        elif kind == 1:
            current["code"] += data.to_bytes(4, "big")
        else:
            number = (data >> 16) & 0x7F
            if last:
                current["final"] = (number, data & 0xFFFF)
            else:
                current["lengths"][number] = data & 0xFFFF
        if (tile, index) != (current["tile"], current["index"]):
            raise AssertionError("word of block %d in block %d" % (index, current["index"]))
    return blocks


class Report:
    def __init__(self):
        self.errors = []
        self.rule_failures = []
        self.counts = {"blocks": 0, "coefficients": 0, "non-final passes": 0,
                       "passes proven by read position": 0, "passes decoded truncated": 0,
                       "truncated bit-plane decodes": 0}

    def error(self, text):
        if len(self.errors) < 20:
            print("MISMATCH " + text)
        self.errors.append(text)

    def rule_failure(self, text):
        print("PASS LENGTH TOO SHORT " + text)
        self.rule_failures.append(text)


def coder_state_at_pass_end(ops, number):
    """CT and N_p of the model's own encoder at the end of pass `number` (diagnostics only)."""
    encoder = mq.MQEncoder()
    ended = 0
    for op in ops[1:]:
        if op[0] == 0:
            encoder.encode(op[1], op[2])
        elif op[0] == 1:
            if ended == number:
                break
            ended += 1
            encoder.pass_end(op[1])
    return encoder.ct, encoder.byte_count()


def truth_of(block):
    width = block.width
    magnitude = [block.coded_magnitude[y * width:(y + 1) * width] for y in range(width)]
    negative = [block.negative[y * width:(y + 1) * width] for y in range(width)]
    return magnitude, negative


def check_block(name, fields, model_block, ops, report, truncate_all):
    label = "%s t%d b%d" % (name, fields["tile"], fields["index"])
    width = 16 if fields["small"] else 32
    truth, negative = truth_of(model_block)
    report.counts["blocks"] += 1
    report.counts["coefficients"] += width * width

    if fields["passes"] == 0:
        if fields["zero_planes"] != 29 or fields["code"] or fields["final"]:
            report.error("%s: a block without passes carries code or lengths" % label)
        if any(any(row) for row in truth):
            report.error("%s: block has no passes but nonzero coefficients" % label)
        return

    top_plane = 28 - fields["zero_planes"]
    if fields["passes"] != 3 * top_plane + 1 or fields["final"] is None:
        report.error("%s: header passes %d for top plane %d" % (label, fields["passes"], top_plane))
        return
    number, length = fields["final"]
    if number != fields["passes"] - 1 or sorted(fields["lengths"]) != list(range(number)):
        report.error("%s: pass-length words are not numbered 0 to %d" % (label, number))
        return
    if len(fields["code"]) - length not in range(4) or any(fields["code"][length:]):
        report.error("%s: code words do not match the final length %d" % (label, length))
    data = bytes(fields["code"][:length])
    lengths = [fields["lengths"][p] for p in range(number)]
    if any(b < a for a, b in zip(lengths, lengths[1:])):
        report.error("%s: pass lengths decrease" % label)

    # full decode, noting how far the decoder had read at each pass end
    decoder = BlockDecoder(width, model_block.band, fields["style"], data)
    read_at_end = []
    snapshots = []

    def after_pass(number, plane, kind):
        read_at_end.append(decoder.mq.highest_read)
        if truncate_all:
            snapshots.append(([row[:] for row in decoder.magnitude],
                              [row[:] for row in decoder.state]))

    decoder.run(top_plane, fields["passes"], after_pass)
    wrong = sum(1 for y in range(width) for x in range(width)
                if decoder.magnitude[y][x] != truth[y][x]
                or (truth[y][x] and (decoder.state[y][x] < 0) != bool(negative[y][x])))
    if wrong:
        report.error("%s: %d coefficients decode wrong" % (label, wrong))
        return
    if decoder.segmentation_errors:
        report.error("%s: %d segmentation symbols decode wrong" % (label, decoder.segmentation_errors))

    # truncation at min(T_p, L): the same bytes are read, or the decisions still agree
    per_pass = [0]
    for op in ops:
        if op[0] == 0:
            per_pass[-1] += 1
        elif op[0] == 1:
            per_pass.append(0)

    for p, t_p in enumerate(lengths):
        report.counts["non-final passes"] += 1
        cut = min(t_p, length)
        if read_at_end[p] < cut:
            report.counts["passes proven by read position"] += 1
            continue
        report.counts["passes decoded truncated"] += 1
        truncated = MQDecoder(data[:cut])
        ended = 0
        decided = 0
        for op in ops:
            if op[0] == 0:
                if truncated.decode(op[1]) != op[2]:
                    ct, count = coder_state_at_pass_end(ops, p)
                    report.rule_failure(
                        "%s pass %d: min(T_p, L) = %d, N_p = %d, CT = %d at the pass end, "
                        "decision %d of the pass's %d decodes wrong"
                        % (label, p, cut, count, ct, decided, per_pass[p]))
                    break
                decided += 1
            elif op[0] == 1:
                if ended == p:
                    break
                ended += 1
                decided = 0
                if op[1]:
                    truncated.reset_contexts()

    if truncate_all:
        for p, t_p in enumerate(lengths):
            report.counts["truncated bit-plane decodes"] += 1
            partial = BlockDecoder(width, model_block.band, fields["style"], data[:min(t_p, length)])
            partial.run(top_plane, p + 1)
            magnitude, state = snapshots[p]
            plane = top_plane - (p + 2) // 3
            kind = "CU" if p % 3 == 0 else ("SP" if p % 3 == 1 else "MR")
            for y in range(width):
                for x in range(width):
                    known = truth[y][x] >> plane << plane
                    if kind != "CU":
                        known_above = truth[y][x] >> (plane + 1) << (plane + 1)
                        if partial.magnitude[y][x] not in (known, known_above):
                            known = None
                    if partial.magnitude[y][x] != magnitude[y][x] or partial.state[y][x] != state[y][x] \
                            or known is None or (kind == "CU" and partial.magnitude[y][x] != known):
                        report.error("%s: truncated through pass %d, coefficient (%d, %d) wrong"
                                     % (label, p, y, x))
                        return


# mask propagation, written out sample by sample

def marked_by(n, size):
    """Low and high indices that pixel n marks, out-of-range ones dropped."""
    m = n // 2
    if n % 2 == 0:
        low, high = [m], [m - 1, m]
    else:
        low, high = [m, m + 1], [m - 1, m, m + 1]
    half = size // 2
    return [i for i in low if 0 <= i < half], [i for i in high if 0 <= i < half]


def split_lines(plane):
    rows, columns = len(plane), len(plane[0])
    low = [[0] * (columns // 2) for _ in range(rows)]
    high = [[0] * (columns // 2) for _ in range(rows)]
    for y in range(rows):
        for x in range(columns):
            if plane[y][x]:
                targets_low, targets_high = marked_by(x, columns)
                for i in targets_low:
                    low[y][i] = 1
                for i in targets_high:
                    high[y][i] = 1
    return low, high


def transpose(plane):
    return [list(row) for row in zip(*plane)]


def reference_bands(pixel_mask):
    bands = {}
    current = [[int(v) for v in row] for row in pixel_mask]
    for level in (1, 2, 3):
        low, high = split_lines(current)
        ll, lh = (transpose(p) for p in split_lines(transpose(low)))
        hl, hh = (transpose(p) for p in split_lines(transpose(high)))
        bands.update({"HL%d" % level: hl, "LH%d" % level: lh, "HH%d" % level: hh})
        current = ll
    bands["LL3"] = current
    return bands


def check_masks(report):
    rng = np.random.default_rng(7)
    samples = [rng.random((128, 128)) < 0.01, gen_cases.disc_mask(40, 90, 30),
               gen_cases.rect_mask(0, 65, 0, 48), gen_cases.full_mask()]
    for number, pixel_mask in enumerate(samples):
        model = mask.propagate(pixel_mask)
        reference = reference_bands(pixel_mask)
        for band, plane in reference.items():
            if model[band].astype(int).tolist() != plane:
                report.error("mask sample %d: band %s differs from the sample-by-sample rule"
                             % (number, band))

    # highest pixel line that reaches each block, against the ordering table
    highest = {}
    for line in range(128):
        pixel_mask = np.zeros((128, 128), dtype=bool)
        pixel_mask[line, :] = True
        bands = mask.propagate(pixel_mask)
        for index in range(19):
            if any(mask.block_mask(bands, index)):
                highest[index] = line
    for index in range(19):
        expected = 63 if index in (0, 1) else 65 if index in (4, 5, 8, 9) else 127
        if highest.get(index) != expected:
            report.error("block %d needs mask lines up to %s, not %d"
                         % (index, highest.get(index), expected))


def corrupt(lines):
    """Flips the middle byte of the first block with at least eight code bytes."""
    for n, line in enumerate(lines):
        value = int(line, 16)
        if (value >> 37) & 3 == 1 and n + 1 < len(lines) and (int(lines[n + 1], 16) >> 37) & 3 == 1:
            lines[n] = "%012x" % (value ^ 0x00100000)
            return "word %d" % n
    raise AssertionError("no code word to corrupt")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corrupt", action="store_true", help="flip one code byte first")
    parser.add_argument("--margin", type=int, default=mq.PASS_LENGTH_MARGIN,
                        help="try another pass-length margin than the specified one")
    parser.add_argument("cases", nargs="*", default=SELFTEST_CASES)
    args = parser.parse_args()
    mq.PASS_LENGTH_MARGIN = args.margin

    start = time.time()
    report = Report()
    check_masks(report)
    for name in args.cases:
        coef, masks, result = gen_cases.build_case(name)
        lines = [casefile.expect_line(tile.number, coded.block.index, kind, data, last)
                 for tile in result.tiles for coded in tile.blocks
                 for kind, data, last in coded.words]
        if args.corrupt and name == args.cases[0]:
            print("corrupted %s %s" % (name, corrupt(lines)))
        model_blocks = {(tile.number, coded.block.index): coded
                        for tile in result.tiles for coded in tile.blocks}
        for fields in parse_blocks(lines):
            coded = model_blocks[(fields["tile"], fields["index"])]
            truncate_all = (name, fields["tile"], fields["index"]) in TRUNCATION_BLOCKS
            check_block(name, fields, coded.block, coded.ops, report, truncate_all)

    for key, value in report.counts.items():
        print("%-32s %d" % (key, value))
    print("pass-length rule T_p = N_p + %d: %d of %d non-final passes too short"
          % (mq.PASS_LENGTH_MARGIN, len(report.rule_failures), report.counts["non-final passes"]))
    print("%.1f s" % (time.time() - start))
    if report.errors or report.rule_failures:
        print("SELFTEST FAIL (%d decode mismatches, %d short pass lengths)"
              % (len(report.errors), len(report.rule_failures)))
        return 1
    print("SELFTEST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
