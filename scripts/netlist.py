"""Structural Verilog netlists as written by the layout database, one bit per net."""

import argparse
import gzip
import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name -> (direction, msb, lsb) or (direction, None, None)
        self.port_order = []
        self.ranges = {}         # vector wires and ports: name -> (msb, lsb)
        self.instances = []      # (cell, name, {pin: [bit nets, msb first]}, raw name)
        self.aliases = []        # (left bit, right bit) from assign statements


def strip_name(token):
    return token[1:] if token.startswith("\\") else token


def parse(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        position = _skip_header(tokens, position + 2)
        statement = []
        while tokens[position] != "endmodule":
            token = tokens[position]
            position += 1
            if token == ";":
                _statement(module, statement)
                statement = []
            else:
                statement.append(token)
        modules[module.name] = module
        position += 1
    return modules


def _skip_header(tokens, position):
    while tokens[position] != ";":
        position += 1
    return position + 1


def _range(tokens, index):
    if index < len(tokens) and tokens[index] == "[":
        return int(tokens[index + 1]), int(tokens[index + 3]), index + 5
    return None, None, index


def _statement(module, tokens):
    if not tokens:
        return
    head = tokens[0]
    if head in ("input", "output", "inout", "wire"):
        msb, lsb, index = _range(tokens, 1)
        for token in tokens[index:]:
            if token == ",":
                continue
            name = strip_name(token)
            if msb is not None:
                module.ranges[name] = (msb, lsb)
            if head != "wire":
                module.ports[name] = (head, msb, lsb)
                module.port_order.append(name)
        return
    if head == "assign":
        equal = tokens.index("=")
        left = _bits(module, tokens[1:equal])
        right = _bits(module, tokens[equal + 1:])
        if len(left) != len(right):
            raise ValueError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
        module.aliases.extend(zip(left, right))
        return
    cell, raw_name = tokens[0], tokens[1]
    if tokens[2] != "(":
        raise ValueError(f"{module.name}: cannot read statement at {' '.join(tokens[:6])}")
    pins = {}
    index = 3
    while index < len(tokens) and tokens[index] == ".":
        pin = strip_name(tokens[index + 1])
        depth = 0
        start = index + 3
        end = start
        while True:
            token = tokens[end]
            if token == "(":
                depth += 1
            elif token == ")":
                if depth == 0:
                    break
                depth -= 1
            end += 1
        pins[pin] = _bits(module, tokens[start:end])
        index = end + 1
        if index < len(tokens) and tokens[index] == ",":
            index += 1
    module.instances.append((cell, strip_name(raw_name), pins, raw_name))


def _bits(module, tokens):
    """Bit nets of an expression, most significant first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        element = []
        for token in tokens[1:-1]:
            if token == ",":
                bits.extend(_bits(module, element))
                element = []
            else:
                element.append(token)
        bits.extend(_bits(module, element))
        return bits
    if "'" in tokens[0]:
        width, value = tokens[0].split("'")
        base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
        digits = value[1:].replace("_", "")
        if set(digits.lower()) <= set("0123456789abcdef"):
            number = int(digits, base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        return [f"1'b{digits[-1].lower()}"] * int(width)
    name = strip_name(tokens[0])
    if len(tokens) == 4 and tokens[1] == "[":
        return [f"{name}[{tokens[2]}]"]
    if len(tokens) == 6 and tokens[1] == "[":
        msb, lsb = int(tokens[2]), int(tokens[4])
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    if len(tokens) != 1:
        raise ValueError(f"{module.name}: cannot read expression {' '.join(tokens)}")
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [name]


def pin_bit(bits, index):
    """Bit index of a pin whose connection lists its bits most significant first."""
    return bits[len(bits) - 1 - index]


LIBERTY_LINE = re.compile(r'^\s*(cell|pin|bus|direction|ff|clock_gating_integrated_cell)\s*[(:]\s*"?([^")\s;,]*)')


def read_liberty(paths):
    """Pin directions of each Liberty cell, and whether it is a flop, a clock gate or logic."""
    cells = {}
    cell = pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                match = LIBERTY_LINE.match(line)
                if not match:
                    continue
                key, value = match.groups()
                if key == "cell":
                    cell = cells.setdefault(value, {"pins": {}, "kind": "logic"})
                    pin = None
                elif cell is None:
                    continue
                elif key in ("pin", "bus"):
                    pin = value
                elif key == "direction" and pin is not None:
                    cell["pins"].setdefault(pin, value)
                elif key == "ff":
                    cell["kind"] = "flop"
                elif key == "clock_gating_integrated_cell":
                    cell["kind"] = "clock gate"
    return cells


def pin_direction(cells, cell, label):
    """Direction of a pin bit such as A or rd_out[3] of a Liberty cell."""
    return cells[cell]["pins"][label.split("[")[0]]


def port_bits(module, port):
    direction, msb, lsb = module.ports[port]
    if msb is None:
        return [port]
    step = -1 if msb >= lsb else 1
    return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]


def level_arguments(description):
    """Command line of a check on one level's netlist."""
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clock", default="clk")
    return parser


def load_level(level, netlist_path, liberty):
    """Liberty cells and the level's connections, or None and a FAIL line."""
    for path in [netlist_path] + liberty:
        if not Path(path).is_file():
            return None, None, f"FAIL {level}: missing {path}"
    cells = read_liberty(liberty)
    modules = parse(netlist_path)
    if level not in modules:
        return None, None, f"FAIL {level}: no module {level} in {netlist_path}"
    connections = Connections(modules[level], cells)
    if connections.unknown_cells:
        return None, None, f"FAIL {level}: no Liberty for {sorted(connections.unknown_cells)[:5]}"
    return cells, connections, None


def net_finder(module):
    """Maps each bit net to one name for all the nets that assigns join to it."""
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in module.aliases:
        parent[find(left)] = find(right)
    return find


class Connections:
    """Drivers and loads of each net of a module, its ports included, with assigns merged.

    A driver or load is (instance, cell, pin), with the module's own ports as
    ("port", None, bit). Cells that no Liberty file describes are kept in
    unknown_cells, because their pins cannot be told apart."""

    def __init__(self, module, cells):
        self.module = module
        find = net_finder(module)
        self.find = find
        self.drivers = {}
        self.loads = {}
        self.instances = {}
        self.unknown_cells = set()
        for port, (direction, _, _) in module.ports.items():
            for bit in port_bits(module, port):
                side = self.drivers if direction == "input" else self.loads
                side.setdefault(find(bit), []).append(("port", None, bit))
        for cell, name, pins, _ in module.instances:
            if cell not in cells:
                # Fill, decaps and taps are in the netlist without pins
                if pins:
                    self.unknown_cells.add(cell)
                continue
            connected = {}
            for pin, bits in pins.items():
                direction = cells[cell]["pins"].get(pin)
                if direction is None:
                    self.unknown_cells.add(f"{cell}/{pin}")
                    continue
                for index, bit in enumerate(reversed(bits)):
                    if bit.startswith("1'b"):
                        continue
                    label = pin if len(bits) == 1 else f"{pin}[{index}]"
                    net = find(bit)
                    connected[label] = net
                    side = self.drivers if direction == "output" else self.loads
                    side.setdefault(net, []).append((name, cell, label))
            self.instances[name] = (cell, connected)
