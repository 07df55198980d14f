#!/usr/bin/env python3
"""Manifest of the hand-off folder: each file with its size, checksum, make target, run and commit."""

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

MANIFEST = "MANIFEST"


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode:
        raise OSError(f"git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout


def checksum(path):
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path, help="the hand-off folder")
    parser.add_argument("--level", required=True, help="the level handed off")
    parser.add_argument("--file", action="append", required=True, metavar="NAME:TARGET:RUN",
                        help="a file of the folder, the make target that made it and the run it comes from")
    args = parser.parse_args()

    entries = []
    failures = 0
    for spec in args.file:
        parts = spec.split(":")
        if len(parts) != 3 or not all(parts):
            print(f"FAIL --file {spec}: give NAME:TARGET:RUN")
            return 1
        name, target, run = parts
        path = args.dir / name
        if not path.is_file():
            print(f"FAIL {path} is missing")
            failures += 1
        elif path.stat().st_size == 0:
            print(f"FAIL {path} is empty")
            failures += 1
        else:
            entries.append((name, path.stat().st_size, checksum(path), target, run))
    listed = {spec.split(":")[0] for spec in args.file} | {MANIFEST}
    for path in sorted(args.dir.iterdir()):
        if path.name not in listed:
            print(f"FAIL {path} is not listed")
            failures += 1
    if failures:
        (args.dir / MANIFEST).unlink(missing_ok=True)
        return 1

    try:
        commit = git("rev-parse", "HEAD").strip()
        changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    except OSError as error:
        print(f"FAIL {error}")
        return 1
    state = f"dirty, {len(changed)} {'path differs' if len(changed) == 1 else 'paths differ'} from it" if changed else "clean"

    width = max(len(entry[0]) for entry in entries)
    lines = [
        f"# Hand-off of {args.level}, written by scripts/handoff_manifest.py (make handoff)",
        f"# Commit {commit}, tree {state}; every file below was made, or found up to date, by make at it",
    ]
    if changed:
        lines.append("# Differing paths: " + ", ".join(line[3:] for line in changed))
    lines.append("# File, bytes, sha256, make target, run, commit")
    for name, size, digest, target, run in entries:
        lines.append(f"{name:<{width}}  {size:>10}  {digest}  {target}  {run}  {commit[:12]}")
    (args.dir / MANIFEST).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
