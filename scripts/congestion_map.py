"""Placement and pin density per bin of a stage DEF, with the gcell edges that the global route overflowed."""
import argparse
import os
import re
import sys

import klayout.db as kdb
import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_picture  # noqa: E402
from unit_picture import outline, paint_text, rgb  # noqa: E402

BIN_SIZE = 20.0
# Bins with rows on less than half their area are drawn but left out of the mean and the ranking,
# because a sliver of row beside a keep-out gives a density that says little about routing.
RANKED_ROW_SHARE = 0.5
TOP_BINS = 10

# Density classes are finer above one half, where routing runs short. Both scales are fixed, so
# that pictures of two layouts compare.
DENSITY_EDGES = [0.0, 0.4, 0.5, 0.6, 0.65, 0.7, 0.75, 0.8, 0.85, 0.9, 1.0]
PIN_EDGES = [15 * number for number in range(11)]
DENSITY_COLOURS = ["#ffffcc", "#ffeda0", "#fed976", "#feb24c", "#fd8d3c",
                   "#fc4e2a", "#e31a1c", "#bd0026", "#800026", "#4a0016"]
PIN_COLOURS = ["#f7fbff", "#deebf7", "#c6dbef", "#9ecae1", "#6baed6",
               "#4292c6", "#2171b5", "#08519c", "#08306b", "#041a3d"]
BACKGROUND = "#ffffff"
NO_ROWS = "#ffffff"
MACRO_FILL = "#9a9a9a"
MACRO_EDGE = "#303030"
KEEPOUT_EDGE = "#505050"
BLOCKAGE_EDGE = "#2e6b2e"
MARK = "#00e000"
REPAIR_MARK = "#ff00ff"
MARK_EDGE = "#000000"
TEXT = "#000000"

ORIENTATIONS = {
    "N": lambda px, py, w, h: (px, py),
    "S": lambda px, py, w, h: (w - px, h - py),
    "FN": lambda px, py, w, h: (w - px, py),
    "FS": lambda px, py, w, h: (px, h - py),
    "W": lambda px, py, w, h: (h - py, px),
    "E": lambda px, py, w, h: (py, w - px),
    "FW": lambda px, py, w, h: (py, px),
    "FE": lambda px, py, w, h: (h - py, w - px),
}


def fail(message):
    sys.exit(f"congestion_map: {message}")


def read_report(path, summary_path):
    """Overflowing edges of a global route congestion report, checked against the route summary."""
    if not os.path.exists(summary_path):
        fail(f"{summary_path} is missing, so the overflow count of the route is unknown")
    found = re.search(r"^overflow_edges\s+(\d+)\s*$", open(summary_path).read(), re.M)
    if not found:
        fail(f"{summary_path} holds no overflow_edges line")
    expected = int(found.group(1))

    # The router writes the report only when an edge overflows.
    if not os.path.exists(path) or os.path.getsize(path) == 0:
        if expected:
            fail(f"{path} is missing or empty, but {summary_path} gives overflow_edges {expected}")
        return [], expected

    edges = read_edges(path)
    if len(edges) != expected:
        fail(f"{path} holds {len(edges)} edges, but {summary_path} gives overflow_edges {expected}")
    return edges, expected


