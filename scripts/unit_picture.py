"""Draws doc/images/units.png: the routed layout's units in colour, with the SRAMs outlined and labelled."""
import argparse
import collections
import re
import sys
import zlib

import klayout.db as kdb
import numpy as np

# Units by the first level of the instance names, with one colour for each instance of a unit. A unit's
# own clock gate (u_scaler_gate) is named after it. Cells of the flat netlist without a hierarchical
# name take their unit from the cells that they connect to.
UNITS = [
    (r"g_lane\[(\d+)\]", "lane {0}", ["#3465a4", "#2e9a3e", "#8e44ad"]),
    (r"u_mask_prop", "mask propagator", ["#d62728"]),
    (r"u_scaler", "scaler", ["#e6a817"]),
    (r"u_merge", "output merger", ["#17becf"]),
    (r"u_regs", "register file, APB side (u_regs)", ["#ff6fb0"]),
    (r"u_core_regs", "register file, core side (u_core_regs)", ["#8c564b"]),
]
SPARE = re.compile(r"spare_")
CLOCK_TREE = re.compile(r"clkbuf_")
SPARE_COLOUR = "#000000"
OTHER_COLOUR = "#a8a8a8"
BACKGROUND = "#ffffff"
CORE_BACKGROUND = "#f2f2f2"
TEXT_COLOUR = "#000000"

# Nets that join units without belonging to one do not vote.
QUIET_NETS = re.compile(r"clknet_|spare_low_|VDD$|VSS$")
MAX_VOTING_PINS = 32
SHADES = 4


def rgb(colour):
    return np.array([int(colour[index:index + 2], 16) for index in (1, 3, 5)], dtype=np.float32)


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS" and macro not in classes:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes, classes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Die, components, signal pins and net connections of a DEF."""
    die = None
    scale = 1000.0
    components = []
    pins = []
    nets = []
    section = None
    net = None
    pin = None
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    placement = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
    for line in open(path):
        stripped = line.strip()
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                scale = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                die = [value / scale for value in numbers[:4]]
            elif stripped.startswith(("COMPONENTS", "PINS", "NETS")):
                section = stripped.split()[0]
            continue
        if stripped.startswith("END " + section):
            section = None
            continue

        if section == "COMPONENTS":
            if stripped.startswith("- "):
                words = stripped.split()
                found = placement.search(stripped)
                if found:
                    x, y, orient = found.groups()
                    components.append((unescape(words[1]), words[2], int(x) / scale, int(y) / scale, orient))

        elif section == "PINS":
            if stripped.startswith("- "):
                words = stripped.split()
                pin = unescape(words[1]) if "USE SIGNAL" in stripped else None
            found = placement.search(stripped)
            if pin and found:
                pins.append((pin, int(found.group(1)) / scale, int(found.group(2)) / scale))
                pin = None

        # A net's connections end where its first property or route starts.
        elif section == "NETS":
            if stripped.startswith("- "):
                net = (unescape(stripped.split()[1]), [])
                nets.append(net)
            elif stripped.startswith(("+", "NEW")):
                net = None
            if net is not None:
                head = stripped.split(" + ")[0]
                net[1].extend(unescape(cell) for cell, _ in connection.findall(head) if cell != "PIN")
                if " + " in stripped or stripped.endswith(";"):
                    net = None
    return die, components, pins, nets


def unit_table(top_names):
    """Units, each with its label and colour, for the hierarchy names that the DEF holds."""
    units = []
    lookup = {}
    for pattern, label, colours in UNITS:
        matches = sorted((name for name in top_names if re.fullmatch(pattern + r"(_\w+)?", name)),
                         key=lambda name: [int(number) for number in re.findall(r"\d+", name)])
        groups = {}
        for name in matches:
            key = re.match(pattern, name).groups()
            if key not in groups:
                groups[key] = len(units)
                units.append((label.format(*key), colours[len(groups) - 1]))
            lookup[name] = groups[key]
        if not groups:
            sys.exit(f"no instance names match the unit pattern {pattern}")
    return units, lookup


