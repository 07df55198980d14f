#!/usr/bin/env python3
"""Spare cells of a routed level, by type and region, from its DEF."""

import argparse
import fnmatch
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


def tcl_words(text):
    """Words of a Tcl command, with braces stripped one level and line continuations joined."""
    words = []
    position = 0
    text = text.replace("\\\n", " ")
    while position < len(text):
        if text[position].isspace():
            position += 1
        elif text[position] == "{":
            depth = 0
            for end in range(position, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            words.append(text[position + 1:end])
            position = end + 1
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[position:end])
            position = end
    return words


def read_plan(path):
    """Regions of a level's spare plan as (region, cell patterns, clusters)."""
    text = open(path).read()
    match = re.search(r"^set spare_regions \[list(.*?)\]\s*$", text, re.M | re.S)
    if not match:
        sys.exit("spare_list: no spare_regions in %s" % path)
    words = tcl_words(match.group(1))
    if len(words) % 4:
        sys.exit("spare_list: %s gives spare_regions in groups other than four" % path)
    return [(words[index], words[index + 1].split(), int(words[index + 2])) for index in range(0, len(words), 4)]


def clusters_beside(plan, components, masters, reach):
    """Each unit of each planned region (the instance below the level, such as
    u_feeder3) with the nearest of its region's clusters, centre to centre in
    x and y together. Returns rows and problems."""
    def centre(master, x, y):
        width, height = masters.get(master, {"size": (0.0, 0.0)})["size"]
        return x + width / 2, y + height / 2

    places = defaultdict(list)
    for name, (master, x, y) in components.items():
        match = SPARE.match(name)
        if match and x is not None:
            places[match.group(1), int(match.group(2))].append(centre(master, x, y))
    rows = []
    problems = []
    for region, patterns, count in plan:
        centres = {cluster: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
                   for (name, cluster), points in places.items() if name == region}
        if len(centres) != count:
            problems.append("region %s has %d clusters, the plan gives %d" % (region, len(centres), count))
        units = defaultdict(list)
        for name, (master, x, y) in components.items():
            if x is not None and not name.startswith("spare_") and \
                    any(fnmatch.fnmatchcase(name.replace("\\", ""), pattern) for pattern in patterns):
                units[name.split(".")[0]].append(centre(master, x, y))
        if not units:
            problems.append("region %s: no cell matches %s" % (region, " ".join(patterns)))
        for unit, points in sorted(units.items()):
            unit_x = sum(x for x, _ in points) / len(points)
            unit_y = sum(y for _, y in points) / len(points)
            distance, cluster = min(((abs(x - unit_x) + abs(y - unit_y), cluster) for cluster, (x, y) in centres.items()),
                                    default=(None, None))
            rows.append((unit, region, len(points), cluster, distance))
            if distance is None or distance > reach:
                nearest = "no cluster" if distance is None else "the nearest cluster, %s %d, is %.1f um away" % (
                    region, cluster, distance)
                problems.append("%s has no %s cluster within %.0f um: %s" % (unit, region, reach, nearest))
    return rows, problems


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
    parser.add_argument("--plan", help="the level's spare plan; each unit of its regions must have a cluster beside it")
    parser.add_argument("--reach", type=float, default=100.0,
                        help="largest distance in x and y together from a unit's centre to a cluster's, um")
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

    beside = []
    if args.plan:
        beside, beside_problems = clusters_beside(read_plan(args.plan), components, masters, args.reach)
        problems += beside_problems
        lines += ["Clusters beside the plan's units", "--------------------------------", ""]
        lines.append("Distance from the centre of each unit's cells to the centre of the nearest cluster of its "
                     "region, in x and y together; the plan's reach is %.0f um." % args.reach)
        lines.append("")
        rows = [[unit, region, "%d" % cells, "" if cluster is None else "%d" % cluster,
                 "" if distance is None else "%.1f" % distance] for unit, region, cells, cluster, distance in beside]
        lines += table(["Unit", "Region", "Cells", "Cluster", "Distance (um)"], rows)

    lines += ["List", "----", ""]
    header = ["Name", "Type", "x (um)", "y (um)", "Region", "State"]
    rows = [[name, master.replace("_ASAP7_75t_L", ""), "%.3f" % x, "%.3f" % y, region, state]
            for name, master, x, y, region, cluster, state in spares]
    lines += table(header, rows)

    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    for unit, region, cells, cluster, distance in beside:
        if distance is not None:
            print("%s %s: cluster %s %d at %.1f um" % (args.level, unit, region, cluster, distance))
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
