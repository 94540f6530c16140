#!/usr/bin/env python3
"""Copy a flat Verilog netlist without one output port, for the equivalence check."""
import re
import sys


def remove_port(text, port):
    text = re.sub(rf"(\(|,)\s*{port}\s*(?=[,)])", lambda m: "" if m[1] == "," else "(", text, count=1)
    text = re.sub(r"\(\s*,", "(", text, count=1)
    declaration = re.search(rf"^\s*output\s+(\[[^\]]*\]\s*)?{port}\s*;\n", text, flags=re.M)
    if not declaration:
        raise SystemExit(f"remove_port: no output {port}")
    # Cells that drove the port keep their output on a wire that nothing reads.
    text = text.replace(declaration[0], f"  wire {declaration[1] or ''}{port}_removed;\n")
    text = re.sub(rf"^\s*assign\s+{port}(\[\d+\])?\s*=[^;]*;\n", "", text, flags=re.M)
    text = re.sub(rf"(?<![\w$\\]){port}(?=\s*[\[)])", f"{port}_removed", text)
    if re.search(rf"(?<![\w$\\]){port}(?![\w])", text):
        raise SystemExit(f"remove_port: {port} is still named in the netlist")
    return text


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit("usage: remove_port.py PORT IN.v OUT.v")
    port, source, target = sys.argv[1:]
    with open(target, "w") as out:
        out.write(remove_port(open(source).read(), port))
