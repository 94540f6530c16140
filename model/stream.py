"""The block as seen at its ports: coefficient and mask framing, tiles, output words."""

from dataclasses import dataclass, field

import mask
import mq
import t1
from scaler import BLOCKS_PER_TILE, block_from_beats, block_size

KIND_HEADER = 0
KIND_CODE = 1
KIND_LENGTH = 2


@dataclass
class CodedBlock:
    block: object
    ops: list
    data: bytes
    lengths: list
    events: list
    words: list
    decisions: int


@dataclass
class TileResult:
    number: int
    shift: int
    style: int
    config_beat: int
    pixel_mask: object
    bands: dict
    blocks: list = field(default_factory=list)


@dataclass
class CaseResult:
    tiles: list
    saturated: bool
    coef_frame: bool
    mask_frame: bool
    underrun: bool = False

    def blocks(self):
        for tile in self.tiles:
            yield from tile.blocks

    def coefficients(self):
        return sum(b.block.width ** 2 for b in self.blocks())

    def coded_planes_per_coefficient(self):
        planes = sum((b.block.top_plane + 1) * b.block.width ** 2
                     for b in self.blocks() if b.block.coded)
        return planes / self.coefficients()

    def decisions_per_coefficient(self):
        return sum(b.decisions for b in self.blocks()) / self.coefficients()


def header_word(block):
    return (block.passes
            | (block.small << 7)
            | (block.zero_planes << 8)
            | (block.shift << 16)
            | (block.style << 24))


def block_words(block, events):
    """(kind, data, last) for one block, in the order the coder produces them."""
    words = [(KIND_HEADER, header_word(block), not block.coded)]
    pending = []
    pass_number = 0
    for kind, value in events:
        if kind == "B":
            pending.append(value)
            if len(pending) == 4:
                words.append((KIND_CODE, int.from_bytes(bytes(pending), "big"), False))
                pending = []
        elif kind == "T":
            words.append((KIND_LENGTH, (pass_number << 16) | value, False))
            pass_number += 1
        else:
            if pending:
                padded = bytes(pending) + bytes(4 - len(pending))
                words.append((KIND_CODE, int.from_bytes(padded, "big"), False))
            words.append((KIND_LENGTH, (pass_number << 16) | value, True))
    return words


def code(block, respin=False):
    if block.coded:
        ops = t1.code_block(block.coded_magnitude, block.negative, block.width, block.width,
                            block.band, block.top_plane, block.style, respin)
        data, lengths, events = mq.run_ops(ops)
    else:
        ops, data, lengths, events = [], b"", [], []
    decisions = sum(1 for op in ops if op[0] == mq.OP_DECISION)
    return CodedBlock(block, ops, data, lengths, events, block_words(block, events), decisions)


def split_coefficients(beats):
    """Cuts (data, index, last) beats into blocks by the counted length.

    Returns [(index, first beat, data words)] and whether a framing error was seen.
    """
    blocks = []
    frame_error = False
    position = 0
    while position < len(beats):
        index = beats[position][1]
        if index >= BLOCKS_PER_TILE:
            frame_error = True
            position += 1
            continue
        count = block_size(index) ** 2
        chunk = beats[position:position + count]
        if len(chunk) < count:
            raise ValueError("coefficient stream ends inside block %d" % index)
        if any(last for _, _, last in chunk[:-1]) or not chunk[-1][2]:
            frame_error = True
        blocks.append((index, position, [data for data, _, _ in chunk]))
        position += count
    return blocks, frame_error


def split_masks(beats):
    """Cuts (data, last) mask beats into tiles of 2048."""
    tiles = []
    frame_error = False
    for start in range(0, len(beats), mask.BEATS_PER_TILE):
        chunk = beats[start:start + mask.BEATS_PER_TILE]
        if len(chunk) < mask.BEATS_PER_TILE:
            raise ValueError("mask stream ends inside a tile")
        if any(last for _, last in chunk[:-1]) or not chunk[-1][1]:
            frame_error = True
        tiles.append([data for data, _ in chunk])
    return tiles, frame_error


def underruns(block):
    """The respin's STATUS bit 3: a background magnitude reaches 2^s."""
    return block.bg_nonzero and block.bg_msb >= block.shift


def run(coef_beats, mask_beats, configs, respin=False):
    """Codes a whole case; configs holds (shift, style) for each tile. With respin, style
    bit 3 selects vertically causal contexts and tiles record the underrun flag."""
    blocks, coef_frame = split_coefficients(coef_beats)
    mask_tiles, mask_frame = split_masks(mask_beats)
    if len(blocks) % BLOCKS_PER_TILE:
        raise ValueError("case does not end on a tile boundary")
    tile_count = len(blocks) // BLOCKS_PER_TILE
    if tile_count != len(mask_tiles) or tile_count != len(configs):
        raise ValueError("tile counts of coefficients, masks and configuration differ")

    tiles = []
    saturated = False
    underrun = False
    for number in range(tile_count):
        shift, style = configs[number]
        pixel_mask = mask.pixel_mask_from_beats(mask_tiles[number])
        bands = mask.propagate(pixel_mask)
        tile_blocks = blocks[number * BLOCKS_PER_TILE:(number + 1) * BLOCKS_PER_TILE]
        tile = TileResult(number, shift, style, tile_blocks[0][1], pixel_mask, bands)
        for index, first_beat, words in tile_blocks:
            block = block_from_beats(index, number, shift, style, words,
                                     mask.block_mask(bands, index))
            block.first_beat = first_beat
            saturated |= block.saturated
            if respin:
                underrun |= underruns(block)
            tile.blocks.append(code(block, respin))
        tiles.append(tile)
    return CaseResult(tiles, saturated, coef_frame, mask_frame, underrun)
