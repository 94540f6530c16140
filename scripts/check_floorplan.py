#!/usr/bin/env python3
"""Hold the placed layout and the flow's settings to the floorplan and scan targets."""
import argparse
import math
import os
import re
import sys

TARGETS = {
    "utilization": None,
    "utilization_tolerance": 0.01,
    "macro_halo": 10.0,
    "min_channel": 60.0,
    "spare_share": 0.03,
    "spare_share_tolerance": 0.005,
    "spare_reach": 60.0,
    "signal_layers": "Metal1-Metal5",
    "chains": 8,
}
# Utilization at floorplan of each outline: the 52% rule that froze mortirolo_bpc, and the compact
# derivative's own figure from its die-area limit (the specification's "Compact derivative").
LEVELS = {
    "mortirolo_bpc": {"utilization": 0.52, "pins": "flow/frozen_pins.tcl"},
    "mortirolo_bpc_compact": {"utilization": 0.635, "pins": "flow/compact_pins.tcl"},
}
LANE_SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
STATE_SRAM = "RM_IHPSG13_2P_256x16_c2_bm_bist"
MASK_SRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"
# DEF orientation of a macro whose pins face the given side; the kit's SRAMs have their pins on the bottom edge
FACING = {LANE_SRAM: ("N", "south"), STATE_SRAM: ("FS", "north"), MASK_SRAM: ("FS", "north")}
PIN_LAYERS = {"Metal2", "Metal3"}
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def read_settings(path, level):
    """Top-level settings, then the overrides in the blocks that the level selects."""
    settings = {}
    selected = False
    for line in open(path):
        if re.match(r"^if \{\$level eq \"(\w+)\"\} \{\s*$", line):
            selected = re.match(r"^if \{\$level eq \"(\w+)\"\}", line)[1] == level
            continue
        if line.startswith("}"):
            selected = False
            continue
        found = re.match(r"^set (\w+) \{?([^{}]*?)\}?\s*$", line)
        if found:
            settings[found[1]] = found[2].strip()
        found = re.match(r"^  set (\w+) \{?([^{}]*?)\}?\s*$", line)
        if found and selected:
            settings[found[1]] = found[2].strip()
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path, errors="replace"):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return [item.strip() for item in found[1].split(";") if item.strip()] if found else []


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for found in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count, _, step, _ = found.groups()
        rows.append((int(x) / units, int(y) / units, (int(x) + int(count) * int(step)) / units))
    components = {}
    for item in section(text, "COMPONENTS"):
        found = re.match(r"- (\S+) (\S+)(.*)", item, re.S)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", found[3])
        components[found[1]] = {
            "master": found[2],
            "status": place[1] if place else "UNPLACED",
            "x": int(place[2]) / units if place else None,
            "y": int(place[3]) / units if place else None,
            "orient": place[4] if place else None,
            "raw_x": int(place[2]) if place else None,
            "raw_y": int(place[3]) if place else None,
        }
    pins = {}
    for item in section(text, "PINS"):
        name = re.match(r"- (\S+)", item)[1]
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        special = "+ USE POWER" in item or "+ USE GROUND" in item
        pins[name] = {"layer": layer[1] if layer else None, "special": special,
                      "x": int(place[1]) / units if place else None, "y": int(place[2]) / units if place else None}
    return {"units": units, "die": die, "rows": rows, "components": components, "pins": pins}


def boxes(layout, sizes):
    result = {}
    for name, part in layout["components"].items():
        if part["x"] is None:
            continue
        width, height = sizes[part["master"]]
        if part["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        result[name] = (part["x"], part["y"], part["x"] + width, part["y"] + height)
    return result


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, label, detail):
        print(f"{'PASS' if ok else 'FAIL'} {label}: {detail}")
        if not ok:
            self.failures += 1


