#!/usr/bin/env python3
"""OCV cost of the uncommon clock paths on the worst paths of a sign-off timing report.

Usage: ocv_cost.py SETUP_RPT [DERATE]

For each path of a sign-off setup report (timing/MODE/CORNER/setup.rpt) it reads the launch
clock's arrival at the startpoint's clock pin, the capture clock's arrival at the endpoint's
clock pin (less the period) and the clock reconvergence pessimism credit. With a symmetric
derate d (default 0.05: late 1 + d, early 1 - d), the credit is 2 d times the common part's
nominal latency, so the common part is known, and the uncommon parts are what remains of
each arrival. Their cost is what the derate adds to the launch and takes from the capture:
  cost = uncommon_launch * d / (1 + d) + uncommon_capture * d / (1 - d)
A path without a credit or a clock pin at both ends (ports, other clocks) is listed as unparsed.
"""
import re
import sys

ROW = re.compile(r".*?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)")
CLOCK_PINS = ("CLK", "A_CLK", "B_CLK")


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    derate = float(sys.argv[2]) if len(sys.argv) == 3 else 0.05
    text = open(sys.argv[1]).read()
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        sys.exit(f"ocv_cost: no path in {sys.argv[1]}")
    print(f"{'group':14s} {'slack':>8s} {'launch':>7s} {'capture':>7s} {'common':>7s} {'unc_l':>6s} {'unc_c':>6s} {'ocv_ns':>6s}  path")
    for block in blocks:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        group = re.search(r"Path Group: (\S+)", block).group(1)
        slack = re.search(r"(-?\d+\.\d+)\s+slack", block)
        lines = block.split("\n")
        arrival_at = [i for i, line in enumerate(lines) if "data arrival time" in line]
        edges = re.findall(r"(\d+\.\d+)\s+\d+\.\d+\s+clock \S+ \((?:rise|fall) edge\)", block)
        credit = re.search(r"(-?\d+\.\d+)\s+\S+\s+clock reconvergence pessimism", block)
        launch = capture = None
        for index, line in enumerate(lines):
            row = ROW.match(line)
            if not row:
                continue
            inst, _, pin = row.group(3).rpartition("/")
            if pin not in CLOCK_PINS:
                continue
            if arrival_at and index < arrival_at[0] and launch is None and inst == start:
                launch = float(row.group(2))
            if arrival_at and index > arrival_at[0] and inst == end:
                capture = float(row.group(2))
        if launch is None or capture is None or credit is None or len(edges) < 2:
            print(f"{group:14s} {slack.group(1) if slack else '?':>8s} unparsed: {start} -> {end}")
            continue
        capture -= float(edges[1])
        common = float(credit.group(1)) / (2 * derate)
        uncommon_launch = launch - common * (1 + derate)
        uncommon_capture = capture - common * (1 - derate)
        cost = uncommon_launch * derate / (1 + derate) + uncommon_capture * derate / (1 - derate)
        print(f"{group:14s} {slack.group(1):>8s} {launch:7.3f} {capture:7.3f} {common:7.3f} {uncommon_launch:6.3f} "
              f"{uncommon_capture:6.3f} {cost:6.3f}  {start} -> {end}")


if __name__ == "__main__":
    main()
