#!/usr/bin/env python3
"""Deliberate test bug: damages one built file in a copy of the build, so that one of the project's
own checks must fail. Sign-off's [[fault]] entries call it; never run it on the real build."""
import argparse
import re
import sys


def macro_orientation(path):
    text = open(path).read()
    pattern = re.compile(r"(- \S*u_mask_prop\S*u_macro RM_IHPSG13_\S+ \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(\w+)( ;)")
    match = pattern.search(text)
    if not match:
        sys.exit("damage: no mask SRAM in the COMPONENTS of " + path)
    turned = "N" if match.group(2) != "N" else "S"
    open(path, "w").write(text[:match.start()] + match.group(1) + turned + match.group(3) + text[match.end():])
    print(f"damage: mask SRAM turned from {match.group(2)} to {turned} in {path}")


def scan_cut(path, chains):
    # the tenth flop of chain 0 takes its scan input from a constant
    flops = [line.split()[3] for line in open(chains) if line.split() and line.split()[0] == "0"]
    if len(flops) < 10:
        sys.exit("damage: chain 0 is too short in " + chains)
    name = flops[9].replace("\\", "")
    text = open(path).read()
    start = text.find("\\" + name + " ")
    if start < 0:
        sys.exit(f"damage: flop {name} not found in {path}")
    end = text.index(";", start)
    instance = text[start:end]
    cut = re.sub(r"\.SCD\([^()]*\)", ".SCD(1'b0)", instance, count=1)
    if cut == instance:
        sys.exit(f"damage: flop {name} has no SCD pin")
    open(path, "w").write(text[:start] + cut + text[end:])
    print(f"damage: scan input of {name} tied low in {path}")


def open_output(path, port):
    text = open(path).read()
    pattern = re.compile(r"\.A\([^()]*\),(\s*)\.X\(" + re.escape(port) + r"\)\)")
    match = pattern.search(text)
    if not match:
        sys.exit(f"damage: no buffer drives {port} in {path}")
    text = text[:match.start()] + ".A(fault_undriven)," + match.group(1) + f".X({port}))" + text[match.end():]
    header = re.search(r"^module \S+\s*\([^;]*\);\n", text, re.M)
    text = text[:header.end()] + " wire fault_undriven;\n" + text[header.end():]
    open(path, "w").write(text)
    print(f"damage: the buffer of {port} reads an undriven net in {path}")


def move_cell(path, top):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    for instance in cell.each_inst():
        if instance.cell.name.startswith("sg13g2_") and "fill" not in instance.cell.name:
            name = instance.cell.name
            instance.transform(db.Trans(int(round(0.48 / layout.dbu)), 0))
            break
    else:
        sys.exit("damage: no standard cell in " + path)
    layout.write(path)
    print(f"damage: one {name} moved by one site in {path}")

def open_input(path, instance, pin):
    """One input pin of an instance reads an undriven net."""
    text = open(path).read()
    pattern = re.compile(r"(\n\s*\w+\s+" + re.escape(instance) + r"\s*\((?:[^;]*?))\." + re.escape(pin) + r"\(([^()]*)\)")
    match = pattern.search(text)
    if not match:
        sys.exit(f"damage: no pin {pin} on {instance} in {path}")
    text = text[:match.start()] + match.group(1) + f".{pin}(fault_undriven)" + text[match.end():]
    header = re.search(r"^module \S+\s*\([^;]*\);\n", text, re.M)
    text = text[:header.end()] + " wire fault_undriven;\n" + text[header.end():]
    open(path, "w").write(text)
    print(f"damage: {instance}/{pin} reads an undriven net in {path}")


def spare_of(cells, name):
    """The spare that a respin's cells.txt gives the cell NAME of a change."""
    for line in open(cells):
        fields = line.split()
        if fields and fields[0] == name:
            return fields[1]
    sys.exit(f"damage: no cell {name} in {cells}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["macro-orientation", "scan-cut", "open-output", "open-input", "move-cell"])
    parser.add_argument("path")
    parser.add_argument("--chains")
    parser.add_argument("--port", default="cs_valid")
    parser.add_argument("--top", default="mortirolo_bpc")
    parser.add_argument("--cells", help="a respin's cells.txt, for open-input")
    parser.add_argument("--cell", help="cell of the change whose input opens, for open-input")
    parser.add_argument("--pin", default="D")
    args = parser.parse_args()
    if args.kind == "macro-orientation":
        macro_orientation(args.path)
    elif args.kind == "scan-cut":
        scan_cut(args.path, args.chains)
    elif args.kind == "open-output":
        open_output(args.path, args.port)
    elif args.kind == "open-input":
        open_input(args.path, spare_of(args.cells, args.cell), args.pin)
    else:
        move_cell(args.path, args.top)


if __name__ == "__main__":
    main()
