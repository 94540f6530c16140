#!/usr/bin/env python3
"""Builds the register file unit bench and runs it with a few seeds.

Any run that fails, or cannot run, fails the script.
"""

import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

SOURCES = [
    "rtl/bpc_sync.sv",
    "rtl/bpc_reset_sync.sv",
    "rtl/bpc_regs.sv",
    "rtl/bpc_core_regs.sv",
    "tb/unit/bpc_regs_tb.sv",
]

SEEDS = [1, 2, 3]


def build(work, core_regs):
    sources = [str(ROOT / name) for name in SOURCES]
    if core_regs:
        sources[SOURCES.index("rtl/bpc_core_regs.sv")] = str(Path(core_regs).resolve())
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "bpc_regs_tb", "--Mdir", str(work / "obj"),
               "-o", "bpc_regs_tb"] + sources
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-4000:] + result.stderr[-4000:])
        raise SystemExit("register bench did not build")
    return work / "obj" / "bpc_regs_tb"


def run(binary, seed, work):
    log = work / ("seed_%d.log" % seed)
    try:
        result = subprocess.run([str(binary), "+seed=%d" % seed], capture_output=True, text=True,
                                cwd=work, timeout=300)
        lines = result.stdout.splitlines()
        log.write_text(result.stdout + result.stderr)
    except subprocess.TimeoutExpired:
        print("%-14s %s" % ("+seed=%d" % seed, "BENCH FAIL timeout"))
        return False
    verdict = next((line for line in reversed(lines) if line.startswith("BENCH ")), "BENCH FAIL no verdict")
    if result.returncode != 0 and verdict.startswith("BENCH PASS"):
        verdict = "BENCH FAIL exit code %d" % result.returncode
    print("%-14s %s" % ("+seed=%d" % seed, verdict))
    for line in lines:
        if " read 0x" in line and "one-cycle" in line:
            print("    " + line.split(" ", 1)[1])
    if not verdict.startswith("BENCH PASS"):
        errors = [line for line in lines if " ERROR " in line]
        for line in errors[:20]:
            print("    " + line)
        if len(errors) > 20:
            print("    ... %d more in %s" % (len(errors) - 20, log))
    return verdict.startswith("BENCH PASS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=str(ROOT / "build/units/regs"))
    parser.add_argument("--seeds", type=int, nargs="+", default=SEEDS)
    parser.add_argument("--core-regs", help="build with this bpc_core_regs.sv instead of the one in rtl/")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    binary = build(work, args.core_regs)
    passed = True
    for seed in args.seeds:
        passed &= run(binary, seed, work)

    print("UNIT %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
