#!/usr/bin/env python3
"""Share of workload cycles in which each register group loads, and in which each clock gate is open."""
import argparse
import collections
import csv
import json
import math
import re
import subprocess
import sys
import tomllib
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parent / "tb"))
import register_groups  # noqa: E402
from mortirolo_bpc_checks_run import CLOCK_GATE, MACROS, SRAM_MODELS  # noqa: E402

FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
              "$dffsr", "$dffsre"}
LATCH_TYPES = {"$dlatch", "$adlatch", "$dlatchsr"}
MEMORY_TYPES = {"$mem", "$mem_v2", "$memwr", "$memwr_v2"}
GATE_PORTS = ("clk", "enable", "gated_clk")
SV_PATH = re.compile(r"[A-Za-z_]\w*(\[\d+\])*(\.[A-Za-z_]\w*(\[\d+\])*)*")


def fail(message):
    sys.exit(f"load_share: {message}")


def run(command, cwd, log):
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        fail(f"{command[0]} ended with exit {result.returncode}; see {log}\n  " + "\n  ".join(tail))


def read_config(root, top):
    """The [power] table of the level's sign-off configuration, with its includes."""
    power = {}
    pending = [root / "signoff" / f"{top}.toml"]
    seen = set()
    while pending:
        path = pending.pop()
        if path in seen:
            continue
        seen.add(path)
        if not path.is_file():
            fail(f"{path} not found")
        try:
            settings = tomllib.loads(path.read_text())
        except tomllib.TOMLDecodeError as error:
            fail(f"{path}: {error}")
        included = settings.get("include", [])
        pending += [root / name for name in ([included] if isinstance(included, str) else included)]
        for key in ("workload", "from_ns", "to_ns"):
            if key in settings.get("power", {}):
                power[key] = settings["power"][key]
    return power


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def choose_run(bench, power):
    """The bench run whose activity sign-off takes for power, as the sign-off documents define it."""
    runs = bench.get("plusargs") or [""]
    wanted = power.get("workload")
    if wanted is None:
        named = [plusargs for plusargs in runs if "workload" in run_name(plusargs)]
        return (named or runs)[0]
    for plusargs in runs:
        if wanted in (plusargs, run_name(plusargs)):
            return plusargs
    words = wanted.split()
    for plusargs in runs:
        if run_name(plusargs) == words[0]:
            return " ".join([plusargs] + words[1:])
    return wanted


def window(power):
    bounds = []
    for key, default in (("from_ns", 0.0), ("to_ns", math.inf)):
        value = power.get(key, default)
        if isinstance(value, str):
            fail(f"[power] {key} names the figure {value}; only a time in ns is supported here")
        bounds.append(float(value))
    return bounds


