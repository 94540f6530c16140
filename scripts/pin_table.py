#!/usr/bin/env python3
"""Signal pins of the block's abstract by edge, as a reStructuredText table."""
import argparse
import re
from collections import defaultdict

EDGES = ["west", "south", "north", "east"]
GAP = 50.0


def bits(members):
    indices = sorted((int(m[1]) for m in (re.search(r"\[(\d+)\]$", pin[0]) for pin in members) if m), reverse=True)
    if not indices:
        return ""
    ranges = []
    for index in indices:
        if ranges and ranges[-1][1] == index + 1:
            ranges[-1][1] = index
        else:
            ranges.append([index, index])
    return "[" + ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in ranges) + "]"


def read_pins(path):
    text = open(path).read()
    width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text).groups())
    pins = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.S | re.M):
        name, body = match.groups()
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        direction = re.search(r"DIRECTION (\w+)", body)[1].lower()
        layer, *box = re.search(r"LAYER (\S+) ;\s+RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", body).groups()
        left, bottom, right, top = map(float, box)
        if left == 0:
            edge, position = "west", (bottom + top) / 2
        elif right == width:
            edge, position = "east", (bottom + top) / 2
        elif bottom == 0:
            edge, position = "south", (left + right) / 2
        else:
            edge, position = "north", (left + right) / 2
        pins.append((name, direction, layer, edge, position, right - left, top - bottom))
    return width, height, pins


def table(headers, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        lines.append("   * - " + row[0])
        lines.extend("     - " + cell for cell in row[1:])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--each", action="store_true", help="one row a pin instead of one a bus")
    args = parser.parse_args()
    width, height, pins = read_pins(args.lef)

    if args.each:
        rows = [[edge, f"``{name}``", direction, layer, f"{position:,.2f}"]
                for name, direction, layer, edge, position, _, _ in
                sorted(pins, key=lambda pin: (EDGES.index(pin[3]), pin[4]))]
        print(table(["Edge", "Pin", "Direction", "Layer", "Centre along the edge (um)"], rows))
        return

    buses = defaultdict(list)
    for pin in pins:
        buses[(pin[3], re.sub(r"\[\d+\]$", "", pin[0]), pin[1], pin[2])].append(pin)

    # Pins of one bus that lie apart (unread bits parked at a corner) get a row of their own.
    groups = []
    for key, members in buses.items():
        members.sort(key=lambda pin: pin[4])
        group = [members[0]]
        for pin in members[1:]:
            if pin[4] - group[-1][4] > GAP:
                groups.append((key, group))
                group = []
            group.append(pin)
        groups.append((key, group))

    rows = []
    for (edge, bus, direction, layer), members in sorted(groups, key=lambda item: (
            EDGES.index(item[0][0]), item[1][0][4])):
        low, high = members[0][4], members[-1][4]
        span = f"{low:,.2f}" if len(members) == 1 else f"{low:,.2f} to {high:,.2f}"
        rows.append([edge, f"``{bus}{bits(members)}``", direction, layer, span])
    print(table(["Edge", "Ports", "Direction", "Layer", "Centres along the edge (um)"], rows))
    sizes = sorted({(round(pin[5], 2), round(pin[6], 2)) for pin in pins})
    print(f"\n.. {len(pins)} signal pins, outline {width:,.2f} x {height:,.2f} um, pin shapes {sizes}")


if __name__ == "__main__":
    main()
