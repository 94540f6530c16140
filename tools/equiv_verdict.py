#!/usr/bin/env python3
"""Pass only when every eqcheck report given ended with exit 0 (verdict EQUIVALENT)."""
import json
import sys


def main(paths):
    if not paths:
        print("equiv_verdict: no report given")
        return 1
    failed = 0
    for path in paths:
        try:
            report = json.load(open(path))
            verdict, code = report["verdict"], report["exit_code"]
        except (OSError, ValueError, KeyError) as error:
            print(f"{path}: no verdict ({error})")
            failed += 1
            continue
        print(f"{path}: {verdict} (exit {code})")
        if code != 0 or verdict != "EQUIVALENT":
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