def elaborate(root, settings, work, cpus):
    """Flat Yosys view of the RTL, with macros and the clock gate cell as black boxes."""
    cell = re.search(r"module\s+(\w+)", CLOCK_GATE).group(1)
    (work / "clock_gate_cell.sv").write_text(CLOCK_GATE)
    models = [str(SRAM_MODELS / name) for name in MACROS]
    for model in models:
        if not Path(model).is_file():
            fail(f"{model} not found")
    blackboxes = settings.get("macros", []) + [cell]
    files = [str(root / name) for name in settings["files"]]
    read = ["read_slang", "--top", settings["top"], "--keep-hierarchy", "--ignore-assertions", "--ignore-timing",
            "--timescale", "1ns/1ps", f"-I{root / 'rtl'}"]
    read += [word for name in blackboxes for word in ("--blackboxed-module", name)]
    read += files + models + [str(work / "clock_gate_cell.sv")]
    script = [" ".join(read), f"hierarchy -top {settings['top']}", "proc -norom", "flatten", "opt_clean",
              f"write_json {work / 'flat.json'}"]
    (work / "elaborate.ys").write_text("\n".join(script) + "\n")
    run(["taskset", "-c", cpus, "yosys", "-q", "-s", str(work / "elaborate.ys")], root, work / "elaborate.log")
    design = json.loads((work / "flat.json").read_text())
    tops = [module for module in design["modules"].values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        fail("the elaborated design has no single top")
    return tops[0]


def plain(name):
    return name.replace("$flatten\\", "").replace("\\", "")


def read_design(module, clocks, gate_module):
    """Registers with their bits, clock gates, and the clock above each of them."""
    names_of = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names_of[bit].append((name, index))
    widths = {name: len(net["bits"]) for name, net in module["netnames"].items()}

    def single_bit(name):
        net = module["netnames"].get(name)
        if net is None or len(net["bits"]) != 1 or not isinstance(net["bits"][0], int):
            return None
        return net["bits"][0]

    # clock gates, by the module of each flattened instance
    gates = {}
    for cell_name, cell in module["cells"].items():
        if cell["type"] != "$scopeinfo":
            continue
        attributes = cell.get("attributes", {})
        if attributes.get("module", "").split("$")[0] != gate_module:
            continue
        path = attributes.get("hdlname", plain(cell_name)).replace(" ", ".")
        ports = {port: single_bit(f"{path}.{port}") for port in GATE_PORTS}
        missing = [port for port, bit in ports.items() if bit is None]
        if missing:
            fail(f"clock gate {path} has no one-bit {', '.join(missing)}")
        gates[path] = ports
    if not gates:
        fail(f"no instance of {gate_module} in the design")

    roots = {}
    for clock in clocks:
        bit = single_bit(clock)
        if bit is None:
            fail(f"the top has no one-bit clock port {clock}")
        roots[bit] = clock
    gated = {ports["gated_clk"]: path for path, ports in gates.items()}

    def source(bit, what):
        if bit in roots:
            return roots[bit], None
        if bit in gated:
            return None, gated[bit]
        nets = ", ".join(name for name, _ in names_of.get(bit, [])[:3])
        fail(f"the clock of {what} ({nets}) comes from neither a clock port nor a clock gate")

    for path, ports in gates.items():
        ports["root"], ports["above"] = source(ports["clk"], f"clock gate {path}")
    for path, ports in gates.items():
        above, seen = path, set()
        while ports_above := gates[above]["above"]:
            if above in seen:
                fail(f"clock gates loop through {path}")
            seen.add(above)
            above = ports_above
        ports["domain"] = gates[above]["root"]

    # registers, by the variable that each flop drives
    registers = {}
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if kind in LATCH_TYPES:
            fail(f"latch {plain(cell_name)} found; only flops are measured")
        if kind in MEMORY_TYPES:
            fail(f"memory {plain(cell_name)} found; its words are not measured")
        if kind not in FLOP_TYPES:
            continue
        clock_bits = cell["connections"]["CLK"]
        if len(clock_bits) != 1 or not isinstance(clock_bits[0], int):
            fail(f"flop {plain(cell_name)} has no single clock bit")
        root, gate = source(clock_bits[0], f"flop {plain(cell_name)}")
        domain = root or gates[gate]["domain"]
        # The flop's cell is named after what it drives, such as u_lane.$driver$queue[0].above_sig,
        # so the longest net name that this text starts with is the register.
        scope, _, driven = plain(cell_name).rpartition("$driver$")
        driver = scope + driven
        for bit in cell["connections"]["Q"]:
            candidates = names_of.get(bit, []) if isinstance(bit, int) else []
            if not candidates:
                fail(f"flop {plain(cell_name)} drives a bit without a name")
            chosen = sorted((item for item in candidates if driver == item[0]
                             or driver.startswith((item[0] + "[", item[0] + "."))),
                            key=lambda item: -len(item[0]))
            if not chosen:
                chosen = sorted((item for item in candidates if item[0].startswith(scope)),
                                key=lambda item: (widths[item[0]], item[0]))
            if not chosen:
                fail(f"flop {plain(cell_name)}: none of {candidates[:3]} lies in its scope")
            name, index = chosen[0]
            entry = registers.setdefault(name, {"width": widths[name], "bits": set(), "root": root,
                                                "gate": gate, "domain": domain})
            if (entry["root"], entry["gate"]) != (root, gate):
                fail(f"register {name} has flops on different clocks")
            entry["bits"].add(index)
    for name in list(registers) + list(gates):
        if not SV_PATH.fullmatch(name):
            fail(f"{name} cannot be written as a hierarchical reference")
    return registers, gates


def build_groups(registers):
    """Register groups and the gate groups that the split rules cut them into, each a list of
    (register, low bit, high bit) slices."""
    groups = {}

    def add(name, kind, register, low, high):
        entry = groups.setdefault(name, {"kind": kind, "slices": [], "flops": 0, "registers": set()})
        if entry["kind"] != kind:
            fail(f"the split group {name} has the name of a register")
        entry["slices"].append((register, low, high))
        entry["flops"] += high - low + 1
        entry["registers"].add(register)

    for register, entry in registers.items():
        runs = contiguous(sorted(entry["bits"]))
        for low, high in runs:
            add(register, "register", register, low, high)
        rule, match = register_groups.split_of(register)
        if rule is None:
            continue
        width = rule.element_width(match)
        if width is not None and entry["width"] % width:
            fail(f"{register} has {entry['width']} bits, not a whole number of {width}-bit elements")
        for low, high in runs:
            bit = low
            while bit <= high:
                end = high if width is None else min(high, (bit // width + 1) * width - 1)
                add(rule.group(match, bit), "split", register, bit, end)
                bit = end + 1
    # A split group may straddle gates of one domain, while the RTL is being changed over to them.
    for name, entry in groups.items():
        domains = {registers[register]["domain"] for register in entry["registers"]}
        if len(domains) != 1:
            fail(f"group {name} mixes registers of the clock domains {', '.join(sorted(domains))}")
        entry["domain"] = domains.pop()
        entry["gates"] = sorted({registers[register]["gate"] or "" for register in entry["registers"]})
    return groups


def contiguous(bits):
    runs = []
    for bit in bits:
        if runs and bit == runs[-1][1] + 1:
            runs[-1][1] = bit
        else:
            runs.append([bit, bit])
    return [tuple(item) for item in runs]


def probe_source(bench_top, dut, registers, groups, gates, domains):
    """A top that wraps the bench and counts, at every edge, the groups that changed and the
    gates whose enable was high."""
    register_names = sorted(registers)
    number = {name: index for index, name in enumerate(register_names)}
    group_names = sorted(groups)
    gate_names = sorted(gates)
    lines = [
        "// Written by scripts/load_share.py for one measurement; not kept.",
        "module load_share_probe;",
        "  timeunit 1ns;",
        "  timeprecision 1ps;",
        "",
        f"  {bench_top} bench ();",
        "",
        "  real from_ns = 0.0;",
        "  real to_ns = 1.0e300;",
        "",
        "  initial begin",
        "    void'($value$plusargs(\"load_from_ns=%f\", from_ns));",
        "    void'($value$plusargs(\"load_to_ns=%f\", to_ns));",
    ]
    for name in register_names:
        lines.append(f"    if ($bits(bench.{dut}.{name}) != {registers[name]['width']})")
        lines.append(f"      $fatal(1, \"load_share: {name} is not {registers[name]['width']} bits wide\");")
    lines += ["  end", ""]
    lines.append(f"  longint unsigned cycles [{len(domains)}] = '{{default: 0}};")
    lines.append(f"  longint unsigned edges [{len(domains)}] = '{{default: 0}};")
    lines.append(f"  longint unsigned loads [{len(group_names)}] = '{{default: 0}};")
    lines.append(f"  longint unsigned enabled [{len(gate_names)}] = '{{default: 0}};")
    lines.append(f"  longint unsigned opened [{len(gate_names)}] = '{{default: 0}};")
    lines.append(f"  bit primed [{len(domains)}] = '{{default: 0}};")
    for name in register_names:
        width = registers[name]["width"]
        lines.append(f"  logic [{width - 1}:0] now_{number[name]}, last_{number[name]};")
    lines.append("")

    # Registers are compared at the falling edge, where every flop of the domain has settled.
    for index, domain in enumerate(domains):
        members = [name for name in register_names if registers[name]["domain"] == domain]
        lines.append(f"  always @(negedge bench.{dut}.{domain}) begin")
        for name in members:
            lines.append(f"    now_{number[name]} = {{>>{{bench.{dut}.{name}}}}};")
        lines.append(f"    if (primed[{index}] && $realtime > from_ns && $realtime <= to_ns) begin")
        lines.append(f"      cycles[{index}]++;")
        for position, group in enumerate(group_names):
            if groups[group]["domain"] != domain:
                continue
            tests = [f"|(now_{number[register]}[{high}:{low}] ^ last_{number[register]}[{high}:{low}])"
                     for register, low, high in groups[group]["slices"]]
            lines.append(f"      if ({' || '.join(tests)}) loads[{position}]++;")
        lines.append("    end")
        for name in members:
            lines.append(f"    last_{number[name]} = now_{number[name]};")
        lines.append(f"    primed[{index}] = 1'b1;")
        lines.append("  end")
        lines.append("")

        # The enable is read as the edge arrives, before any flop has taken it.
        lines.append(f"  always @(posedge bench.{dut}.{domain}) begin")
        lines.append("    if ($realtime > from_ns && $realtime <= to_ns) begin")
        lines.append(f"      edges[{index}]++;")
        for position, gate in enumerate(gate_names):
            if gates[gate]["domain"] == domain:
                lines.append(f"      if (bench.{dut}.{gate}.enable) enabled[{position}]++;")
        lines.append("    end")
        lines.append("  end")
        lines.append("")

    for position, gate in enumerate(gate_names):
        lines.append(f"  always @(posedge bench.{dut}.{gate}.gated_clk)")
        lines.append(f"    if ($realtime > from_ns && $realtime <= to_ns) opened[{position}]++;")
    lines += ["", "  final begin"]
    lines.append(f"    for (int i = 0; i < {len(domains)}; i++) $display(\"LOAD_SHARE domain %0d %0d %0d\", "
                 "i, cycles[i], edges[i]);")
    lines.append(f"    for (int i = 0; i < {len(group_names)}; i++) $display(\"LOAD_SHARE group %0d %0d\", "
                 "i, loads[i]);")
    lines.append(f"    for (int i = 0; i < {len(gate_names)}; i++) $display(\"LOAD_SHARE gate %0d %0d %0d\", "
                 "i, enabled[i], opened[i]);")
    lines += ["  end", "", "endmodule", ""]
    return "\n".join(lines), group_names, gate_names


def dut_instance(bench_files, top):
    for path in bench_files:
        found = re.search(rf"^\s*{top}\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", path.read_text(), re.M | re.S)
        if found:
            return found.group(1)
    fail(f"no instance of {top} in the bench")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=str(HERE.parent), help="repository whose RTL and bench are measured")
    parser.add_argument("--out", required=True, help="folder for the tables and the build")
    parser.add_argument("--cpus", default="0-3", help="processors for taskset")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--min-flops", type=int, default=register_groups.MIN_GATE_FLOPS,
                        help="smallest group in the printed table")
    parser.add_argument("--group", action="append", default=[],
                        help="print only groups that match this regular expression (may be repeated)")
    parser.add_argument("--gate-module", default="bpc_clock_gate")
    args = parser.parse_args()

    root = Path(args.root).resolve()
    out = Path(args.out).resolve()
    work = out / "build"
    work.mkdir(parents=True, exist_ok=True)
    settings_path = root / "design.json"
    if not settings_path.is_file():
        fail(f"{settings_path} not found")
    settings = json.loads(settings_path.read_text())
    bench = settings["bench"]
    clocks = [clock["port"] for clock in settings["clocks"]]
    power = read_config(root, settings["top"])
    plusargs = choose_run(bench, power)
    from_ns, to_ns = window(power)
    patterns = [re.compile(pattern) for pattern in args.group]

    module = elaborate(root, settings, work, args.cpus)
    registers, gates = read_design(module, clocks, args.gate_module)
    groups = build_groups(registers)
    for pattern in patterns:
        if not any(pattern.search(name) for name in groups):
            fail(f"no register group matches {pattern.pattern}")
    domains = sorted({entry["domain"] for entry in registers.values()},
                     key=lambda clock: clocks.index(clock))

    bench_files = [root / name for name in bench["files"]]
    dut = dut_instance(bench_files, settings["top"])
    source, group_names, gate_names = probe_source(bench["top"], dut, registers, groups, gates, domains)
    (work / "load_share_probe.sv").write_text(source)

    # build and run
    sources = [str(SRAM_MODELS / name) for name in MACROS] + [str(work / "clock_gate_cell.sv")]
    sources += [str(root / name) for name in settings["files"]] + [str(path) for path in bench_files]
    sources.append(str(work / "load_share_probe.sv"))
    verilate = ["taskset", "-c", args.cpus, "verilator", "--binary", "--timing", "-j", str(args.jobs),
                "--timescale", bench.get("timescale", "1ns/1ps"), "-Wno-fatal", "-Wno-lint", "-Wno-style",
                "-Wno-SPECIFYIGN", "-Wno-MODDUP", "--x-initial", "unique", "--x-assign", "unique",
                f"-I{root / 'rtl'}", "--top-module", "load_share_probe", "--Mdir", str(work / "obj"),
                "-o", "probe"] + sources
    run(verilate, root, work / "build.log")
    period = settings["clocks"][0]["period_ns"]
    command = ["taskset", "-c", args.cpus, str(work / "obj" / "probe"), "+verilator+seed+1"]
    command += plusargs.split() + [f"+period_ns={period}"]
    if from_ns > 0:
        command.append(f"+load_from_ns={from_ns}")
    if math.isfinite(to_ns):
        command.append(f"+load_to_ns={to_ns}")
    run(command, root, work / "run.log")

    # results
    log = (work / "run.log").read_text()
    bench_lines = [line for line in log.splitlines() if line.startswith("BENCH")]
    if bench_lines[-1:] != ["BENCH PASS"] or "BENCH FAIL" in bench_lines:
        fail(f"the bench did not pass; see {work / 'run.log'}")
    counts = collections.defaultdict(dict)
    for kind, index, *values in re.findall(r"^LOAD_SHARE (\w+) (\d+) (\d+)(?: (\d+))?$", log, re.M):
        counts[kind][int(index)] = [int(value) for value in values if value != ""]
    if len(counts["domain"]) != len(domains) or len(counts["group"]) != len(group_names) \
            or len(counts["gate"]) != len(gate_names):
        fail(f"the run printed no full set of counts; see {work / 'run.log'}")
    cycles = {domain: counts["domain"][index][0] for index, domain in enumerate(domains)}
    edges = {domain: counts["domain"][index][1] for index, domain in enumerate(domains)}
    for domain in domains:
        if not cycles[domain] or not edges[domain]:
            fail(f"{domain} never toggled in the window")

    below = collections.Counter()
    for entry in registers.values():
        below[entry["gate"]] += len(entry["bits"])
    gate_rows = {}
    for index, gate in enumerate(gate_names):
        enabled, opened = counts["gate"][index]
        domain = gates[gate]["domain"]
        gate_rows[gate] = {"domain": domain, "above": gates[gate]["above"] or domain, "flops": below[gate],
                           "enable_share": enabled / edges[domain], "open_share": opened / edges[domain]}
    group_rows = []
    for index, name in enumerate(group_names):
        group = groups[name]
        loads = counts["group"][index][0]
        parent = max(gate_rows[gate]["open_share"] if gate else 1.0 for gate in group["gates"])
        group_rows.append({"group": name, "kind": group["kind"], "domain": group["domain"],
                           "gate": " ".join(gate or group["domain"] for gate in group["gates"]),
                           "flops": group["flops"], "loads": loads,
                           "load_share": loads / cycles[group["domain"]], "parent_open": parent})

    # tables
    window_text = "the whole run" if from_ns == 0 and not math.isfinite(to_ns) else f"{from_ns} to {to_ns} ns"
    report = [f"Load share of {root} on the run {run_name(plusargs)} (+period_ns={period}), {window_text}",
              ", ".join(f"{domain}: {cycles[domain]} cycles" for domain in domains),
              f"{len(registers)} registers, {sum(group['flops'] for group in groups.values() if group['kind'] == 'register')}"
              f" flops; {len(gates)} instances of {args.gate_module}", "",
              "Clock gates: flops directly below, share of the domain's cycles with the enable high at the "
              "rising edge, and share with a rising edge at the gated clock", "",
              f"{'gate':<48} {'clock above':<28} {'flops':>6} {'enable':>8} {'open':>8}"]
    for gate in gate_names:
        row = gate_rows[gate]
        report.append(f"{gate:<48} {row['above']:<28} {row['flops']:>6} {row['enable_share']:>8.2%} "
                      f"{row['open_share']:>8.2%}")
    shown = [row for row in group_rows if row["flops"] >= args.min_flops
             and (not patterns or any(pattern.search(row["group"]) for pattern in patterns))]
    report += ["", f"Register groups of {args.min_flops} flops or more: load share is the share of cycles in "
               "which any bit changes, a lower bound of the share in which their clock must run", "",
               f"{'group':<56} {'kind':<9} {'gate above':<48} {'flops':>6} {'load':>8} {'above open':>10}"]
    for row in sorted(shown, key=lambda row: row["group"]):
        report.append(f"{row['group']:<56} {row['kind']:<9} {row['gate']:<48} {row['flops']:>6} "
                      f"{row['load_share']:>8.2%} {row['parent_open']:>10.2%}")
    text = "\n".join(report) + "\n"
    (out / "load_share.txt").write_text(text)
    print(text, end="")
    with open(out / "load_share.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["group", "kind", "domain", "gate", "flops", "loads", "load_share", "parent_open"])
        for row in group_rows:
            writer.writerow([row["group"], row["kind"], row["domain"], row["gate"], row["flops"], row["loads"],
                             f"{row['load_share']:.6f}", f"{row['parent_open']:.6f}"])
    with open(out / "gates.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["gate", "domain", "above", "flops", "enable_share", "open_share"])
        for gate in gate_names:
            row = gate_rows[gate]
            writer.writerow([gate, row["domain"], row["above"], row["flops"], f"{row['enable_share']:.6f}",
                             f"{row['open_share']:.6f}"])


if __name__ == "__main__":
    main()
