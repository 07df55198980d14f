#!/usr/bin/env python3
"""Four-state reset run of a level's RTL or netlist: control outputs known after reset, handshakes low during it."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402
from scan_shift import break_netlist, is_output, kit_models  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
MODELS = [ROOT / "tests/models/ICGx1_ASAP7_75t_L.v",
          ROOT / "tests/models/fakeram_256x128.sv",
          ROOT / "tests/models/fakeram7_64x256.sv"]

# The specification's minimum reset length, in clock cycles
RESET_CYCLES = 16
IDLE_CYCLES = 400
VT_SUFFIXES = ["L", "SL"]

LEVELS = {
    "sinr_top": {
        "control": ["ingest_tready", "result_tvalid", "result_tlast"],
        "low_in_reset": ["ingest_tready", "result_tvalid"],
        "idle": {"ingest_tvalid": "1'b0", "ingest_tdata": "'x", "ingest_tlast": "1'bx",
                 "result_tready": "1'b1"},
    },
    "sinr_tile": {
        "control": ["res_valid"],
        "low_in_reset": [],
        "idle": {"op_valid": "1'b0", "op_first": "1'bx", "op_last": "1'bx", "op_kind": "'x",
                 "op_tag": "'x", "op_h": "'x", "op_w": "'x"},
    },
}


def reset_stages(path):
    """Register stages from the reset pin to the deepest output of the reset tree."""
    text = re.sub(r"//[^\n]*", "", path.read_text())
    depth = {"rst_n": 0}
    assignments = []
    for left, right in re.findall(r"(\w+)(?:\[[^\]]*\])?\s*<=\s*([^;]+);", text):
        sources = set(re.findall(r"[A-Za-z_]\w*", right)) - {"REGION"}
        assignments.append((left, sources))
    # Relax until stable, which also rejects a loop in the tree
    for _ in range(len(assignments) + 1):
        changed = False
        for left, sources in assignments:
            known = [depth[source] for source in sources if source in depth]
            if known and depth.get(left, -1) < max(known) + 1:
                depth[left] = max(known) + 1
                changed = True
        if not changed:
            break
    else:
        raise ValueError(f"{path}: the reset tree has a loop")
    outputs = re.findall(r"output\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", text)
    if not outputs or any(output not in depth for output in outputs):
        raise ValueError(f"{path}: cannot follow rst_n to every output")
    stages = {depth[output] for output in outputs}
    if len(stages) != 1:
        raise ValueError(f"{path}: outputs at unequal depths {sorted(stages)}")
    return stages.pop()


def pin_registers(module):
    """Flops whose D input the rst_n port reaches through buffers alone."""
    find = netlist.net_finder(module)
    loads = {}
    for instance in module.instances:
        cell, _, pins, _ = instance
        for pin, bits in pins.items():
            if not is_output(cell, pin):
                for bit in bits:
                    loads.setdefault(find(bit), []).append((instance, pin))
    flops = []
    frontier = [find("rst_n")]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in loads.get(net, []):
            cell, _, pins, _ = instance
            if re.match(r"(BUF|HB)", cell) and pin == "A":
                frontier.append(find(pins["Y"][0]))
            elif re.match(r"(SDFH|DFFH)", cell) and pin == "D":
                flops.append(instance)
    return flops


def rtl_sources(args, files, out_dir):
    """The design's RTL and our models, and the top module's ports."""
    if args.remove_reset:
        target = (ROOT / args.remove_reset).resolve()
        if target not in files:
            raise ValueError(f"{args.remove_reset} is not in the {args.design} file list")
        copy = out_dir / target.name
        text, count = re.subn(r"[!~]\s*rst_n\b", "1'b0", target.read_text())
        copy.write_text(text)
        files[files.index(target)] = copy
        print(f"{count} reset terms of {target.name} replaced by 1'b0 in {copy}")

    pattern = re.compile(rf"^\s*module\s+{args.level}\b", flags=re.M)
    tops = [path for path in files if pattern.search(path.read_text())]
    if len(tops) != 1:
        raise ValueError(f"{len(tops)} files of the {args.design} file list hold module {args.level}")
    top_text = tops[0].read_text()
    start = pattern.search(top_text).start()
    header = top_text[start:top_text.index(");", start)]
    ports = re.findall(r"(?:input|output)\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", header)
    return [*files, *MODELS], ports


def netlist_sources(args, out_dir):
    """The level's netlist with its blocks, the kit's cells and our models, and the level's ports."""
    modules = netlist.parse(args.netlist)
    if args.level not in modules:
        raise ValueError(f"no module {args.level} in {args.netlist}")
    module = modules[args.level]
    level_netlist = args.netlist

    if args.tie_pin_register is not None:
        flops = pin_registers(module)
        if len(flops) != 1:
            names = ", ".join(name for _, name, _, _ in flops) or "none"
            raise ValueError(f"rst_n reaches {len(flops)} flops through buffers ({names}), not one pin register")
        _, name, _, raw_name = flops[0]
        level_netlist = out_dir / f"{args.level}_tied_pin_register.v"
        break_netlist(args.netlist, level_netlist, raw_name, "D", f"1'b{args.tie_pin_register}")
        print(f"D of the reset pin register {name} tied to 1'b{args.tie_pin_register} in {level_netlist}")

    cells = kit_models(out_dir, VT_SUFFIXES)
    return [level_netlist, *args.block, cells, *MODELS], module.port_order


