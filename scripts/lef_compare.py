#!/usr/bin/env python3
"""Compare the respin's abstract with the base's: outline, pins and their shapes, obstructions,
and the pins' antenna data."""
import argparse
import re
import sys


def sections(path):
    text = "".join(line for line in open(path) if not line.startswith("#"))
    size = re.search(r"SIZE ([\d.]+ BY [\d.]+) ;", text)[1]
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.S | re.M):
        name, body = match.groups()
        antenna = [line.strip() for line in body.splitlines() if "ANTENNA" in line]
        shape = [line.strip() for line in body.splitlines() if "ANTENNA" not in line]
        pins[name] = (shape, antenna)
    obstructions = re.search(r"^  OBS\n(.*?)^  END", text, re.S | re.M)
    return size, pins, obstructions[1] if obstructions else "", text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("respin")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    base_size, base_pins, base_obstructions, base_text = sections(args.base)
    respin_size, respin_pins, respin_obstructions, respin_text = sections(args.respin)
    faults = []
    notes = []
    if base_size != respin_size:
        faults.append(f"outline {base_size} in the base, {respin_size} in the respin")
    for name in sorted(set(base_pins) ^ set(respin_pins)):
        faults.append(f"pin {name} only in the {'base' if name in base_pins else 'respin'}")
    for name in sorted(set(base_pins) & set(respin_pins)):
        if base_pins[name][0] != respin_pins[name][0]:
            faults.append(f"pin {name}: direction, use or shapes differ")
        if base_pins[name][1] != respin_pins[name][1]:
            notes.append(f"pin {name}: antenna data differ, base {base_pins[name][1]}, respin {respin_pins[name][1]}")
    if base_obstructions != respin_obstructions:
        faults.append("obstructions differ")

    if base_text == respin_text:
        verdict = "LEF EQUAL"
    elif faults:
        verdict = "LEF DIFFERS"
    else:
        verdict = "LEF EQUAL BUT FOR ANTENNA DATA"
    with open(args.report, "w") as handle:
        handle.write(f"base   {args.base}\nrespin {args.respin}\n")
        handle.write(f"outline {base_size}, {len(base_pins)} pins in the base, {len(respin_pins)} in the respin\n")
        for line in faults + notes:
            handle.write(line + "\n")
        handle.write(verdict + "\n")
    print(open(args.report).read(), end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
