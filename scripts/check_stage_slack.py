#!/usr/bin/env python3
"""Hold a layout stage's setup and hold slack to zero unless signoff/pending lists the miss."""

import argparse
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--log", required=True, type=Path)
    parser.add_argument("--pending", default=Path("signoff/pending"), type=Path)
    args = parser.parse_args()

    if not args.log.exists():
        print(f"FAIL {args.level}: no stage log {args.log}")
        return 1
    text = args.log.read_text(errors="replace")
    worst = re.findall(r"^worst slack max (\S+)$", text, re.M)
    total = re.findall(r"^tns max (\S+)$", text, re.M)
    if not worst or not total:
        print(f"FAIL {args.level}: no slack summary in {args.log}")
        return 1
    try:
        wns = float(worst[-1])
        tns = float(total[-1])
    except ValueError:
        print(f"FAIL {args.level}: unreadable slack '{worst[-1]}' or '{total[-1]}' in {args.log}")
        return 1

    # Stages after the clock tree also report hold
    hold_lines = re.findall(r"^worst slack min (\S+)$", text, re.M)
    hold = None
    if hold_lines:
        try:
            hold = float(hold_lines[-1])
        except ValueError:
            print(f"FAIL {args.level}: unreadable hold slack '{hold_lines[-1]}' in {args.log}")
            return 1

    key = f"stage_slack_{args.level}"
    figure = f"{args.level}: WNS {wns:.1f} ps, TNS {tns:.1f} ps"
    if hold is not None:
        figure += f", hold {hold:.1f} ps"
    figure += f" ({args.log})"
    if wns >= 0.0 and (hold is None or hold >= 0.0):
        print(f"PASS {figure}")
        return 0
    if key in pending_keys(args.pending):
        print(f"OPEN {figure}, listed as {key} in {args.pending}")
        return 0
    print(f"FAIL {figure}, not listed in {args.pending}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
