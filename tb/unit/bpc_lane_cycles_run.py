#!/usr/bin/env python3
"""Codes the blocks of bench cases one at a time in the lane and compares each block's cycle
count, from dispatch to last word, with the recorded figure."""

import argparse
import csv
import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import bpc_model

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
SRAM_MODELS = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
FIGURES = Path(__file__).resolve().with_name("bpc_lane_cycles.csv")
BENCH = Path(__file__).resolve().with_name("bpc_lane_cycles_tb.sv")

MACROS = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_2P_256x16_c2_bm_bist.v",
]

# The kit's clock gate model relies on specify delays that the simulator drops, so the
# bench gets a plain latch-and-AND gate of the same function.
CLOCK_GATE = """module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic open_state;
  always_latch if (!CLK) open_state = GATE | SCE;
  assign GCLK = CLK & open_state;
endmodule
"""


def build(work, rtl):
    settings = json.loads((ROOT / "design.json").read_text())
    sources = []
    for name in settings["files"]:
        path = rtl / Path(name).name if rtl else ROOT / name
        if not path.is_file():
            raise SystemExit("RTL file %s is missing" % path)
        sources.append(str(path))
    (work / "clock_gate.sv").write_text(CLOCK_GATE)
    sources = [str(SRAM_MODELS / name) for name in MACROS] + [str(work / "clock_gate.sv")] + sources
    command = ["verilator", "--binary", "--timing", "-j", "4", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MODDUP",
               "--top-module", "bpc_lane_cycles_tb", "--Mdir", str(work / "obj"), "-o", "bench"]
    result = subprocess.run(command + sources + [str(BENCH)], capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-4000:] + result.stderr[-4000:])
        raise SystemExit("lane cycle bench did not build")
    return work / "obj" / "bench"


def read_figures():
    figures = {}
    if FIGURES.is_file():
        with FIGURES.open() as handle:
            for row in csv.DictReader(line for line in handle if not line.startswith("#")):
                figures[(row["case"], int(row["tile"]), int(row["block"]))] = int(row["cycles"])
    return figures


def write_figures(figures):
    with FIGURES.open("w") as handle:
        handle.write("# lane cycles from dispatch to last word, recorded from the RTL by "
                     "tb/unit/bpc_lane_cycles_run.py --record\n")
        handle.write("case,tile,block,cycles\n")
        for (case, tile, block), cycles in sorted(figures.items()):
            handle.write("%s,%d,%d,%d\n" % (case, tile, block, cycles))


def run_case(binary, case, work, timeout, plusargs):
    """Returns {(tile, block): (cycles, decisions)} and a list of errors."""
    result, _, _ = bpc_model.load(case)
    folder = work / "trace" / case
    bpc_model.write_trace(result, str(folder))
    expected = {}
    stems = []
    for tile in result.tiles:
        for coded in tile.blocks:
            expected[(tile.number, coded.block.index)] = coded
            stems.append("t%d_b%d" % (tile.number, coded.block.index))
    (folder / "list.txt").write_text("".join(stem + "\n" for stem in stems))

    try:
        sim = subprocess.run([str(binary), "+dir=" + str(folder)] + plusargs, capture_output=True,
                             text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return {}, ["no end after %d s" % timeout]
    output = sim.stdout + sim.stderr
    (work / (case + ".log")).write_text(output)

    # Blocks pass one at a time, in list order, so the tile bit of the tags names the tile.
    errors = []
    order = list(expected)
    blocks = {}
    current = None
    words = []
    ended = False
    for line in output.splitlines():
        fields = line.split()
        if not fields or fields[0] not in ("D", "W", "END"):
            continue
        if fields[0] == "D":
            key = order[len(blocks)] if len(blocks) < len(order) else None
            if key is None or (key[0] % 2, key[1]) != (int(fields[1]), int(fields[2])):
                errors.append("dispatch of tile bit %s block %s out of order" % (fields[1], fields[2]))
                break
            current, start, words = key, int(fields[3]), []
            blocks[key] = None
        elif fields[0] == "W":
            if current is None or (current[0] % 2, current[1]) != (int(fields[1]), int(fields[2])):
                errors.append("word tagged %s %s outside its block" % (fields[1], fields[2]))
                break
            words.append((int(fields[3]), int(fields[4], 16), fields[5] == "1"))
            if fields[5] == "1":
                coded = expected[current]
                model = [(kind, data, bool(last)) for kind, data, last in coded.words]
                if words != model:
                    first = next(n for n, pair in enumerate(zip(words + [None], model + [None]))
                                 if pair[0] != pair[1])
                    errors.append("tile %d block %d: word %d of %d differs from the model's (%d words)"
                                  % (current[0], current[1], first, len(words), len(model)))
                blocks[current] = (int(fields[6]) - start, coded.decisions)
                current = None
        else:
            ended = int(fields[1]) == len(order)
    if sim.returncode != 0 or not ended:
        reason = [line for line in output.splitlines() if "Fatal" in line or "Error" in line]
        errors.append("bench stopped (exit %d): %s" % (sim.returncode, (reason or ["no END line"])[0]))
    missing = [key for key in order if blocks.get(key) is None]
    if missing and not errors:
        errors.append("%d blocks have no last word" % len(missing))
    return {key: value for key, value in blocks.items() if value is not None}, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="bench cases (default: those with recorded figures)")
    parser.add_argument("--work", default=str(ROOT / "build/units/lane_cycles"))
    parser.add_argument("--rtl", help="folder holding the RTL files to use instead of rtl/")
    parser.add_argument("--record", action="store_true",
                        help="write the measured figures instead of comparing them")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one case")
    parser.add_argument("--plusarg", action="append", default=[], help="extra bench plusarg")
    args = parser.parse_args()

    figures = read_figures()
    cases = args.cases or sorted({case for case, _, _ in figures})
    if not cases:
        raise SystemExit("no cases given and no recorded figures in %s" % FIGURES)
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    binary = build(work, Path(args.rtl).resolve() if args.rtl else None)

    failed = 0
    for case in cases:
        measured, errors = run_case(binary, case, work, args.timeout, args.plusarg)
        cycles = sum(value[0] for value in measured.values())
        decisions = sum(value[1] for value in measured.values())
        if args.record and not errors:
            figures = {key: value for key, value in figures.items() if key[0] != case}
            figures.update({(case, tile, block): value[0] for (tile, block), value in measured.items()})
        elif not args.record:
            recorded = {key[1:]: value for key, value in figures.items() if key[0] == case}
            if not recorded:
                errors.append("no recorded figures")
            for key in sorted(measured):
                if key in recorded and measured[key][0] != recorded[key]:
                    errors.append("tile %d block %d: %d cycles, recorded %d (%+d)"
                                  % (key[0], key[1], measured[key][0], recorded[key],
                                     measured[key][0] - recorded[key]))
            for key in sorted(set(recorded) - set(measured)):
                errors.append("tile %d block %d: recorded but not measured" % key)
            for key in sorted(set(measured) - set(recorded)):
                errors.append("tile %d block %d: measured but not recorded" % key)
        print("%s: %d blocks, %d cycles, %d MQ decisions" % (case, len(measured), cycles, decisions))
        for error in errors[:12]:
            print("  " + error)
        if len(errors) > 12:
            print("  ... %d more" % (len(errors) - 12))
        print("%s: %s" % (case, "FAIL" if errors else "recorded" if args.record else "pass"))
        failed += bool(errors)

    if args.record and not failed:
        write_figures(figures)
    print("%d passed, %d failed" % (len(cases) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