def attribute_cells(names, hierarchy_unit, nets, unit_count, lookup):
    """Unit of every cell: from its name, else by the majority of its labelled neighbours, wave by wave."""
    index = {name: position for position, name in enumerate(names)}
    unit = np.array(hierarchy_unit, dtype=np.int32)
    cell_nets = [[] for _ in names]
    net_members = []
    net_votes = []
    for net_name, members in nets:
        if QUIET_NETS.match(net_name) or len(members) > MAX_VOTING_PINS:
            continue
        cells = [index[member] for member in members if member in index]
        if len(cells) < 2:
            continue
        number = len(net_members)
        net_members.append(cells)
        net_votes.append(top_unit(net_name, lookup))
        for cell in cells:
            cell_nets[cell].append(number)

    waves = 0
    while True:
        assigned = {}
        for cell in np.flatnonzero(unit < 0):
            votes = np.zeros(unit_count)
            for number in cell_nets[cell]:
                labelled = [unit[member] for member in net_members[number] if unit[member] >= 0]
                if net_votes[number] is not None:
                    labelled.append(net_votes[number])
                for label in labelled:
                    votes[label] += 1.0 / len(labelled)
            if votes.any():
                assigned[cell] = int(np.argmax(votes))
        if not assigned:
            break
        for cell, label in assigned.items():
            unit[cell] = label
        waves += 1
    return unit, waves


def text_mask(text, height):
    """Coverage (0 to 1) of text in capitals, height pixels tall, drawn with KLayout's stroke font."""
    region = kdb.TextGenerator.default_generator().text(text.upper(), 0.001, 1.0)
    box = region.bbox()
    pixel = max(1, int(round(box.height() / float(height))))
    columns = -(-box.width() // pixel) + 2
    rows = -(-box.height() // pixel) + 2
    origin = kdb.Point(box.left - pixel, box.bottom - pixel)
    area = np.array(region.rasterize(origin, kdb.Vector(pixel, pixel), columns, rows), dtype=np.float32)
    return np.round(np.clip(area[::-1] / float(pixel * pixel), 0.0, 1.0) * SHADES) / SHADES


def paint_text(image, text, x, y, height, colour, anchor="left"):
    """Text with its top left corner (or top centre) at pixel x, y."""
    mask = text_mask(text, height)
    if anchor == "centre":
        x -= mask.shape[1] // 2
    paint_mask(image, mask, x, y, colour)


def paint_mask(image, mask, x, y, colour):
    x, y = int(round(x)), int(round(y))
    top, left = max(y, 0), max(x, 0)
    bottom, right = min(y + mask.shape[0], image.shape[0]), min(x + mask.shape[1], image.shape[1])
    if bottom <= top or right <= left:
        return
    cover = mask[top - y:bottom - y, left - x:right - x, None]
    image[top:bottom, left:right] = image[top:bottom, left:right] * (1 - cover) + rgb(colour) * cover


def outline(image, x0, y0, x1, y1, colour, width):
    x0, y0, x1, y1 = (int(round(value)) for value in (x0, y0, x1, y1))
    image[y0:y0 + width, x0:x1] = rgb(colour)
    image[y1 - width:y1, x0:x1] = rgb(colour)
    image[y0:y1, x0:x0 + width] = rgb(colour)
    image[y0:y1, x1 - width:x1] = rgb(colour)


def write_png(path, image):
    """8-bit PNG, with a palette when the image has at most 256 colours."""
    pixels = np.clip(np.round(image), 0, 255).astype(np.uint8)
    height, width, _ = pixels.shape
    colours, indices = np.unique(pixels.reshape(-1, 3), axis=0, return_inverse=True)
    if len(colours) <= 256:
        header = width.to_bytes(4, "big") + height.to_bytes(4, "big") + bytes([8, 3, 0, 0, 0])
        rows = indices.reshape(height, width).astype(np.uint8)
        extra = [(b"PLTE", colours.astype(np.uint8).tobytes())]
    else:
        header = width.to_bytes(4, "big") + height.to_bytes(4, "big") + bytes([8, 2, 0, 0, 0])
        rows = pixels.reshape(height, width * 3)
        extra = []
    raw = np.concatenate([np.zeros((height, 1), dtype=np.uint8), rows], axis=1).tobytes()

    def chunk(kind, data):
        body = kind + data
        return len(data).to_bytes(4, "big") + body + zlib.crc32(body).to_bytes(4, "big")

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", header))
        for kind, data in extra:
            stream.write(chunk(kind, data))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))
    return len(colours)


