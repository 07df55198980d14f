#!/usr/bin/env python3
"""Share of SLVT standard cells per level and for the whole design, from placed or final DEFs."""

import argparse
import re
import sys
from pathlib import Path

# The specification's Vt limit: SLVT on at most 35% of cells
SLVT_LIMIT_PCT = 35.0

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def count(def_path):
    """Standard cells by Vt, and the instances of each block or macro."""
    cells = {"SLVT": 0, "LVT": 0, "RVT": 0}
    blocks = {}
    expected = None
    seen = 0
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if not inside:
                match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    expected = int(match.group(1))
                    inside = True
                continue
            if re.match(r"\s*END\s+COMPONENTS", line):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if not match:
                continue
            seen += 1
            master = match.group(2)
            if PHYSICAL_ONLY.match(master):
                continue
            flavour = STANDARD_CELL.search(master)
            if flavour:
                cells[FLAVOURS[flavour.group(1)]] += 1
            else:
                blocks[master] = blocks.get(master, 0) + 1
    if expected is None or seen != expected:
        raise ValueError(f"{def_path}: read {seen} components of {expected}")
    return cells, blocks


def share(cells):
    total = sum(cells.values())
    return 100.0 * cells["SLVT"] / total if total else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defs", action="append", required=True, metavar="LEVEL=DEF",
                        help="a level's DEF; blocks inside the top are counted from their own DEF")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT, help="percent")
    args = parser.parse_args()

    levels = {}
    for entry in args.defs:
        level, _, path = entry.partition("=")
        if not Path(path).is_file():
            print(f"FAIL {level}: no DEF at {path}")
            return 1
        try:
            levels[level] = count(path)
        except ValueError as error:
            print(f"FAIL {error}")
            return 1

    failures = 0
    print(f"{'level':<12} {'cells':>8} {'SLVT':>8} {'LVT':>8} {'RVT':>6} {'SLVT %':>7}")
    for level, (cells, _) in levels.items():
        print(f"{level:<12} {sum(cells.values()):8d} {cells['SLVT']:8d} {cells['LVT']:8d} "
              f"{cells['RVT']:6d} {share(cells):7.2f}")
        if sum(cells.values()) == 0:
            print(f"FAIL {level}: no standard cells")
            failures += 1
        elif share(cells) > args.limit:
            print(f"FAIL {level}: {share(cells):.2f}% SLVT, above {args.limit:g}%")
            failures += 1

    # Whole design: each level once, plus its blocks as often as they are placed
    whole = {"SLVT": 0, "LVT": 0, "RVT": 0}
    roots = set(levels)
    for _, blocks in levels.values():
        roots -= set(blocks)
    for root in roots:
        stack = [(root, 1)]
        while stack:
            level, copies = stack.pop()
            cells, blocks = levels[level]
            for flavour in whole:
                whole[flavour] += copies * cells[flavour]
            for block, count_placed in blocks.items():
                if block in levels:
                    stack.append((block, copies * count_placed))
                elif not block.startswith("fakeram"):
                    print(f"FAIL {level} holds {count_placed} x {block}, whose DEF was not given")
                    failures += 1
    if len(levels) > 1:
        print(f"{'design':<12} {sum(whole.values()):8d} {whole['SLVT']:8d} {whole['LVT']:8d} "
              f"{whole['RVT']:6d} {share(whole):7.2f}")
        if share(whole) > args.limit:
            print(f"FAIL design: {share(whole):.2f}% SLVT, above {args.limit:g}%")
            failures += 1

    if failures:
        print(f"FAIL SLVT share: {failures} above the limit or unread")
        return 1
    print(f"PASS SLVT share at most {args.limit:g}% everywhere")
    return 0


if __name__ == "__main__":
    sys.exit(main())
