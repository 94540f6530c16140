#!/usr/bin/env python3
"""Write the compact derivative's pin table from the released one and the derivative's floorplan DEF.
Every pin keeps its edge, layer and order along the edge."""
import argparse
import re
import sys

PIN = re.compile(r"-pin_name (\S+) -layer (\S+) -location \{(-?[\d.]+) (-?[\d.]+)\} -pin_size \{([\d.]+) ([\d.]+)\}")
LANE_SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
X_PITCH = 0.48
Y_PITCH = 0.42


def read_table(path):
    pins = []
    for line in open(path):
        if not line.startswith("place_pin"):
            continue
        found = PIN.search(line)
        if not found:
            sys.exit("compact_pins: unparsed line in %s: %s" % (path, line.strip()))
        pins.append({"name": found[1], "layer": found[2], "x": float(found[3]), "y": float(found[4]),
                     "size": (found[5], found[6])})
    return pins


def read_floorplan(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    lanes = {}
    for found in re.finditer(r"- (\S+) %s \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)" % LANE_SRAM, text):
        lane = re.search(r"g_lane\\?\[(\d+)\\?\]", found[1])
        if lane:
            lanes[int(lane[1])] = int(found[2]) / units
    if sorted(lanes) != [0, 1, 2]:
        sys.exit("compact_pins: lane SRAMs %s in %s, expected lanes 0 to 2" % (sorted(lanes), path))
    return die, lanes


def edge_of(pin, width, height):
    if pin["x"] < 1.0:
        return "west"
    if pin["y"] < 1.0:
        return "south"
    if pin["y"] > height - 1.0:
        return "north"
    if pin["x"] > width - 1.0:
        return "east"
    sys.exit("compact_pins: pin %s lies on no edge" % pin["name"])


def snap(value, pitch):
    return round(value / pitch) * pitch


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", default="flow/frozen_pins.tcl", help="released pin table")
    parser.add_argument("--released-die", default="3617.28,1205.82", help="released die width,height in um")
    parser.add_argument("--released-channel", default="1262.0", help="released centre of the lane 0 to lane 1 channel, x in um")
    parser.add_argument("--floorplan", required=True, help="floorplan DEF of the derivative")
    parser.add_argument("--lane-width", type=float, default=784.48, help="lane SRAM width in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    old_width, old_height = (float(value) for value in args.released_die.split(","))
    pins = read_table(args.released)
    die, lanes = read_floorplan(args.floorplan)
    width, height = die[2] - die[0], die[3] - die[1]
    channel = (lanes[0] + args.lane_width + lanes[1]) / 2

    edges = {}
    for pin in pins:
        edges.setdefault(edge_of(pin, old_width, old_height), []).append(pin)
    if "east" in edges:
        sys.exit("compact_pins: the released table has east pins")

    placed = []
    # South: the group keeps its spacing, its centre scaled with the die width.
    south = sorted(edges["south"], key=lambda pin: pin["x"])
    centre = (south[0]["x"] + south[-1]["x"]) / 2
    shift = centre * width / old_width - centre
    for pin in south:
        placed.append((pin, snap(pin["x"] + shift, X_PITCH), pin["y"]))

    # North: the group keeps its spacing, centred in the channel between lanes 0 and 1, where the merger sits.
    north = sorted(edges["north"], key=lambda pin: pin["x"])
    centre = (north[0]["x"] + north[-1]["x"]) / 2
    shift = channel - centre
    for pin in north:
        placed.append((pin, snap(pin["x"] + shift, X_PITCH), pin["y"] - old_height + height))
    if min(x for _, x, _ in placed[-len(north):]) < lanes[0] + args.lane_width + 10 or \
            max(x for _, x, _ in placed[-len(north):]) > lanes[1] - 10:
        sys.exit("compact_pins: north pins do not fit between the lane 0 and lane 1 SRAM halos")

    # West: the edge is shorter than the released one, so positions scale with the height, on tracks,
    # at least two tracks apart as in the released table.
    west = sorted(edges["west"], key=lambda pin: pin["y"])
    # The top pin keeps its distance from the die's corner, and crowded pins are pushed down from there.
    scale = height / old_height
    tracks = []
    for pin in west:
        track = round(pin["y"] * scale / Y_PITCH)
        if tracks and track < tracks[-1] + 2:
            track = tracks[-1] + 2
        tracks.append(track)
    ceiling = int((height - (old_height - west[-1]["y"])) / Y_PITCH)
    for index in range(len(tracks) - 1, -1, -1):
        limit = ceiling if index == len(tracks) - 1 else tracks[index + 1] - 2
        tracks[index] = min(tracks[index], limit)
    if tracks[0] * Y_PITCH < west[0]["y"] * scale - 1.0 or tracks[0] < 2:
        sys.exit("compact_pins: west pins do not fit on the edge")
    for pin, track in zip(west, tracks):
        placed.append((pin, pin["x"], track * Y_PITCH))

    with open(args.out, "w") as handle:
        handle.write("# Generated by scripts/compact_pins.py from flow/frozen_pins.tcl and the compact floorplan; do not edit.\n")
        handle.write("# %d signal pins\n" % len(placed))
        for pin, x, y in sorted(placed, key=lambda item: item[0]["name"]):
            handle.write("place_pin -pin_name %s -layer %s -location {%.3f %.3f} -pin_size {%s %s} -placed_status\n"
                         % (pin["name"], pin["layer"], x, y, pin["size"][0], pin["size"][1]))
    print("compact_pins: %d signal pins written to %s (south %d, north %d, west %d)"
          % (len(placed), args.out, len(south), len(north), len(west)))


if __name__ == "__main__":
    main()
