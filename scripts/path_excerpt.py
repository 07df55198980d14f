#!/usr/bin/env python3
"""Short table of the worst paths in a sign-off timing report, for the run records."""

import argparse
import re
import sys
from pathlib import Path


def paths(text):
    """Each path of an OpenSTA full report: start, end, arrival, required, slack (ns) and cells."""
    found = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        arrival = re.search(r"^\s+(-?[0-9.]+)\s+data arrival time$", block, re.M)
        required = re.search(r"^\s+(-?[0-9.]+)\s+data required time$", block, re.M)
        slack = re.search(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$", block, re.M)
        if not all((start, end, arrival, required, slack)):
            raise ValueError(f"unreadable path after {block.splitlines()[0]}")
        data = block.split("data arrival time")[0]
        launch = data.split(start.group(1) + "/CLK")[-1] if "/CLK" in data else data
        # Pins from the launching flop's output to the capturing flop's input
        cells = len(re.findall(r"^\s.*\s[v^] \S+/\S+ \(\S+\)$", launch, re.M))
        found.append((start.group(1), end.group(1), float(arrival.group(1)),
                      float(required.group(1)), float(slack.group(1)), cells))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--title", required=True)
    parser.add_argument("--count", type=int, default=3)
    args = parser.parse_args()

    if not args.report.is_file():
        print(f"FAIL missing {args.report}")
        return 1
    try:
        found = paths(args.report.read_text())
    except ValueError as error:
        print(f"FAIL {args.report}: {error}")
        return 1
    if len(found) < args.count:
        print(f"FAIL {args.report}: {len(found)} paths, not {args.count}")
        return 1

    rows = [("Slack (ps)", "Startpoint", "Endpoint", "Arrival (ps)", "Required (ps)", "Depth")]
    for start, end, arrival, required, slack, cells in found[:args.count]:
        rows.append((f"{slack * 1000:+.1f}", f"``{start}``", f"``{end}``",
                     f"{arrival * 1000:.1f}", f"{required * 1000:.1f}", str(cells - 2)))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    print(f".. table:: {args.title}")
    print()
    print("   " + rule)
    for index, row in enumerate(rows):
        print("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            print("   " + rule)
    print("   " + rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