def top_unit(name, lookup):
    """Unit of an instance or net from its first hierarchy level, or None."""
    if "." not in name:
        return None
    return lookup.get(name.split(".")[0])


def sram_label(unit_label, name, master):
    """Label lines for an SRAM: its unit, its own instance name and its geometry."""
    role = [part for part in name.split(".")[1:] if "sram" in part][0]
    role = re.sub(r"^[ug]_", "", role).replace("_", " ")
    role = re.sub(r"\[(\d+)\]", r" \1", role)
    geometry = re.search(r"_(\dP)_(\d+x\d+)_", master)
    return [unit_label, role, f"{geometry.group(1)} {geometry.group(2)}"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    sizes, classes = read_lef_sizes(args.lef)
    die, components, pins, nets = read_def(args.def_file)

    # placed cells and macros; fill and antenna cells are left out
    cells = []
    macros = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            sys.exit(f"no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if classes.get(master, "").startswith("BLOCK"):
            macros.append((name, master, x, y, x + width, y + height))
        elif classes.get(master, "") in ("CORE", ""):
            cells.append((name, x, y, x + width, y + height))

    # units found in the data
    top_names = collections.Counter(name.split(".")[0] for name, *_ in cells if "." in name)
    units, lookup = unit_table(top_names)
    spare_unit = len(units)
    units.append(("spare cells", SPARE_COLOUR))
    other_unit = len(units)
    units.append(("clock tree, synchronizers, other", OTHER_COLOUR))
    print("hierarchy names: " + ", ".join(f"{name} {count}" for name, count in sorted(top_names.items())))

    names = [name for name, *_ in cells]
    seeds = []
    for name in names:
        unit = top_unit(name, lookup)
        if unit is None and SPARE.match(name):
            unit = spare_unit
        if unit is None and (CLOCK_TREE.match(name) or "." in name):
            unit = other_unit
        seeds.append(-1 if unit is None else unit)
    named = sum(seed >= 0 for seed in seeds)
    unit_of, waves = attribute_cells(names, seeds, nets, len(units), lookup)
    unit_of[unit_of < 0] = other_unit
    print(f"cells: {len(cells)}, {named} by name, {len(cells) - named} by connection in {waves} waves")
    for number, (label, colour) in enumerate(units):
        by_name = sum(1 for seed in seeds if seed == number)
        print(f"  {label:40s} {colour}  {int((unit_of == number).sum()):6d} cells, {by_name:6d} by name")

    # image geometry: die with a band above and below for the ports, legend under it
    die_x0, die_y0, die_x1, die_y1 = die
    margin = 12
    port_band = 24
    legend_height = 86
    microns_per_pixel = (die_x1 - die_x0) / (args.width - 2 * margin)
    die_width = args.width - 2 * margin
    die_height = int(round((die_y1 - die_y0) / microns_per_pixel))
    die_left = margin
    die_top = port_band
    image_height = die_top + die_height + port_band + legend_height
    image = np.empty((image_height, args.width, 3), dtype=np.float32)
    image[:] = rgb(BACKGROUND)

    def to_pixel(x, y):
        return die_left + (x - die_x0) / microns_per_pixel, die_top + (die_y1 - y) / microns_per_pixel

    # coverage of each unit on the pixel grid, with KLayout's exact area rasterizer
    dbu = 0.001
    pixel_dbu = microns_per_pixel / dbu
    regions = [kdb.Region() for _ in units]
    for (name, x0, y0, x1, y1), unit in zip(cells, unit_of):
        box = kdb.Box(int(round(x0 / dbu)), int(round(y0 / dbu)), int(round(x1 / dbu)), int(round(y1 / dbu)))
        regions[unit].insert(box)
    origin = kdb.Point(int(round(die_x0 / dbu)), int(round(die_y0 / dbu)))
    step = kdb.Vector(int(round(pixel_dbu)), int(round(pixel_dbu)))
    pixel_area = float(step.x * step.y)
    coverage = np.stack([np.array(region.rasterize(origin, step, die_width, die_height), dtype=np.float32)[::-1]
                         for region in regions]) / pixel_area

    # Each pixel takes the colour of the unit with most cell area on it, faded towards the core
    # background where the cells cover little of it. Few shades keep the file small.
    occupied = coverage.sum(axis=0)
    dominant = np.argmax(coverage, axis=0)
    palette = np.stack([rgb(colour) for _, colour in units])
    strength = (np.round(np.clip(occupied / 0.4, 0.0, 1.0) * SHADES) / SHADES)[..., None]
    core = rgb(CORE_BACKGROUND)
    image[die_top:die_top + die_height, die_left:die_left + die_width] = core * (1 - strength) + palette[dominant] * strength
    outline(image, die_left - 1, die_top - 1, die_left + die_width + 1, die_top + die_height + 1, "#404040", 1)

    # SRAMs: tinted, outlined in their unit's colour and labelled
    for name, master, x0, y0, x1, y1 in macros:
        unit = top_unit(name, lookup)
        colour = units[unit][1] if unit is not None else OTHER_COLOUR
        left, top = to_pixel(x0, y1)
        right, bottom = to_pixel(x1, y0)
        tint = rgb(colour) * 0.18 + rgb(BACKGROUND) * 0.82
        image[int(round(top)):int(round(bottom)), int(round(left)):int(round(right))] = tint
        outline(image, left, top, right, bottom, colour, 3)
        lines = sram_label(units[unit][0], name, master) if unit is not None else [name, master]
        size = 13 if bottom - top > 70 else 11
        gap = size + 6
        y = (top + bottom) / 2 - (len(lines) * gap - 6) / 2
        for line in lines:
            paint_text(image, line, (left + right) / 2, y, size, TEXT_COLOUR, anchor="centre")
            y += gap

    # ports: a tick at each signal pin, and the bus names on the north and south edges
    sides = collections.defaultdict(list)
    for name, x, y in pins:
        px, py = to_pixel(x, y)
        if abs(y - die_y1) < 1:
            image[die_top - 6:die_top - 1, int(px)] = rgb(TEXT_COLOUR)
            side = "north"
        elif abs(y - die_y0) < 1:
            image[die_top + die_height + 1:die_top + die_height + 6, int(px)] = rgb(TEXT_COLOUR)
            side = "south"
        elif abs(x - die_x0) < 1:
            image[int(py), die_left - 6:die_left - 1] = rgb(TEXT_COLOUR)
            side = "west"
        else:
            image[int(py), die_left + die_width + 1:die_left + die_width + 6] = rgb(TEXT_COLOUR)
            side = "east"
        sides[(side, name.split("_")[0])].append((name.split("[")[0], px))
    groups = {}
    for (side, prefix), members in sorted(sides.items()):
        ports = {port for port, _ in members}
        groups[(side, prefix)] = f"{prefix}_*" if len(ports) > 1 else ports.pop()
        place = np.mean([px for _, px in members])
        if side == "north":
            paint_text(image, groups[(side, prefix)], place, 4, 11, TEXT_COLOUR, anchor="centre")
        elif side == "south":
            paint_text(image, groups[(side, prefix)], place, die_top + die_height + 8, 11, TEXT_COLOUR,
                       anchor="centre")
    west = [group for (side, _), group in groups.items() if side == "west"]

    # legend: a swatch and a name for each unit, the scale and the west pins
    legend_top = die_top + die_height + port_band + 6
    columns = 4
    column_width = (args.width - 2 * margin) // columns
    for number, (label, colour) in enumerate(units):
        column, row = number % columns, number // columns
        x = margin + column * column_width
        y = legend_top + row * 22
        image[y:y + 14, x:x + 24] = rgb(colour)
        outline(image, x, y, x + 24, y + 14, "#404040", 1)
        paint_text(image, label, x + 32, y + 2, 11, TEXT_COLOUR)
    rows_used = (len(units) + columns - 1) // columns
    y = legend_top + rows_used * 22 + 2
    bar = 500.0 / microns_per_pixel
    image[y + 4:y + 8, margin:margin + int(bar)] = rgb(TEXT_COLOUR)
    paint_text(image, "500 um", margin + bar + 8, y, 11, TEXT_COLOUR)
    paint_text(image, "Ticks are pins. West pins: " + ", ".join(west) + ". SRAMs outlined in their unit's colour.",
               margin + bar + 110, y, 11, TEXT_COLOUR)

    colours = write_png(args.out, image)
    print(f"{args.out}: {args.width} x {image_height} pixels, {colours} colours, {microns_per_pixel:.2f} um a pixel")


if __name__ == "__main__":
    main()
