#!/usr/bin/env python3
"""Workload power of a sign-off run by group, by unit and by register, from its power folder."""
import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import register_groups  # noqa: E402
import unit_picture  # noqa: E402

GROUPS = [("sequential", "sequential"), ("clock", "clock network"), ("combinational", "combinational"),
          ("macro", "SRAM macros")]
STANDARD_CELL = "sg13g2_"
FILL_CELL = re.compile(r"sg13g2_(fill|decap)_")
CLOCK_TREE = re.compile(r"clkbuf_|clkload")
LEAF_NET = re.compile(r"clknet_leaf_(.+)")
GROUP_LINE = re.compile(r"^GROUP (\w+) (\S+)$", re.M)

# The report's figures are unrounded sums of the same table.
TOLERANCE_MW = 1e-3


def fail(message):
    sys.exit(f"power_groups: {message}")


def read_instances(path):
    if not path.is_file():
        fail(f"{path} not found")
    with open(path) as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        instances = {}
        for number, row in enumerate(reader, 2):
            try:
                internal, switching, leakage, total = (float(value) for value in row[2:6])
            except (ValueError, IndexError):
                fail(f"{path} line {number}: cannot read {row}")
            if len(row) != 6 or row[0] in instances:
                fail(f"{path} line {number}: malformed or repeated row")
            instances[row[0]] = {"cell": row[1], "internal": internal, "switching": switching,
                                 "leakage": leakage, "total": total}
    if not instances:
        fail(f"{path} holds no instance")
    return instances


def read_groups(path, instances):
    """Group of every instance as sign-off counted it: its timer's registers and clock drivers,
    macros by their cell, the rest combinational."""
    if not path.is_file():
        fail(f"{path} not found; it holds the register and clock lists that sign-off grouped by")
    found = GROUP_LINE.findall(path.read_text())
    if not found:
        fail(f"{path} has no GROUP lines")
    group_of = {name: group for group, name in found}
    for name, row in instances.items():
        if not row["cell"].startswith(STANDARD_CELL):
            group_of[name] = "macro"
    missing = sorted(name for name in group_of if name not in instances)
    if missing:
        fail(f"{path} names {len(missing)} instances that instances.tsv lacks, such as {missing[0]}")
    return {name: group_of.get(name, "combinational") for name in instances}


def read_report(path):
    if not path.is_file():
        fail(f"{path} not found; pass --report with the run's report.json")
    figures = json.loads(path.read_text()).get("figures", {})
    wanted = ["power_mw"] + [f"{group}_power_mw" for group, _ in GROUPS]
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path} lacks the figures {', '.join(missing)}")
    return {name: figures[name] for name in wanted}


def assign_units(instances, def_path):
    """Unit of every instance: from its name, else from the cells on its nets (as the unit
    picture does), else 'unassigned'."""
    if not def_path.is_file():
        fail(f"{def_path} not found")
    _, components, _, nets = unit_picture.read_def(def_path)
    placed = {name for name, *_ in components}
    absent = [name for name in instances if name not in placed]
    if absent:
        fail(f"{len(absent)} instances of instances.tsv are not in {def_path}, such as {absent[0]}")

    names = list(instances)
    top_names = collections.Counter(name.split(".")[0] for name in names if "." in name)
    units, lookup = unit_picture.unit_table(top_names)
    labels = [label for label, _ in units]
    extra = ["clock tree", "spare cells", "other", "fill"]
    labels += extra
    number = {label: labels.index(label) for label in extra}

    seeds = []
    for name in names:
        unit = unit_picture.top_unit(name, lookup)
        if unit is None and CLOCK_TREE.match(name):
            unit = number["clock tree"]
        elif unit is None and unit_picture.SPARE.match(name):
            unit = number["spare cells"]
        elif unit is None and FILL_CELL.match(instances[name]["cell"]):
            unit = number["fill"]
        elif unit is None and "." in name:
            unit = number["other"]
        seeds.append(-1 if unit is None else unit)
    by_name = sum(seed >= 0 for seed in seeds)
    unit_of, waves = unit_picture.attribute_cells(names, seeds, nets, len(labels), lookup)
    result = {}
    for name, unit in zip(names, unit_of):
        result[name] = labels[unit] if unit >= 0 else "unassigned"
    stats = {"by_name": by_name, "by_nets": int((np.asarray(unit_of) >= 0).sum()) - by_name,
             "waves": waves}
    return result, labels + ["unassigned"], nets, stats


