#!/usr/bin/env python3
"""Scan shift through every chain of a placed level, traced in its netlist and simulated."""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
OWN_MODELS = [ROOT / "tests/models/ICGx1_ASAP7_75t_L.v",
              ROOT / "tests/models/fakeram_256x128.sv",
              ROOT / "tests/models/fakeram7_64x256.sv"]
KIT_FILES = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
             "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
             "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
EXTRA_CYCLES = 96


class ChainError(Exception):
    pass


class Level:
    """One level's netlist with its nets' loads, for tracing."""

    def __init__(self, module):
        self.module = module
        find = netlist.net_finder(module)
        self.find = find
        self.loads = {}
        self.outputs = {}
        for instance in module.instances:
            cell, name, pins, _ = instance
            for pin, bits in pins.items():
                for index, bit in enumerate(reversed(bits)):
                    net = find(bit)
                    if is_output(cell, pin):
                        self.outputs.setdefault((name, pin), {})[index] = net
                    else:
                        self.loads.setdefault(net, []).append((instance, pin, index))
        self.port_of = {}
        for port, (direction, msb, lsb) in module.ports.items():
            if direction != "output":
                continue
            bits = [port] if msb is None else [f"{port}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]
            for bit in bits:
                self.port_of.setdefault(find(bit), []).append(bit)

    def next_stop(self, net):
        """The chain element that a net reaches through buffers and inverters."""
        found = []
        frontier = [(self.find(net), 0)]
        seen = set()
        while frontier:
            net, inversions = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.port_of.get(net, []):
                if port.startswith("scan_out"):
                    found.append(("port", port, inversions))
            for instance, pin, index in self.loads.get(net, []):
                cell, name, pins, _ = instance
                if is_scan_flop(cell) and pin == "SI":
                    found.append(("flop", instance, inversions))
                elif is_scan_flop(cell):
                    continue
                elif re.match(r"(BUF|HB)", cell) and pin == "A":
                    frontier.append((self.find(pins["Y"][0]), inversions))
                elif re.match(r"(INV|CKINV)", cell) and pin == "A":
                    frontier.append((self.find(pins["Y"][0]), inversions + 1))
                elif pin == "scan_in" and not cell.endswith(("_L", "_SL", "_R")):
                    found.append(("block", (instance, index), inversions))
        return found


def is_scan_flop(cell):
    return cell.startswith("SDFH")


def is_output(cell, pin):
    if cell.endswith(("_L", "_SL", "_R")):
        return pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")
    return pin.startswith(("res_", "scan_out", "rd_out"))


def trace(level, chain, blocks):
    """Flops, inversions and block chains of one chain, from scan_in[chain] to its scan_out."""
    net = f"scan_in[{chain}]"
    flops = 0
    inversions = 0
    segments = []
    while True:
        stops = level.next_stop(net)
        if len(stops) != 1:
            where = f"after {flops} flops" if flops else "at its scan_in"
            if not stops:
                raise ChainError(f"chain {chain} ends {where}: {net} reaches no scan input and no scan_out port")
            names = ", ".join(describe(stop) for stop in stops)
            raise ChainError(f"chain {chain} forks {where}: {net} reaches {names}")
        kind, item, path_inversions = stops[0]
        inversions += path_inversions
        if kind == "port":
            if item != f"scan_out[{chain}]":
                raise ChainError(f"chain {chain} ends at {item}")
            return flops, inversions, segments
        if kind == "flop":
            cell, name, pins, _ = item
            flops += 1
            inversions += 1
            net = level.outputs.get((name, "QN"), {}).get(0)
            if net is None:
                raise ChainError(f"chain {chain}: flop {name} drives nothing")
            if flops > len(level.module.instances):
                raise ChainError(f"chain {chain} loops")
            continue
        (cell, name, pins, _), index = item
        if cell not in blocks:
            raise ChainError(f"chain {chain} enters {name}, a {cell} without a netlist")
        length, block_inversions = blocks[cell][index]
        segments.append((name, index, flops, length))
        flops += length
        inversions += block_inversions
        net = level.outputs.get((name, "scan_out"), {}).get(index)
        if net is None:
            raise ChainError(f"chain {chain}: {name}.scan_out[{index}] drives nothing")


def describe(stop):
    kind, item, _ = stop
    if kind == "port":
        return item
    if kind == "flop":
        return item[1]
    (cell, name, _, _), index = item
    return f"{name}.scan_in[{index}]"


def flop_at(level, chain, position):
    """The flop at a position of a chain, counted from 0 at its scan_in, in the level's own flops."""
    net = f"scan_in[{chain}]"
    for _ in range(position + 1):
        stops = level.next_stop(net)
        if len(stops) != 1 or stops[0][0] != "flop":
            raise SystemExit(f"FAIL chain {chain} has no own flop at position {position}")
        instance = stops[0][1]
        net = level.outputs[(instance[1], "QN")][0]
    return instance


def chain_ports(module):
    direction, msb, lsb = module.ports["scan_in"]
    return max(msb, lsb) + 1


def kit_models(out_dir, suffixes):
    """A run-time copy of the kit's cell models for our Vt flavours, primitives once."""
    kit = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    own = set()
    for path in OWN_MODELS:
        own.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), flags=re.M))
    primitives = {}
    modules = []
    for file_name in KIT_FILES:
        text = (kit / file_name).read_text()
        for block in re.finditer(r"^(primitive\s+(\w+).*?^endprimitive|module\s+(\w+).*?^endmodule)",
                                 text, flags=re.S | re.M):
            if block.group(2):
                primitives.setdefault(block.group(2), block.group(1))
            else:
                modules.append((block.group(3), block.group(1)))
    lines = ["// Generated by scripts/scan_shift.py from the PDK's cell models, for one run", "`timescale 1ns/10ps"]
    lines.extend(primitives.values())
    for suffix in suffixes:
        for name, body in modules:
            renamed = name.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}")
            if renamed in own:
                continue
            body = body.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}")
            # With zero delays a flop behind a clock gate takes its neighbour's
            # new value in the same step, so every flop output gets 100 ps here.
            body = body.replace("buf (QN, int_fwire_IQN);", "buf #0.1 (QN, int_fwire_IQN);")
            lines.append(body)
    path = out_dir / "cells.v"
    path.write_text("\n".join(lines) + "\n")
    return path


