#!/usr/bin/env python3
"""Builds the MQ coder unit testbench and runs it on op streams with expected outputs from model/mq.py."""

import argparse
import random
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import mq  # noqa: E402

SOURCES = [
    ROOT / "tb/unit/bpc_mq_coder_tb.sv",
    ROOT / "rtl/bpc_mq_coder.sv",
    ROOT / "rtl/bpc_mq_byte_out.sv",
    ROOT / "rtl/bpc_mq_qe_table.sv",
]


class Probe(mq.MQEncoder):
    """Counts the byte-out events that the streams are meant to reach."""

    def __init__(self, counts):
        super().__init__()
        self.counts = counts
        self.byte_outs = 0

    def _byte_out(self):
        self.byte_outs += 1
        if self.out and self.out[-1] == 0xFF:
            self.counts["byte after 0xFF"] += 1
        elif self.c >= 0x8000000:
            self.counts["carry"] += 1
            if self.out[-1] == 0xFE:
                self.counts["carry making 0xFF"] += 1
        super()._byte_out()

    def encode(self, context, bit):
        self.byte_outs = 0
        state = self.index[context]
        lps = bit != self.mps[context]
        super().encode(context, bit)
        if self.byte_outs == 2:
            self.counts["two byte-outs in one decision"] += 1
        if lps and mq.QE_TABLE[state][0] == 0x0001:
            self.counts["LPS at Qe 0x0001"] += 1

    def flush(self):
        placed = len(self.out)
        data = super().flush()
        if len(self.out) < placed + 2:
            self.counts["trailing 0xFF dropped"] += 1
        return data


def expected_events(ops, counts):
    coder = None
    events = []
    for op in ops:
        if op[0] == mq.OP_START:
            coder = Probe(counts)
            counts["blocks"] += 1
        elif op[0] == mq.OP_DECISION:
            coder.encode(op[1], op[2])
        elif op[0] == mq.OP_PASS_END:
            coder.pass_end(op[1])
        else:
            coder.flush()
            events += coder.events
    return events


# stream generators, each returning a list of ops for several blocks

def block(passes):
    """passes: list of (decisions, reset) with the final pass last; its reset is ignored."""
    ops = [(mq.OP_START,)]
    for number, (decisions, reset) in enumerate(passes):
        ops += decisions
        if number < len(passes) - 1:
            ops.append((mq.OP_PASS_END, reset))
    ops.append((mq.OP_BLOCK_END,))
    return ops


def random_blocks(rng, count):
    ops = []
    for _ in range(count):
        bias = [rng.choice([0.01, 0.1, 0.5, 0.9, 0.99]) for _ in range(19)]
        passes = []
        for _ in range(rng.randint(1, 20)):
            decisions = []
            for _ in range(rng.randint(0, 400)):
                context = rng.randrange(19)
                decisions.append((mq.OP_DECISION, context, int(rng.random() < bias[context])))
            passes.append((decisions, int(rng.random() < 0.3)))
        ops += block(passes)
    return ops


def run_blocks(rng, count):
    """Long runs in one context drive the state to Qe 0x0001, and a single LPS then shifts 15 bits."""
    ops = []
    for _ in range(count):
        decisions = []
        for _ in range(rng.randint(1, 12)):
            context = rng.randrange(19)
            value = rng.randint(0, 1)
            for _ in range(rng.randint(20, 3000)):
                decisions.append((mq.OP_DECISION, context, value))
            for _ in range(rng.randint(1, 3)):
                decisions.append((mq.OP_DECISION, context, 1 - value))
            pair = rng.sample(range(19), 2)
            for step in range(rng.randint(0, 200)):
                decisions.append((mq.OP_DECISION, pair[step % 2], int(rng.random() < 0.05)))
        cut = rng.randint(0, len(decisions))
        ops += block([(decisions[:cut], 0), (decisions[cut:], 0)])
    return ops


def long_run_blocks(rng, count):
    """Tens of thousands of MPS in one context reach Qe 0x0001 before the LPS."""
    ops = []
    for _ in range(count):
        context = rng.randrange(19)
        decisions = []
        for _ in range(rng.randint(2, 4)):
            value = rng.randint(0, 1)
            decisions += [(mq.OP_DECISION, context, value)] * rng.randint(40000, 60000)
            decisions += [(mq.OP_DECISION, context, 1 - value)] * rng.randint(1, 2)
        ops += block([(decisions, 0)])
    return ops


def uniform_blocks(rng, count):
    ops = []
    for _ in range(count):
        passes = []
        for _ in range(rng.randint(1, 6)):
            decisions = [(mq.OP_DECISION, 18, rng.randint(0, 1)) for _ in range(rng.randint(100, 3000))]
            passes.append((decisions, 0))
        ops += block(passes)
    return ops


def short_pass_blocks(rng, count):
    ops = []
    for _ in range(count):
        passes = []
        for _ in range(rng.randint(1, 85)):
            decisions = [(mq.OP_DECISION, rng.randrange(19), rng.randint(0, 1)) for _ in range(rng.randint(0, 3))]
            passes.append((decisions, rng.randint(0, 1)))
        ops += block(passes)
    return ops


def tiny_blocks(rng):
    ops = block([([], 0)])
    for context in range(19):
        for value in (0, 1):
            ops += block([([(mq.OP_DECISION, context, value)], 0)])
    for _ in range(40):
        passes = []
        for _ in range(rng.randint(1, 3)):
            decisions = [(mq.OP_DECISION, rng.randrange(19), rng.randint(0, 1)) for _ in range(rng.randint(0, 2))]
            passes.append((decisions, rng.randint(0, 1)))
        ops += block(passes)
    return ops


