#!/usr/bin/env python3
"""Builds the mask propagator and scaler unit benches and runs them on the cases.

The reference model writes each case's block traces and subband masks under
the work folder first. Any run that fails, or cannot run, fails the script.
"""

import argparse
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SRAM_MODELS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
MACROS = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_1P_512x32_c2_bm_bist.v"]

BENCHES = {
    "bpc_mask_prop_tb": ["rtl/bpc_clock_gate.sv", "scripts/scan_shift_gate.v",
                         "rtl/bpc_sram_1p512x32.sv", "rtl/bpc_mask_prop.sv",
                         "tb/unit/bpc_mask_prop_tb.sv"],
    "bpc_scaler_tb": ["rtl/bpc_pkg.sv", "rtl/bpc_clock_gate.sv", "scripts/scan_shift_gate.v",
                      "rtl/bpc_sram_1p512x32.sv", "rtl/bpc_mask_prop.sv",
                      "rtl/bpc_scaler.sv", "tb/unit/bpc_scaler_tb.sv"],
}

CASES = ["workload", "mixed", "framing", "dwt_order", "deep_flat", "r2_sequence"]


def build(top, work):
    sources = [str(SRAM_MODELS / name) for name in MACROS] + [str(ROOT / name) for name in BENCHES[top]]
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "+define+FUNCTIONAL", "--top-module", top, "--Mdir", str(work / top), "-o", top] + sources
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-4000:] + result.stderr[-4000:])
        raise SystemExit("%s did not build" % top)
    return work / top / top


def references(case, work):
    trace = work / "trace" / case
    masks = work / "mask" / case
    image = work / "mask" / (case + ".image")
    model = str(ROOT / "model/bpc_model.py")
    subprocess.run([sys.executable, model, "trace", "--case", case, "--out", str(trace)], check=True)
    subprocess.run([sys.executable, model, "mask", "--case", case, "--out", str(masks)], check=True)
    subprocess.run([sys.executable, str(ROOT / "tb/unit/bpc_mask_prop_image.py"), str(masks), str(image)],
                   check=True)
    return trace, image


def run(binary, args):
    result = subprocess.run([str(binary)] + args, capture_output=True, text=True, cwd=ROOT, timeout=600)
    lines = result.stdout.splitlines()
    verdict = next((line for line in reversed(lines) if line.startswith("BENCH ")), "BENCH FAIL no verdict")
    shown = " ".join(arg.split("=")[0] + "=" + Path(arg.split("=", 1)[1]).name if "/" in arg else arg
                     for arg in args)
    print("%-18s %-52s %s" % (binary.name, shown, verdict))
    if not verdict.startswith("BENCH PASS"):
        for line in lines:
            if line.startswith("ERROR"):
                print("    " + line)
    return verdict.startswith("BENCH PASS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", default=CASES)
    parser.add_argument("--work", default=str(ROOT / "build/unit/scaler"))
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    mask_bench = build("bpc_mask_prop_tb", work)
    scaler_bench = build("bpc_scaler_tb", work)
    passed = True

    # random tiles, framing errors, slow and fast readers, a core reset
    for extra in (["+seed=1"], ["+seed=2", "+gap=0"], ["+seed=3", "+gap=50", "+errors"],
                  ["+seed=4", "+gap=0", "+reset_at=3000"]):
        passed &= run(mask_bench, extra)

    for case in args.cases:
        trace, image = references(case, work)
        folder = str(ROOT / "tests/cases" / case)
        passed &= run(mask_bench, ["+case=" + folder, "+image=" + str(image), "+gap=0"])
        passed &= run(scaler_bench, ["+case=" + folder, "+trace=" + str(trace), "+seed=1", "+gap=0"])
        passed &= run(scaler_bench, ["+case=" + folder, "+trace=" + str(trace), "+seed=2", "+gap=30"])
        if case == "dwt_order":
            passed &= run(scaler_bench, ["+case=" + folder, "+trace=" + str(trace), "+coupled", "+gap=0"])
        if case == "deep_flat":
            passed &= run(scaler_bench, ["+case=" + folder, "+trace=" + str(trace), "+hold=8", "+gap=0"])
        if case == "mixed":
            passed &= run(scaler_bench, ["+case=" + folder, "+trace=" + str(trace), "+reset_at=20000"])

    print("UNIT %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
