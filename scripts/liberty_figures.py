#!/usr/bin/env python3
"""Print the kit's Liberty figures behind the SRAM clock lead as the specification's two tables."""
import argparse
import itertools
import os
import re
import sys

SRAM_LIB = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{macro}_{corner}.lib"
CELL_LIB = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_{corner}.lib"
SLOW, FAST = "slow_1p08V_125C", "fast_1p32V_m55C"
CELL_SLOW, CELL_FAST = "slow_1p08V_125C", "fast_1p32V_m40C"

MACROS = {
    "512x64": "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "512x32": "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "256x16": "RM_IHPSG13_2P_256x16_c2_bm_bist",
}
# pins of each class that the wrappers drive or read, port B being the two-port macro's read port
SINGLE_PORT = {"DOUT": ["A_DOUT"], "ADDR": ["A_ADDR"], "DIN": ["A_DIN"], "MEN": ["A_MEN"], "WEN": ["A_WEN"], "REN": ["A_REN"]}
PIN_CLASSES = {
    "512x64": SINGLE_PORT,
    "512x32": SINGLE_PORT,
    "256x16": {"DOUT": ["B_DOUT"], "ADDR": ["A_ADDR", "B_ADDR"], "DIN": ["A_DIN"], "MEN": ["A_MEN", "B_MEN"],
               "WEN": ["A_WEN"], "REN": ["B_REN"]},
}
INPUT_CLASSES = ["ADDR", "DIN", "MEN", "WEN", "REN"]
SCAN_FLOPS = ["sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2"]
CLOCK_GATE = "sg13g2_slgcp_1"
TREE_CELLS = ["sg13g2_buf_8", "sg13g2_buf_16", CLOCK_GATE]

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.args[:1] == [name])]