def testbench(out_dir, module, chains, cycles, patterns):
    inputs = []
    for port in module.port_order:
        direction, msb, lsb = module.ports[port]
        if direction != "input" or port in ("clk", "scan_en", "scan_in", "rst_n"):
            continue
        inputs.append(port)
    width = chains
    memory = out_dir / "scan_in.hex"
    memory.write_text("".join(f"{''.join(str(patterns[c][t]) for c in reversed(range(chains)))}\n"
                              for t in range(cycles)))
    lines = [
        "// Generated by scripts/scan_shift.py for one run",
        "`timescale 1ns/10ps",
        "module scan_shift_tb;",
        "  reg clk = 1'b0;",
        f"  reg [{width - 1}:0] scan_in;",
        f"  wire [{width - 1}:0] scan_out;",
        f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer log;",
        "",
        f"  {module.name} dut (",
        "    .clk(clk),",
        "    .rst_n(1'b1),",
        "    .scan_en(1'b1),",
        "    .scan_in(scan_in),",
        "    .scan_out(scan_out)" + ("," if inputs else ""),
    ]
    lines.extend(f"    .{port}('0)" + ("," if index < len(inputs) - 1 else "")
                 for index, port in enumerate(inputs))
    lines += [
        "  );",
        "",
        "  initial begin",
        f"    $readmemb(\"{memory}\", pattern);",
        f"    log = $fopen(\"{out_dir / 'scan_out.txt'}\", \"w\");",
        "    scan_in = pattern[0];",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      #5 clk = 1'b1;",
        "      #5 clk = 1'b0;",
        "      $fdisplay(log, \"%0d %b\", cycle + 1, scan_out);",
        f"      if (cycle + 1 < {cycles}) scan_in = pattern[cycle + 1];",
        "    end",
        "    $fdisplay(log, \"end\");",
        "    $fclose(log);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path = out_dir / "scan_shift_tb.v"
    path.write_text("\n".join(lines) + "\n")
    return path


def break_netlist(source, target, instance, pin, value):
    """A copy of a netlist with one pin of one instance cut or tied."""
    text = source.read_text()
    match = re.search(r"\s" + re.escape(instance) + r"\s+\(", text)
    if not match:
        raise SystemExit(f"FAIL cannot find {instance} to break")
    start = text.index(f".{pin}(", match.end())
    end = text.index(")", start)
    text = text[:start] + f".{pin}({value}" + text[end:]
    target.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="top module of the netlist")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--block", action="append", default=[], type=Path,
                        help="netlist of a hardened block inside the level")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break-scan-input", metavar="CHAIN:FLOP",
                        help="first cut SI of that flop of a chain in a copy of the netlist")
    parser.add_argument("--tie-scan-enable", metavar="CHAIN:FLOP",
                        help="first tie SE of that flop of a chain low in a copy of the netlist")
    args = parser.parse_args()
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)
    args.netlist = args.netlist.resolve()
    args.block = [path.resolve() for path in args.block]
    for path in [args.netlist, *args.block]:
        if not path.is_file():
            print(f"FAIL missing netlist {path}")
            return 1
    simulate = os.environ.get("CHECK_SIM_NETLIST")
    if not simulate:
        print("FAIL CHECK_SIM_NETLIST (the simulator's command line) is not set")
        return 1

    # Block chains first, then the level through them
    blocks = {}
    for path in args.block:
        for name, module in netlist.parse(path).items():
            level = Level(module)
            entries = {}
            for chain in range(chain_ports(module)):
                try:
                    flops, inversions, _ = trace(level, chain, {})
                except ChainError as error:
                    print(f"FAIL {name} {error}")
                    return 1
                print(f"{name} chain {chain}: {flops} flops, {inversions} inversions")
                entries[chain] = (flops, inversions)
            blocks[name] = entries

    netlist_path = args.netlist
    doctored = args.break_scan_input or args.tie_scan_enable
    modules = netlist.parse(netlist_path)
    module = modules[args.level]
    level = Level(module)
    chains = chain_ports(module)

    if doctored:
        chain, position = (int(part) for part in doctored.split(":"))
        cell, name, _, raw_name = flop_at(level, chain, position)
        netlist_path = args.out / f"{args.level}_doctored.v"
        if args.break_scan_input:
            print(f"scan input of {name} (chain {chain}, flop {position}) cut in {netlist_path}")
            break_netlist(args.netlist, netlist_path, raw_name, "SI", "")
        else:
            print(f"scan enable of {name} (chain {chain}, flop {position}) tied low in {netlist_path}")
            break_netlist(args.netlist, netlist_path, raw_name, "SE", "1'b0")
        module = netlist.parse(netlist_path)[args.level]
        level = Level(module)

    failures = 0
    lengths = {}
    used = {}
    for chain in range(chains):
        try:
            flops, inversions, segments = trace(level, chain, blocks)
        except ChainError as error:
            print(f"FAIL {args.level} {error}")
            failures += 1
            continue
        lengths[chain] = (flops, inversions)
        via = "".join(f", through {name}.scan_in[{index}] after {before} flops ({length} flops)"
                      for name, index, before, length in segments)
        print(f"{args.level} chain {chain}: {flops} flops, {inversions} inversions{via}")
        for name, index, _, _ in segments:
            used.setdefault((name, index), []).append(chain)
        if blocks and len(segments) != 1:
            print(f"FAIL {args.level} chain {chain} passes through {len(segments)} block chains, not one")
            failures += 1

    # Every block chain once, every flop in a chain
    for cell, name, pins, _ in module.instances:
        if cell in blocks:
            for index in blocks[cell]:
                if len(used.get((name, index), [])) != 1 and len(lengths) == chains:
                    print(f"FAIL {name} chain {index} is used by {len(used.get((name, index), []))} chains")
                    failures += 1
    own_flops = sum(1 for cell, *_ in module.instances if is_scan_flop(cell))
    block_flops = sum(blocks[cell][index][0] for cell, name, _, _ in module.instances if cell in blocks
                      for index in blocks[cell] if (name, index) in used)
    chained = sum(flops for flops, _ in lengths.values()) - block_flops
    if len(lengths) == chains and chained != own_flops:
        print(f"FAIL {own_flops} scan flops in {args.level}, {chained} of them in chains")
        failures += 1

    # Shift simulation: a random pattern through every chain
    if not lengths:
        print("FAIL no chain could be traced, nothing to simulate")
        return 1
    longest = max(flops for flops, _ in lengths.values())
    cycles = longest + EXTRA_CYCLES
    generator = random.Random(args.seed)
    patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(chains)]
    cells = kit_models(args.out, ["L", "SL"])
    bench = testbench(args.out, module, chains, cycles, patterns)
    file_list = args.out / "files.f"
    files = [bench, netlist_path, *args.block, cells, *OWN_MODELS]
    file_list.write_text("".join(f"{path}\n" for path in files))
    command = simulate.format(filelist=file_list, top="scan_shift_tb")
    print(f"simulating {cycles} shift cycles: {command}")
    log_path = args.out / "simulation.log"
    with open(log_path, "w") as log:
        result = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT, cwd=args.out)
    if result.returncode != 0:
        print(f"FAIL the simulator exited with {result.returncode}, see {log_path}")
        return 1

    samples = {}
    ended = False
    for line in (args.out / "scan_out.txt").read_text().splitlines():
        if line == "end":
            ended = True
            continue
        match = re.fullmatch(r"(\d+) ([01xzXZ]+)", line)
        if not match or len(match.group(2)) != chains:
            print(f"FAIL unreadable simulation line: {line}")
            return 1
        samples[int(match.group(1))] = match.group(2)[::-1].lower()
    if not ended or len(samples) != cycles:
        print(f"FAIL the simulation wrote {len(samples)} of {cycles} cycles")
        return 1

    for chain in range(chains):
        if chain not in lengths:
            seen = {samples[cycle][chain] for cycle in samples}
            print(f"FAIL scan_out[{chain}] carries {', '.join(sorted(seen))} (no traced chain)")
            continue
        flops, inversions = lengths[chain]
        wrong = []
        for cycle in range(flops, cycles + 1):
            expected = patterns[chain][cycle - flops] ^ (inversions & 1)
            if samples[cycle][chain] != str(expected):
                wrong.append(cycle)
        # The flops start unknown, so nothing of the pattern may show before the chain's length.
        early = [cycle for cycle in range(1, flops) if samples[cycle][chain] in "01"]
        checked = cycles + 1 - flops
        if wrong or early:
            first = f", first at cycle {wrong[0]} ({samples[wrong[0]][chain]})" if wrong else ""
            print(f"FAIL scan_out[{chain}]: {len(wrong)} of {checked} bits wrong{first}, "
                  f"{len(early)} known before cycle {flops}")
            failures += 1
        else:
            print(f"scan_out[{chain}]: {checked} bits after exactly {flops} cycles, "
                  f"{'inverted' if inversions & 1 else 'true'}")
    if failures:
        print(f"FAIL {args.level}: {failures} chain faults")
        return 1
    print(f"PASS {args.level}: {chains} chains shift")
    return 0


if __name__ == "__main__":
    sys.exit(main())
