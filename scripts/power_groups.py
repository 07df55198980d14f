#!/usr/bin/env python3
"""Power of a level by group, from sign-off's per-instance power table."""

import argparse
import collections
import csv
import json
import re
import sys

# Groups in order: the first pattern on the instance name or cell that matches
GROUPS = [
    ("tiles", "cell", r"sinr_tile"),
    ("SRAMs", "cell", r"fakeram.*"),
    ("clock network", "cell", r"ICG.*"),
    ("clock network", "instance", r"(clkbuf|clkload|sram_clock_buffer|tile_clock_buffer).*"),
    ("registers", "cell", r"(SDF|DFF|DHL|DLL).*"),
    ("hold cells", "instance", r"hold\d+"),
    ("fill and taps", "cell", r"(DECAP|FILLER|TAPCELL).*"),
    ("combinational", "cell", r".*"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--report", required=True, help="report.json of the same run")
    parser.add_argument("--tile-report", required=True, help="report.json of the tile's run")
    parser.add_argument("--run", required=True)
    args = parser.parse_args()

    try:
        rows = list(csv.DictReader(open(args.table), delimiter="\t"))
    except OSError as error:
        sys.exit(f"FAIL {error}")
    if not rows or "total_w" not in rows[0]:
        sys.exit(f"FAIL {args.table}: no total_w column")

    power = collections.Counter()
    count = collections.Counter()
    for row in rows:
        for group, field, pattern in GROUPS:
            if re.fullmatch(pattern, row[field]):
                power[group] += float(row["total_w"]) * 1e3
                count[group] += 1
                break

    # Sign-off counts each tile at its own workload power and each SRAM from
    # its view plus the configured figure, so macros come from its totals.
    try:
        figures = json.load(open(args.report))["figures"]
        tile = json.load(open(args.tile_report))["figures"]["power_mw"]
        total, macros = figures["power_mw"], figures["macro_power_mw"]
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"FAIL power figures: {error}")
    tiles = 8 * tile

    # Hold cells are combinational cells, listed apart
    own = power["clock network"] + power["registers"] + power["combinational"] + power["hold cells"]
    print(f"Power at TT by group ({args.run}), mW")
    print(f"{'group':32s} {'cells':>8s} {'mW':>9s}")
    for group in ["clock network", "registers", "combinational", "hold cells"]:
        print(f"{group:32s} {count[group]:8d} {power[group]:9.2f}")
    print(f"{'top cells':32s} {'':8s} {own:9.2f}")
    print(f"{'tiles (8 x the tile workload)':32s} {8:8d} {tiles:9.2f}")
    print(f"{'SRAMs (rest of the macros)':32s} {count['SRAMs']:8d} {macros - tiles:9.2f}")
    print(f"{'total':32s} {'':8s} {total:9.2f}")
    if abs(own + macros - total) > 0.05 * total:
        sys.exit(f"FAIL groups add up to {own + macros:.2f} mW against sign-off's {total:.2f} mW")

if __name__ == "__main__":
    main()
