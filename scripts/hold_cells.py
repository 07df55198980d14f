#!/usr/bin/env python3
"""Hold cells of a layout DEF, by cell type, against an upper limit unless signoff/open_targets lists the miss."""

import argparse
import collections
import re
import sys
from pathlib import Path


def components(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"FAIL {path}: no COMPONENTS section")
    entries = re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M)
    if len(entries) != int(section.group(1)):
        sys.exit(f"FAIL {path}: {len(entries)} components read of {section.group(1)}")
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--stage", required=True, help="name of the stage, for the report")
    parser.add_argument("--max", type=int, help="most hold cells allowed")
    parser.add_argument("--key", help="key of the limit in the pending list")
    parser.add_argument("--pending", default=Path("signoff/open_targets"), type=Path)
    parser.add_argument("--start", help="DEF of the layout that an ECO started from; its hold cells are counted apart")
    args = parser.parse_args()

    # Hold repair names its cells hold<N>
    cells = [(name, master) for name, master in components(args.def_path) if re.fullmatch(r"hold\d+", name)]
    counts = collections.Counter(master for name, master in cells)
    total = sum(counts.values())
    types = ", ".join(f"{master} {count}" for master, count in sorted(counts.items(), key=lambda item: -item[1]))
    print(f"{args.stage}: {total} hold cells ({types or 'none'})")
    if args.start:
        started = {name for name, master in components(args.start) if re.fullmatch(r"hold\d+", name)}
        kept = sum(1 for name, master in cells if name in started)
        print(f"{args.stage}: {kept} of the start's {len(started)} hold cells kept, {total - kept} added")
        if kept != len(started):
            print(f"FAIL {args.stage}: {len(started) - kept} of the start's hold cells are gone")
            sys.exit(1)
        # The limit holds for the start's cells; the ECO's own are counted apart
        total = kept
    if args.max is not None and total > args.max:
        listed = args.key and args.pending.exists() and any(
            line.split()[0] == args.key for line in args.pending.read_text().splitlines()
            if line.strip() and not line.startswith("#"))
        if listed:
            print(f"OPEN {args.stage}: {total} hold cells, more than {args.max}, listed as {args.key} in {args.pending}")
            return
        print(f"FAIL {args.stage}: {total} hold cells, more than {args.max}")
        sys.exit(1)


if __name__ == "__main__":
    main()
