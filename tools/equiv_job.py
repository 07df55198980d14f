#!/usr/bin/env python3
"""Prepare one eqcheck proof: the candidate netlist copy and the job file."""

import argparse
import json
import os
import re
import sys

# Kinds of reference findings that leave an x in the golden design
X_FINDINGS = ("x", "undriven", "full_case", "parallel_case")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="designs/LEVEL.json")
    parser.add_argument("--netlist", required=True, help="the layout netlist to prove")
    parser.add_argument("--dir", required=True, help="working folder; reference already in DIR/in")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="PORT=0|1")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800, help="wall-clock budget in seconds")
    parser.add_argument("--cut-box-pin", action="append", default=[], help="BOX:PIN, left open in both designs")
    parser.add_argument("--mutate", default="", help="CELL:PIN:PIN, swap two inputs of the first such cell")
    return parser.parse_args()


def fail(message):
    sys.exit(f"equiv_job: {message}")


def module_span(text, top):
    match = re.search(r"^\s*module\s+\\?%s\s*\(" % re.escape(top), text, re.M)
    if not match:
        fail(f"no module {top} in the netlist")
    end = re.search(r"^\s*endmodule\b", text[match.end():], re.M)
    if not end:
        fail(f"module {top} has no endmodule")
    return match.start(), match.end() + end.end()


def remove_ports(text, top, ports):
    start, stop = module_span(text, top)
    body = text[start:stop]
    header_end = body.index(";") + 1
    header, rest = body[:header_end], body[header_end:]
    for port in ports:
        names = re.compile(r"(,\s*)?\b%s\b(\s*,)?" % re.escape(port))
        found = names.search(header)
        if not found:
            fail(f"{top} has no port {port}")
        joined = "," if found.group(1) and found.group(2) else ""
        header = header[:found.start()] + joined + header[found.end():]

        # The port becomes a plain net, so its drivers stay in the design
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        rest, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", rest, count=1)
        if count != 1:
            fail(f"no output declaration of {port} in {top}")
        duplicate = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?%s\s*;\n" % re.escape(port), re.M)
        declarations = list(duplicate.finditer(rest))
        for extra in reversed(declarations[1:]):
            rest = rest[:extra.start()] + rest[extra.end():]
    return text[:start] + header + rest + text[stop:]


def closing_parenthesis(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position
    fail("unbalanced parentheses in the netlist")


def cut_box_pin(text, box, pin):
    """Leave PIN of every BOX instance unconnected; returns the text and the count."""
    instance = re.compile(r"^\s*%s\s+\\?\S+\s*\(" % re.escape(box), re.M)
    connection = re.compile(r"\.%s\s*\(" % re.escape(pin))
    pieces = []
    position = 0
    count = 0
    for match in instance.finditer(text):
        if match.start() < position:
            continue
        stop = closing_parenthesis(text, match.end() - 1)
        found = connection.search(text, match.end(), stop)
        if found:
            end = closing_parenthesis(text, found.end() - 1)
            pieces.append(text[position:found.end()])
            position = end
            count += 1
    pieces.append(text[position:])
    return "".join(pieces), count


def physical_cells(text):
    """Masters that appear only without connections: taps, fillers and decaps."""
    empty = set(re.findall(r"^\s*([A-Za-z_][\w$]*)\s+\\?\S+\s*\(\s*\)\s*;", text, re.M))
    connected = set(re.findall(r"^\s*([A-Za-z_][\w$]*)\s+\\?\S+\s*\(\s*\.", text, re.M))
    return sorted(empty - connected)


def swap_pins(text, spec):
    try:
        master, first, second = spec.split(":")
    except ValueError:
        fail(f"--mutate wants CELL:PIN:PIN, not {spec}")
    instance = re.compile(r"^\s*(%s)\s+(\\?\S+)\s*\((.*?)\);" % master, re.M | re.S)
    for match in instance.finditer(text):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        if first not in pins or second not in pins or pins[first].strip() == pins[second].strip():
            continue
        body = match.group(3)
        body = re.sub(r"\.%s\(([^()]*)\)" % first, "\0FIRST\0", body, count=1)
        body = re.sub(r"\.%s\(([^()]*)\)" % second, f".{second}({pins[first]})", body, count=1)
        body = body.replace("\0FIRST\0", f".{first}({pins[second]})")
        start, stop = match.span(3)
        print(f"equiv_job: swapped {first} ({pins[first].strip()}) and {second} ({pins[second].strip()}) "
              f"of {match.group(2)} ({match.group(1)})")
        return text[:start] + body + text[stop:]
    fail(f"no instance of {master} with distinct {first} and {second} nets")


def drop_free_spare_flops(text):
    """Replace each spare flop whose D still hangs on a spare tie by a constant
    on its scan output: with scan_en held at 0 it drives only the next scan
    input, and a register that nothing reads leaves the pairing without a
    partner. Returns the text and the count."""
    instance = re.compile(r"^\s*SDF\w+\s+\\?(spare_\S+)\s*\((.*?)\);", re.M | re.S)
    pieces = []
    position = 0
    count = 0
    for match in instance.finditer(text):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2))}
        if not re.fullmatch(r"\\?spare_\S*_tie_\d+_lo", pins.get("D", "")):
            continue
        pieces.append(text[position:match.start()])
        if pins.get("QN"):
            pieces.append(f"\n assign {pins['QN']} = 1'b0;")
        position = match.end()
        count += 1
    pieces.append(text[position:])
    return "".join(pieces), count


