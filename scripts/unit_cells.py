#!/usr/bin/env python3
"""Standard cells, flops and area by unit, from a netlist that keeps the units as modules."""
import collections
import os
import re
import sys


def cell_areas():
    areas, name = {}, None
    path = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
    for line in open(path):
        found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            name = found[1]
        found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
        if found and name:
            areas[name], name = float(found[1]), None
    return areas


def main(path):
    areas = cell_areas()
    text = open(path).read()
    modules = {}
    for found in re.finditer(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.M | re.S):
        instances = re.findall(r"^\s*(\\?[\w$]+)\s+(\\\S+|[\w$]+)\s*\(", found[2], re.M)
        modules[found[1]] = [(master.lstrip("\\"), name.lstrip("\\")) for master, name in instances
                             if master not in ("module", "input", "output", "wire", "assign")]

    def totals(module):
        count = collections.Counter()
        for master, _ in modules.get(module, []):
            if master in areas:
                count["cells"] += 1
                count["area"] += areas[master]
                count["flops"] += master.startswith(("sg13g2_df", "sg13g2_sdf"))
            elif master in modules:
                count.update(totals(master))
        return count

    top = [m for m in modules if not any(m == master for body in modules.values() for master, _ in body)][0]
    print(f"{'instance':<16} {'module':<16} {'cells':>7} {'flops':>6} {'area um2':>10}")
    overall = collections.Counter()
    own = collections.Counter()
    for master, name in modules[top]:
        if master in modules:
            count = totals(master)
            overall.update(count)
            print(f"{name:<16} {master:<16} {count['cells']:>7} {count['flops']:>6} {count['area']:>10.0f}")
        elif master in areas:
            own["cells"] += 1
            own["area"] += areas[master]
            own["flops"] += master.startswith(("sg13g2_df", "sg13g2_sdf"))
    overall.update(own)
    print(f"{'(top level)':<16} {top:<16} {own['cells']:>7} {own['flops']:>6} {own['area']:>10.0f}")
    print(f"{'total':<16} {'':<16} {overall['cells']:>7} {overall['flops']:>6} {overall['area']:>10.0f}")


if __name__ == "__main__":
    main(sys.argv[1])
