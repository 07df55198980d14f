"""Structural Verilog netlists as written by the layout database, one bit per net."""

import re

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
