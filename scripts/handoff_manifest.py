#!/usr/bin/env python3
"""SHA-256 of every file of the hand-off, with the commit that the hand-off was built from."""
import argparse
import hashlib
import subprocess
import time
from pathlib import Path


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = Path(args.folder)
    out = Path(args.out)
    changed = git("status", "--porcelain").splitlines()
    lines = [
        f"commit {git('rev-parse', 'HEAD').strip()}",
        f"tree {'clean' if not changed else 'not clean, %d paths differ from the commit' % len(changed)}",
    ]
    lines += [f"  {line}" for line in changed]
    lines.append(f"written {time.strftime('%Y-%m-%d %H:%M:%S UTC', time.gmtime())}")
    lines.append("")
    lines.append("# sha256  bytes  file")
    for path in sorted(p for p in folder.rglob("*") if p.is_file() and p.resolve() != out.resolve()):
        lines.append(f"{digest(path)}  {path.stat().st_size}  {path.relative_to(folder)}")
    out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