def parse(path):
    with open(os.path.expandvars(path)) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    stack = [Group("file", [])]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
        if token in ("}", ";") or position + 1 == len(tokens):
            position += 1
            continue
        following = tokens[position + 1]

        # The SRAM files leave out some semicolons, so a simple value ends at the next name.
        if following == ":":
            end = position + 2
            value = []
            while tokens[end] not in (";", "}") and not (value and tokens[end + 1] in (":", "(")):
                value.append(tokens[end])
                end += 1
                if value[0].startswith('"'):
                    break
            stack[-1].attrs[token] = " ".join(value).strip('"')
            position = end
            continue

        if following == "(":
            end = tokens.index(")", position)
            args = [arg.strip('"') for arg in tokens[position + 2:end] if arg != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attrs.setdefault(token, args)
                position = end + 1
            continue
        position += 1
    return stack[0].groups[0]


class Library:
    def __init__(self, path):
        self.root = parse(path)
        self.templates = {group.args[0]: group for group in self.root.groups if group.kind.endswith("_template")}

    def cell(self, name):
        return self.root.find("cell", name)[0]

    def pin(self, cell, name):
        for group in self.cell(cell).groups:
            if group.kind == "pin" and group.args[0] == name:
                return group
            if group.kind == "bus" and group.args[0] == name:
                return next(pin for pin in [group] + group.find("pin") if pin.find("timing"))
        raise KeyError(f"{cell}/{name}")

    def tables(self, cell, pins, timing_type, kinds):
        for pin in [pins] if isinstance(pins, str) else pins:
            for timing in self.pin(cell, pin).find("timing"):
                if timing.attrs.get("timing_type", "combinational") == timing_type:
                    yield from (Table(self, table) for table in timing.groups if table.kind in kinds)


class Table:
    def __init__(self, library, group):
        template = library.templates[group.args[0]]
        self.axes = []
        for number in (1, 2):
            variable = template.attrs.get(f"variable_{number}")
            index = group.attrs.get(f"index_{number}") or template.attrs.get(f"index_{number}")
            if variable:
                self.axes.append((variable, [float(x) for x in index[0].split(",")]))
        self.rows = [[float(x) for x in row.split(",")] for row in group.attrs["values"]]

    def at(self, point):
        def weights(axis, value):
            low = max(i for i in range(len(axis) - 1) if axis[i] <= value or i == 0)
            return low, (value - axis[low]) / (axis[low + 1] - axis[low])

        (_, first), (_, second) = self.axes
        row, row_weight = weights(first, point[0])
        column, column_weight = weights(second, point[1])
        top = self.rows[row][column] * (1 - column_weight) + self.rows[row][column + 1] * column_weight
        bottom = self.rows[row + 1][column] * (1 - column_weight) + self.rows[row + 1][column + 1] * column_weight
        return top * (1 - row_weight) + bottom * row_weight

    # Bilinear tables peak at a breakpoint or at the window's edge, so those points bound the range.
    def grid(self, window):
        axes = []
        for variable, index in self.axes:
            low, high = window[variable]
            axes.append([low, high] + [x for x in index if low < x < high])
        return list(itertools.product(*axes))

    def span(self, window):
        if window is None:
            values = [value for row in self.rows for value in row]
        else:
            values = [self.at(point) for point in self.grid(window)]
        return min(values), max(values)


def span(tables, window=None):
    spans = [table.span(window) for table in tables]
    if not spans:
        raise KeyError("no table")
    return min(low for low, _ in spans), max(high for _, high in spans)


def text(low, high):
    low, high = (f"{value:.2f}".replace("-0.00", "0.00") for value in (low, high))
    return low if low == high else f"{low} to {high}"


def print_table(header, rows, widths):
    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: " + " ".join(str(width) for width in widths))
    print()
    for row in [header] + rows:
        print("\n".join(line.rstrip() for line in ("   * - " + "\n     - ".join(row)).split("\n")))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slew", type=float, default=0.1, help="largest transition at a standard cell's pins, ns")
    parser.add_argument("--load", type=float, default=0.0234, help="largest load of a standard cell, pF")
    args = parser.parse_args()
    window = {
        "related_pin_transition": (0.0186, args.slew),
        "constrained_pin_transition": (0.0186, args.slew),
        "input_net_transition": (0.0186, args.slew),
        "total_output_net_capacitance": (0.001, args.load),
    }
    delays = ("cell_rise", "cell_fall")
    checks = ("rise_constraint", "fall_constraint")

    # SRAMs over their whole tables
    columns = []
    for size, macro in MACROS.items():
        slow = Library(SRAM_LIB.format(macro=macro, corner=SLOW))
        fast = Library(SRAM_LIB.format(macro=macro, corner=FAST))

        pins = PIN_CLASSES[size]
        column = [text(*span(slow.tables(macro, pins["DOUT"], "rising_edge", delays))),
                  text(*span(fast.tables(macro, pins["DOUT"], "rising_edge", delays)))]
        for pin_class in INPUT_CLASSES:
            column.append(text(*span(slow.tables(macro, pins[pin_class], "setup_rising", checks))))
            column.append(text(*span(fast.tables(macro, pins[pin_class], "hold_rising", checks))))
        columns.append(column)
    names = ["clock to read data, slow", "clock to read data, fast"]
    for pin_class in INPUT_CLASSES:
        names += [f"``{pin_class}`` setup, slow", f"``{pin_class}`` hold, fast"]
    rows = [[name] + [column[number] for column in columns] for number, name in enumerate(names)]
    print_table(["Figure (ns)"] + list(MACROS), rows, [40, 20, 20, 20])

    # scan flops, clock gate and clock tree cells over the window
    slow = Library(CELL_LIB.format(corner=CELL_SLOW))
    fast = Library(CELL_LIB.format(corner=CELL_FAST))
    rows = []
    for flop in SCAN_FLOPS:
        rows.append([f"``{flop}``", "``D`` setup at slow, hold at fast",
                     text(*span(slow.tables(flop, "D", "setup_rising", checks), window)),
                     text(*span(fast.tables(flop, "D", "hold_rising", checks), window))])
        rows.append(["", "``CLK`` to ``Q``",
                     text(*span(slow.tables(flop, "Q", "rising_edge", delays), window)),
                     text(*span(fast.tables(flop, "Q", "rising_edge", delays), window))])
    rows.append([f"``{CLOCK_GATE}``", "``CLK`` to ``GCLK``",
                 text(*span(slow.tables(CLOCK_GATE, "GCLK", "combinational", delays), window)),
                 text(*span(fast.tables(CLOCK_GATE, "GCLK", "combinational", delays), window))])
    rows.append(["", "``GATE`` setup at slow, hold at fast",
                 text(*span(slow.tables(CLOCK_GATE, "GATE", "setup_rising", checks), window)),
                 text(*span(fast.tables(CLOCK_GATE, "GATE", "hold_rising", checks), window))])

    # fast over slow delay of the tree's cells, which scales the lead at the fast corner
    ratios = []
    for cell in TREE_CELLS:
        output = "GCLK" if cell == CLOCK_GATE else "X"
        for kind in delays:
            slow_table = next(slow.tables(cell, output, "combinational", (kind,)))
            fast_table = next(fast.tables(cell, output, "combinational", (kind,)))
            ratios += [fast_table.at(point) / slow_table.at(point) for point in slow_table.grid(window)]
    print_table(["Cell", "Figure", "Slow (ns)", "Fast (ns)"], rows, [30, 30, 20, 20])
    print(f"The clock tree's buffers and gates take {text(min(ratios), max(ratios))} of their slow delay at the fast corner.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