def findings(path):
    kinds = {}
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words:
                kinds.setdefault(words[0], []).append(words[1].strip() if len(words) > 1 else "")
    if "stop" in kinds:
        fail(f"the reference was not written: {kinds['stop'][0]}")
    return kinds


def quoted(value):
    return "'" + str(value).replace("'", "''") + "'"


def yaml_list(values):
    return "[" + ", ".join(quoted(value) for value in values) + "]"


def main():
    arguments = parse_arguments()
    with open(arguments.design) as handle:
        design = json.load(handle)
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]
    if not clocks:
        fail(f"{arguments.design} lists no clock")

    inputs = os.path.join(arguments.dir, "in")
    reference = os.path.join(inputs, "ref.v")
    for path in (reference, reference + ".boxes", reference + ".findings", arguments.netlist):
        if not os.path.isfile(path):
            fail(f"missing {path}")

    # Candidate copy
    with open(arguments.netlist) as handle:
        netlist = handle.read()
    netlist = remove_ports(netlist, top, arguments.remove_port)
    netlist, spare_count = drop_free_spare_flops(netlist)
    if spare_count:
        print(f"equiv_job: {spare_count} free spare flops held at 0 on their scan outputs")
    if arguments.mutate:
        netlist = swap_pins(netlist, arguments.mutate)
    ignored = physical_cells(netlist)

    # A box's scan input is read only in shift mode, which the constants
    # rule out, and the layout threads it through other flops of the level
    # above. It is cut in both designs alike, so the proof says nothing of
    # the scan path (the scan shift check covers that).
    with open(reference) as handle:
        golden = handle.read()
    for item in arguments.cut_box_pin:
        box, _, pin = item.partition(":")
        golden, golden_count = cut_box_pin(golden, box, pin)
        netlist, netlist_count = cut_box_pin(netlist, box, pin)
        if golden_count == 0 or golden_count != netlist_count:
            fail(f"{box}.{pin} is cut at {golden_count} instances of the reference and {netlist_count} of the netlist")
        print(f"equiv_job: {box}.{pin} left open at {golden_count} instances in both designs")
    with open(reference, "w") as handle:
        handle.write(golden)
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(netlist)

    # golden_x stays free: an x of the reference must not be observable, so
    # the proof holds for every value it could take. The reference's own x
    # findings are printed; one that reaches an output makes the proof fail.
    kinds = findings(reference + ".findings")
    x_sources = [f"{kind} {place}" for kind in X_FINDINGS for place in kinds.get(kind, [])]
    if x_sources:
        print(f"equiv_job: the reference holds an x at: {', '.join(x_sources)}; golden_x stays free")
    for kind in ("z", "latch", "async", "init"):
        for place in kinds.get(kind, []):
            print(f"equiv_job: reference finding {kind} {place}")

    constants = {}
    for item in arguments.constant:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"--constant wants PORT=0|1, not {item}")
        constants[port] = value

    # Library paths are resolved because the checker refuses symbolic links
    libraries = [os.path.realpath(lib) for lib in arguments.lib]
    for lib in libraries:
        if not os.path.isfile(lib):
            fail(f"missing library {lib}")

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: {quoted(top)}",
        f"verilog_design2_top: {quoted(top)}",
        f"liberty_files: {yaml_list(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {yaml_list(clocks)}",
    ]
    if constants:
        lines.append("constants: {" + ", ".join(f"{port}: {value}" for port, value in constants.items()) + "}")
    if ignored:
        lines.append(f"ignored_cells: {yaml_list(ignored)}")
    lines += [
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.budget}",
    ]
    with open(os.path.join(arguments.dir, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