def leaf_shares(instances, nets, group_of):
    """Power of each leaf clock buffer shared equally among the sinks on its output net."""
    share = collections.Counter()
    leaves = 0
    for net_name, members in nets:
        found = LEAF_NET.fullmatch(net_name)
        if not found:
            continue
        buffer = "clkbuf_leaf_" + found.group(1)
        if buffer not in members or buffer not in instances:
            fail(f"leaf net {net_name} has no buffer {buffer}")
        sinks = [member for member in members if member != buffer]
        if not sinks:
            fail(f"leaf net {net_name} has no sink")
        leaves += 1
        for sink in sinks:
            share[sink] += instances[buffer]["total"] / len(sinks)
    buffers = sum(1 for name in instances if name.startswith("clkbuf_leaf_"))
    if leaves != buffers:
        fail(f"{buffers} leaf buffers but {leaves} leaf nets")
    others = [sink for sink in share if group_of[sink] not in ("sequential", "clock", "macro")]
    if others:
        fail(f"leaf nets reach {len(others)} cells that are neither registers, clock gates nor macros, "
             f"such as {others[0]}")
    return share, leaves


def register_table(instances, group_of, unit_of, leaf_share):
    """Flops by register, and by gate group where a rule splits the register."""
    registers = {}
    gate_groups = {}
    for name, row in instances.items():
        if group_of[name] != "sequential":
            continue
        if unit_picture.SPARE.match(name):
            register, bit, depth = "spare flops", None, 0
        else:
            register, bit, depth = register_groups.flop_register(name)
        entry = registers.setdefault(register, {"unit": unit_of[name], "flops": 0, "flop_w": 0.0, "leaf_w": 0.0})
        entry["flops"] += 1
        entry["flop_w"] += row["total"]
        entry["leaf_w"] += leaf_share.get(name, 0.0)

        rule, match = register_groups.split_of(register)
        if rule is None:
            key = register
        elif rule.width is not None and (bit is None or depth != 1):
            fail(f"{name}: the split rule of {register} needs a flat bit index")
        else:
            key = rule.group(match, bit)
        group = gate_groups.setdefault(key, {"unit": unit_of[name], "flops": 0, "flop_w": 0.0, "leaf_w": 0.0,
                                             "split": rule is not None})
        group["flops"] += 1
        group["flop_w"] += row["total"]
        group["leaf_w"] += leaf_share.get(name, 0.0)
    return registers, gate_groups


def read_load_share(path):
    if not path.is_file():
        fail(f"{path} not found")
    rows = {}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            try:
                rows[row["group"]] = {"flops": int(row["flops"]), "load_share": float(row["load_share"]),
                                      "parent_open": float(row["parent_open"]), "kind": row["kind"]}
            except (KeyError, ValueError):
                fail(f"{path}: cannot read row {row}")
    if not rows:
        fail(f"{path} holds no group")
    return rows


def savings(gate_groups, loads, gate_cost_w):
    """Each group's estimated saving under a gate of its own, with the groups that the
    simulation did not see."""
    ranked = []
    unmatched = []
    for name, group in gate_groups.items():
        if name == "spare flops":
            continue
        load = loads.get(name)
        if load is None:
            unmatched.append((name, group))
            continue
        idle = 1.0 - load["load_share"] / load["parent_open"] if load["parent_open"] > 0 else 0.0
        saving = (group["flop_w"] + group["leaf_w"]) * max(idle, 0.0)
        ranked.append({"group": name, "unit": group["unit"], "flops": group["flops"],
                       "rtl_flops": load["flops"], "load_share": load["load_share"],
                       "parent_open": load["parent_open"], "flop_w": group["flop_w"],
                       "leaf_w": group["leaf_w"], "saving_w": saving, "net_w": saving - gate_cost_w})
    ranked.sort(key=lambda row: -row["saving_w"])
    return ranked, unmatched


