#!/usr/bin/env python3
"""Applies one of the surviving mutants to a module written as RTLIL by Yosys."""

import re
import sys


def cells(text, kind):
    return re.findall(r"(  cell \%s \S+\n(?:    .*\n)*?  end\n)" % kind, text)


def only(found, what):
    if len(found) != 1:
        sys.exit("mutate.py: %d cells match %s" % (len(found), what))
    return found[0]


def no_reset(text, register):
    cell = only([c for c in cells(text, "$aldff") if "connect \\Q \\%s\n" % register in c],
                register)
    lines = [line for line in cell.splitlines(keepends=True)
             if "ALOAD" not in line and "connect \\AD " not in line]
    return text.replace(cell, "".join(lines).replace("cell $aldff", "cell $dff"))


def mutant_4(text):
    # upper is never reset
    return no_reset(text, "upper")


def control_4(text):
    # CT is not reset either, so the stale bits of upper can reach a byte
    return no_reset(no_reset(text, "upper"), "ct")


def mutant_30(text):
    # bit 12 of the constant part of A inverted where the window gives first_window
    cell = only([c for c in cells(text, "$shiftx") if "connect \\Y \\first_window\n" in c],
                "first_window")
    before = "19'00000000xxxxxxxxxxx"
    if before not in cell:
        sys.exit("mutate.py: first_window window has another operand")
    return text.replace(cell, cell.replace(before, "19'00000010xxxxxxxxxxx"))


def control_30(text):
    # a bit that the window does read, the top one of C, forced to 1
    cell = only([c for c in cells(text, "$shiftx") if "connect \\Y \\first_window\n" in c],
                "first_window")
    return text.replace(cell, cell.replace("{ \\extended [35:24]", "{ 1'1 \\extended [34:24]"))


def mutant_92(text):
    # update_valid inverted as the condition of the applied_rows update
    cell = only([c for c in cells(text, "$mux") if "connect \\Y $applied_rows" in c
                 and "connect \\S \\update_valid\n" in c], "applied_rows")
    swapped = (cell.replace("connect \\A ", "connect \\X ")
                   .replace("connect \\B ", "connect \\A ")
                   .replace("connect \\X ", "connect \\B "))
    return text.replace(cell, swapped)


MUTANTS = {"4": mutant_4, "4-control": control_4, "30": mutant_30, "30-control": control_30,
           "92": mutant_92}

if __name__ == "__main__":
    number, source, target, name = sys.argv[1:5]
    with open(source) as handle:
        text = handle.read()
    module = re.search(r"^module (\S+)$", text, re.M).group(1)
    text = MUTANTS[number](text).replace("module %s\n" % module, "module \\%s\n" % name)
    with open(target, "w") as handle:
        handle.write(text)
