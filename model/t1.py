"""Bit-plane coder of ITU-T T.800 Annex D, producing the lane's MQ op stream."""

from mq import OP_BLOCK_END, OP_DECISION, OP_PASS_END, OP_START, CTX_RUN, CTX_UNIFORM

STYLE_RESET = 1 << 1
STYLE_SEGMENTATION = 1 << 5
# Vertically causal context formation, honoured only by the respin (code_block's respin=True).
STYLE_CAUSAL = 1 << 3

PASS_CLEANUP = "CU"
PASS_SIGNIFICANCE = "SP"
PASS_REFINEMENT = "MR"


def _zero_coding_label(h, v, d):
    # Table D.1, LL and LH column
    if h == 2:
        return 8
    if h == 1:
        if v >= 1:
            return 7
        return 6 if d >= 1 else 5
    if v == 2:
        return 4
    if v == 1:
        return 3
    if d >= 2:
        return 2
    return d


def _zero_coding_label_hh(h, v, d):
    hv = h + v
    if d >= 3:
        return 8
    if d == 2:
        return 7 if hv >= 1 else 6
    if d == 1:
        return 5 if hv >= 2 else 3 + hv
    return min(hv, 2)


def _build_zc_tables():
    tables = {}
    for band in ("LL", "HL", "LH", "HH"):
        table = [0] * 45
        for h in range(3):
            for v in range(3):
                for d in range(5):
                    if band == "HH":
                        label = _zero_coding_label_hh(h, v, d)
                    elif band == "HL":
                        label = _zero_coding_label(v, h, d)
                    else:
                        label = _zero_coding_label(h, v, d)
                    table[h * 15 + v * 5 + d] = label
        tables[band] = table
    return tables


ZC_TABLES = _build_zc_tables()

# Table D.3, indexed by (H + 1) * 3 + (V + 1): (context, XOR bit)
SIGN_TABLE = (
    (13, 1), (12, 1), (11, 1),
    (10, 1), (9, 0), (10, 0),
    (11, 0), (12, 0), (13, 0),
)


def pass_list(top_plane):
    """(pass kind, plane) in coding order for a block with passes."""
    passes = [(PASS_CLEANUP, top_plane)]
    for plane in range(top_plane - 1, -1, -1):
        passes += [(PASS_SIGNIFICANCE, plane), (PASS_REFINEMENT, plane), (PASS_CLEANUP, plane)]
    return passes


