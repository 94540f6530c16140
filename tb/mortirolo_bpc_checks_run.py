#!/usr/bin/env python3
"""Runs the top-level testbench with the lane fetch check bound into every lane SRAM."""

import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
SRAM_MODELS = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

MACROS = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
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


def build(work, design):
    settings = json.loads((ROOT / "design.json").read_text())
    rtl = [str(ROOT / name) for name in settings["files"]]
    if design:
        # a design written back by Yosys holds the whole top in one module
        top_file = "rtl/%s.sv" % settings["top"]
        rtl = [name for name in rtl if not name.endswith(top_file)] + [str(Path(design).resolve())]
    bench = [str(ROOT / name) for name in settings["bench"]["files"]]
    work.mkdir(parents=True, exist_ok=True)
    (work / "clock_gate.sv").write_text(CLOCK_GATE)
    sources = [str(SRAM_MODELS / name) for name in MACROS] + [str(work / "clock_gate.sv")]
    sources += rtl + bench + [str(ROOT / "tb/mortirolo_bpc_checks.sv")]
    command = ["verilator", "--binary", "--timing", "-j", "2", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MODDUP",
               "--x-initial", "unique", "--x-assign", "unique", "-I" + str(ROOT / "rtl"),
               "--top-module", settings["bench"]["top"], "--Mdir", str(work / "obj"), "-o", "bench"]
    result = subprocess.run(command + sources, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-4000:] + result.stderr[-4000:])
        raise SystemExit("bench with the fetch check did not build")
    return work / "obj" / "bench", settings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=str(ROOT / "build/checks"))
    parser.add_argument("--design", help="a flattened top to simulate instead of the RTL's own")
    parser.add_argument("--plusarg", action="append", default=[], help="added to every run")
    parser.add_argument("runs", nargs="*", help="runs whose plusargs hold these words (default: all)")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    binary, settings = build(work, args.design)
    period = "+period_ns=%g" % settings["clocks"][0]["period_ns"]
    failed = 0
    for plusargs in settings["bench"]["plusargs"]:
        if args.runs and not any(word in plusargs for word in args.runs):
            continue
        command = [str(binary), "+verilator+seed+1", "+verilator+rand+reset+1"]
        command += plusargs.split() + args.plusarg + [period]
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        lines = [line for line in result.stdout.splitlines() if line.startswith(("ERROR", "BENCH"))]
        passed = result.returncode == 0 and lines[-1:] == ["BENCH PASS"] and "BENCH FAIL" not in lines
        failed += not passed
        print("%-4s %s" % ("PASS" if passed else "FAIL", plusargs))
        for line in lines[:3] if not passed else []:
            print("     " + line)
    print("fetch check: %d run(s) failed" % failed)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
