#!/usr/bin/env python3
"""Spare cells of a routed level, by type and region, from its DEF."""

import argparse
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"spare_([a-z]+)_(\d+)_(\w+?)_(\d+)$")
TIE_NET = re.compile(r"spare_\w+_tie_\d+_lo$")
SCAN_PINS = {"SI", "SE", "CLK"}


def read_lefs(paths):
    """Width, height and input pins of each master."""
    masters = {}
    name = None
    pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "inputs": set()}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION" and words[1] == "INPUT":
                    masters[name]["inputs"].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def read_def(path):
    """Components as name -> (master, x, y) and the pins on spare ties."""
    components = {}
    tied = defaultdict(set)
    units = 1000
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
            elif section == "components" and line.lstrip().startswith("- "):
                match = re.match(r"\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    components[match.group(1)] = (match.group(2), int(match.group(3)) / units,
                                                  int(match.group(4)) / units)
                else:
                    match = re.match(r"\s*- (\S+) (\S+)", line)
                    components[match.group(1)] = (match.group(2), None, None)
            elif section == "nets":
                if line.lstrip().startswith("- "):
                    net = line.split()[1]
                    net = net if TIE_NET.match(net) else None
                if net:
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                        tied[inst].add(pin)
    return components, tied


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", required=True, help="layout run that made the DEF")
    parser.add_argument("--eco-log", help="log of a metal-only change, for the uses and distances")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cluster-span", type=float, default=40.0,
                        help="largest width plus height of a cluster's places, um")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    components, tied = read_def(args.def_path)
    logic = [name for name, entry in components.items()
             if entry[0] in masters and not entry[0].startswith(("FILLER", "TAPCELL", "DECAP"))]
    if not logic:
        sys.exit("spare_list: no cells in %s" % args.def_path)

    uses = {}
    if args.eco_log:
        with open(args.eco_log) as log:
            for line in log:
                if line.startswith("eco1 spare: "):
                    name, _, use, distance = line.split()[2:6]
                    uses[name] = (use, distance)

    spares = []
    problems = []
    for name, (master, x, y) in sorted(components.items()):
        match = SPARE.match(name)
        if not match or master.startswith("TIE"):
            continue
        region, cluster = match.group(1), int(match.group(2))
        if master not in masters:
            problems.append("%s: no LEF for %s" % (name, master))
            continue
        inputs = masters[master]["inputs"] - SCAN_PINS
        on_tie = tied.get(name, set()) & inputs
        if on_tie == inputs:
            state = "free"
        elif not on_tie:
            state = "used"
        else:
            state = "partly tied"
            problems.append("%s: inputs %s still tied" % (name, ", ".join(sorted(on_tie))))
        if x is None:
            problems.append("%s is not placed" % name)
        if state == "used" and args.eco_log and name not in uses:
            problems.append("%s is used but the change's log does not list it" % name)
        spares.append((name, master, x, y, region, cluster, state))
    # A cluster must stay compact, or its spares no longer serve one place
    extents = {}
    for name, master, x, y, region, cluster, state in spares:
        if x is None:
            continue
        box = extents.setdefault((region, cluster), [x, y, x, y])
        box[:] = [min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y)]
    widest = max(((box[2] - box[0]) + (box[3] - box[1]), key) for key, box in extents.items()) if extents else (0, None)
    if widest[0] > args.cluster_span:
        problems.append("cluster %s %d spans %.1f um, more than %.1f um" % (widest[1][0], widest[1][1], widest[0],
                                                                             args.cluster_span))
    for name in uses:
        if name not in components:
            problems.append("the change's log lists %s, which the DEF lacks" % name)
    ties = [name for name, entry in components.items() if name.startswith("spare_") and entry[0].startswith("TIE")]
    if not spares:
        problems.append("no spare cell in %s" % args.def_path)

    def area(master):
        width, height = masters[master]["size"]
        return width * height

    logic_area = sum(area(components[name][0]) for name in logic)
    spare_area = sum(area(master) for _, master, *_ in spares) + sum(area(components[name][0]) for name in ties)
    by_type = Counter(master for _, master, *_ in spares)
    free_by_type = Counter(master for _, master, *_, state in spares if state == "free")
    regions = sorted({spare[4] for spare in spares})
    by_region = Counter((spare[1], spare[4]) for spare in spares)
    free_by_region = Counter((spare[1], spare[4]) for spare in spares if spare[6] == "free")

    lines = []
    title = "Spare cells of %s" % args.level
    lines += [title, "=" * len(title), ""]
    lines.append("Generated by scripts/spare_list.py from the DEF of layout %s; not edited by hand." % args.run)
    lines.append("")
    lines.append("%d spare cells and %d ties in %d cells, fillers and taps aside (%.2f%% of cells); "
                 "%.1f um2 of %.1f um2 of cell area (%.2f%%)." % (
                     len(spares), len(ties), len(logic), 100.0 * (len(spares) + len(ties)) / len(logic),
                     spare_area, logic_area, 100.0 * spare_area / logic_area))
    used = len([spare for spare in spares if spare[6] == "used"])
    lines.append("%d clusters; the widest spans %.1f um in x and y together (cluster %s %s)." % (
        len(extents), widest[0], *(widest[1] or ("none", ""))))
    if args.eco_log:
        lines.append("%d spares are used by the change, %d are free." % (used, len(spares) - used))
    lines.append("")

    header = ["Type"] + regions + ["All", "Free"]
    rows = []
    for master in sorted(by_type):
        row = [master.replace("_ASAP7_75t_L", "").replace("_ASAP7_75t_SL", " (SLVT)")]
        for region in regions:
            total = by_region[(master, region)]
            free = free_by_region[(master, region)]
            row.append("%d" % total if free == total else "%d/%d" % (free, total))
        rows.append(row + ["%d" % by_type[master], "%d" % free_by_type[master]])
    lines += table(header, rows)
    if args.eco_log:
        lines.append("Where a region's count reads free/all, the change used the difference.")
        lines.append("")

    lines += ["List", "----", ""]
    header = ["Name", "Type", "x (um)", "y (um)", "Region", "State"]
    if args.eco_log:
        header += ["Use", "Distance (um)"]
    rows = []
    for name, master, x, y, region, cluster, state in spares:
        row = [name, master.replace("_ASAP7_75t_L", ""), "%.3f" % x, "%.3f" % y, region, state]
        if args.eco_log:
            row += list(uses.get(name, ("", "")))
        rows.append(row)
    lines += table(header, rows)

    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    for problem in problems:
        print("FAIL  %s" % problem)
    print("%s: %d spares (%d used), %d ties, %.2f%% of cells, %.2f%% of cell area, widest cluster %.1f um" % (
        args.level, len(spares), used, len(ties), 100.0 * (len(spares) + len(ties)) / len(logic),
        100.0 * spare_area / logic_area, widest[0]))
    return 1 if problems else 0


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    fmt = lambda row: " ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [rule, fmt(header), rule] + [fmt(row) for row in rows] + [rule, ""]


if __name__ == "__main__":
    sys.exit(main())
