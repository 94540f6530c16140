"""Code-block geometry, saturation, ROI shift and top plane."""

from dataclasses import dataclass, field

BLOCKS_PER_TILE = 19
MAX_MAGNITUDE = 16383
NO_PASS_ZERO_PLANES = 29

# index: (band, level, position in the subband of four, or 0)
BLOCK_LAYOUT = (
    [("HL", 1, b) for b in range(4)]
    + [("LH", 1, b) for b in range(4)]
    + [("HH", 1, b) for b in range(4)]
    + [("HL", 2, 0), ("LH", 2, 0), ("HH", 2, 0)]
    + [("LL", 3, 0), ("HL", 3, 0), ("LH", 3, 0), ("HH", 3, 0)]
)


def block_band(index):
    return BLOCK_LAYOUT[index][0]


def block_size(index):
    return 16 if index >= 15 else 32


def block_origin(index):
    """Row and column of the block's first coefficient within its subband."""
    position = BLOCK_LAYOUT[index][2]
    return 32 * (position // 2), 32 * (position % 2)


def beat_position(k, width):
    """Row and column of beat k in stripe-column order."""
    return 4 * (k // (4 * width)) + k % 4, (k // 4) % width


def msb(value):
    return value.bit_length() - 1


def to_signed16(word):
    return word - 0x10000 if word & 0x8000 else word


@dataclass
class Block:
    index: int
    tile: int
    shift: int
    style: int
    width: int
    magnitude: list          # saturated magnitude m, row-major
    negative: list
    roi: list
    saturated: bool = False
    first_beat: int = 0
    coded_magnitude: list = field(default_factory=list)
    top_plane: int = 0
    coded: bool = False
    bg_msb: int = 0
    bg_nonzero: bool = False

    @property
    def small(self):
        return self.width == 16

    @property
    def band(self):
        return block_band(self.index)

    @property
    def passes(self):
        return 3 * self.top_plane + 1 if self.coded else 0

    @property
    def zero_planes(self):
        return 28 - self.top_plane if self.coded else NO_PASS_ZERO_PLANES


def scale_block(block):
    """Fills coded magnitudes, top plane and the background summary."""
    background = 0
    region = 0
    coded = []
    for m, roi in zip(block.magnitude, block.roi):
        if roi:
            region |= m
            coded.append(m << block.shift)
        else:
            background |= m
            coded.append(m)
    block.coded_magnitude = coded
    block.bg_nonzero = background != 0
    block.bg_msb = msb(background) if background else 0
    terms = []
    if background:
        terms.append(msb(background))
    if region:
        terms.append(msb(region) + block.shift)
    block.coded = bool(terms)
    block.top_plane = max(terms) if terms else 0
    return block


def block_from_beats(index, tile, shift, style, words, roi_mask):
    """Builds a block from its 16-bit beats and its ROI mask (row-major)."""
    width = block_size(index)
    count = width * width
    magnitude = [0] * count
    negative = [0] * count
    saturated = False
    for k, word in enumerate(words):
        value = to_signed16(word)
        m = abs(value)
        if m > MAX_MAGNITUDE:
            m = MAX_MAGNITUDE
            saturated = True
        y, x = beat_position(k, width)
        magnitude[y * width + x] = m
        negative[y * width + x] = 1 if value < 0 else 0
    block = Block(index, tile, shift, style, width, magnitude, negative,
                  list(roi_mask), saturated)
    return scale_block(block)


def sram_words(block):
    """The block's 64-bit lane SRAM words, address stripe * W + column."""
    width = block.width
    words = []
    for stripe in range(width // 4):
        for x in range(width):
            word = 0
            for row in range(4):
                i = (4 * stripe + row) * width + x
                field_value = (block.negative[i] << 15) | (block.roi[i] << 14) | block.magnitude[i]
                word |= field_value << (16 * row)
            words.append(word)
    return words