def print_families(ranked):
    """Ranked groups summed over lanes and elements, and over the cases that a gate does not pay for."""
    families = collections.defaultdict(list)
    for row in ranked:
        families[re.sub(r"\[\d+(:\d+)?\]", "[*]", row["group"])].append(row)
    print(f"\nFamilies of gate groups, by total saving (load share range over the family)")
    print(f"{'family':<44} {'groups':>6} {'flops':>6} {'load':>15} {'saving':>8} {'net':>8}")
    for family, rows in sorted(families.items(), key=lambda item: -sum(row["saving_w"] for row in item[1]))[:25]:
        loads = [row["load_share"] for row in rows]
        print(f"{family:<44} {len(rows):>6} {sum(row['flops'] for row in rows):>6} "
              f"{min(loads):>7.2%}-{max(loads):>6.2%} {mw(sum(row['saving_w'] for row in rows)):>8} "
              f"{mw(sum(row['net_w'] for row in rows)):>8}")
    cases = [("groups of fewer than 8 flops", lambda row: row["flops"] < register_groups.MIN_GATE_FLOPS),
             ("groups of 8 or more, load share 50% or more",
              lambda row: row["flops"] >= register_groups.MIN_GATE_FLOPS and row["load_share"] >= 0.5),
             ("groups of 8 or more, load share under 50%",
              lambda row: row["flops"] >= register_groups.MIN_GATE_FLOPS and row["load_share"] < 0.5)]
    print()
    for label, test in cases:
        rows = [row for row in ranked if test(row)]
        print(f"{label:<44} {len(rows):>6} {sum(row['flops'] for row in rows):>6} {'':>15} "
              f"{mw(sum(row['saving_w'] for row in rows)):>8} {mw(sum(row['net_w'] for row in rows)):>8}")


