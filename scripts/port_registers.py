#!/usr/bin/env python3
"""Holds every signal port of a level to a register on its own side of the pin."""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

PASS_THROUGH = re.compile(r"^(BUF|INV|CKBUF|CKINV|HB)")
BLOCKS = ("sinr_tile",)

# Ports that may reach logic, with the reason
EXCEPTIONS = {
    ("sinr_tile", "rst_n"): "synchronous reset from the last stage of the top's reset pipeline, "
                            "used in the units' reset logic as the interface allows",
    ("sinr_top", "result_tready"): "load enables of the two-entry output slice, which the interface "
                                   "states; its cone ends at registers only",
}


def follow(connections, cells, net, towards, passes=lambda cell: bool(PASS_THROUGH.match(cell))):
    """Loads (towards "output") or drivers (towards "input") of a net, through the cells that pass."""
    ends = []
    frontier = [net]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        side = connections.loads if towards == "output" else connections.drivers
        for end in side.get(net, []):
            instance, cell, pin = end
            if cell and passes(cell):
                frontier.extend(other for label, other in connections.instances[instance][1].items()
                                if netlist.pin_direction(cells, cell, label) == towards)
            else:
                ends.append(end)
    return ends


def cone_ends(connections, cells, net):
    """Everything a net reaches through any combinational cell: registers, gates, blocks or ports."""
    def combinational(cell):
        return cell not in BLOCKS and cells[cell]["kind"] not in ("flop", "clock gate")
    return set(follow(connections, cells, net, "output", combinational))


def reset_source(connections, cells, net):
    """Whether a net carries the level's reset, from its port or the top's reset pipeline."""
    for instance, cell, pin in follow(connections, cells, net, "input"):
        if instance == "port" and pin == "rst_n":
            return True
        if instance != "port" and cells[cell]["kind"] == "flop" and instance.startswith("u_reset_pipeline."):
            return True
    return False


def reset_gate(connections, cells, end):
    """Whether a port's load is a register's synchronous reset: an AND2 of the port
    and the reset that drives only flop D pins. The kit has no flop with a
    synchronous reset, so synthesis puts this gate in front of D."""
    instance, cell, pin = end
    if instance == "port" or not cell.startswith("AND2"):
        return False
    connected = connections.instances[instance][1]
    others = [net for label, net in connected.items()
              if label != pin and netlist.pin_direction(cells, cell, label) == "input"]
    if len(others) != 1 or not reset_source(connections, cells, others[0]):
        return False
    outputs = [net for label, net in connected.items() if netlist.pin_direction(cells, cell, label) == "output"]
    loads = [load for net in outputs for load in follow(connections, cells, net, "output")]
    return bool(loads) and all(load[0] != "port" and cells[load[1]]["kind"] == "flop" and load[2] == "D"
                               for load in loads)


def describe(end):
    instance, cell, pin = end
    return f"port {pin}" if instance == "port" else f"{cell} {instance}/{pin}"


def input_sink_ok(end, port, cells):
    instance, cell, pin = end
    if instance == "port":
        return False
    kind = cells[cell]["kind"]
    if kind == "flop":
        return pin in ("D", "SI") or (port == "scan_en" and pin == "SE")
    if kind == "clock gate":
        return pin != "CLK"
    return cell in BLOCKS


def output_driver_ok(end, cells):
    instance, cell, pin = end
    if instance == "port":
        return False
    if cells[cell]["kind"] == "flop":
        return pin in ("Q", "QN")
    return cell in BLOCKS


def main():
    args = netlist.level_arguments(__doc__).parse_args()
    cells, connections, error = netlist.load_level(args.level, args.netlist, args.liberty)
    if error:
        print(error)
        return 1
    module = connections.module

    checked = registered = behind_reset = 0
    exceptions = {}
    failures = []
    for port in module.port_order:
        direction = module.ports[port][0]
        if port == args.clock:
            continue
        for bit in netlist.port_bits(module, port):
            checked += 1
            net = connections.find(bit)
            if direction == "input":
                ends = follow(connections, cells, net, "output")
                bad = [end for end in ends if not input_sink_ok(end, port, cells)]
                if port != "rst_n":
                    gates = [end for end in bad if reset_gate(connections, cells, end)]
                    bad = [end for end in bad if end not in gates]
                    behind_reset += bool(gates) and not bad
            else:
                ends = [end for end in follow(connections, cells, net, "input") if end != ("port", None, bit)]
                bad = [end for end in ends if not output_driver_ok(end, cells)]
            if not ends:
                failures.append(f"{bit} ({direction}) {'drives' if direction == 'input' else 'is driven by'} nothing")
            elif not bad:
                registered += 1
            elif (args.level, port) in EXCEPTIONS:
                exceptions.setdefault(port, [EXCEPTIONS[(args.level, port)], 0])[1] += 1
                if direction == "input" and port != "rst_n":
                    leaks = [end for end in cone_ends(connections, cells, net)
                             if end[0] == "port" or not input_sink_ok(end, port, cells)]
                    if leaks:
                        shown = ", ".join(describe(end) for end in leaks[:3])
                        failures.append(f"{bit} (input, excepted) reaches {shown} through logic")
            else:
                verb = "reaches" if direction == "input" else "comes from"
                shown = ", ".join(describe(end) for end in bad[:3])
                more = f" and {len(bad) - 3} more" if len(bad) > 3 else ""
                failures.append(f"{bit} ({direction}) {verb} {shown}{more}")

    excepted = sum(count for _, count in exceptions.values())
    print(f"{args.level}: {checked} port bits checked, {registered} registered, "
          f"{excepted} excepted, {len(failures)} failing ({args.clock}, the clock, is not checked)")
    if behind_reset:
        print(f"{args.level}: {behind_reset} of the registered inputs pass a synchronous reset gate "
              f"(AND2 with the reset) in front of D")
    for port, (reason, count) in exceptions.items():
        print(f"{args.level}: exception {port} ({count} bit{'s' if count > 1 else ''}): {reason}")
    for failure in failures:
        print(f"FAIL {args.level}: {failure}")
    if failures or checked == 0:
        return 1
    print(f"PASS {args.level}: every signal port is registered")
    return 0


if __name__ == "__main__":
    sys.exit(main())
