#!/usr/bin/env python3
"""Hold tables of one level: misses before hold repair, where hold cells sit, and how stage estimates move to sign-off."""

import argparse
import collections
import csv
import math
import statistics
import sys

COLUMNS = ["endpoint", "startpoint", "slack_ps", "launch_gate", "capture_gate", "common_pin", "launch_unshared_ps",
           "capture_unshared_ps", "ocv_ps", "crpr_ps", "capture_latency_ps", "hold_cells"]


def load(path):
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"FAIL {error}")
    reader = csv.DictReader(handle)
    if reader.fieldnames != COLUMNS:
        sys.exit(f"FAIL {path}: columns {reader.fieldnames}")
    rows = {}
    for row in reader:
        for column in COLUMNS[6:11] + ["slack_ps"]:
            row[column] = float(row[column])
        row["hold_cells"] = int(row["hold_cells"])
        rows[row["endpoint"]] = row
    if not rows:
        sys.exit(f"FAIL {path}: no paths")
    return rows


def unit(name):
    return name.split(".")[0].split("/")[0] if "." in name or "/" in name else "port"


def kind(row):
    endpoint, startpoint = row["endpoint"], row["startpoint"]
    launch, capture = row["launch_gate"], row["capture_gate"]
    if launch == "port":
        relation = "from a port"
    elif not startpoint.endswith(("/Q", "/QN")):
        relation = "from a macro"
    elif launch == capture:
        relation = "same gate" if launch != "ungated" else "both ungated"
    elif "ungated" in (launch, capture):
        relation = "gated and ungated"
    else:
        relation = "different gates"
    return ("scan" if endpoint.endswith("/SI") else "functional") + ", " + relation


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    return "\n".join(lines)


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def misses(tree, margin, run):
    below = [row for row in tree.values() if row["slack_ps"] < margin]
    out = []
    groups = collections.defaultdict(list)
    for row in below:
        groups[kind(row)].append(row)
    rows = []
    for name, members in sorted(groups.items(), key=lambda item: -len(item[1])):
        slacks = [row["slack_ps"] for row in members]
        unshared = [row["launch_unshared_ps"] + row["capture_unshared_ps"] for row in members]
        ocv = [row["ocv_ps"] for row in members]
        rows.append([name, len(members), sum(slack < 0 for slack in slacks), f"{min(slacks):.1f}",
                     f"{statistics.median(unshared):.0f}", f"{statistics.median(ocv):.1f}"])
    out.append(table(f"Endpoints below the {margin:g} ps hold margin at FF after the tree, before hold repair ({run}): "
                     f"{len(below)}, {sum(row['slack_ps'] < 0 for row in below)} of them below 0",
                     ["Path", "Below margin", "Below 0", "Worst (ps)", "Unshared clock (ps)", "OCV cost (ps)"], rows))

    pairs = collections.Counter((unit(row["startpoint"]) if row["launch_gate"] != "port" else "port", unit(row["endpoint"]))
                                for row in below)
    worst = collections.defaultdict(float)
    for row in below:
        key = (unit(row["startpoint"]) if row["launch_gate"] != "port" else "port", unit(row["endpoint"]))
        worst[key] = min(worst[key], row["slack_ps"])
    rows = [[launch, capture, count, f"{worst[(launch, capture)]:.1f}"] for (launch, capture), count in pairs.most_common(12)]
    out.append(table(f"The same endpoints by launching and capturing unit, the 12 largest groups of {len(pairs)}",
                     ["Launch", "Capture", "Endpoints", "Worst (ps)"], rows))

    gates = collections.Counter((row["launch_gate"], row["capture_gate"]) for row in below)
    rows = []
    for (launch, capture), count in gates.most_common(10):
        members = [row for row in below if (row["launch_gate"], row["capture_gate"]) == (launch, capture)]
        rows.append([launch.replace(".u_cell", ""), capture.replace(".u_cell", ""), count,
                     f"{statistics.median(row['launch_unshared_ps'] + row['capture_unshared_ps'] for row in members):.0f}",
                     f"{statistics.median(row['ocv_ps'] for row in members):.1f}"])
    out.append(table(f"The same endpoints by clock-gate pair, the 10 largest of {len(gates)}",
                     ["Launch gate", "Capture gate", "Endpoints", "Unshared clock (ps)", "OCV cost (ps)"], rows))
    return "\n".join(out)


def cells(signoff, run):
    groups = collections.defaultdict(lambda: [0, 0, []])
    for row in signoff.values():
        if row["hold_cells"]:
            group = groups[kind(row)]
            group[0] += 1
            group[1] += row["hold_cells"]
            group[2].append(row["slack_ps"])
    rows = [[name, count, total, f"{statistics.median(slacks):.1f}", f"{min(slacks):.1f}"]
            for name, (count, total, slacks) in sorted(groups.items(), key=lambda item: -item[1][1])]
    endpoints = sum(group[0] for group in groups.values())
    total = sum(group[1] for group in groups.values())
    return table(f"Hold cells on each endpoint's worst path at FF, extracted ({run}): {total} on {endpoints} endpoints",
                 ["Path", "Endpoints", "Hold cells", "Median slack (ps)", "Least slack (ps)"], rows)


def drift(stages, signoff, run):
    rows = []
    for name, stage in stages:
        moves = [signoff[endpoint]["slack_ps"] - row["slack_ps"] for endpoint, row in stage.items()
                 if endpoint in signoff and row["hold_cells"] and row["slack_ps"] < 16
                 and row["hold_cells"] == signoff[endpoint]["hold_cells"]]
        near = [signoff[endpoint]["slack_ps"] - row["slack_ps"] for endpoint, row in stage.items()
                if endpoint in signoff and row["slack_ps"] < 16 and row["hold_cells"] == signoff[endpoint]["hold_cells"]]
        for label, values in (("repaired, within 16 ps", moves), ("all within 16 ps", near)):
            if not values:
                sys.exit(f"FAIL no {label} at stage {name} to compare")
            rows.append([name, label, len(values), f"{min(values):.1f}", f"{percentile(values, 0.001):.1f}",
                         f"{percentile(values, 0.01):.1f}", f"{statistics.median(values):.1f}", f"{max(values):.1f}"])
    return table(f"Hold slack at FF, extracted sign-off less the stage's estimate, on endpoints whose hold cells "
                 f"did not change after the stage ({run})",
                 ["Stage", "Endpoints", "Count", "Least", "0.1 %", "1 %", "Median", "Most"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="run name for the titles")
    parser.add_argument("--margin", type=float, required=True, help="hold margin of the repair (ps)")
    parser.add_argument("--tree", required=True, help="paths after the tree, before hold repair")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=CSV", help="paths after a stage's repair")
    parser.add_argument("--signoff", required=True, help="paths of the routed level on sign-off's parasitics")
    args = parser.parse_args()

    stages = []
    for entry in args.stage:
        name, _, path = entry.partition("=")
        stages.append((name, load(path)))
    signoff = load(args.signoff)
    print(misses(load(args.tree), args.margin, args.run))
    print(cells(signoff, args.run))
    print(drift(stages, signoff, args.run))


if __name__ == "__main__":
    main()