class BlockCoder:
    """Significance state of one block, padded by a ring of insignificant neighbours."""

    def __init__(self, magnitudes, negative, width, height, band, causal=False):
        self.width = width
        self.height = height
        self.stride = width + 2
        size = self.stride * (height + 2)
        self.magnitude = [0] * size
        self.negative = [0] * size
        for y in range(height):
            base = (y + 1) * self.stride + 1
            for x in range(width):
                self.magnitude[base + x] = magnitudes[y * width + x]
                self.negative[base + x] = negative[y * width + x]
        self.significant = [0] * size
        self.refined = [0] * size
        self.coded_in_sp = [0] * size
        self.zc = ZC_TABLES[band]
        self.ops = []

        # In causal mode the bottom row of a stripe sees the stripe below as insignificant.
        self.bottom_row = [0] * size
        if causal:
            for y in range(3, height, 4):
                for x in range(width):
                    self.bottom_row[(y + 1) * self.stride + x + 1] = 1

        # scan order: stripes of four rows, columns, rows
        self.stripe_columns = []
        for stripe in range(0, height, 4):
            for x in range(width):
                rows = range(stripe, min(stripe + 4, height))
                self.stripe_columns.append([(y + 1) * self.stride + x + 1 for y in rows])

    def _neighbours(self, i):
        s = self.significant
        w = self.stride
        h = s[i - 1] + s[i + 1]
        if self.bottom_row[i]:
            return h, s[i - w], s[i - w - 1] + s[i - w + 1]
        v = s[i - w] + s[i + w]
        d = s[i - w - 1] + s[i - w + 1] + s[i + w - 1] + s[i + w + 1]
        return h, v, d

    def _zc_context(self, i):
        h, v, d = self._neighbours(i)
        return self.zc[h * 15 + v * 5 + d]

    def _code_sign(self, i):
        s = self.significant
        n = self.negative
        w = self.stride
        horizontal = s[i - 1] * (1 - 2 * n[i - 1]) + s[i + 1] * (1 - 2 * n[i + 1])
        vertical = s[i - w] * (1 - 2 * n[i - w])
        if not self.bottom_row[i]:
            vertical += s[i + w] * (1 - 2 * n[i + w])
        horizontal = max(-1, min(1, horizontal))
        vertical = max(-1, min(1, vertical))
        context, xor_bit = SIGN_TABLE[(horizontal + 1) * 3 + vertical + 1]
        self.ops.append((OP_DECISION, context, n[i] ^ xor_bit))
        s[i] = 1

    def significance_pass(self, plane):
        ops = self.ops
        for column in self.stripe_columns:
            for i in column:
                if self.significant[i]:
                    continue
                context = self._zc_context(i)
                if context == 0:
                    continue
                bit = (self.magnitude[i] >> plane) & 1
                ops.append((OP_DECISION, context, bit))
                self.coded_in_sp[i] = plane + 1
                if bit:
                    self._code_sign(i)

    def refinement_pass(self, plane):
        ops = self.ops
        for column in self.stripe_columns:
            for i in column:
                # coefficients that turned significant in this plane's SP pass are skipped
                if not self.significant[i] or self.magnitude[i] >> (plane + 1) == 0:
                    continue
                if self.refined[i]:
                    context = 16
                else:
                    h, v, d = self._neighbours(i)
                    context = 15 if h + v + d else 14
                    self.refined[i] = 1
                ops.append((OP_DECISION, context, (self.magnitude[i] >> plane) & 1))

    def cleanup_pass(self, plane, segmentation):
        ops = self.ops
        tag = plane + 1
        for column in self.stripe_columns:
            start = 0
            if len(column) == 4 and all(
                    not self.significant[i] and self.coded_in_sp[i] != tag
                    and self._zc_context(i) == 0 for i in column):
                first = 4
                for row, i in enumerate(column):
                    if (self.magnitude[i] >> plane) & 1:
                        first = row
                        break
                if first == 4:
                    ops.append((OP_DECISION, CTX_RUN, 0))
                    continue
                ops.append((OP_DECISION, CTX_RUN, 1))
                ops.append((OP_DECISION, CTX_UNIFORM, first >> 1))
                ops.append((OP_DECISION, CTX_UNIFORM, first & 1))
                self._code_sign(column[first])
                start = first + 1
            for i in column[start:]:
                if self.significant[i] or self.coded_in_sp[i] == tag:
                    continue
                bit = (self.magnitude[i] >> plane) & 1
                ops.append((OP_DECISION, self._zc_context(i), bit))
                if bit:
                    self._code_sign(i)
        if segmentation:
            for bit in (1, 0, 1, 0):
                ops.append((OP_DECISION, CTX_UNIFORM, bit))


def code_block(magnitudes, negative, width, height, band, top_plane, style, respin=False):
    """Returns the op stream of a block with passes, start to flush."""
    coder = BlockCoder(magnitudes, negative, width, height, band,
                       causal=respin and bool(style & STYLE_CAUSAL))
    coder.ops.append((OP_START,))
    passes = pass_list(top_plane)
    reset = 1 if style & STYLE_RESET else 0
    for number, (kind, plane) in enumerate(passes):
        if kind == PASS_SIGNIFICANCE:
            coder.significance_pass(plane)
        elif kind == PASS_REFINEMENT:
            coder.refinement_pass(plane)
        else:
            coder.cleanup_pass(plane, style & STYLE_SEGMENTATION)
        if number < len(passes) - 1:
            coder.ops.append((OP_PASS_END, reset))
    coder.ops.append((OP_BLOCK_END,))
    return coder.ops
