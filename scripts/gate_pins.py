#!/usr/bin/env python3
"""Write the enable pins of every clock gate in a netlist as testbench references."""
import argparse
import re
import sys
from pathlib import Path

GATE_CELL = "sg13g2_slgcp_1"
INSTANCE = re.compile(r"^\s*" + GATE_CELL + r"\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="include file for the four-state testbench")
    parser.add_argument("--scope", default="dut", help="instance of the netlist in the testbench")
    args = parser.parse_args()

    try:
        text = Path(args.netlist).read_text()
    except OSError as error:
        print(f"gate_pins: {error}")
        return 1

    lines = []
    unconnected = []
    for found in INSTANCE.finditer(text):
        instance = found[1].rstrip()
        name = instance[1:] if instance.startswith("\\") else instance
        if not re.search(r"\.GATE\(\s*[^\s)]", found[2]):
            unconnected.append(name)
            continue
        # An escaped identifier ends at white space, so one must stand before the pin name.
        lines.append(f'    note_gate("{name}", {args.scope}.{instance} .GATE);')
    if unconnected:
        print(f"gate_pins: {len(unconnected)} clock gates with no net on GATE, first {unconnected[0]}")
        return 1
    if not lines:
        print(f"gate_pins: no {GATE_CELL} in {args.netlist}")
        return 1

    body = "\n".join(lines)
    Path(args.out).write_text(f"// {len(lines)} clock gates of {args.netlist}\n"
                              f"task automatic sample_gate_enables();\n{body}\nendtask\n")
    print(f"gate_pins: {len(lines)} clock gates written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
