#!/usr/bin/env python3
"""Runs the lane isolation cases of the second respin's bench on copies of its RTL, each with one
fault of eco/laneoff_faults applied, and passes when every fault fails and the unchanged RTL passes."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
FAULTS = ROOT / "eco/laneoff_faults"
DESIGN = ROOT / "designs/mortirolo_bpc_respin2.json"
RTL_PATCHES = "eco/vcausal.patch eco/underrun.patch eco/laneoff.patch"
BENCH_PATCHES = "eco/bench.patch eco/laneoff_bench.patch"

# what caught a fault, from the lines of a failed run
CHECKS = [
    ("assertion", re.compile(r"admitted to lane|core copy of LANE_OFF")),
    ("in flight", re.compile(r"^ERROR \[.*in flight on cs_")),
    ("register", re.compile(r"^ERROR \[.*(CTRL reads|APB read of 000)")),
    ("rate", re.compile(r"^ERROR \[.*two lanes take")),
    ("watchdog", re.compile(r"^ERROR \[.*(no beat and no word|run longer than)")),
    ("unknown output", re.compile(r"^ERROR \[.*unknown")),
    ("model", re.compile(r"^ERROR \[.*(expected word|word of|word after|word before|header|code words|pass lengths|final length)")),
    ("other", re.compile(r"^ERROR \[")),
]


def make(work, target, threads, cpus):
    command = ["make", "-s", "-C", str(ROOT), target, "RESPIN=%s" % work,
               "RESPIN_PATCHES=%s" % RTL_PATCHES, "RESPIN_BENCH_PATCH=%s" % BENCH_PATCHES,
               "RESPIN_DESIGN=%s" % (work / "design.json"), "RESPIN_BENCH_LOGS=%s" % (work / "bench"),
               "ECO_CPUS=%s" % cpus, "ECO_SIM_THREADS=%d" % threads]
    return subprocess.run(command, capture_output=True, text=True)


def prepare(clean, work, fault, runs):
    if work.exists():
        shutil.rmtree(work)
    shutil.copytree(clean / "rtl", work / "rtl")
    shutil.copytree(clean / "tb", work / "tb")
    if fault:
        with open(fault) as patch:
            result = subprocess.run(["patch", "-p1", "-s", "--no-backup-if-mismatch", "-d", str(work)],
                                    stdin=patch, capture_output=True, text=True)
        if result.returncode != 0:
            raise SystemExit("%s does not apply: %s" % (fault.name, result.stdout + result.stderr))
    # newer than their sources, so that make takes the copies as they are
    (work / "rtl/.patched").touch()
    (work / "tb/.patched").touch()
    (work / "design.json").write_text(json.dumps({"bench": {"plusargs": runs}}, indent=2) + "\n")


def verdicts(work, runs):
    results = []
    for plusargs in runs:
        name = plusargs.replace("+", "").replace(" ", ",")
        log = work / "bench" / ("%s.log" % name)
        lines = log.read_text(errors="replace").splitlines() if log.exists() else []
        passed = bool(lines) and lines[-1].startswith("BENCH PASS") and not any(l.startswith("BENCH FAIL") for l in lines)
        caught = []
        for check, pattern in CHECKS:
            if any(pattern.search(line) for line in lines):
                caught.append(check)
                if check != "assertion":
                    break
        # an assertion fails the run in sign-off even where the bench goes on to pass
        failed = not passed or "assertion" in caught
        results.append((name.split(",period_ns=")[0], failed, caught))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=str(ROOT / "build/laneoff_faults"))
    parser.add_argument("--cpus", default="12-14", help="cores for the simulator")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--runs", nargs="*", help="words of the runs to repeat (default: every run with +laneoff)")
    parser.add_argument("faults", nargs="*", help="fault names (default: all in eco/laneoff_faults)")
    args = parser.parse_args()

    # the core clock period is added as sign-off adds it
    settings = json.loads(DESIGN.read_text())
    period = "+period_ns=%g" % settings["clocks"][0]["period_ns"]
    words = args.runs or ["+laneoff="]
    runs = ["%s %s" % (run, period) for run in settings["bench"]["plusargs"] if any(word in run for word in words)]
    faults = [FAULTS / ("%s.patch" % name) for name in args.faults] if args.faults else sorted(FAULTS.glob("*.patch"))
    if not runs or not faults:
        raise SystemExit("no runs or no faults selected")

    work = Path(args.work).resolve()
    clean = work / "clean"
    result = make(clean, "respin-rtl", args.threads, args.cpus)
    if result.returncode != 0:
        raise SystemExit("patched copies not made:\n" + result.stdout + result.stderr)

    # A run that fails on the unchanged RTL catches no fault.
    bad = 0
    broken = set()
    for fault in [None] + faults:
        name = fault.stem if fault else "unchanged"
        copy = work / name
        prepare(clean, copy, fault, runs)
        make(copy, "respin-bench", args.threads, args.cpus)
        results = verdicts(copy, runs)
        failed = [run for run in results if run[1]]
        if fault is None:
            broken = {run[0] for run in failed}
            good = not failed
            summary = "every run passes" if good else "fails in %s" % ", ".join(sorted(broken))
        else:
            failed = [run for run in failed if run[0] not in broken]
            good = bool(failed)
            summary = "; ".join("%s: %s" % (run[0], ", ".join(run[2]) or "fails") for run in failed) or "survives"
        bad += not good
        print("%-4s %-20s %s" % ("ok" if good else "BAD", name, summary), flush=True)
    print("lane isolation faults: %d of %d not as expected" % (bad, len(faults) + 1))
    sys.exit(1 if bad else 0)


if __name__ == "__main__":
    main()
