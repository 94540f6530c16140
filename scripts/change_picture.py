"""Draws a respin's change on its routed layout: the change's spare cells and the routed wires of
the nets that they drive, over the SRAMs and the cell density, with the register file and the
scaler shaded.

Usage: change_picture.py --def DEF --lef LEF.. --cells CELLS.TXT --out PNG [--title TEXT]

CELLS.TXT is the layout step's list of the change's cells (plan name, spare instance, master), one a
line. A net counts as the change's when one of these cells drives it; the nets that the change only
taps (an existing driver, a new load) are drawn thinner. Nets of more than MAX_PINS pins, clock
nets and tie nets are left out, and the picture's legend says how many.
"""
import argparse
import re
import sys

import numpy as np

from unit_picture import outline, paint_text, read_lef_sizes, rgb, text_mask, unescape, write_png

OUTPUTS = {"Y", "X", "Q"}
QUIET_NETS = re.compile(r"clknet_|spare_low_|VDD$|VSS$")
MAX_PINS = 32
BACKGROUND = "#ffffff"
CORE = "#f4f4f4"
SRAM_FILL = "#d9d9d9"
SRAM_EDGE = "#707070"
DENSITY = "#9a9a9a"
SHADED = [(r"u_regs\.", "#f7b6d2", "register file, APB side"), (r"u_scaler\.", "#ffd98a", "scaler")]
NEW_NET = "#1f3fbf"
TAPPED_NET = "#ff7f0e"
FLOP_PCLK = "#d62728"
FLOP_CLK = "#2ca02c"
GATE = "#000000"
TEXT = "#000000"