def mw(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("power", help="sign-off power folder, such as build/signoff/NAME/power")
    parser.add_argument("--def", dest="def_file", help="routed DEF (default: the run's layout/final.def)")
    parser.add_argument("--report", help="the run's report.json (default: beside the power folder)")
    parser.add_argument("--load-share", help="load_share.csv of scripts/load_share.py, to rank gate groups")
    parser.add_argument("--min-flops", type=int, default=1, help="shortest register listed")
    parser.add_argument("--top", type=int, default=0, help="ranked groups printed (default: all)")
    parser.add_argument("--out", help="folder for the CSV tables")
    args = parser.parse_args()

    folder = Path(args.power).resolve()
    instances = read_instances(folder / "instances.tsv")
    group_of = read_groups(folder / "clocks.log", instances)
    report = read_report(Path(args.report) if args.report else folder.parent / "report.json")
    def_path = Path(args.def_file) if args.def_file else folder.parent / "layout" / "final.def"
    unit_of, units, nets, stats = assign_units(instances, def_path)
    leaf_share, leaves = leaf_shares(instances, nets, group_of)

    # groups, checked against the report
    total = sum(row["total"] for row in instances.values())
    by_group = collections.Counter()
    for name, row in instances.items():
        by_group[group_of[name]] += row["total"]
    checks = [("total", total, report["power_mw"])]
    checks += [(label, by_group[group], report[f"{group}_power_mw"]) for group, label in GROUPS]
    for label, ours, theirs in checks:
        if abs(ours * 1e3 - theirs) > TOLERANCE_MW:
            fail(f"{label}: {ours * 1e3:.4f} mW here against {theirs:.4f} mW in the report")

    print(f"Power of {folder}")
    print(f"{len(instances)} instances, total {mw(total)} mW (report {report['power_mw']:.3f} mW)\n")
    print(f"{'group':<16} {'mW':>9} {'share':>7}")
    for group, label in GROUPS:
        print(f"{label:<16} {mw(by_group[group]):>9} {by_group[group] / total:>7.1%}")
    print(f"{'total':<16} {mw(total):>9}\n")

    # units
    table = collections.defaultdict(collections.Counter)
    cells = collections.Counter()
    for name, row in instances.items():
        table[unit_of[name]][group_of[name]] += row["total"]
        cells[unit_of[name]] += 1
    print(f"Units: {stats['by_name']} instances by name, {stats['by_nets']} by their nets "
          f"({stats['waves']} waves), {cells['unassigned']} unassigned")
    header = "".join(f" {label[:13]:>13}" for _, label in GROUPS)
    print(f"{'unit':<40} {'cells':>7}{header} {'total mW':>9}")
    unit_total = 0.0
    for unit in units:
        if not cells[unit]:
            continue
        values = "".join(f" {mw(table[unit][group]):>13}" for group, _ in GROUPS)
        print(f"{unit:<40} {cells[unit]:>7}{values} {mw(sum(table[unit].values())):>9}")
        unit_total += sum(table[unit].values())
    print(f"{'total':<40} {len(instances):>7}{'':>{14 * len(GROUPS)}} {mw(unit_total):>9}\n")

    # registers
    registers, gate_groups = register_table(instances, group_of, unit_of, leaf_share)
    flops = sum(entry["flops"] for entry in registers.values())
    listed = sorted((item for item in registers.items() if item[1]["flops"] >= args.min_flops),
                    key=lambda item: -(item[1]["flop_w"] + item[1]["leaf_w"]))
    print(f"Registers: {flops} flops in {len(registers)} registers; the leaf column shares each of the "
          f"{leaves} leaf clock buffers equally among its sinks")
    print(f"{'register':<52} {'unit':<24} {'flops':>6} {'flop mW':>9} {'leaf mW':>9}")
    for register, entry in listed:
        print(f"{register:<52} {entry['unit'][:24]:<24} {entry['flops']:>6} {mw(entry['flop_w']):>9} "
              f"{mw(entry['leaf_w']):>9}")

    ranked = []
    if args.load_share:
        gates = [row["total"] for name, row in instances.items() if group_of[name] == "clock"
                 and not CLOCK_TREE.match(name)]
        if not gates:
            fail("the layout has no clock gate to take a gate's cost from")
        gate_cost = sum(gates) / len(gates)
        ranked, unmatched = savings(gate_groups, read_load_share(Path(args.load_share)), gate_cost)
        if not ranked:
            fail("no gate group of the layout matches a group of the load share table")
        print(f"\nGate groups ranked by estimated saving: (flop + leaf power) x (1 - load share / open "
              f"share of the clock above); net of one gate at {gate_cost * 1e6:.2f} uW, the mean of the "
              f"{len(gates)} clock gates of the layout")
        print(f"{'group':<44} {'flops':>6} {'load':>7} {'above':>7} {'flop mW':>8} {'leaf mW':>8} "
              f"{'saving':>8} {'net':>8}")
        shown = ranked[:args.top] if args.top else ranked
        for row in shown:
            print(f"{row['group']:<44} {row['flops']:>6} {row['load_share']:>7.2%} {row['parent_open']:>7.2%} "
                  f"{mw(row['flop_w']):>8} {mw(row['leaf_w']):>8} {mw(row['saving_w']):>8} {mw(row['net_w']):>8}")
        print(f"{'all ranked groups':<44} {sum(row['flops'] for row in ranked):>6} {'':>7} {'':>7} "
              f"{mw(sum(row['flop_w'] for row in ranked)):>8} {mw(sum(row['leaf_w'] for row in ranked)):>8} "
              f"{mw(sum(row['saving_w'] for row in ranked)):>8}")
        print_families(ranked)
        mismatched = [row for row in ranked if row["flops"] != row["rtl_flops"]]
        if mismatched:
            print(f"{len(mismatched)} groups have another flop count in the RTL than in the layout, such as "
                  f"{mismatched[0]['group']} ({mismatched[0]['rtl_flops']} against {mismatched[0]['flops']})")
        if unmatched:
            print(f"{len(unmatched)} groups of the layout ({sum(group['flops'] for _, group in unmatched)} flops) "
                  f"have no load share: " + ", ".join(name for name, _ in unmatched[:8]))

    if args.out:
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        with open(out / "units.csv", "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["unit", "cells"] + [f"{group}_mw" for group, _ in GROUPS] + ["total_mw"])
            for unit in units:
                if cells[unit]:
                    writer.writerow([unit, cells[unit]] + [mw(table[unit][group]) for group, _ in GROUPS]
                                    + [mw(sum(table[unit].values()))])
        with open(out / "registers.csv", "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["register", "unit", "flops", "flop_mw", "leaf_mw"])
            for register, entry in sorted(registers.items()):
                writer.writerow([register, entry["unit"], entry["flops"], mw(entry["flop_w"]), mw(entry["leaf_w"])])
        if ranked:
            with open(out / "savings.csv", "w", newline="") as stream:
                writer = csv.writer(stream)
                writer.writerow(["group", "unit", "flops", "load_share", "parent_open", "flop_mw", "leaf_mw",
                                 "saving_mw", "net_mw"])
                for row in ranked:
                    writer.writerow([row["group"], row["unit"], row["flops"], f"{row['load_share']:.4f}",
                                     f"{row['parent_open']:.4f}", mw(row["flop_w"]), mw(row["leaf_w"]),
                                     mw(row["saving_w"]), mw(row["net_w"])])


if __name__ == "__main__":
    main()
