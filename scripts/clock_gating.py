#!/usr/bin/env python3
"""Counts a level's clock gates and the share of its registers clocked through one."""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

# Clock tree cells, and the hold and repair buffers that can sit on a clock net
PASS_THROUGH = re.compile(r"^(BUF|INV|CKBUF|CKINV|HB)")


def clock_root(connections, cells, net):
    """The driver of a clock net behind its buffers and inverters, None if there is none or several."""
    seen = set()
    while net not in seen:
        seen.add(net)
        drivers = connections.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        instance, cell, pin = drivers[0]
        if instance == "port" or not PASS_THROUGH.match(cell):
            return drivers[0]
        inputs = [other for label, other in connections.instances[instance][1].items()
                  if netlist.pin_direction(cells, cell, label) == "input"]
        if len(inputs) != 1:
            return None
        net = inputs[0]
    return None


def main():
    args = netlist.level_arguments(__doc__).parse_args()
    cells, connections, error = netlist.load_level(args.level, args.netlist, args.liberty)
    if error:
        print(error)
        return 1

    gates = {name: 0 for name, (cell, _) in connections.instances.items() if cells[cell]["kind"] == "clock gate"}
    flops = [name for name, (cell, _) in connections.instances.items() if cells[cell]["kind"] == "flop"]
    failures = []

    # Root of each register's clock
    gated = from_port = 0
    other_roots = {}
    for name in flops:
        clock = connections.instances[name][1].get("CLK")
        root = clock_root(connections, cells, clock) if clock else None
        if root is None:
            other_roots.setdefault("no single driver", []).append(name)
        elif root == ("port", None, args.clock):
            from_port += 1
        elif root[0] in gates and root[2] == "GCLK":
            gates[root[0]] += 1
            gated += 1
        else:
            other_roots.setdefault(f"{root[1]} {root[0]}/{root[2]}", []).append(name)

    # Macros on a gated clock, and gates behind gates
    macros_gated = []
    macro_gates = set()
    for name, (cell, connected) in connections.instances.items():
        if cells[cell]["kind"] != "logic" or "clk" not in connected:
            continue
        root = clock_root(connections, cells, connected["clk"])
        if root and root[0] in gates:
            macros_gated.append(name)
            macro_gates.add(root[0])
    gate_in_gate = []
    for name in gates:
        root = clock_root(connections, cells, connections.instances[name][1].get("CLK"))
        if root and root[0] in gates:
            gate_in_gate.append(name)

    share = 100.0 * gated / len(flops) if flops else 0.0
    print(f"{args.level}: {len(gates)} clock gates, {len(flops)} registers, {gated} clocked through a gate "
          f"({share:.1f}%), {from_port} straight from the clock tree")
    if gates:
        counts = sorted(gates.values())
        print(f"{args.level}: registers per gate {counts[0]} to {counts[-1]}, median {counts[len(counts) // 2]}")
    if macros_gated:
        print(f"{args.level}: {len(macros_gated)} macros on a gated clock {macros_gated[:3]}")
    if gate_in_gate:
        print(f"{args.level}: {len(gate_in_gate)} gates clocked by another gate {gate_in_gate[:3]}")

    if not flops:
        failures.append("no registers")
    if not gates:
        failures.append("no clock gate")
    for name, count in sorted(gates.items()):
        if count == 0 and name not in macro_gates:
            failures.append(f"clock gate {name} drives no register and no macro")
    for root, names in other_roots.items():
        failures.append(f"{len(names)} registers clocked from {root}, e.g. {names[0]}")
    for failure in failures:
        print(f"FAIL {args.level}: {failure}")
    if failures:
        return 1
    print(f"PASS {args.level}: every clock gate drives registers or a macro")
    return 0


if __name__ == "__main__":
    sys.exit(main())
