#!/usr/bin/env python3
"""Builds the lane unit bench and runs it on model traces of the named cases."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
SRAM_MODELS = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

SOURCES = [
    "rtl/bpc_pkg.sv",
    "rtl/bpc_clock_gate.sv",
    "scripts/scan_shift_gate.v",
    "rtl/bpc_sram_1p512x64.sv",
    "rtl/bpc_sram_2p256x16.sv",
    "rtl/bpc_mq_qe_table.sv",
    "rtl/bpc_mq_byte_out.sv",
    "rtl/bpc_mq_coder.sv",
    "rtl/bpc_lane_op_fifo.sv",
    "rtl/bpc_lane_output.sv",
    "rtl/bpc_lane_summary.sv",
    "rtl/bpc_lane_scan.sv",
    "rtl/bpc_lane_column.sv",
    "rtl/bpc_lane_coder.sv",
    "rtl/bpc_lane.sv",
    "tb/unit/bpc_lane_tb.sv",
]

MACROS = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_2P_256x16_c2_bm_bist.v",
]


def build(work):
    sources = [str(ROOT / name) for name in SOURCES]
    sources += [str(SRAM_MODELS / name) for name in MACROS]
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-SPECIFYIGN", "--top-module", "bpc_lane_tb",
               "--Mdir", str(work / "obj"), "-o", "bpc_lane_tb"] + sources
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-4000:] + result.stderr[-4000:])
        raise SystemExit("lane bench did not build")
    return work / "obj" / "bpc_lane_tb"


def trace(case, work):
    folder = work / "trace" / case
    subprocess.run([sys.executable, str(ROOT / "model/bpc_model.py"), "trace", "--case", case,
                    "--out", str(folder)], check=True)
    stems = []
    for path in folder.glob("t*_b*.blk"):
        tile, index = map(int, re.match(r"t(\d+)_b(\d+)", path.stem).groups())
        stems.append((tile, index, path.stem))
    stems.sort()
    (folder / "list.txt").write_text("".join(stem + "\n" for _, _, stem in stems))
    return folder


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="+")
    parser.add_argument("--work", default=str(ROOT / "build/lane_bench"))
    parser.add_argument("--gap", type=int, default=4, help="cycles between load writes")
    parser.add_argument("--stall", type=int, default=0, help="percent of cycles with out_ready low")
    parser.add_argument("--idle", type=int, default=0, help="longest idle gap between blocks")
    parser.add_argument("--plusarg", action="append", default=[], help="extra bench plusarg")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    binary = build(work)
    failed = 0
    for case in args.cases:
        folder = trace(case, work)
        result = subprocess.run([str(binary), "+dir=" + str(folder), "+gap=%d" % args.gap,
                                 "+stall=%d" % args.stall, "+idle=%d" % args.idle, "+verilator+error+limit+1000"] + args.plusarg, capture_output=True, text=True)
        output = result.stdout + result.stderr
        (work / (case + ".log")).write_text(output)
        lines = [line for line in output.splitlines() if line.startswith("bench:") or "Error" in line]
        print("\n".join(lines[-14:]))
        passed = result.returncode == 0 and "LANE PASS" in output
        print("%s: %s" % (case, "pass" if passed else "FAIL"))
        failed += not passed
    print("%d passed, %d failed" % (len(args.cases) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
