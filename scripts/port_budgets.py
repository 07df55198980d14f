#!/usr/bin/env python3
"""The top's clock insertion delay, and its Liberty arcs on the stream ports beside the port budgets, by corner."""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')
INGEST = re.compile(r"ingest_(tdata\[\d+\]|tvalid|tlast)$")
RESULT = re.compile(r"result_(tdata\[\d+\]|tvalid|tlast)$")


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S).replace("\\\n", " ")
    words = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(words):
        word = words[index]
        if word == "}":
            stack.pop()
            index += 1
        elif word == ";":
            index += 1
        elif words[index + 1] == ":":
            stack[-1].attributes[word] = unquote(words[index + 2])
            index += 3
        elif words[index + 1] == "(":
            end = words.index(")", index)
            args = [unquote(arg) for arg in words[index + 2:end] if arg != ","]
            if end + 1 < len(words) and words[end + 1] == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attributes[word] = args
                index = end + 1
        else:
            raise ValueError(f"{path}: cannot read Liberty near '{' '.join(words[index:index + 6])}'")
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced groups")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} libraries")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.split(",")]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = 1
    while upper < len(axis) - 1 and axis[upper] < point:
        upper += 1
    low, high = axis[upper - 1], axis[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (point - low) / (high - low)


class Table:
    """A lookup table with its template's variables, evaluated by linear interpolation."""

    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        self.variables = []
        self.axes = []
        for position in (1, 2):
            axis = group.attributes.get(f"index_{position}") or (
                template.attributes.get(f"index_{position}") if template else None)
            if axis is None:
                break
            self.variables.append(template.attributes[f"variable_{position}"])
            self.axes.append(numbers(axis[0]))
        self.rows = [numbers(row) for row in group.attributes["values"]]

    def at(self, point):
        coordinates = [point[variable] for variable in self.variables]
        if not self.axes:
            return self.rows[0][0]
        if len(self.axes) == 1:
            return interpolate(self.axes[0], self.rows[0], coordinates[0])
        column = [interpolate(self.axes[1], row, coordinates[1]) for row in self.rows]
        return interpolate(self.axes[0], column, coordinates[0])


def pins(group):
    for child in group.groups:
        if child.kind == "pin":
            yield child
        elif child.kind in ("bus", "bundle"):
            yield from pins(child)


def port_arcs(library, clock_slew, data_slews, load):
    """Worst setup and hold on the ingest inputs, each at its own slews, and latest and earliest
    clock-to-output on the result outputs."""
    templates = {group.args[0]: group for group in library.groups if group.kind.endswith("_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells in library {library.args}")
    point = {"related_pin_transition": clock_slew, "input_net_transition": clock_slew,
             "total_output_net_capacitance": load}
    arcs = {"setup": [], "hold": [], "late": [], "early": []}
    for pin in pins(cells[0]):
        name = pin.args[0]
        for timing in pin.find("timing"):
            if timing.attributes.get("related_pin") != "clk":
                continue
            kind = timing.attributes.get("timing_type")
            if INGEST.match(name) and kind in ("setup_rising", "hold_rising"):
                if name not in data_slews:
                    raise ValueError(f"no slew for {name}")
                for edge, slew in zip(("rise_constraint", "fall_constraint"), data_slews[name]):
                    for table in timing.find(edge):
                        value = Table(table, templates).at({**point, "constrained_pin_transition": slew})
                        arcs[kind.split("_")[0]].append((value, name))
            elif RESULT.match(name) and kind == "rising_edge":
                values = [(Table(table, templates).at(point), name)
                          for edge in ("cell_rise", "cell_fall") for table in timing.find(edge)]
                arcs["late"].extend(values)
                arcs["early"].extend(values)
    for kind, values in arcs.items():
        if not values:
            raise ValueError(f"no {kind} arcs on the stream ports of {library.args[0]}")
    return {"setup": max(arcs["setup"]), "hold": max(arcs["hold"]),
            "late": max(arcs["late"]), "early": min(arcs["early"])}


def port_budgets(path):
    """Period, uncertainties, output load and the stream ports' delays of a mode SDC."""
    text = path.read_text()
    found = {}
    patterns = {
        "period": r"create_clock\s.*-period\s+([\d.]+)",
        "setup_uncertainty": r"set_clock_uncertainty\s+-setup\s+([\d.]+)",
        "hold_uncertainty": r"set_clock_uncertainty\s+-hold\s+([\d.]+)",
        "load": r"set_load\s+([\d.]+)\s+\[all_outputs\]",
        "input_max": r"set_input_delay\s.*-max\s+([\d.]+)\s+\[get_ports \{ingest_tdata\*",
        "input_min": r"set_input_delay\s.*-min\s+([\d.]+)\s+\[get_ports \{ingest_tdata\*",
        "output_max": r"set_output_delay\s.*-max\s+([\d.]+)\s+\[get_ports \{result_tdata\*",
        "output_min": r"set_output_delay\s.*-min\s+([\d.]+)\s+\[get_ports \{result_tdata\*",
    }
    for key, pattern in patterns.items():
        matches = re.findall(pattern, text)
        if len(matches) != 1:
            raise ValueError(f"{path}: {len(matches)} lines for {key}, not one")
        found[key] = float(matches[0])
    return found


def clock_figures(path):
    """Figures of one corner and the rise and fall slews of each stream input."""
    figures = {}
    slews = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if words[0] == "slew" and len(words) == 4:
            slews[words[1]] = (float(words[2]), float(words[3]))
        elif len(words) == 2:
            figures[words[0]] = words[1]
        else:
            raise ValueError(f"{path}: cannot read '{line}'")
    for key in ("insertion_mean", "clk_slew", "ingest_setup_slack", "ingest_hold_slack",
                "result_setup_slack", "result_hold_slack"):
        if key not in figures:
            raise ValueError(f"{path}: no {key}")
    return figures, slews


def corner_paths(values, option):
    paths = {}
    for value in values:
        corner, _, path = value.partition("=")
        if not path:
            raise ValueError(f"{option} {value}: give CORNER=PATH")
        paths[corner] = Path(path)
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True, metavar="CORNER=PATH")
    parser.add_argument("--clock", action="append", required=True, metavar="CORNER=PATH",
                        help="insertion delay and port slews of that corner, from scripts/handoff_clock.tcl")
    parser.add_argument("--sdc", required=True, type=Path, help="the mode SDC that holds the budgets")
    parser.add_argument("--run", required=True, help="name of the views' run, for the table's title")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    try:
        libs = corner_paths(args.lib, "--lib")
        clocks = corner_paths(args.clock, "--clock")
        if list(libs) != list(clocks):
            raise ValueError("--lib and --clock name different corners")
        budget = port_budgets(args.sdc)
        tree = {}
        ports = {}
        for corner, path in libs.items():
            clock, slews = clock_figures(clocks[corner])
            insertion = float(clock["insertion_mean"])
            arcs = port_arcs(parse_liberty(path), float(clock["clk_slew"]), slews, budget["load"])
            period = budget["period"]
            margins = [
                period - budget["setup_uncertainty"] - arcs["setup"][0] - insertion - budget["input_max"],
                insertion + budget["input_min"] - budget["hold_uncertainty"] - arcs["hold"][0],
                period + insertion - budget["output_max"] - budget["setup_uncertainty"] - arcs["late"][0],
                arcs["early"][0] - insertion - budget["output_min"] - budget["hold_uncertainty"],
            ]
            flat = [float(clock[key]) for key in
                    ("ingest_setup_slack", "ingest_hold_slack", "result_setup_slack", "result_hold_slack")]
            tree[corner] = [clock[key] for key in ("insertion_mean", "insertion_early", "insertion_late", "clk_slew")]
            ports[corner] = [f"{arcs[key][0]:.1f}" for key in ("setup", "hold", "late", "early")] \
                + [f"{margin:+.1f} ({slack:+.1f})" for margin, slack in zip(margins, flat)]
            print(f"{corner}: clk slew {clock['clk_slew']} ps, load {budget['load']:g} fF; worst setup "
                  f"{arcs['setup'][1]}, hold {arcs['hold'][1]}, latest {arcs['late'][1]}, "
                  f"earliest {arcs['early'][1]}")
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL {error}")
        return 1

    tree_labels = [
        "Mean over the registers",
        "Earliest register, early derate",
        "Latest register, late derate",
        "Slew at ``clk`` from BUFx2_ASAP7_75t_L",
    ]
    port_labels = [
        "``ingest_*`` setup arc, worst",
        "``ingest_*`` hold arc, worst",
        "``result_*`` clock to output, latest",
        "``result_*`` clock to output, earliest",
        f"Margin on the {budget['input_max']:g} ps input delay",
        f"Margin on the {budget['input_min']:g} ps minimum input delay",
        f"Margin on the {budget['output_max']:g} ps output delay",
        f"Margin on the {budget['output_min']:g} ps minimum output delay",
    ]
    lines = [f".. Generated by scripts/port_budgets.py (make handoff) from {args.run}", ""]
    lines += table(f"Clock insertion delay from ``clk`` to the registers (ps), {args.run}", tree_labels, tree)
    lines.append("")
    lines += table(f"Stream port arcs of the top's Liberty and their budgets (ps), {args.run}", port_labels, ports)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


def table(title, labels, columns):
    width = max(len(label) for label in labels)
    cell = max(len(value) for values in columns.values() for value in values)
    rule = "   " + "  ".join(["=" * width] + ["=" * cell] * len(columns))
    lines = [f".. table:: {title}", "", rule,
             "   " + "  ".join([f"{'Figure':<{width}}"] + [f"{corner:<{cell}}" for corner in columns]).rstrip(), rule]
    for row, label in enumerate(labels):
        cells = [f"{values[row]:<{cell}}" for values in columns.values()]
        lines.append("   " + "  ".join([f"{label:<{width}}"] + cells).rstrip())
    lines.append(rule)
    return lines


if __name__ == "__main__":
    sys.exit(main())
