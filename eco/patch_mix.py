#!/usr/bin/env python3
"""Cells of ECO 1's patch in a synthesized top, counted by type and region."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from netlist import Connections, parse, read_liberty

TOP = "sinr_top"

REGIONS = {
    "decoder flags": [f"u_packet_decoder.channel_written[{user}]" for user in range(16)],
    "slot copies": [f"u_descriptor_table.g_slot[{slot}].slot_written[{user}]"
                    for slot in range(3) for user in range(16)],
    "event store lookup": [f"u_post_processor.event_written[{entry}]" for entry in range(2)],
    "output stage": ["u_post_processor.written_s22"],
}

# The new flag joins the result mux where the zero-signal flag is read
FLAG_OUTPUT = "u_post_processor.written_s22"
ZERO_SIGNAL = "u_post_processor.u_signal_zero_delay.stages[20]"

STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
CLOCK_PINS = {"CLK"}


def register_name(instance):
    """RTL name of a register, without the suffix that synthesis adds."""
    return re.sub(r"\$_[A-Za-z0-9_]+$", "", instance)


class Cone:
    def __init__(self, connections, cells):
        self.connections = connections
        self.cells = cells
        self.registers = {}
        for name, (cell, _) in connections.instances.items():
            if self.kind(cell) == "flop":
                self.registers.setdefault(register_name(name), name)

    def kind(self, cell):
        if cell is None:
            return "port"
        if not STANDARD_CELL.search(cell):
            return "macro"
        return self.cells[cell]["kind"]

    def pins(self, instance, direction):
        cell, connected = self.connections.instances[instance]
        pins = self.cells[cell]["pins"]
        return {label: net for label, net in connected.items()
                if pins[label.split("[")[0]] == direction}

    def fan_in(self, register):
        """Gates behind a register's data pins, back to registers, ports and macros."""
        gates = set()
        undriven = set()
        stack = [net for label, net in self.pins(register, "input").items() if label not in CLOCK_PINS]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            drivers = self.connections.drivers.get(net, [])
            if not drivers:
                undriven.add(net)
            for instance, cell, _ in drivers:
                if instance == "port" or self.kind(cell) != "logic" or instance in gates:
                    continue
                gates.add(instance)
                stack.extend(self.pins(instance, "input").values())
        return gates, undriven

    def fan_out(self, instance, stop=frozenset()):
        """Gates after an instance's outputs up to registers, ports and macros.

        A gate in stop is taken but not passed."""
        gates = set()
        ends = set()
        stack = list(self.pins(instance, "output").values())
        while stack:
            net = stack.pop()
            for load, cell, _ in self.connections.loads.get(net, []):
                if load == "port" or self.kind(cell) != "logic":
                    ends.add(load if load != "port" else "port")
                    continue
                if load in gates:
                    continue
                gates.add(load)
                if load not in stop:
                    stack.extend(self.pins(load, "output").values())
        return gates, ends


def constant_pins(module, gates):
    found = []
    for cell, name, pins, _ in module.instances:
        if name not in gates:
            continue
        for pin, bits in pins.items():
            for bit in bits:
                if bit.startswith("1'b"):
                    found.append(f"{name}/{pin} = {bit}")
    return found


def exclusive_gates(cone, gates, sinks):
    """Gates whose every load is another patch gate or one of the sinks."""
    exclusive = set()
    changed = True
    while changed:
        changed = False
        for gate in gates - exclusive:
            loads = [load for net in cone.pins(gate, "output").values()
                     for load, _, _ in cone.connections.loads.get(net, [])]
            if loads and all(load in exclusive or load in sinks for load in loads):
                exclusive.add(gate)
                changed = True
    return exclusive


def short_type(cell):
    return STANDARD_CELL.sub("", cell) + ("" if cell.endswith("_L") else " (" + cell.rsplit("_", 1)[1] + ")")


