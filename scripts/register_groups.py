"""Register names of flops, and the gate groups that the power studies split registers into."""
import re

# A group of fewer flops than this is not worth a gate of its own.
MIN_GATE_FLOPS = 8


class Split:
    """Registers that one rule splits into gate groups.

    width is the element width in bits (a dict when it depends on the field), or None when the
    rule only gathers whole registers into one group. Elements are counted from bit 0 upwards,
    with offset added to name them as the RTL indexes them, and block elements go into one group.
    """

    def __init__(self, pattern, width, label, offset=0, block=1):
        self.pattern = re.compile(pattern)
        self.width = width
        self.label = label
        self.offset = offset
        self.block = block

    def element_width(self, match):
        if isinstance(self.width, dict):
            if match["field"] not in self.width:
                raise SystemExit(f"register_groups: no element width for the field {match['field']} of {match[0]}")
            return self.width[match["field"]]
        return self.width

    def group(self, match, bit):
        names = match.groupdict()
        width = self.element_width(match)
        if width is None:
            return self.label.format(**names)
        element = bit // width + self.offset
        first = element - element % self.block
        return self.label.format(element=element, first=first, last=first + self.block - 1, **names)


SUMMARY_ROWS = r"(?P<base>.*\.u_summary)\.(?P<field>none_sig|all_sig|cleanup_pending|bottom_sig|bottom_sign)"
DESCRIPTOR_FIELDS = {"index": 5, "tile": 1, "shift": 4, "style": 6, "top": 5, "coded": 1, "small": 1}

SPLITS = [
    # lane summary bits and stripe rows, a group a stripe
    Split(SUMMARY_ROWS, 32, "{base}.stripe[{element}]"),
    Split(r"(?P<base>.*\.u_summary)\.(?P<field>top_sig|top_sign)", 32, "{base}.stripe[{element}]", offset=1),
    Split(r"(?P<base>.*\.u_summary)\.g_stripe\[(?P<stripe>\d+)\]\..*", None, "{base}.stripe[{stripe}]"),

    # decision FIFO, four entries a group
    Split(r"(?P<base>.*\.u_op_fifo)\.entry_(?P<field>kind|ctx|bit|reset_ctx)",
          {"kind": 2, "ctx": 5, "bit": 1, "reset_ctx": 1}, "{base}.entry[{first}:{last}]", block=4),
    Split(r"(?P<base>.*\.u_op_fifo)\.g_group\[(?P<group>\d+)\]\..*", None, "{base}.g_group[{group}]"),

    # column queue and lane output FIFO, a group an entry
    Split(r"(?P<base>.*\.u_lane)\.queue", 42, "{base}.queue[{element}]"),
    Split(r"(?P<base>.*\.u_output)\.entry", 41, "{base}.entry[{element}]"),

    # block descriptors, a group for each SRAM half and one for each stage
    Split(r"(?P<base>.*\.u_lane)\.half_desc_(?P<field>\w+)", DESCRIPTOR_FIELDS, "{base}.half_desc[{element}]"),
    Split(r"(?P<base>.*\.u_lane)\.(?P<stage>code|dsp)_desc_\w+", None, "{base}.{stage}_desc"),

    # mask line assembly, one byte a beat
    Split(r"(?P<base>u_mask_prop)\.line_bits", 8, "{base}.line_bits[{element}]"),

    # scaler mask words and load word, one word a write
    Split(r"(?P<base>u_scaler)\.mask_rows", 32, "{base}.mask_rows[{element}]"),
    Split(r"(?P<base>u_scaler)\.ld_data", 16, "{base}.ld_data[{element}]"),
]


def split_of(register):
    """The rule and its match for a register, or (None, None)."""
    for rule in SPLITS:
        match = rule.pattern.fullmatch(register)
        if match:
            return rule, match
    return None, None


def gate_group(register, bit):
    """Gate group of one bit of a register, or None where the register stays whole."""
    rule, match = split_of(register)
    if rule is None:
        return None
    return rule.group(match, bit)


FLOP_INDEX = re.compile(r"((?:\[\d+\])*)$")


def flop_register(instance):
    """Register name and bit index of a netlist flop, such as
    g_lane[0].u_lane.u_summary.all_sig[37]$_DFFE_PP0P_ -> (g_lane[0].u_lane.u_summary.all_sig, 37).
    The bit is None for a one-bit register, and for an element of an unpacked array, whose
    indices do not give a flat bit."""
    name = instance.split("$", 1)[0]
    indices = FLOP_INDEX.search(name).group(1)
    register = name[:len(name) - len(indices)]
    numbers = [int(number) for number in re.findall(r"\d+", indices)]
    bit = numbers[0] if len(numbers) == 1 else None
    return register, bit, len(numbers)
