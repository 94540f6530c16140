#!/usr/bin/env python3
"""Scan shift simulation of every chain of the stitched netlist, in the order that the flow wrote."""
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

CHAINS = 8
LEAST_COMPARED = 64
RESULT = re.compile(r"SCAN chain (\d+) length (\d+) compared (\d+) errors (\d+)")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain order: chain clock position instance")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, help="cell library whose functions model the cells")
    parser.add_argument("--model", action="append", default=[], help="more Verilog models (SRAMs, clock gate)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="simulator command, run with the files and +lengths=")
    parser.add_argument("--bench", default=str(Path(__file__).with_name("scan_shift_tb.sv")))
    return parser.parse_args()


def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4:
            raise ValueError(f"{path}:{number}: expected chain, clock, position and instance")
        chain, clock, position = int(fields[0]), fields[1], int(fields[2])
        entry = chains.setdefault(chain, {"clocks": set(), "positions": []})
        entry["clocks"].add(clock)
        entry["positions"].append(position)
    if sorted(chains) != list(range(CHAINS)):
        raise ValueError(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    lengths = []
    for chain in range(CHAINS):
        entry = chains[chain]
        if len(entry["clocks"]) != 1:
            raise ValueError(f"{path}: chain {chain} mixes clocks {sorted(entry['clocks'])}")
        if sorted(entry["positions"]) != list(range(len(entry["positions"]))):
            raise ValueError(f"{path}: chain {chain} has gaps in its positions")
        lengths.append(len(entry["positions"]))
    return lengths


def main():
    arguments = parse_arguments()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        lengths = read_chains(arguments.chains)
    except (OSError, ValueError) as error:
        print(f"scan_shift: {error}")
        return 1
    lengths_file = work / "lengths.txt"
    lengths_file.write_text("".join(f"{length}\n" for length in lengths))

    # Cell models from Liberty update their flops at the nonblocking step, so flops behind a deeper
    # branch of the clock tree never see the new value of a flop on a shallower one.
    cells = work / "cells.v"
    built = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {arguments.liberty}; write_verilog -noattr {cells}"],
                           capture_output=True, text=True)
    if built.returncode != 0 or not cells.exists():
        print(f"scan_shift: cell models not built\n{built.stdout}{built.stderr}")
        return 1

    command = shlex.split(arguments.simulator) + [arguments.bench, arguments.netlist, str(cells), *arguments.model,
                                                   "--top", "scan_shift_tb", f"+lengths={lengths_file}"]
    run = subprocess.run(command, capture_output=True, text=True, cwd=Path.cwd())
    log = work / "scan_shift.log"
    log.write_text(run.stdout + run.stderr)

    results = {int(match[1]): (int(match[2]), int(match[3]), int(match[4])) for match in RESULT.finditer(run.stdout)}
    failed = run.returncode != 0
    for chain in range(CHAINS):
        if chain not in results:
            print(f"scan_shift: chain {chain}: no result")
            failed = True
            continue
        length, compared, errors = results[chain]
        verdict = "pass" if errors == 0 and compared >= LEAST_COMPARED and length == lengths[chain] else "FAIL"
        failed |= verdict == "FAIL"
        print(f"scan_shift: chain {chain}: {length} flops, {compared} bits compared, {errors} errors, {verdict}")
    if run.returncode != 0:
        print(f"scan_shift: simulator exit {run.returncode}, see {log}")
    print("scan_shift: FAIL" if failed else "scan_shift: pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
