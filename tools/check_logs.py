#!/usr/bin/env python3
"""Fail on the tools' messages that mean a constraint matched nothing or a supply is cut off."""
import re
import sys

FAULTS = [
    (re.compile(r"\[WARNING STA-03\d\d\] .* not found"), "constraint names an object that does not exist"),
    (re.compile(r"\[WARNING STA-0471\]"), "constraint does nothing"),
    (re.compile(r"Warning: \[SDC-002\]"), "synthesis could not apply an SDC line"),
    (re.compile(r"\[WARNING PSM-9098\]"), "supply shapes cut off from the grid"),
    (re.compile(r"\[ERROR PSM-"), "power grid check failed"),
]


def main(paths):
    if not paths:
        print("check_logs: no log given")
        return 1
    found = 0
    for path in paths:
        try:
            lines = open(path, errors="replace").read().splitlines()
        except OSError as error:
            print(f"check_logs: {error}")
            return 1
        for number, line in enumerate(lines, 1):
            for pattern, meaning in FAULTS:
                if pattern.search(line):
                    print(f"{path}:{number}: {meaning}: {line.strip()}")
                    found += 1
    print(f"check_logs: {found} fault(s) in {len(paths)} log(s)")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