def table(header, rows):
    filled = [header] + [row for row in rows if row is not None]
    widths = [max(len(str(row[index])) for row in filled) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        if row is None:
            lines.append("")
            continue
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--spares", nargs="*", default=[], help="candidate spare cells, to mark others")
    args = parser.parse_args()

    for path in [args.netlist] + args.liberty:
        if not Path(path).is_file():
            sys.exit(f"patch_mix: missing {path}")
    cells = read_liberty(args.liberty)
    modules = parse(args.netlist)
    if TOP not in modules:
        sys.exit(f"patch_mix: no module {TOP} in {args.netlist}")
    module = modules[TOP]
    connections = Connections(module, cells)
    if connections.unknown_cells:
        sys.exit(f"patch_mix: no Liberty for {sorted(connections.unknown_cells)[:5]}")
    cone = Cone(connections, cells)

    # Every new register must be there
    wanted = [name for names in REGIONS.values() for name in names]
    missing = [name for name in wanted if name not in cone.registers]
    if missing:
        print(f"patch_mix: {len(missing)} of the {len(wanted)} new registers are missing from {args.netlist}, "
              f"such as {', '.join(missing[:3])}", file=sys.stderr)
        sys.exit(1)
    patch_registers = {cone.registers[name]: region for region, names in REGIONS.items() for name in names}

    # Fan-in of each region, each gate counted in the first region that reaches it
    region_of = {}
    reached_by = {}
    undriven = set()
    for region, names in REGIONS.items():
        for name in names:
            gates, open_nets = cone.fan_in(cone.registers[name])
            undriven |= open_nets
            for gate in gates:
                region_of.setdefault(gate, region)
                reached_by.setdefault(gate, set()).add(region)

    # Forward from the flag to the gates that meet the zero-signal flag
    merges = set()
    beyond = set()
    zero_register = cone.registers.get(ZERO_SIGNAL)
    if zero_register is not None:
        zero_gates, _ = cone.fan_out(zero_register)
        forward, ends = cone.fan_out(cone.registers[FLAG_OUTPUT], stop=zero_gates)
        merges = forward & zero_gates
        everything, _ = cone.fan_out(cone.registers[FLAG_OUTPUT])
        beyond = everything - forward
    else:
        forward, ends = cone.fan_out(cone.registers[FLAG_OUTPUT])
    for gate in forward:
        region_of.setdefault(gate, "output stage")

    gates = set(region_of)
    # The joins count as the patch's own loads, because the released
    # logic behind them only sees the merged flag
    exclusive = exclusive_gates(cone, gates, set(patch_registers) | merges)
    shared = gates - exclusive - merges

    # Counts by type and region
    regions = list(REGIONS)
    counts = {region: Counter() for region in regions}
    shared_counts = Counter()
    for gate, region in region_of.items():
        cell = connections.instances[gate][0]
        counts[region][cell] += 1
        if gate in shared:
            shared_counts[cell] += 1
    flop_counts = {region: Counter() for region in regions}
    for instance, region in patch_registers.items():
        flop_counts[region][connections.instances[instance][0]] += 1

    spares = set(args.spares)

    def label(cell):
        return short_type(cell) + (" *" if spares and cell not in spares else "")

    def row(name, by_region, extra):
        values = [by_region[region] for region in regions]
        return [name] + values + [sum(values), extra]

    header = ["Cell"] + regions + ["total", "shared"]
    rows = []
    gate_types = sorted({cell for region in regions for cell in counts[region]})
    for cell in gate_types:
        rows.append(row(label(cell), {region: counts[region][cell] for region in regions}, shared_counts[cell]))
    rows.append(None)
    for cell in sorted({cell for region in regions for cell in flop_counts[region]}):
        rows.append(row(label(cell), {region: flop_counts[region][cell] for region in regions}, 0))
    rows.append(None)
    rows.append(row("gates", {region: sum(counts[region].values()) for region in regions}, len(shared)))
    rows.append(row("shared gates", Counter(region_of[gate] for gate in shared), ""))
    rows.append(row("registers", {region: sum(flop_counts[region].values()) for region in regions}, 0))

    title = f"Patch cone of {args.netlist}"
    print(title)
    print("=" * len(title))
    print()
    print("\n".join(table(header, rows)))
    print()

    # Notes, each with its list of cells
    def listed(gates):
        return [f"{connections.instances[gate][0]} {gate}" for gate in sorted(gates)]

    notes = []
    if spares:
        outside = sorted({cell for cell in gate_types if cell not in spares}
                         | {cell for region in regions for cell in flop_counts[region] if cell not in spares})
        if outside:
            notes.append((f"Cells outside the candidate list (marked *): {', '.join(outside)}.", []))
    notes.append((f"Gates of the cone that also drive released logic: {len(shared)}. A metal-only change "
                  "would reuse them rather than take spares.",
                  [f"{line} ({region_of[gate]})" for gate, line in zip(sorted(shared), listed(shared))]))
    if zero_register is None:
        notes.append((f"No register {ZERO_SIGNAL}, so the forward path runs to the registers.", []))
    else:
        notes.append((f"Joins of the flag with the zero-signal flag ({zero_register}): {len(merges)}. "
                      f"Past them, {len(beyond)} more gates lie between the flag and the next registers. "
                      "They are released logic and are not counted.", listed(merges)))
    if ends:
        ends_text = ", ".join(sorted(ends)[:6]) + (" and more" if len(ends) > 6 else "")
        notes.append((f"The flag reaches these registers, ports or macros without a join: {ends_text}.", []))
    several = [gate for gate, found in reached_by.items() if len(found) > 1]
    if several:
        notes.append((f"Gates in the fan-in of more than one region, counted in the first: {len(several)}.",
                      [f"{line} ({', '.join(sorted(reached_by[gate]))})"
                       for gate, line in zip(sorted(several), listed(several))]))
    constants = constant_pins(module, gates)
    notes.append((f"Constant pins in the cone: {', '.join(constants) if constants else 'none'}.", []))
    if undriven:
        notes.append((f"Undriven nets in the cone: {', '.join(sorted(undriven))}.", []))

    print("Notes")
    print("-----")
    for text, items in notes:
        print()
        print(f"- {text}")
        if items:
            print()
            for item in items:
                print(f"  - ``{item}``")


if __name__ == "__main__":
    main()
