#!/usr/bin/env python3
"""Peak memory of every run under one process, sampled from /proc, for the memory plan of make signoff.

Usage: memory_peaks.py --root PID --out DIR [--period S]

A run is the topmost process under ROOT that is not make, a shell or a launcher (env, taskset,
flock, nice), so a sign-off run counts with every check that it starts, and a layout stage with
its script. Its size is the resident size summed over its process tree (pages shared between
processes count in each, so the figure errs high). The machine's used memory (total less
available) is sampled beside it. DIR/peaks.tsv (one row a run) and DIR/machine.tsv (one row a
sample) are rewritten while the root lives; the script ends when the root ends.
"""
import argparse
import os
import time

LAUNCHERS = {"make", "gmake", "sh", "bash", "dash", "env", "taskset", "flock", "nice", "timeout", "xargs"}
PAGE_KB = os.sysconf("SC_PAGE_SIZE") // 1024


def read_processes():
    processes = {}
    for name in os.listdir("/proc"):
        if not name.isdigit():
            continue
        pid = int(name)
        try:
            with open(f"/proc/{pid}/stat") as handle:
                stat = handle.read()
            with open(f"/proc/{pid}/statm") as handle:
                resident = int(handle.read().split()[1]) * PAGE_KB
            with open(f"/proc/{pid}/cmdline", "rb") as handle:
                argv = [word.decode(errors="replace") for word in handle.read().split(b"\0") if word]
        except (OSError, IndexError, ValueError):
            continue
        command = stat[stat.index("(") + 1:stat.rindex(")")]
        parent = int(stat[stat.rindex(")") + 2:].split()[1])
        processes[pid] = (parent, command, resident, argv)
    return processes


def machine_used_kb():
    fields = {}
    with open("/proc/meminfo") as handle:
        for line in handle:
            key, value = line.split(":", 1)
            fields[key] = int(value.split()[0])
    return fields["MemTotal"] - fields["MemAvailable"]


def run_label(pid, argv):
    # name a run by its configuration or script and the build folder that it works in
    environment = {}
    try:
        with open(f"/proc/{pid}/environ", "rb") as handle:
            for entry in handle.read().split(b"\0"):
                key, _, value = entry.decode(errors="replace").partition("=")
                environment[key] = value
    except OSError:
        pass
    words = [os.path.basename(argv[0])] if argv else ["?"]
    if "run" in argv and any(word.endswith(".toml") for word in argv):
        words = ["sign-off"] + [word for word in argv if word.endswith(".toml")]
        if "--out" in argv:
            words.append(argv[argv.index("--out") + 1])
        return " ".join(words)
    scripts = [word for word in argv[1:] if word.endswith((".tcl", ".py", ".sh", ".f"))]
    words += scripts[:1]
    for key in ("BUILD_DIR", "RESPIN_DIR", "VIEW_CORNER", "CORNER"):
        if environment.get(key):
            words.append(f"{key}={environment[key]}")
    return " ".join(words)


def descendants_of(root, processes):
    children = {}
    for pid, (parent, _, _, _) in processes.items():
        children.setdefault(parent, []).append(pid)
    found, stack = [], [root]
    while stack:
        pid = stack.pop()
        found.append(pid)
        stack.extend(children.get(pid, []))
    return found, children


def tree_size(pid, processes, children):
    total, stack = 0, [pid]
    while stack:
        current = stack.pop()
        total += processes[current][2]
        stack.extend(children.get(current, []))
    return total


def run_roots(root, processes, children):
    roots, stack = [], [root]
    while stack:
        pid = stack.pop()
        if pid != root and processes[pid][1] not in LAUNCHERS:
            roots.append(pid)
            continue
        stack.extend(children.get(pid, []))
    return roots


def write_tables(out, runs, samples):
    with open(os.path.join(out, "peaks.tsv.new"), "w") as handle:
        handle.write("run\tpid\tstart\tend\tpeak_MB\n")
        for (pid, label), run in sorted(runs.items(), key=lambda item: item[1]["start"]):
            handle.write(f"{label}\t{pid}\t{time.strftime('%H:%M:%S', time.gmtime(run['start']))}\t"
                         f"{time.strftime('%H:%M:%S', time.gmtime(run['end']))}\t{run['peak'] // 1024}\n")
    os.replace(os.path.join(out, "peaks.tsv.new"), os.path.join(out, "peaks.tsv"))
    with open(os.path.join(out, "machine.tsv"), "a") as handle:
        for line in samples:
            handle.write(line)
    samples.clear()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--period", type=float, default=2.0)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "machine.tsv"), "w") as handle:
        handle.write("time\tmachine_used_MB\truns_MB\truns\n")
    runs, samples, last_write = {}, [], 0.0
    while os.path.exists(f"/proc/{args.root}"):
        now = time.time()
        processes = read_processes()
        if args.root not in processes:
            break
        _, children = descendants_of(args.root, processes)
        total = 0
        roots = run_roots(args.root, processes, children)
        for pid in roots:
            size = tree_size(pid, processes, children)
            total += size
            key = (pid, run_label(pid, processes[pid][3]))
            run = runs.setdefault(key, {"start": now, "end": now, "peak": 0})
            run["end"] = now
            run["peak"] = max(run["peak"], size)
        samples.append(f"{time.strftime('%H:%M:%S', time.gmtime(now))}\t{machine_used_kb() // 1024}\t"
                       f"{total // 1024}\t{len(roots)}\n")
        if now - last_write > 30:
            write_tables(args.out, runs, samples)
            last_write = now
        time.sleep(max(0.0, args.period - (time.time() - now)))
    write_tables(args.out, runs, samples)


if __name__ == "__main__":
    main()