def check_settings(report, settings):
    for key in ("utilization", "macro_halo", "min_channel", "spare_share", "spare_reach"):
        value = float(settings.get(key, "nan"))
        report.check(math.isclose(value, TARGETS[key]), f"settings {key}", f"{value:g} (target {TARGETS[key]:g})")
    report.check(settings.get("signal_layers") == TARGETS["signal_layers"], "settings signal_layers",
                 f"{settings.get('signal_layers')} (target {TARGETS['signal_layers']})")
    for key in ("pin_vertical_layer", "pin_horizontal_layer"):
        report.check(settings.get(key) in PIN_LAYERS, f"settings {key}", f"{settings.get(key)} (Metal2 or Metal3)")


def core_box(layout):
    rows = layout["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 3.78)


def check_utilization(report, floorplan, sizes):
    x0, y0, x1, y1 = core_box(floorplan)
    area = sum(sizes[part["master"]][0] * sizes[part["master"]][1] for part in floorplan["components"].values())
    utilization = area / ((x1 - x0) * (y1 - y0))
    report.check(abs(utilization - TARGETS["utilization"]) <= TARGETS["utilization_tolerance"], "utilization at floorplan",
                 f"{utilization:.4f} (target {TARGETS['utilization']} +- {TARGETS['utilization_tolerance']})")
    width, height = floorplan["die"][2] - floorplan["die"][0], floorplan["die"][3] - floorplan["die"][1]
    report.check(abs(width / height - 3.0) < 0.01, "outline", f"{width:.2f} x {height:.2f} um, {width / height:.3f}:1 (target 3:1)")


def check_macros(report, layout, sizes, placed):
    macros = {name: part for name, part in layout["components"].items() if part["master"] in FACING}
    report.check(len(macros) == 8, "macro count", f"{len(macros)} (target 8)")
    x0, y0, x1, y1 = core_box(layout)
    for name, part in sorted(macros.items()):
        orient, side = FACING[part["master"]]
        box = placed[name]
        report.check(part["orient"] == orient, f"macro {name} orientation", f"{part['orient']} (pins {side}: {orient})")
        inside = box[0] >= x0 - 1e-6 and box[1] >= y0 - 1e-6 and box[2] <= x1 + 1e-6 and box[3] <= y1 + 1e-6
        report.check(inside, f"macro {name} inside core", f"({box[0]:.2f} {box[1]:.2f}) ({box[2]:.2f} {box[3]:.2f})")
        report.check(part["raw_x"] % 5 == 0 and part["raw_y"] % 5 == 0, f"macro {name} on grid", "5 nm manufacturing grid")
        report.check(part["status"] == "FIXED", f"macro {name} fixed", part["status"])
    names = sorted(macros)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = placed[first], placed[second]
            gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            if gap < 2 * TARGETS["macro_halo"]:
                report.check(False, "macro spacing", f"{first} and {second} are {gap:.1f} um apart")
    lanes = sorted((placed[n] for n in names if macros[n]["master"] == LANE_SRAM), key=lambda b: b[0])
    report.check(all(abs(b[3] - y1) < 5 for b in lanes), "lane SRAMs on the north edge", "top edges at the core's top")
    masks = [placed[n] for n in names if macros[n]["master"] == MASK_SRAM]
    report.check(all(abs(b[1] - y0) < 5 for b in masks), "mask SRAMs on the south edge", "bottom edges at the core's bottom")
    channels = [right[0] - left[2] for left, right in zip(lanes, lanes[1:])]
    report.check(all(c >= TARGETS["min_channel"] for c in channels), "channels between lane SRAMs",
                 ", ".join(f"{c:.1f} um" for c in channels) + f" (at least {TARGETS['min_channel']:g})")
    return lanes


def check_keepouts(report, layout, placed):
    halo = TARGETS["macro_halo"] - 0.01
    macros = [placed[n] for n, p in layout["components"].items() if p["master"] in FACING]
    inside = [name for name, box in placed.items() if layout["components"][name]["master"] not in FACING
              and any(box[0] < m[2] + halo and box[2] > m[0] - halo and box[1] < m[3] + halo and box[3] > m[1] - halo for m in macros)]
    report.check(not inside, "keep-outs", f"{len(inside)} cells within {TARGETS['macro_halo']:g} um of a macro" + (f", first {inside[0]}" if inside else ""))


def side_of(pin, die):
    x, y = pin["x"], pin["y"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(report, layout, lanes):
    die = layout["die"]
    width = die[2] - die[0]
    rules = [
        (("coef_", "mask_"), "south", (die[0] + width / 3, die[0] + 2 * width / 3)),
        (("cs_",), "north", (lanes[0][2], lanes[1][0]) if len(lanes) > 1 else None),
        (("apb_", "scan_", "test_mode", "clk", "pclk", "rst_n", "presetn"), "west", None),
    ]
    wrong = []
    counted = 0
    for name, pin in sorted(layout["pins"].items()):
        if pin["special"]:
            continue
        rule = next((r for r in rules if name.startswith(r[0])), None)
        if rule is None:
            wrong.append(f"{name} has no edge rule")
            continue
        counted += 1
        side = side_of(pin, die)
        if side != rule[1]:
            wrong.append(f"{name} on {side}, wanted {rule[1]}")
        elif rule[2] and not rule[2][0] <= pin["x"] <= rule[2][1]:
            wrong.append(f"{name} at x {pin['x']:.1f}, outside {rule[2][0]:.1f} to {rule[2][1]:.1f}")
        if pin["layer"] not in PIN_LAYERS:
            wrong.append(f"{name} on {pin['layer']}")
    report.check(not wrong, "pin sides and layers", f"{counted} pins" + ("; " + "; ".join(wrong[:5]) if wrong else ""))


def check_frozen_pins(report, layout, table):
    """Every signal pin where the level's frozen table puts it, on its layer."""
    frozen = {}
    for line in open(table):
        found = re.match(r"place_pin -pin_name (\S+) -layer (\S+) -location \{(\S+) (\S+)\}", line)
        if found:
            frozen[found[1].replace("\\", "")] = (found[2], float(found[3]), float(found[4]))
        elif line.strip() and not line.startswith("#"):
            report.check(False, "frozen pins", f"unparsed line in {table}: {line.strip()[:60]}")
            return
    pins = {n: p for n, p in layout["pins"].items() if not p["special"]}
    moved = []
    for name, (layer, x, y) in sorted(frozen.items()):
        pin = pins.get(name)
        if pin is None:
            moved.append(f"{name} missing")
        elif pin["layer"] != layer or abs(pin["x"] - x) > 0.001 or abs(pin["y"] - y) > 0.001:
            moved.append(f"{name} at ({pin['x']:.3f} {pin['y']:.3f}) on {pin['layer']}, frozen at ({x:.3f} {y:.3f}) on {layer}")
    moved += [f"{name} not in the table" for name in sorted(set(pins) - set(frozen))]
    report.check(frozen and not moved, "frozen pins", f"{len(frozen)} pins in the table" + ("; " + "; ".join(moved[:5]) if moved else ""))


def check_layers(report, layout):
    above = [n for n, p in layout["pins"].items() if not p["special"] and p["layer"] not in ROUTING_LAYERS]
    report.check(not above, "signal layers", f"{len(above)} signal pins above Metal5")


def check_spares(report, layout, placed):
    cells = {n: b for n, b in placed.items() if layout["components"][n]["master"] not in FACING}
    spares = [n for n in cells if re.match(r"spare_\d+_\d+$", n)]
    share = len(spares) / len(cells)
    report.check(abs(share - TARGETS["spare_share"]) <= TARGETS["spare_share_tolerance"], "spare share",
                 f"{len(spares)} of {len(cells)} cells, {100 * share:.2f}% (target {100 * TARGETS['spare_share']:g}% +- {100 * TARGETS['spare_share_tolerance']:g})")
    clusters = {}
    for name in spares:
        clusters.setdefault(name.split("_")[1], []).append(cells[name])
    centres = [((min(b[0] for b in group) + max(b[2] for b in group)) / 2, (min(b[1] for b in group) + max(b[3] for b in group)) / 2)
               for group in clusters.values()]
    worst, worst_name = 0.0, None
    for name, box in cells.items():
        if name.startswith("spare_"):
            continue
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        nearest = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
        if nearest > worst:
            worst, worst_name = nearest, name
    report.check(worst <= TARGETS["spare_reach"], "spare reach",
                 f"{len(clusters)} clusters, farthest cell {worst:.1f} um ({worst_name}; at most {TARGETS['spare_reach']:g})")


def check_chains(report, path, layout):
    chains = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        chain, clock, position, name = line.split()
        chains.setdefault(int(chain), []).append((clock, name))
    report.check(len(chains) == TARGETS["chains"], "chain count", f"{len(chains)} (target {TARGETS['chains']})")
    faults = []
    for chain, members in sorted(chains.items()):
        clocks = {clock for clock, _ in members}
        wanted = "pclk" if chain == 7 else "clk"
        if clocks != {wanted}:
            faults.append(f"chain {chain} on {sorted(clocks)}, wanted {wanted}")
        names = [re.sub(r"\$.*$", "", n) for _, n in members]
        for i, name in enumerate(names):
            if re.search(r"\.stage1(\\?\[\d+\\?\])?$", name):
                follower = name.replace(".stage1", ".stage2")
                if i + 1 == len(names):
                    faults.append(f"chain {chain} ends on the first stage {name}")
                elif names[i + 1] != follower:
                    faults.append(f"chain {chain}: {name} is not followed by its second stage")
            if name.startswith("spare_"):
                faults.append(f"chain {chain} holds the spare {name}")
            if name not in layout["components"] and members[i][1] not in layout["components"]:
                faults.append(f"chain {chain}: {members[i][1]} is not in the layout")
    core = [len(members) for chain, members in chains.items() if chain != 7]
    if core and max(core) - min(core) > 2:
        faults.append(f"clk chains unbalanced, {min(core)} to {max(core)} flops")
    report.check(not faults, "scan chains", f"{sum(len(m) for m in chains.values())} flops" + ("; " + "; ".join(faults[:5]) if faults else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--placed", help="placed DEF (default BUILD/place/mortirolo_bpc.def)")
    parser.add_argument("--floorplan", help="floorplan DEF (default BUILD/floorplan/mortirolo_bpc.def)")
    parser.add_argument("--chains", help="chain order (default BUILD/place/scan_chains.txt)")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--level", default="mortirolo_bpc", choices=sorted(LEVELS))
    parser.add_argument("--pins", help="frozen pin table (default: the level's)")
    args = parser.parse_args()
    TARGETS.update({"utilization": LEVELS[args.level]["utilization"]})
    pins = args.pins or LEVELS[args.level]["pins"]
    placed_def = args.placed or f"{args.build}/place/mortirolo_bpc.def"
    floorplan_def = args.floorplan or f"{args.build}/floorplan/mortirolo_bpc.def"
    chains = args.chains or f"{args.build}/place/scan_chains.txt"
    platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef")
    srams = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    try:
        sizes = read_lef_sizes([f"{platform}/sg13g2_stdcell.lef"] + [f"{srams}/{m}.lef" for m in FACING])
        settings = read_settings(args.settings, args.level)
        floorplan = read_def(floorplan_def)
        layout = read_def(placed_def)
    except (OSError, TypeError, KeyError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        return 1

    report = Report()
    check_settings(report, settings)
    check_utilization(report, floorplan, sizes)
    placed = boxes(layout, sizes)
    unplaced = [n for n, p in layout["components"].items() if p["x"] is None]
    report.check(not unplaced, "placement", f"{len(unplaced)} unplaced cells")
    lanes = check_macros(report, layout, sizes, placed)
    check_keepouts(report, layout, placed)
    check_pins(report, layout, lanes)
    check_frozen_pins(report, layout, pins)
    check_layers(report, layout)
    check_spares(report, layout, placed)
    check_chains(report, chains, layout)
    print(f"level {args.level}")
    print(f"check_floorplan: {'FAIL' if report.failures else 'PASS'} ({report.failures} failed)")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
