"""Each lane's cells outside its placement box, the extent and spanning tree of its flops, and net length by kind, from a placed DEF."""
import argparse
import collections
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_picture  # noqa: E402

FLOP = re.compile(r"sg13g2_s?df")
LANE = re.compile(r"lane (\d+)$")
CLOCK_NETS = re.compile(r"clk$|pclk$|clknet_")


def spanning_tree_length(points):
    """Length of the rectilinear minimum spanning tree over the points (Prim)."""
    count = len(points)
    if count < 2:
        return 0.0
    inside = np.zeros(count, dtype=bool)
    distance = np.full(count, np.inf)
    distance[0] = 0.0
    total = 0.0
    for _ in range(count):
        candidates = np.where(inside, np.inf, distance)
        nearest = int(np.argmin(candidates))
        total += candidates[nearest]
        inside[nearest] = True
        step = np.abs(points[:, 0] - points[nearest, 0]) + np.abs(points[:, 1] - points[nearest, 1])
        distance = np.minimum(distance, step)
    return total


def read_regions(path):
    regions = {}
    for line in open(path):
        words = line.split()
        if len(words) == 5 and not line.startswith("#"):
            regions[int(words[0])] = tuple(float(value) for value in words[1:])
    return regions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--regions", required=True, help="lane x0 y0 x1 y1 in um, one lane a line")
    args = parser.parse_args()

    sizes, classes = unit_picture.read_lef_sizes(args.lef)
    die, components, pins, nets = unit_picture.read_def(args.def_file)
    regions = read_regions(args.regions)

    cells = []
    for name, master, x, y, orient in components:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if classes.get(master, "") in ("CORE", ""):
            cells.append((name, master, x, y, x + width, y + height))

    # units by name, then by connection, as the unit picture finds them
    top_names = collections.Counter(name.split(".")[0] for name, *_ in cells if "." in name)
    units, lookup = unit_picture.unit_table(top_names)
    seeds = []
    for name, *_ in cells:
        unit = unit_picture.top_unit(name, lookup)
        if unit is None and (unit_picture.SPARE.match(name) or unit_picture.CLOCK_TREE.match(name) or "." in name):
            unit = len(units)
        seeds.append(-1 if unit is None else unit)
    unit_of, _ = unit_picture.attribute_cells([name for name, *_ in cells], seeds, nets, len(units) + 1, lookup)
    lane_of_unit = {number: int(LANE.match(label).group(1)) for number, (label, _) in enumerate(units)
                    if LANE.match(label)}

    print(f"{'lane':>4} {'cells':>7} {'outside':>8} {'flops':>6} {'flop box (um)':>17} {'flop tree (um)':>15}")
    lane_cell = {}
    for lane, region in sorted(regions.items()):
        x0, y0, x1, y1 = region
        members = [cell for cell, unit in zip(cells, unit_of) if lane_of_unit.get(unit) == lane]
        outside = sum(1 for _, _, cx0, cy0, cx1, cy1 in members
                      if cx0 < x0 - 1e-3 or cy0 < y0 - 1e-3 or cx1 > x1 + 1e-3 or cy1 > y1 + 1e-3)
        flops = np.array([((cx0 + cx1) / 2, (cy0 + cy1) / 2) for name, master, cx0, cy0, cx1, cy1 in members
                          if FLOP.match(master) and name.startswith(f"g_lane[{lane}].")])
        width = flops[:, 0].max() - flops[:, 0].min()
        height = flops[:, 1].max() - flops[:, 1].min()
        tree = spanning_tree_length(flops)
        print(f"{lane:>4} {len(members):>7} {outside:>8} {len(flops):>6} {width:>8.0f} x {height:<6.0f} {tree:>15.0f}")
        for member in members:
            lane_cell[member[0]] = lane

    # net length by cell centres, the clock nets aside
    centre = {name: ((x0 + x1) / 2, (y0 + y1) / 2) for name, _, x0, y0, x1, y1 in cells}
    pin_at = {name: (x, y) for name, x, y in pins}
    lengths = collections.Counter()
    for net_name, members in nets:
        if CLOCK_NETS.match(net_name) or net_name in ("VDD", "VSS"):
            continue
        points = [centre[member] for member in members if member in centre]
        if net_name in pin_at:
            points.append(pin_at[net_name])
        if len(points) < 2:
            continue
        xs, ys = zip(*points)
        lanes = {lane_cell.get(member) for member in members if member in centre}
        kind = f"inside lane {lanes.pop()}" if len(lanes) == 1 and None not in lanes else "across units"
        lengths[kind] += max(xs) - min(xs) + max(ys) - min(ys)
    print(f"net length by cell centres, clock aside: {sum(lengths.values()):.0f} um")
    for kind, length in sorted(lengths.items()):
        print(f"  {kind:14s} {length:10.0f} um")


if __name__ == "__main__":
    main()