def read_edges(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    edges = []
    edge = None
    number = r"(-?\d+(?:\.\d*)?)"
    bbox = re.compile(rf"bbox = \(\s*{number},\s*{number}\s*\) - \(\s*{number},\s*{number}\s*\) on Layer (\S+)")
    for line_number, line in enumerate(open(path), 1):
        stripped = line.strip()
        if not stripped:
            continue
        if stripped.startswith("violation type:"):
            found = re.fullmatch(r"violation type: (Horizontal|Vertical) congestion", stripped)
            if not found:
                fail(f"{path}:{line_number}: unknown violation type: {stripped}")
            edge = {"direction": found.group(1).lower(), "nets": 0}
            edges.append(edge)
        elif edge is None:
            fail(f"{path}:{line_number}: text before the first violation")
        elif stripped.startswith("srcs:"):
            edge["nets"] = len(stripped.split()) - 1
        elif stripped.startswith("comment:"):
            found = re.fullmatch(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)", stripped)
            if not found:
                fail(f"{path}:{line_number}: unparsed comment: {stripped}")
            edge["capacity"], edge["usage"], edge["overflow"] = (int(value) for value in found.groups())
        elif stripped.startswith("bbox"):
            found = bbox.fullmatch(stripped)
            if not found:
                fail(f"{path}:{line_number}: unparsed bbox: {stripped}")
            edge["box"] = tuple(float(value) for value in found.groups()[:4])
            edge["layer"] = found.group(5)
        else:
            fail(f"{path}:{line_number}: unparsed line: {stripped[:80]}")
    for index, edge in enumerate(edges, 1):
        if "box" not in edge or "capacity" not in edge:
            fail(f"{path}: violation {index} has no bbox or capacity")
    return edges


def read_lef_extras(paths):
    """Site sizes, and the centre of the first port shape of every pin of every macro."""
    sites = {}
    pin_centres = {}
    for path in paths:
        macro = site = pin = None
        in_port = False
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SITE":
                site = words[1]
            elif words[0] == "MACRO":
                macro, site = words[1], None
                pin_centres[macro] = {}
            elif site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin, in_port = words[1], False
            elif pin and words[0] == "PORT":
                in_port = True
            elif pin and in_port and words[0] == "RECT" and pin not in pin_centres[macro]:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                pin_centres[macro][pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin, in_port = None, False
    return sites, pin_centres


def read_def_extras(path, macro_names):
    """Rows, placement blockages and the connected pins of the given macros."""
    scale = 1000.0
    rows = []
    blockages = []
    macro_pins = {name: [] for name in macro_names}
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    section = None
    pending = None
    for line in open(path):
        stripped = line.strip()
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                scale = float(stripped.split()[3])
            elif stripped.startswith("ROW "):
                words = stripped.split()
                x, y = int(words[3]) / scale, int(words[4]) / scale
                count_x, count_y = int(words[7]), int(words[9])
                step_x, step_y = int(words[11]) / scale, int(words[12]) / scale
                rows.append((words[2], x, y, count_x, count_y, step_x, step_y))
            elif stripped.startswith(("BLOCKAGES", "NETS")):
                section = stripped.split()[0]
            continue
        if stripped.startswith("END " + section):
            section = None
            continue

        if section == "BLOCKAGES":
            if stripped.startswith("- "):
                pending = "" if stripped.startswith("- PLACEMENT") else None
            if pending is not None:
                pending += " " + stripped
                if stripped.endswith(";"):
                    kind = "soft" if "+ SOFT" in pending else "partial" if "+ PARTIAL" in pending else "hard"
                    numbers = [int(value) / scale for value in re.findall(r"-?\d+", pending.split("RECT", 1)[-1])]
                    for start in range(0, len(numbers) - 3, 4):
                        blockages.append((kind, *numbers[start:start + 4]))
                    pending = None

        elif section == "NETS":
            if "(" in stripped:
                for cell, pin in connection.findall(stripped.split(" + ")[0]):
                    cell = unit_picture.unescape(cell)
                    if cell in macro_pins:
                        macro_pins[cell].append(unit_picture.unescape(pin))
    return rows, blockages, macro_pins


def keepout(macro_box, row_boxes, core_box):
    """The row-free box around a macro, as the floorplan cut the rows: nearest row edge on each side."""
    x0, y0, x1, y1 = macro_box
    beside = [box for box in row_boxes if box[1] < y1 and box[3] > y0]
    above_below = [box for box in row_boxes if box[0] < x1 and box[2] > x0]
    left = max([box[2] for box in beside if box[2] <= x0 + 1e-6], default=core_box[0])
    right = min([box[0] for box in beside if box[0] >= x1 - 1e-6], default=core_box[2])
    bottom = max([box[3] for box in above_below if box[3] <= y0 + 1e-6], default=core_box[1])
    top = min([box[1] for box in above_below if box[1] >= y1 - 1e-6], default=core_box[3])
    return left, bottom, right, top


def edge_groups(edges, reach):
    """Edges within reach of each other, as a bounding box and the edges' numbers."""
    groups = []
    for number, edge in enumerate(edges, 1):
        x0, y0, x1, y1 = edge["box"]
        for group in groups:
            g0, g1, g2, g3 = group[0]
            if x0 <= g2 + reach and x1 >= g0 - reach and y0 <= g3 + reach and y1 >= g1 - reach:
                group[0] = (min(x0, g0), min(y0, g1), max(x1, g2), max(y1, g3))
                group[1].append(number)
                break
        else:
            groups.append([(x0, y0, x1, y1), [number]])
    return groups


def member_label(numbers):
    """Numbers with their runs joined, such as 1-3,7."""
    runs = []
    for number in sorted(numbers):
        if runs and number == runs[-1][1] + 1:
            runs[-1][1] = number
        else:
            runs.append([number, number])
    return ",".join(f"{first}-{last}" if last > first else str(first) for first, last in runs)


def macro_label(name, master):
    for pattern, label, _ in unit_picture.UNITS:
        found = re.match(pattern, name.split(".")[0])
        if found:
            return unit_picture.sram_label(label.format(*found.groups()), name, master)
    return [name, master]


def dashed(image, x0, y0, x1, y1, colour, width=2, dash=8):
    x0, y0, x1, y1 = (int(round(value)) for value in (x0, y0, x1, y1))
    for start in range(x0, x1, 2 * dash):
        image[y0:y0 + width, start:min(start + dash, x1)] = rgb(colour)
        image[y1 - width:y1, start:min(start + dash, x1)] = rgb(colour)
    for start in range(y0, y1, 2 * dash):
        image[start:min(start + dash, y1), x0:x0 + width] = rgb(colour)
        image[start:min(start + dash, y1), x1 - width:x1] = rgb(colour)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--report", required=True, help="congestion report of the first global route")
    parser.add_argument("--summary", required=True, help="route summary with its overflow_edges count")
    parser.add_argument("--repair-report", help="congestion report of the incremental route after repair")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    for path in [args.def_file, *args.lef]:
        if not os.path.exists(path):
            fail(f"{path} is missing")
    with open(args.def_file, "rb") as stream:
        stream.seek(max(0, os.path.getsize(args.def_file) - 200))
        if b"END DESIGN" not in stream.read():
            fail(f"{args.def_file} does not end with END DESIGN, so it is cut short or not a DEF")
    edges, expected = read_report(args.report, args.summary)
    repair_edges = read_edges(args.repair_report) if args.repair_report else []

    # A route summary or repair report older than the DEF belongs to an earlier clock tree. The
    # repair report is never deleted by the route stage, so an old one can outlive its run.
    for path in [args.summary, args.repair_report]:
        if path and os.path.getmtime(path) < os.path.getmtime(args.def_file):
            fail(f"{path} is older than {args.def_file}, so it comes from an earlier run; route again first")

    # cells and macros
    sizes, classes = unit_picture.read_lef_sizes(args.lef)
    sites, lef_pins = read_lef_extras(args.lef)
    die, components, top_pins, nets = unit_picture.read_def(args.def_file)
    if die is None or not components or not nets:
        fail(f"{args.def_file}: no DIEAREA, COMPONENTS or NETS found")
    die_x0, die_y0, die_x1, die_y1 = die
    cells = {}
    macros = []
    fill_count = 0
    for name, master, x, y, orient in components:
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        kind = classes.get(master, "")
        if kind.startswith("BLOCK"):
            macros.append((name, master, orient, (x, y, x + width, y + height)))
        elif kind == "CORE SPACER":
            fill_count += 1
        elif kind.startswith("CORE") or kind == "":
            cells[name] = (x, y, x + width, y + height)
    if not cells:
        fail(f"{args.def_file}: no placed standard cells")

    rows, blockages, macro_pin_names = read_def_extras(args.def_file, {name for name, *_ in macros})
    if not rows:
        fail(f"{args.def_file}: no ROW statements")
    row_boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            fail(f"no LEF size for site {site}")
        site_width, site_height = sites[site]
        row_boxes.append((x, y, x + max(count_x - 1, 0) * step_x + site_width,
                          y + max(count_y - 1, 0) * step_y + site_height))
    core_box = (min(box[0] for box in row_boxes), min(box[1] for box in row_boxes),
                max(box[2] for box in row_boxes), max(box[3] for box in row_boxes))

    # pins: cell pins at the cell's centre, macro pins at their port, ports where they are placed
    pin_points = []
    for _, members in nets:
        for member in members:
            box = cells.get(member)
            if box:
                pin_points.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    for name, master, orient, (x0, y0, x1, y1) in macros:
        width, height = sizes[master]
        for pin in macro_pin_names[name]:
            if pin not in lef_pins.get(master, {}):
                fail(f"{master} has no LEF port for pin {pin}")
            px, py = ORIENTATIONS[orient](*lef_pins[master][pin], width, height)
            pin_points.append((x0 + px, y0 + py))
    pin_points.extend((x, y) for _, x, y in top_pins)
    pin_points = np.array(pin_points)

    # bins of about BIN_SIZE, an exact number of them across the die
    dbu = 0.001
    columns = max(1, int(round((die_x1 - die_x0) / BIN_SIZE)))
    rows_of_bins = max(1, int(round((die_y1 - die_y0) / BIN_SIZE)))
    step_x = int(np.ceil((die_x1 - die_x0) / columns / dbu))
    step_y = int(np.ceil((die_y1 - die_y0) / rows_of_bins / dbu))
    origin = kdb.Point(int(round(die_x0 / dbu)), int(round(die_y0 / dbu)))

    def region_of(boxes):
        region = kdb.Region()
        for x0, y0, x1, y1 in boxes:
            region.insert(kdb.Box(int(round(x0 / dbu)), int(round(y0 / dbu)), int(round(x1 / dbu)), int(round(y1 / dbu))))
        return region

    def per_bin(region):
        area = region.rasterize(origin, kdb.Vector(step_x, step_y), columns, rows_of_bins)
        return np.array(area, dtype=np.float64) * dbu * dbu

    cell_region = region_of(cells.values())
    row_region = region_of(row_boxes)
    cell_area = per_bin(cell_region)
    row_area = per_bin(row_region)
    bin_area = step_x * step_y * dbu * dbu
    pin_count, _, _ = np.histogram2d(pin_points[:, 1], pin_points[:, 0], bins=[rows_of_bins, columns],
                                     range=[[die_y0, die_y0 + rows_of_bins * step_y * dbu],
                                            [die_x0, die_x0 + columns * step_x * dbu]])
    has_rows = row_area > 0
    density = np.where(has_rows, cell_area / np.maximum(row_area, 1e-9), 0.0)
    ranked = row_area >= RANKED_ROW_SHARE * bin_area

    keepouts = [keepout(box, row_boxes, core_box) for *_, box in macros]

    def bin_box(row, column):
        x0 = die_x0 + column * step_x * dbu
        y0 = die_y0 + row * step_y * dbu
        return x0, y0, min(x0 + step_x * dbu, die_x1), min(y0 + step_y * dbu, die_y1)

    def bin_of(x, y):
        column = min(columns - 1, max(0, int((x - die_x0) / (step_x * dbu))))
        row = min(rows_of_bins - 1, max(0, int((y - die_y0) / (step_y * dbu))))
        return row, column

    print(f"{args.def_file}: die {die_x1 - die_x0:.2f} x {die_y1 - die_y0:.2f} um, "
          f"{len(cells)} standard cells of {cell_area.sum():,.0f} um2 ({fill_count} fill cells left out), "
          f"{len(macros)} macros, {row_area.sum():,.0f} um2 of rows")
    print(f"bins: {columns} x {rows_of_bins} of {step_x * dbu:.2f} x {step_y * dbu:.2f} um, "
          f"{int(has_rows.sum())} with rows, {int(ranked.sum())} with rows on at least half their area")
    print(f"density: cell area over row area, mean {density[ranked].mean():.3f} over those bins, "
          f"{cell_area.sum() / row_area.sum():.3f} over all rows")
    print(f"pins: {len(pin_points)} signal pins of cells, SRAMs and ports, mean {pin_count[ranked].mean():.1f} "
          f"a bin over those bins")
    margins = [width for (*_, box), sides in zip(macros, keepouts)
               for width, side, edge in zip((box[0] - sides[0], box[1] - sides[1], sides[2] - box[2], sides[3] - box[3]),
                                             sides, core_box)
               if side != edge]
    if margins:
        print(f"keep-outs from the rows: {min(margins):.2f} to {max(margins):.2f} um beyond the SRAM edges "
              f"(sides on the core edge left out)")

    # Macro pins sit in the keep-outs, so bins are ranked by pins whatever their rows.
    for label, values, eligible in (("density", density, ranked), ("signal pins", pin_count, has_rows | (pin_count > 0))):
        print(f"top {TOP_BINS} bins by {label}:")
        order = np.argsort(np.where(eligible, values, -1.0), axis=None)[::-1][:TOP_BINS]
        for rank, flat in enumerate(order, 1):
            row, column = np.unravel_index(flat, values.shape)
            x0, y0, x1, y1 = bin_box(row, column)
            print(f"  {rank:2d}  ({x0:7.1f}, {y0:6.1f}) - ({x1:7.1f}, {y1:6.1f})  density {density[row, column]:.3f}  "
                  f"pins {int(pin_count[row, column]):3d}  rows {row_area[row, column] / bin_area:.0%} of the bin")

    for name, report, found in (("first global route", args.report, edges), ("after repair", args.repair_report, repair_edges)):
        if report is None:
            continue
        print(f"overflowing gcell edges, {name} ({report}): {len(found)}")
        for index, edge in enumerate(found, 1):
            x0, y0, x1, y1 = edge["box"]
            row, column = bin_of((x0 + x1) / 2, (y0 + y1) / 2)
            print(f"  {index:2d}  {edge['direction']:10s} ({x0:7.1f}, {y0:6.1f}) - ({x1:7.1f}, {y1:6.1f})  "
                  f"capacity {edge['capacity']:2d} usage {edge['usage']:2d} overflow {edge['overflow']}  "
                  f"{edge['nets']} nets, bin density {density[row, column]:.3f}, pins {int(pin_count[row, column])}")
            if not (die_x0 <= x0 <= x1 <= die_x1 and die_y0 <= y0 <= y1 <= die_y1):
                fail(f"{report}: edge {index} lies outside the die of {args.def_file}")

    # picture: two panels of the die, each with its colour scale, and a common legend
    margin = 14
    title_height = 26
    scale_height = 44
    legend_height = 52
    die_width = args.width - 2 * margin
    microns_per_pixel = (die_x1 - die_x0) / die_width
    die_height = int(round((die_y1 - die_y0) / microns_per_pixel))
    panel_height = title_height + die_height + scale_height
    image = np.empty((2 * panel_height + legend_height + margin, args.width, 3), dtype=np.float32)
    image[:] = rgb(BACKGROUND)

    pixel_step = int(round(microns_per_pixel / dbu))
    row_cover = np.array(row_region.rasterize(origin, kdb.Vector(pixel_step, pixel_step), die_width, die_height),
                         dtype=np.float32)[::-1] / float(pixel_step * pixel_step)
    pixel_y = die_y1 - (np.arange(die_height) + 0.5) * microns_per_pixel
    pixel_x = die_x0 + (np.arange(die_width) + 0.5) * microns_per_pixel
    bin_rows = np.clip(((pixel_y - die_y0) / (step_y * dbu)).astype(int), 0, rows_of_bins - 1)
    bin_columns = np.clip(((pixel_x - die_x0) / (step_x * dbu)).astype(int), 0, columns - 1)

    shown_bins = has_rows | (pin_count > 0)
    panels = [
        ("Placed standard-cell area over row area, per bin of about 20 um", density, DENSITY_COLOURS, DENSITY_EDGES,
         "{:.2g}", True),
        ("Signal pins per bin of about 20 um (cells at their centre, SRAM pins at their port)", pin_count,
         PIN_COLOURS, PIN_EDGES, "{:.0f}", False),
    ]
    for panel, (title, values, colours, edges_of_classes, tick, rows_only) in enumerate(panels):
        panel_top = margin + panel * panel_height
        die_top = panel_top + title_height
        paint_text(image, title, margin, panel_top + 6, 13, TEXT)

        def to_pixel(x, y):
            return margin + (x - die_x0) / microns_per_pixel, die_top + (die_y1 - y) / microns_per_pixel

        # Density is drawn on the rows only, so keep-outs and margins stay blank.
        palette = np.stack([rgb(colour) for colour in colours])
        classes_of_bins = np.clip(np.digitize(values, edges_of_classes[1:-1]), 0, len(colours) - 1)
        heat = palette[classes_of_bins[bin_rows][:, bin_columns]]
        shown = (row_cover > 0.5) if rows_only else (has_rows | (pin_count > 0))[bin_rows][:, bin_columns]
        image[die_top:die_top + die_height, margin:margin + die_width] = np.where(shown[..., None], heat, rgb(NO_ROWS))
        outline(image, margin - 1, die_top - 1, margin + die_width + 1, die_top + die_height + 1, "#404040", 1)

        for kind, x0, y0, x1, y1 in blockages:
            left, top_pixel = to_pixel(x0, y1)
            right, bottom = to_pixel(x1, y0)
            dashed(image, left, top_pixel, right, bottom, BLOCKAGE_EDGE, width=2, dash=6)

        for (name, master, orient, box), (k0, k1, k2, k3) in zip(macros, keepouts):
            left, top_pixel = to_pixel(k0, k3)
            right, bottom = to_pixel(k2, k1)
            dashed(image, left, top_pixel, right, bottom, KEEPOUT_EDGE, width=1, dash=4)
            left, top_pixel = to_pixel(box[0], box[3])
            right, bottom = to_pixel(box[2], box[1])
            image[int(round(top_pixel)):int(round(bottom)), int(round(left)):int(round(right))] = rgb(MACRO_FILL)
            outline(image, left, top_pixel, right, bottom, MACRO_EDGE, 2)
            lines = macro_label(name, master)
            size = 12 if bottom - top_pixel > 60 else 10
            y = (top_pixel + bottom) / 2 - (len(lines) * (size + 5) - 5) / 2
            for line in lines:
                paint_text(image, line, (left + right) / 2, y, size, TEXT, anchor="centre")
                y += size + 5

        # An edge is a few pixels across, so neighbouring edges share a ring, labelled with their
        # numbers in the printed list.
        for found, ring, colour, numbered in ((repair_edges, 6, REPAIR_MARK, False), (edges, 10, MARK, True)):
            for edge in found:
                left, top_pixel = to_pixel(edge["box"][0], edge["box"][3])
                right, bottom = to_pixel(edge["box"][2], edge["box"][1])
                image[int(top_pixel):int(np.ceil(bottom)), int(left):int(np.ceil(right))] = rgb(colour)
            for box, members in edge_groups(found, 10 * microns_per_pixel):
                left, top_pixel = to_pixel(box[0], box[3])
                right, bottom = to_pixel(box[2], box[1])
                left, top_pixel, right, bottom = left - ring, top_pixel - ring, right + ring, bottom + ring
                outline(image, left - 2, top_pixel - 2, right + 2, bottom + 2, MARK_EDGE, 2)
                outline(image, left, top_pixel, right, bottom, colour, 3)
                if numbered:
                    mask = unit_picture.text_mask(member_label(members), 13)
                    label_x, label_y = int(right + 5), int((top_pixel + bottom) / 2 - mask.shape[0] / 2)
                    image[label_y - 2:label_y + mask.shape[0] + 2, label_x - 2:label_x + mask.shape[1] + 2] = rgb(BACKGROUND)
                    unit_picture.paint_mask(image, mask, label_x, label_y, TEXT)

        # colour scale
        scale_top = die_top + die_height + 10
        scale_left = margin + 16
        swatch = 48
        for number, colour in enumerate(colours):
            x = scale_left + number * swatch
            image[scale_top:scale_top + 14, x:x + swatch] = rgb(colour)
            paint_text(image, tick.format(edges_of_classes[number]), x, scale_top + 18, 10, TEXT, anchor="centre")
        scale_right = scale_left + len(colours) * swatch
        outline(image, scale_left, scale_top, scale_right, scale_top + 14, "#404040", 1)
        paint_text(image, tick.format(edges_of_classes[-1]) + ("" if rows_only else "+"), scale_right, scale_top + 18,
                   10, TEXT, anchor="centre")
        paint_text(image, f"mean {values[ranked].mean():.3g} over bins with rows on half their area or more, "
                   f"highest {values[ranked if rows_only else shown_bins].max():.3g}. "
                   + ("White: no rows" if rows_only else "White: no rows and no pins"),
                   scale_right + 40, scale_top + 1, 11, TEXT)

    # common legend
    y = margin + 2 * panel_height + 4
    x = margin
    image[y:y + 16, x:x + 28] = rgb(MACRO_FILL)
    outline(image, x, y, x + 28, y + 16, MACRO_EDGE, 2)
    paint_text(image, "SRAM", x + 36, y + 3, 11, TEXT)
    x += 110
    dashed(image, x, y, x + 28, y + 16, KEEPOUT_EDGE, width=1, dash=4)
    paint_text(image, "keep-out (no rows)", x + 36, y + 3, 11, TEXT)
    x += 250
    dashed(image, x, y, x + 28, y + 16, BLOCKAGE_EDGE, width=2, dash=6)
    kinds = {kind for kind, *_ in blockages}
    paint_text(image, "soft placement blockage" if kinds == {"soft"} else "placement blockage", x + 36, y + 3, 11, TEXT)
    x += 310
    outline(image, x + 4, y - 2, x + 24, y + 18, MARK_EDGE, 2)
    outline(image, x + 6, y, x + 22, y + 16, MARK, 2)
    if edges:
        text = f"overflowing gcell edge at the first global route: {len(edges)} in {os.path.basename(args.report)}"
    else:
        text = f"overflowing gcell edge at the first global route: none (overflow_edges {expected} in the route summary)"
    paint_text(image, text, x + 36, y + 3, 11, TEXT)
    y += 26
    x = margin
    bar = 500.0 / microns_per_pixel
    image[y + 5:y + 9, x:x + int(bar)] = rgb(TEXT)
    paint_text(image, "500 um", x + bar + 8, y + 1, 11, TEXT)
    note = f"{os.path.basename(args.def_file)}, {len(cells)} standard cells, fill cells left out"
    if args.repair_report:
        note += f". Magenta: {len(repair_edges)} edges after repair ({os.path.basename(args.repair_report)})"
    paint_text(image, note, x + bar + 110, y + 1, 11, TEXT)

    colours = unit_picture.write_png(args.out, image)
    print(f"{args.out}: {args.width} x {image.shape[0]} pixels, {colours} colours, {microns_per_pixel:.2f} um a pixel")


if __name__ == "__main__":
    main()