def carry_blocks(rng, count):
    """Random blocks kept only when a carry turns B into 0xFF."""
    ops = []
    tries = 0
    while count > 0 and tries < 20000:
        tries += 1
        candidate = random_blocks(rng, 1)
        counts = new_counts()
        expected_events(candidate, counts)
        if counts["carry making 0xFF"]:
            ops += candidate
            count -= 1
    return ops


def new_counts():
    names = ["blocks", "carry", "carry making 0xFF", "byte after 0xFF", "two byte-outs in one decision",
             "LPS at Qe 0x0001", "trailing 0xFF dropped"]
    return {name: 0 for name in names}


def write_stream(folder, name, ops, counts, corrupt):
    events = expected_events(ops, counts)
    ops_path = folder / f"{name}.ops"
    out_path = folder / f"{name}.out"
    with ops_path.open("w") as handle:
        for op in ops:
            handle.write(" ".join(str(field) for field in op) + "\n")
    flipped = not corrupt
    with out_path.open("w") as handle:
        for kind, value in events:
            if kind == "B":
                if not flipped and value != 0:
                    value ^= 0x10
                    flipped = True
                handle.write(f"B {value:02x}\n")
            else:
                handle.write(f"{kind} {value}\n")
    return ops_path, out_path


def concatenate(files, target):
    with target.open("w") as handle:
        for path in files:
            handle.write(path.read_text())


def trace_streams(folder, corrupt):
    """Op streams of every block of the committed cases, from the model's trace command."""
    streams = []
    cases = sorted(path.name for path in (ROOT / "tests/cases").glob("*") if path.is_dir())
    for case in cases:
        trace_folder = folder / "trace" / case
        shutil.rmtree(trace_folder, ignore_errors=True)
        command = [sys.executable, str(ROOT / "model/bpc_model.py"), "trace", "--case", case, "--out", str(trace_folder)]
        subprocess.run(command, check=True, cwd=ROOT)
        blocks = sorted(trace_folder.glob("*.ops"))
        if not blocks:
            raise SystemExit(f"trace of case {case} gave no op streams")
        ops_path = folder / f"case_{case}.ops"
        out_path = folder / f"case_{case}.out"
        concatenate(blocks, ops_path)
        concatenate([path.with_suffix(".out") for path in blocks], out_path)
        if corrupt:
            lines = out_path.read_text().splitlines()
            index = next(i for i, line in enumerate(lines) if line.startswith("B "))
            lines[index] = f"B {int(lines[index].split()[1], 16) ^ 0x10:02x}"
            out_path.write_text("\n".join(lines) + "\n")
        streams.append((f"case_{case}", ops_path, out_path))
    return streams


def build(folder):
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "--top-module", "bpc_mq_coder_tb",
               "-Mdir", str(folder / "obj"), "-o", str(folder / "sim")] + [str(path) for path in SOURCES]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        raise SystemExit("testbench build failed")
    return folder / "sim"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build/mq/unit"), help="build and stream folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--quick", action="store_true", help="skip the blocks of tests/cases")
    parser.add_argument("--corrupt", action="store_true", help="flip one expected byte per stream, so every run must fail")
    args = parser.parse_args()

    folder = Path(args.build)
    folder.mkdir(parents=True, exist_ok=True)
    simulator = build(folder)

    rng = random.Random(args.seed)
    counts = new_counts()
    generated = {
        "random": random_blocks(rng, 150),
        "runs": run_blocks(rng, 40),
        "long_runs": long_run_blocks(rng, 4),
        "uniform": uniform_blocks(rng, 12),
        "short_passes": short_pass_blocks(rng, 60),
        "tiny": tiny_blocks(rng),
        "carry": carry_blocks(rng, 25),
    }
    streams = []
    for name, ops in generated.items():
        ops_path, out_path = write_stream(folder, name, ops, counts, args.corrupt)
        streams.append((name, ops_path, out_path))
    if not args.quick:
        streams += trace_streams(folder, args.corrupt)

    print("stream coverage: " + ", ".join(f"{name} {value}" for name, value in counts.items()))
    missing = [name for name, value in counts.items() if value == 0]
    if missing:
        print("the streams never reach: " + ", ".join(missing))
        return 1

    # each stream without stalls, then with out_ready and op_valid gaps
    passed = 0
    failed = 0
    for name, ops_path, out_path in streams:
        for stall, gap in ((0, 0), (30, 25)):
            command = [str(simulator), f"+ops={ops_path}", f"+expect={out_path}", f"+seed={args.seed}",
                       f"+stall={stall}", f"+gap={gap}"]
            result = subprocess.run(command, capture_output=True, text=True)
            lines = [line for line in result.stdout.splitlines() if line.strip()]
            ok = result.returncode == 0 and any(line.startswith("MQ UNIT PASS") for line in lines)
            summary = next((line for line in lines if line.startswith("blocks ")), "")
            print(f"{'PASS' if ok else 'FAIL'} {name} stall {stall} gap {gap}: {summary}")
            if not ok:
                for line in lines:
                    if line.startswith("ERROR") or "FAIL" in line:
                        print("    " + line)
            passed += ok
            failed += not ok

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