def testbench(out_dir, level, ports):
    settings = LEVELS[level]
    total = RESET_CYCLES + IDLE_CYCLES
    connections = []
    for port in ports:
        if port == "clk":
            connections.append(".clk(clk)")
        elif port == "rst_n":
            connections.append(".rst_n(rst_n)")
        elif port == "scan_en":
            connections.append(".scan_en(1'b0)")
        elif port == "scan_in":
            connections.append(".scan_in('0)")
        elif port in settings["idle"]:
            connections.append(f".{port}({settings['idle'][port]})")
        elif port in settings["control"]:
            connections.append(f".{port}({port})")
        else:
            connections.append(f".{port}()")
    watched = settings["control"]
    lines = [
        "// Generated by scripts/reset_four_state.py for one run",
        "`timescale 1ns/1ps",
        "module reset_four_state_tb;",
        "  logic clk = 1'b0;",
        "  logic rst_n = 1'b0;",
        *[f"  wire {port};" for port in watched],
        "  integer cycle;",
        "  integer log;",
        "",
        f"  {level} dut (",
        ",\n".join(f"    {connection}" for connection in connections),
        "  );",
        "",
        "  initial begin",
        f"    log = $fopen(\"{out_dir / 'outputs.txt'}\", \"w\");",
        f"    for (cycle = 1; cycle <= {total}; cycle = cycle + 1) begin",
        "      #1 clk = 1'b1;",
        "      #1 clk = 1'b0;",
        f"      $fdisplay(log, \"%0d {' '.join(['%b'] * len(watched))}\", cycle, {', '.join(watched)});",
        f"      if (cycle == {RESET_CYCLES}) rst_n = 1'b1;",
        "    end",
        "    $fdisplay(log, \"end\");",
        "    $fclose(log);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path = out_dir / "reset_four_state_tb.sv"
    path.write_text("\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--design", help="description in designs/ that lists the RTL, by default the level's")
    parser.add_argument("--remove-reset", type=Path, metavar="RTL",
                        help="run on a copy of the RTL in which that file's unit ignores rst_n")
    parser.add_argument("--netlist", type=Path, help="simulate this netlist of the level's layout instead of the RTL")
    parser.add_argument("--block", action="append", default=[], type=Path,
                        help="netlist of a hardened block inside the level")
    parser.add_argument("--tie-pin-register", choices=["0", "1"],
                        help="tie D of the reset pin register to this value in a copy of the netlist")
    args = parser.parse_args()
    if args.netlist and args.remove_reset:
        parser.error("--remove-reset works on the RTL, not with --netlist")
    if not args.netlist and (args.block or args.tie_pin_register):
        parser.error("--block and --tie-pin-register need --netlist")
    args.design = args.design or args.level
    out_dir = args.out.resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    command_variable = "CHECK_SIM_NETLIST" if args.netlist else "CHECK_SIM_RTL"
    simulate = os.environ.get(command_variable)
    if not simulate:
        print(f"FAIL {command_variable} (the simulator's command line) is not set")
        return 1

    design_path = ROOT / f"designs/{args.design}.json"
    if not design_path.is_file():
        print(f"FAIL missing: {design_path}")
        return 1
    design = json.loads(design_path.read_text())
    files = [ROOT / name for name in design["files"]]
    if args.netlist:
        args.netlist = args.netlist.resolve()
        args.block = [path.resolve() for path in args.block]
    netlists = [args.netlist, *args.block] if args.netlist else []
    missing = [str(path) for path in files + MODELS + netlists if not path.is_file()]
    if missing:
        print(f"FAIL missing: {', '.join(missing)}")
        return 1

    # A netlist is held to the depth of its design's RTL tree, since layout adds no register stage
    tree = [path for path in files if path.name == "reset_pipeline.sv"]
    try:
        latency = reset_stages(tree[0]) if tree else 0
    except ValueError as error:
        print(f"FAIL {error}")
        return 1
    source = f"netlist {args.netlist}" if args.netlist else f"RTL of {args.design}"
    print(f"{args.level}: {source}, reset tree of {latency} register stages, "
          f"rst_n low for {RESET_CYCLES} cycles, then {IDLE_CYCLES} idle cycles")

    try:
        if args.netlist:
            sources, ports = netlist_sources(args, out_dir)
        else:
            sources, ports = rtl_sources(args, files, out_dir)
    except ValueError as error:
        print(f"FAIL {error}")
        return 1
    bench = testbench(out_dir, args.level, ports)
    file_list = out_dir / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in [*sources, bench]))
    command = simulate.format(filelist=file_list, top="reset_four_state_tb")
    print(f"simulating: {command}")
    log_path = out_dir / "simulation.log"
    start = time.monotonic()
    with open(log_path, "w") as log:
        result = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT, cwd=out_dir)
    if result.returncode != 0:
        print(f"FAIL the simulator exited with {result.returncode}, see {log_path}")
        return 1
    print(f"simulated in {time.monotonic() - start:.0f} s")

    watched = LEVELS[args.level]["control"]
    low_in_reset = LEVELS[args.level]["low_in_reset"]
    total = RESET_CYCLES + IDLE_CYCLES
    samples = {}
    ended = False
    for line in (out_dir / "outputs.txt").read_text().splitlines():
        if line == "end":
            ended = True
            continue
        fields = line.split()
        if len(fields) != len(watched) + 1 or not fields[0].isdigit() \
                or any(not re.fullmatch(r"[01xzXZ]", value) for value in fields[1:]):
            print(f"FAIL unreadable simulation line: {line}")
            return 1
        samples[int(fields[0])] = dict(zip(watched, (value.lower() for value in fields[1:])))
    if not ended or len(samples) != total:
        print(f"FAIL the simulation wrote {len(samples)} of {total} cycles")
        return 1

    # After the reset has passed the tree, each unit clears its registers on the next edge
    failures = 0
    first_known = latency + 1
    in_reset = range(first_known, RESET_CYCLES + latency + 1)
    for port in watched:
        unknown = [cycle for cycle in range(first_known, total + 1) if samples[cycle][port] not in "01"]
        if unknown:
            print(f"FAIL {port} unknown in {len(unknown)} cycles from cycle {first_known} on, "
                  f"first in cycle {unknown[0]} ({samples[unknown[0]][port]})")
            failures += 1
        else:
            print(f"{port}: known in every cycle from {first_known} to {total}")
    for port in low_in_reset:
        high = [cycle for cycle in in_reset if samples[cycle][port] != "0"]
        if high:
            print(f"FAIL {port} not low in reset, first in cycle {high[0]} ({samples[high[0]][port]})")
            failures += 1
        else:
            print(f"{port}: low in cycles {in_reset.start} to {in_reset.stop - 1}, while any unit is in reset")
    if failures:
        print(f"FAIL {args.level}: {failures} control outputs wrong after reset")
        return 1
    print(f"PASS {args.level}: control outputs known after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
