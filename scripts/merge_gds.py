#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell and SRAM layouts in place of their LEF views."""
import argparse
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True, help="kit's LEF/DEF layer map")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_cell_layouts(paths):
    layouts = []
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    return layouts


def main():
    arguments = parse_arguments()
    cell_layouts = read_cell_layouts(arguments.gds)

    # Every placed master must come from a GDS, never from its LEF abstract.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = arguments.map
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layouts = cell_layouts
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"merge_gds: no cell {arguments.top} in {arguments.def_file}")
        return 1

    # A master that none of the GDS files holds would stream as an empty cell.
    empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()})
    if empty:
        print(f"merge_gds: no layout for {', '.join(empty)}")
        return 1

    # The port shapes arrive on the pin purpose (datatype 2) only where the map gives them no drawing
    # layer, and a pin without metal under it is an open for the decks. Copy them to drawing.
    copied = 0
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.datatype != 2:
            continue
        pins = db.Region(top.shapes(layer_index))
        if pins.is_empty():
            continue
        drawing = layout.layer(info.layer, 0)
        missing = pins - db.Region(top.shapes(drawing))
        top.shapes(drawing).insert(missing)
        copied += missing.count()

    labels = sum(1 for layer_index in layout.layer_indexes() if layout.get_info(layer_index).datatype == 25
                 for shape in top.shapes(layer_index).each() if shape.is_text())
    if labels == 0:
        print("merge_gds: the top cell has no pin labels")
        return 1

    layout.write(arguments.out)
    placed = sum(1 for _ in top.each_inst())
    print(f"merge_gds: {arguments.out}: {placed} instances, {labels} pin labels, {copied} pin shapes copied to drawing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
