"""MQ arithmetic coder of ITU-T T.800 Annex C (encoder side)."""

# Table C.2: Qe, NMPS, NLPS, SWITCH
QE_TABLE = (
    (0x5601, 1, 1, 1), (0x3401, 2, 6, 0), (0x1801, 3, 9, 0), (0x0AC1, 4, 12, 0),
    (0x0521, 5, 29, 0), (0x0221, 38, 33, 0), (0x5601, 7, 6, 1), (0x5401, 8, 14, 0),
    (0x4801, 9, 14, 0), (0x3801, 10, 14, 0), (0x3001, 11, 17, 0), (0x2401, 12, 18, 0),
    (0x1C01, 13, 20, 0), (0x1601, 29, 21, 0), (0x5601, 15, 14, 1), (0x5401, 16, 14, 0),
    (0x5101, 17, 15, 0), (0x4801, 18, 16, 0), (0x3801, 19, 17, 0), (0x3401, 20, 18, 0),
    (0x3001, 21, 19, 0), (0x2801, 22, 19, 0), (0x2401, 23, 20, 0), (0x2201, 24, 21, 0),
    (0x1C01, 25, 22, 0), (0x1801, 26, 23, 0), (0x1601, 27, 24, 0), (0x1401, 28, 25, 0),
    (0x1201, 29, 26, 0), (0x1101, 30, 27, 0), (0x0AC1, 31, 28, 0), (0x09C1, 32, 29, 0),
    (0x08A1, 33, 30, 0), (0x0521, 34, 31, 0), (0x0441, 35, 32, 0), (0x02A1, 36, 33, 0),
    (0x0221, 37, 34, 0), (0x0141, 38, 35, 0), (0x0111, 39, 36, 0), (0x0085, 40, 37, 0),
    (0x0049, 41, 38, 0), (0x0025, 42, 39, 0), (0x0015, 43, 40, 0), (0x0009, 44, 41, 0),
    (0x0005, 45, 42, 0), (0x0001, 45, 43, 0), (0x5601, 46, 46, 0),
)

NUM_CONTEXTS = 19
PASS_LENGTH_MARGIN = 4
CTX_RUN = 17
CTX_UNIFORM = 18

# op kinds of the lane-to-coder stream
OP_DECISION = 0
OP_PASS_END = 1
OP_BLOCK_END = 2
OP_START = 3


def initial_states():
    index = [0] * NUM_CONTEXTS
    index[0] = 4
    index[CTX_RUN] = 3
    index[CTX_UNIFORM] = 46
    return index, [0] * NUM_CONTEXTS


class MQEncoder:
    # B is the last entry of `out`. `events` lists the bytes and lengths in
    # the order the coder knows them, which the trace and the words follow.

    def __init__(self):
        self.index, self.mps = initial_states()
        self.a = 0x8000
        self.c = 0
        self.ct = 12
        self.out = []
        self.final_count = 0
        self.events = []

    def reset_contexts(self):
        self.index, self.mps = initial_states()

    # Bytes before BP can no longer change, so they are released here.
    def _release(self, upto):
        while self.final_count < upto:
            self.events.append(("B", self.out[self.final_count]))
            self.final_count += 1

    def _byte_out(self):
        out = self.out
        if out and out[-1] == 0xFF:
            self._release(len(out))
            out.append(self.c >> 20)
            self.c &= 0xFFFFF
            self.ct = 7
        elif self.c < 0x8000000:
            self._release(len(out))
            out.append(self.c >> 19)
            self.c &= 0x7FFFF
            self.ct = 8
        else:
            # The carry never reaches the byte before the stream, because C
            # stays below 2^27 until the first byte-out.
            assert out, "carry into the byte before the code stream"
            out[-1] += 1
            if out[-1] == 0xFF:
                self.c &= 0x7FFFFFF
                self._release(len(out))
                out.append(self.c >> 20)
                self.c &= 0xFFFFF
                self.ct = 7
            else:
                # the carry is already in B, so only the low eight bits go out
                self._release(len(out))
                out.append((self.c >> 19) & 0xFF)
                self.c &= 0x7FFFF
                self.ct = 8

    def _renormalize(self):
        while True:
            self.a = (self.a << 1) & 0xFFFF
            self.c <<= 1
            self.ct -= 1
            if self.ct == 0:
                self._byte_out()
            if self.a & 0x8000:
                break

    def encode(self, context, bit):
        state = self.index[context]
        qe, nmps, nlps, switch = QE_TABLE[state]
        if bit == self.mps[context]:
            self.a -= qe
            if self.a & 0x8000 == 0:
                if self.a < qe:
                    self.a = qe
                else:
                    self.c += qe
                self.index[context] = nmps
                self._renormalize()
            else:
                self.c += qe
        else:
            self.a -= qe
            if self.a < qe:
                self.c += qe
            else:
                self.a = qe
            if switch:
                self.mps[context] ^= 1
            self.index[context] = nlps
            self._renormalize()

    def byte_count(self):
        """N_p, the bytes placed so far including the one in B."""
        return len(self.out)

    def pass_end(self, reset):
        length = self.byte_count() + PASS_LENGTH_MARGIN
        self.events.append(("T", length))
        if reset:
            self.reset_contexts()
        return length

    def flush(self):
        temp = self.c + self.a
        self.c |= 0xFFFF
        if self.c >= temp:
            self.c -= 0x8000
        self.c <<= self.ct
        self._byte_out()
        self.c <<= self.ct
        self._byte_out()
        if self.out[-1] == 0xFF:
            self.out.pop()
        self._release(len(self.out))
        self.events.append(("L", len(self.out)))
        return bytes(self.out)


def run_ops(ops):
    """Codes one block's op stream; returns (code bytes, T list, events)."""
    coder = None
    lengths = []
    data = b""
    for op in ops:
        kind = op[0]
        if kind == OP_DECISION:
            coder.encode(op[1], op[2])
        elif kind == OP_PASS_END:
            lengths.append(coder.pass_end(op[1]))
        elif kind == OP_START:
            coder = MQEncoder()
        else:
            data = coder.flush()
    return data, lengths, coder.events