def read_layout(path, wanted_cells):
    """Die, placed components, and for every net its connections and routed segments (um)."""
    scale = 1000.0
    die = None
    components = {}
    nets = {}
    section = None
    net = None
    placement = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    for line in open(path):
        stripped = line.strip()
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                scale = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                die = [value / scale for value in numbers[:4]]
            elif stripped.startswith(("COMPONENTS", "NETS")) and not stripped.startswith("NETSTYLE"):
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
                    components[unescape(words[1])] = (words[2], int(found.group(1)) / scale,
                                                      int(found.group(2)) / scale, found.group(3))
        elif section == "NETS":
            if stripped.startswith("- "):
                name = unescape(stripped.split()[1])
                net = {"pins": [], "segments": [], "head": True}
                nets[name] = net
            if net is None:
                continue
            if net["head"]:
                head = stripped.split(" + ")[0] if not stripped.startswith("+") else ""
                net["pins"].extend((unescape(cell), pin) for cell, pin in connection.findall(head)
                                   if cell != "PIN")
                if " + " in stripped or stripped.startswith("+") or stripped.endswith(";"):
                    net["head"] = False
            if not net["head"] and ("ROUTED" in stripped or stripped.startswith("NEW")):
                body = stripped.split("RECT")[0]
                points = point.findall(body)
                if len(points) >= 2:
                    (x0, y0), (x1, y1) = points[0], points[1]
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    net["segments"].append((int(x0) / scale, int(y0) / scale, int(x1) / scale, int(y1) / scale))
            if stripped.endswith(";"):
                net = None
    missing = [cell for cell in wanted_cells if cell not in components]
    if missing:
        sys.exit("change_picture: cells not in the DEF: " + " ".join(missing))
    return die, components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=1800)
    args = parser.parse_args()

    change = {}
    for line in open(args.cells):
        words = line.split()
        if len(words) >= 3 and not line.startswith("#"):
            change[unescape(words[1])] = (words[0], words[2])
    if not change:
        sys.exit("change_picture: no cells in " + args.cells)
    sizes, classes = read_lef_sizes(args.lef)
    die, components, nets = read_layout(args.def_file, change)

    # nets of the change: driven by one of its cells, or tapped by one (a new load on an old net)
    new_nets, tapped_nets, left_out = [], [], []
    for name, net in nets.items():
        touching = [(cell, pin) for cell, pin in net["pins"] if cell in change]
        if not touching:
            continue
        if QUIET_NETS.match(name) or len(net["pins"]) > MAX_PINS:
            left_out.append(name)
            continue
        driven = any(pin in OUTPUTS for _, pin in touching)
        (new_nets if driven else tapped_nets).append(name)
    if not new_nets:
        sys.exit("change_picture: the change's cells drive no routed net")
    unrouted = [name for name in new_nets if not nets[name]["segments"]]
    if unrouted:
        sys.exit("change_picture: nets of the change without routing: " + " ".join(unrouted))

    x_min, y_min, x_max, y_max = die
    width = args.width
    pixel = (x_max - x_min) / width
    height = int(round((y_max - y_min) / pixel))
    legend_height = 150
    image = np.empty((height + legend_height, width, 3), dtype=np.float32)
    image[:] = rgb(BACKGROUND)

    def column(x):
        return int(np.clip((x - x_min) / pixel, 0, width - 1))

    def row(y):
        return int(np.clip((y_max - y) / pixel, 0, height - 1))

    image[:height] = rgb(CORE)

    # cell density and the shaded units, on a grid of 8 pixels
    cell = 8
    rows, columns = -(-height // cell), -(-width // cell)
    density = np.zeros((rows, columns), dtype=np.float32)
    shaded = [np.zeros((rows, columns), dtype=np.float32) for _ in SHADED]
    macros = []
    for name, (master, x, y, orient) in components.items():
        size = sizes.get(master)
        if size is None:
            continue
        w, h = size if orient in ("N", "S", "FN", "FS") else (size[1], size[0])
        if classes.get(master, "").startswith("BLOCK"):
            macros.append((name, x, y, x + w, y + h))
            continue
        r, c = row(y + h / 2) // cell, column(x + w / 2) // cell
        density[r, c] += w * h
        for index, (pattern, _, _) in enumerate(SHADED):
            if re.match(pattern, name):
                shaded[index][r, c] += w * h
    bin_area = (cell * pixel) ** 2
    fill = np.clip(density / bin_area, 0, 1)
    big = np.kron(fill, np.ones((cell, cell)))[:height, :width, None]
    image[:height] = image[:height] * (1 - 0.35 * big) + rgb(DENSITY) * 0.35 * big
    for index, (_, colour, _) in enumerate(SHADED):
        share = np.kron(np.clip(shaded[index] / np.maximum(density, 1e-9), 0, 1) * (density > 0),
                        np.ones((cell, cell)))[:height, :width, None]
        image[:height] = image[:height] * (1 - share) + rgb(colour) * share
    for name, x0, y0, x1, y1 in macros:
        image[row(y1):row(y0), column(x0):column(x1)] = rgb(SRAM_FILL)
        outline(image, column(x0), row(y1), column(x1), row(y0), SRAM_EDGE, 2)
    outline(image, 0, 0, width, height, SRAM_EDGE, 2)

    def draw_segments(name, colour, half):
        for x0, y0, x1, y1 in nets[name]["segments"]:
            c0, c1 = sorted((column(x0), column(x1)))
            r0, r1 = sorted((row(y0), row(y1)))
            image[max(r0 - half, 0):r1 + half + 1, max(c0 - half, 0):c1 + half + 1] = rgb(colour)

    for name in tapped_nets:
        draw_segments(name, TAPPED_NET, 0)
    for name in new_nets:
        draw_segments(name, NEW_NET, 1)

    flops = {"pclk": 0, "clk": 0}
    clock_of = {}
    for name, net in nets.items():
        if name.startswith("clknet_"):
            for cell_name, pin in net["pins"]:
                if cell_name in change and pin == "CLK":
                    clock_of[cell_name] = "pclk" if name.endswith("_pclk") else "clk"
    for cell_name, (plan, master) in change.items():
        _, x, y, _ = components[cell_name]
        w, h = sizes.get(master, (2.0, 3.78))
        if "sdfrbpq" in master:
            domain = clock_of.get(cell_name)
            if domain is None:
                sys.exit("change_picture: flop %s on no clock leaf" % cell_name)
            flops[domain] += 1
            colour, half = (FLOP_PCLK if domain == "pclk" else FLOP_CLK), 6
        else:
            colour, half = GATE, 4
        cx, cy = column(x + w / 2), row(y + h / 2)
        image[max(cy - half, 0):cy + half + 1, max(cx - half, 0):cx + half + 1] = rgb(colour)

    # legend
    top = height + 12
    paint_text(image, args.title, 12, top, 22, TEXT)
    entries = [(FLOP_PCLK, "flop on pclk (%d)" % flops["pclk"]), (FLOP_CLK, "flop on clk (%d)" % flops["clk"]),
               (GATE, "gate (%d)" % (len(change) - flops["pclk"] - flops["clk"])),
               (NEW_NET, "net driven by the change (%d)" % len(new_nets)),
               (TAPPED_NET, "existing net tapped (%d)" % len(tapped_nets))]
    entries += [(colour, label) for _, colour, label in SHADED] + [(SRAM_FILL, "SRAM")]
    x, y = 12, top + 48
    for colour, label in entries:
        step = 26 + text_mask(label, 15).shape[1] + 28
        if x + step > width:
            x, y = 12, y + 30
        image[y:y + 18, x:x + 18] = rgb(colour)
        paint_text(image, label, x + 26, y + 2, 15, TEXT)
        x += step
    if left_out:
        paint_text(image, "not drawn: %d nets of the change with over %d pins or on a clock or tie net"
                   % (len(left_out), MAX_PINS), 12, y + 34, 15, TEXT)
    write_png(args.out, image)
    print("change_picture: %d cells (%d pclk flops, %d clk flops), %d nets driven, %d tapped, %d not drawn; wrote %s"
          % (len(change), flops["pclk"], flops["clk"], len(new_nets), len(tapped_nets), len(left_out), args.out))


if __name__ == "__main__":
    main()
