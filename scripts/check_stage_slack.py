#!/usr/bin/env python3
"""Hold a layout stage's setup and hold slack to zero unless signoff/pending lists the miss.

Each --log is a stage log or a timing file of the stage. Setup is read from
every log that reports it. After the clock tree, --hold-corners names the
corners at which hold must be read: each of them must come from a log whose
session names that corner in a "corners:" line, so a session that loaded
only the slow corner cannot stand for hold at the fast one.
"""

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


def last_figure(text, pattern, what, log):
    """The last figure of a summary line, None if there is none; exits on an unreadable one."""
    found = re.findall(pattern, text, re.M)
    if not found:
        return None
    try:
        return float(found[-1])
    except ValueError:
        print(f"FAIL unreadable {what} '{found[-1]}' in {log}")
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--log", required=True, type=Path, action="append")
    parser.add_argument("--hold-corners", default="", help="corners at which hold must be read, such as SS,FF")
    parser.add_argument("--pending", default=Path("signoff/pending"), type=Path)
    args = parser.parse_args()
    hold_corners = [corner for corner in args.hold_corners.split(",") if corner]

    figures = []
    misses = []
    setup_read = False
    hold_by_corner = {}
    for log in args.log:
        if not log.exists():
            print(f"FAIL {args.level}: no stage log {log}")
            return 1
        text = log.read_text(errors="replace")
        corner_lines = re.findall(r"^corners: (.+)$", text, re.M)
        corners = corner_lines[-1].split() if corner_lines else []
        wns = last_figure(text, r"^worst slack max (\S+)$", "setup slack", log)
        tns = last_figure(text, r"^tns max (\S+)$", "total setup slack", log)
        hold = last_figure(text, r"^worst slack min (\S+)$", "hold slack", log)
        if (wns is None) != (tns is None):
            print(f"FAIL {args.level}: worst and total setup slack not both in {log}")
            return 1
        if wns is None and hold is None:
            print(f"FAIL {args.level}: no slack summary in {log}")
            return 1
        shown = ",".join(corners) or "corners not named"
        parts = []
        if wns is not None:
            setup_read = True
            parts.append(f"WNS {wns:.1f} ps, TNS {tns:.1f} ps")
            if wns < 0.0:
                misses.append(f"setup {wns:.1f} ps ({shown})")
        if hold is not None:
            parts.append(f"hold {hold:.1f} ps")
            if hold < 0.0:
                misses.append(f"hold {hold:.1f} ps ({shown})")
            if hold_corners and not corners:
                print(f"FAIL {args.level}: {log} reports hold but names no corners, so it stands for none")
                return 1
            for corner in corners:
                hold_by_corner[corner] = min(hold, hold_by_corner.get(corner, hold))
        figures.append(f"{shown}: {', '.join(parts)} ({log})")

    if not setup_read:
        print(f"FAIL {args.level}: no setup slack in {', '.join(map(str, args.log))}")
        return 1
    for corner in hold_corners:
        if corner not in hold_by_corner:
            print(f"FAIL {args.level}: no hold slack at {corner} in {', '.join(map(str, args.log))}")
            return 1

    key = f"stage_slack_{args.level}"
    figure = f"{args.level}: " + "; ".join(figures)
    if not misses:
        print(f"PASS {figure}")
        return 0
    if key in pending_keys(args.pending):
        print(f"OPEN {figure}, listed as {key} in {args.pending}")
        return 0
    print(f"FAIL {figure}: {', '.join(misses)} not listed in {args.pending}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
