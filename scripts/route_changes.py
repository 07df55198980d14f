#!/usr/bin/env python3
"""Nets whose routing differs between two DEFs of one design, and the likely reason for each."""

import argparse
import glob
import math
import os
import re
import sys
from collections import Counter, defaultdict

CLASSES = ("edited", "new-cell", "near-new-cell", "near-edited-net", "other")
NET_KEYWORDS = {"USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FREQUENCY",
                "FIXEDBUMP", "VOLTAGE", "PROPERTY"}
ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")


class ParseError(Exception):
    pass


# LEF: layers, vias and cell masters

class Library:
    def __init__(self):
        self.layers = []
        self.widths = {}
        self.vias = {}
        self.masters = {}

    def above(self, layer, steps=1):
        index = self.layers.index(layer) + steps
        return self.layers[index] if index < len(self.layers) else None


def read_lef(path, library):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise ParseError(f"{path}: {error}")
    units = 1000.0
    block = name = layer = None
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        head = words[0]
        if block is None:
            if head in ("UNITS", "PROPERTYDEFINITIONS"):
                block, name = head.lower(), head
            elif head in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) >= 2:
                block, name, layer = head.lower(), words[1], None
                if block == "via":
                    library.vias[name] = {}
                elif block == "macro":
                    library.masters[name] = {"size": None, "class": "", "layers": set()}
            continue
        if head == "END" and len(words) >= 2 and words[1] == name:
            block = name = layer = None
            continue
        if block == "units" and head == "DATABASE":
            units = float(words[2])
        elif block == "layer":
            if head == "TYPE" and words[1] in ("ROUTING", "CUT") and name not in library.layers:
                library.layers.append(name)
            elif head == "WIDTH" and name not in library.widths:
                library.widths[name] = round(float(words[1]) * 1000)
        elif block == "via":
            if head == "LAYER":
                layer = words[1]
            elif head == "RECT" and layer:
                library.vias[name][layer] = [round(float(value) * 1000) for value in words[1:5]]
        elif block == "macro":
            master = library.masters[name]
            if head == "SIZE":
                try:
                    master["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                except (IndexError, ValueError):
                    raise ParseError(f"{path}:{number}: cannot read the SIZE of {name}")
            elif head == "CLASS":
                master["class"] = " ".join(word for word in words[1:] if word != ";")
            elif head == "LAYER":
                master["layers"].add(words[1])
    if block is not None:
        raise ParseError(f"{path}: file ends inside {name}")
    if units != 1000.0:
        raise ParseError(f"{path}: LEF units {units:g}, expected 1000")


def default_lefs():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    root = os.environ.get("PLATFORM_DIR") or os.path.join(flow_home, "platforms", "asap7")
    folder = os.path.join(root, "lef")
    paths = sorted(glob.glob(os.path.join(folder, "asap7_tech_*.lef")))
    paths += sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_28_*_1x_*.lef")))
    return paths


# DEF reading

class Design:
    def __init__(self):
        self.units = None
        self.vias = {}
        self.rules = {}
        self.cells = {}
        self.nets = {}


class Net:
    __slots__ = ("pins", "pieces", "special")

    def __init__(self, special):
        self.pins = set()
        self.pieces = []
        self.special = special


def statements(lines, start, end_word, path):
    """Yields (line number, tokens) of each '- ... ;' statement up to END <end_word>."""
    tokens, first = [], None
    for number in range(start, len(lines)):
        line = lines[number]
        stripped = line.strip()
        if not tokens and stripped.startswith("END "):
            if stripped.split()[1] != end_word:
                raise ParseError(f"{path}:{number + 1}: END {end_word} expected, found {stripped}")
            return
        if not stripped:
            continue
        if not tokens:
            first = number + 1
            if not stripped.startswith("-"):
                raise ParseError(f"{path}:{number + 1}: statement expected, found {stripped[:60]}")
        tokens.extend(stripped.split())
        if tokens[-1] == ";" or tokens[-1].endswith(";"):
            yield first, tokens
            tokens = []
    raise ParseError(f"{path}: file ends inside the {end_word} section")


def read_def(path, library):
    design = Design()
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise ParseError(f"{path}: {error}")
    sections = {}
    ended = False
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and len(words) >= 4:
            design.units = int(words[3])
        elif words[0] in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "SPECIALNETS", "NETS") and len(words) == 3:
            sections[words[0]] = (number + 1, int(words[1]))
        elif words[:2] == ["END", "DESIGN"]:
            ended = True
    if design.units is None:
        raise ParseError(f"{path}: no UNITS DISTANCE MICRONS line")
    if design.units != 1000:
        raise ParseError(f"{path}: DEF units {design.units}, expected 1000")
    if not ended:
        raise ParseError(f"{path}: no END DESIGN, so the file is cut short")
    for section in ("COMPONENTS", "NETS"):
        if section not in sections:
            raise ParseError(f"{path}: no {section} section")

    if "VIAS" in sections:
        read_vias(design, lines, sections["VIAS"], path)
    if "NONDEFAULTRULES" in sections:
        read_rules(design, lines, sections["NONDEFAULTRULES"][0], path)

    start, count = sections["COMPONENTS"]
    for number, tokens in statements(lines, start, "COMPONENTS", path):
        place = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                try:
                    place = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
                except (IndexError, ValueError):
                    raise ParseError(f"{path}:{number}: cannot read the place of {tokens[1]}")
        design.cells[tokens[1]] = (tokens[2], place)
    if len(design.cells) != count:
        raise ParseError(f"{path}: COMPONENTS says {count}, found {len(design.cells)}")

    for section, special in (("SPECIALNETS", True), ("NETS", False)):
        if section not in sections:
            continue
        start, count = sections[section]
        found = 0
        for number, tokens in statements(lines, start, section, path):
            name = tokens[1]
            net = Net(special)
            try:
                read_net(tokens, net, design, library)
            except ParseError as error:
                raise ParseError(f"{path}:{number}: net {name}: {error}")
            except (IndexError, ValueError, TypeError, KeyError):
                raise ParseError(f"{path}:{number}: net {name}: cannot read its wiring")
            design.nets[name] = net
            found += 1
        if found != count:
            raise ParseError(f"{path}: {section} says {count}, found {found}")
    return design


def read_vias(design, lines, section, path):
    start, count = section
    for number, tokens in statements(lines, start, "VIAS", path):
        try:
            design.vias[tokens[1]] = via_shapes(tokens)
        except (IndexError, ValueError, KeyError):
            raise ParseError(f"{path}:{number}: cannot read via {tokens[1]}")
    if len(design.vias) != count:
        raise ParseError(f"{path}: VIAS says {count}, found {len(design.vias)}")


def via_shapes(tokens):
    """{layer: box} of a DEF via, from its RECTs or from its via rule parameters."""
    boxes = {}
    fields = {}
    index = 2
    while index < len(tokens):
        if tokens[index] == "+" and tokens[index + 1] == "RECT":
            layer = tokens[index + 2]
            box = [int(tokens[index + 4]), int(tokens[index + 5]), int(tokens[index + 8]), int(tokens[index + 9])]
            old = boxes.get(layer)
            boxes[layer] = box if old is None else [min(old[0], box[0]), min(old[1], box[1]),
                                                    max(old[2], box[2]), max(old[3], box[3])]
            index += 11
        elif tokens[index] == "+":
            key = tokens[index + 1]
            index += 2
            values = []
            while index < len(tokens) and tokens[index] not in ("+", ";"):
                values.append(tokens[index])
                index += 1
            fields[key] = values
        else:
            index += 1
    if "LAYERS" in fields:
        bottom, cut, top = fields["LAYERS"]
        width, height = map(int, fields["CUTSIZE"])
        across, up = map(int, fields["CUTSPACING"])
        rows, columns = map(int, fields.get("ROWCOL", ["1", "1"]))
        enclosure = list(map(int, fields["ENCLOSURE"]))
        half_x = (columns * width + (columns - 1) * across) // 2
        half_y = (rows * height + (rows - 1) * up) // 2
        boxes[cut] = [-half_x, -half_y, half_x, half_y]
        boxes[bottom] = [-half_x - enclosure[0], -half_y - enclosure[1], half_x + enclosure[0], half_y + enclosure[1]]
        boxes[top] = [-half_x - enclosure[2], -half_y - enclosure[3], half_x + enclosure[2], half_y + enclosure[3]]
    if not boxes:
        raise ValueError("no shapes")
    return boxes


def read_rules(design, lines, start, path):
    for number, tokens in statements(lines, start, "NONDEFAULTRULES", path):
        widths = {}
        for index, token in enumerate(tokens):
            if token == "LAYER" and tokens[index + 2] == "WIDTH":
                widths[tokens[index + 1]] = int(tokens[index + 3])
        design.rules[tokens[1]] = widths


def via_boxes(name, design, library):
    boxes = design.vias.get(name) or library.vias.get(name)
    if not boxes:
        raise ParseError(f"via {name} is defined in neither the DEF nor the LEFs")
    return boxes


def read_net(tokens, net, design, library):
    if tokens[-1] != ";":
        tokens = tokens[:-1] + [tokens[-1][:-1], ";"]
    index = 2
    rule = None

    # Pins
    while tokens[index] == "(":
        closing = tokens.index(")", index)
        if closing - index < 3:
            raise ParseError("a pin needs an instance and a name")
        net.pins.add((tokens[index + 1], tokens[index + 2]))
        index = closing + 1

    # Properties and wiring
    while index < len(tokens) and tokens[index] != ";":
        if tokens[index] != "+":
            raise ParseError(f"'+' expected, found {tokens[index]}")
        keyword = tokens[index + 1]
        index += 2
        if keyword == "NONDEFAULTRULE":
            rule = design.rules.get(tokens[index], {})
            index += 1
        elif keyword in NET_KEYWORDS:
            index += 3 if keyword == "PROPERTY" else 1
        elif keyword in ROUTE_KEYWORDS or keyword == "SHIELD":
            if keyword == "SHIELD":
                index += 1
            index = read_wiring(tokens, index, net, rule, design, library)
        elif keyword in ("RECT", "POLYGON") and net.special:
            if keyword == "POLYGON":
                raise ParseError("special POLYGON wiring is not read")
            layer = tokens[index]
            box = (int(tokens[index + 2]), int(tokens[index + 3]), int(tokens[index + 6]), int(tokens[index + 7]))
            net.pieces.append(("rect", layer, "", *box))
            index += 9
        else:
            raise ParseError(f"unknown keyword + {keyword}")


def read_wiring(tokens, index, net, rule, design, library):
    """One ROUTED/FIXED/COVER block: paths joined by NEW, up to the next '+' or ';'."""
    while True:
        layer = tokens[index]
        index += 1
        width = None
        if re.fullmatch(r"-?\d+", tokens[index]):
            width = int(tokens[index])
            index += 1
        taper = False
        while True:
            if tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            elif tokens[index] == "TAPER":
                taper = True
                index += 1
            elif tokens[index] == "TAPERRULE":
                taper = True
                index += 2
            elif tokens[index] == "STYLE":
                index += 2
            else:
                break
        if width is None or (width == 0 and not net.special):
            width = (rule or {}).get(layer) if rule and not taper else None
            width = width or library.widths.get(layer)
            if width is None:
                raise ParseError(f"no width known for layer {layer}")
        point = None
        while tokens[index] not in ("NEW", "+", ";"):
            token = tokens[index]
            if token == "(":
                closing = tokens.index(")", index)
                values = tokens[index + 1:closing]
                if len(values) not in (2, 3):
                    raise ParseError(f"bad point ( {' '.join(values)} )")
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None:
                    net.pieces.append(("wire", layer, width, point[0], point[1], x, y))
                point = (x, y)
                index = closing + 1
            elif token == "VIRTUAL":
                closing = tokens.index(")", index)
                values = tokens[index + 2:closing]
                point = (int(values[0]), int(values[1]))
                index = closing + 1
            elif token == "RECT":
                values = [int(value) for value in tokens[index + 2:index + 6]]
                if tokens[index + 1] != "(" or tokens[index + 6] != ")" or point is None:
                    raise ParseError("bad RECT")
                box = (point[0] + values[0], point[1] + values[1], point[0] + values[2], point[1] + values[3])
                net.pieces.append(("rect", layer, "", *box))
                index += 7
            elif token == "MASK":
                index += 2
            elif re.fullmatch(r"[A-Za-z_][\w\[\]\.\-/]*", token):
                if point is None:
                    raise ParseError(f"via {token} without a point")
                boxes = via_boxes(token, design, library)
                net.pieces.append(("via", token, "", point[0], point[1], point[0], point[1]))
                layers = [name for name in library.layers if name in boxes]
                if layer in layers and len(layers) >= 2:
                    layer = layers[-1] if layer == layers[0] else layers[0]
                index += 1
                if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    index += 1
            else:
                raise ParseError(f"cannot read {token}")
        if tokens[index] != "NEW":
            return index
        index += 1


# Normal form: wires joined along each track, vias and patches as they are

def normal(pieces):
    tracks = defaultdict(list)
    others = set()
    for piece in pieces:
        kind, layer, width, x1, y1, x2, y2 = piece
        if kind == "wire" and (x1 == x2 or y1 == y2):
            if y1 == y2 and x1 != x2:
                tracks[(layer, width, "h", y1)].append((min(x1, x2), max(x1, x2)))
            else:
                tracks[(layer, width, "v", x1)].append((min(y1, y2), max(y1, y2)))
        else:
            others.add(piece)
    return {key: merged(spans) for key, spans in tracks.items()}, others


def merged(spans):
    result = []
    for low, high in sorted(spans):
        if result and low <= result[-1][1]:
            result[-1][1] = max(result[-1][1], high)
        else:
            result.append([low, high])
    return [tuple(span) for span in result]


def subtract(spans, cut):
    """Parts of spans not covered by cut; both are sorted and merged."""
    left = []
    for low, high in spans:
        pieces = [(low, high)]
        for cut_low, cut_high in cut:
            if cut_high < low or cut_low > high:
                continue
            next_pieces = []
            for piece_low, piece_high in pieces:
                if cut_low > piece_low:
                    next_pieces.append((piece_low, min(piece_high, cut_low)))
                if cut_high < piece_high:
                    next_pieces.append((max(piece_low, cut_high), piece_high))
            pieces = [piece for piece in next_pieces if piece[1] > piece[0]]
        left.extend(pieces)
    return left


def difference(was, now):
    """Pieces of was that now lacks, as (kind, layer, width, x1, y1, x2, y2)."""
    was_tracks, was_others = was
    now_tracks, now_others = now
    gone = sorted(was_others - now_others)
    for key, spans in was_tracks.items():
        layer, width, direction, place = key
        for low, high in subtract(spans, now_tracks.get(key, [])):
            if direction == "h":
                gone.append(("wire", layer, width, low, place, high, place))
            else:
                gone.append(("wire", layer, width, place, low, place, high))
    return gone


# Geometry of pieces and cells

def piece_boxes(piece, design, library):
    """(layer, box) for each layer that the piece occupies."""
    kind, name, width, x1, y1, x2, y2 = piece
    if kind == "wire":
        half = width // 2
        return [(name, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))]
    if kind == "rect":
        return [(name, (x1, y1, x2, y2))]
    boxes = via_boxes(name, design, library)
    return [(layer, (x1 + box[0], y1 + box[1], x1 + box[2], y1 + box[3])) for layer, box in boxes.items()]


def piece_layer(piece, library):
    kind, name = piece[0], piece[1]
    if kind != "via":
        return name
    return next((layer for layer in library.vias.get(name, {}) if layer.startswith("V")), name)


def cell_box(master, place):
    width, height = master["size"]
    x, y, orient = place
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def cell_layers(master, library):
    """Metal and cut layers of the master's pins and obstructions, and the cut and metal above the lowest."""
    metals = [layer for layer in library.layers if layer in master["layers"]]
    if not metals:
        return set()
    return set(metals) | {library.above(metals[0]), library.above(metals[0], 2)} - {None}


def gap(first, second):
    dx = max(first[0] - second[2], second[0] - first[2], 0)
    dy = max(first[1] - second[3], second[1] - first[3], 0)
    return math.hypot(dx, dy)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


class Grid:
    def __init__(self, step=2000):
        self.step = step
        self.buckets = defaultdict(list)

    def cells_of(self, box, margin=0):
        step = self.step
        for column in range(int((box[0] - margin) // step), int((box[2] + margin) // step) + 1):
            for row in range(int((box[1] - margin) // step), int((box[3] + margin) // step) + 1):
                yield column, row

    def add(self, layer, box, item):
        for key in self.cells_of(box):
            self.buckets[(layer, key)].append((box, item))

    def near(self, layer, box, margin):
        seen = set()
        for key in self.cells_of(box, margin):
            for other, item in self.buckets.get((layer, key), ()):
                if id(other) not in seen:
                    seen.add(id(other))
                    yield other, item


# Comparison

def is_physical(master):
    return master is not None and master["class"].startswith(PHYSICAL_CLASSES)


def compare(start, final, library, distance):
    added = {}
    for name, (master_name, place) in final.cells.items():
        if name in start.cells:
            continue
        master = library.masters.get(master_name)
        if master is None or master["size"] is None:
            raise ParseError(f"no LEF SIZE for {master_name} (cell {name})")
        # Fillers and decaps are put back around the new cells, so they do not count as added.
        if is_physical(master) or place is None:
            continue
        added[name] = (master_name, place, cell_box(master, place), cell_layers(master, library))

    changed = {}
    for name in sorted(start.nets.keys() & final.nets.keys()):
        was, now = start.nets[name], final.nets[name]
        if sorted(was.pieces) == sorted(now.pieces):
            continue
        was_normal, now_normal = normal(was.pieces), normal(now.pieces)
        if was_normal == now_normal:
            continue
        changed[name] = {"removed": difference(was_normal, now_normal), "added": difference(now_normal, was_normal),
                         "edited": was.pins != now.pins}

    # New wiring of edited nets and of nets that exist only in the final DEF
    new_wiring = Grid()
    for name, change in changed.items():
        if change["edited"]:
            for piece in change["added"]:
                for layer, box in piece_boxes(piece, final, library):
                    new_wiring.add(layer, box, name)
    for name in final.nets.keys() - start.nets.keys():
        for piece in final.nets[name].pieces:
            for layer, box in piece_boxes(piece, final, library):
                new_wiring.add(layer, box, name)

    cells = Grid()
    for name, (master_name, place, box, layers) in added.items():
        for layer in layers:
            cells.add(layer, box, name)

    # A net is judged by the wiring it lost, since that is where something pushed
    # it; a net that only gained wiring is judged by what it gained.
    for name, change in changed.items():
        pieces = change["removed"] or change["added"]
        design = start if change["removed"] else final
        boxes = [(layer, box) for piece in pieces for layer, box in piece_boxes(piece, design, library)]
        change["class"], change["cause"] = classify(change, boxes, cells, new_wiring, distance, name)
    return added, changed


def nearest(grid, boxes, distance, skip=None):
    """(gap, name, layer) of the closest item of grid within distance of any box, or None."""
    found = [(gap(box, other), name, layer) for layer, box in boxes
             for other, name in grid.near(layer, box, distance) if name != skip]
    found = [item for item in found if item[0] <= distance]
    return min(found) if found else None


def classify(change, boxes, cells, new_wiring, distance, own_name):
    if change["edited"]:
        return "edited", ""
    under = sorted((name, layer) for layer, box in boxes for other, name in cells.near(layer, box, 0)
                   if overlaps(box, other))
    if under:
        return "new-cell", " ".join(under[0])
    cell = nearest(cells, boxes, distance)
    if cell:
        return "near-new-cell", f"{cell[1]} {cell[2]} {cell[0] / 1000:.3f}"
    net = nearest(new_wiring, boxes, distance, skip=own_name)
    if net:
        return "near-edited-net", f"{net[1]} {net[2]} {net[0] / 1000:.3f}"
    return "other", ""


def layer_counts(change, library):
    counts = Counter()
    for piece in change["removed"] + change["added"]:
        counts[piece_layer(piece, library)] += 1
    return counts


def by_layer(pieces, library):
    counts = Counter(piece_layer(piece, library) for piece in pieces)
    return ",".join(f"{layer}:{count}" for layer, count in sorted(counts.items())) or "-"


def cells_over_wiring(start, added, library):
    """{added cell: {start net: layers}} for start wiring inside the cell on the cell's own layers."""
    grid = Grid()
    for name, (master_name, place, box, layers) in added.items():
        for layer in layers:
            grid.add(layer, box, name)
    found = defaultdict(lambda: defaultdict(set))
    for net_name, net in start.nets.items():
        if net.special:
            continue
        for piece in net.pieces:
            for layer, box in piece_boxes(piece, start, library):
                for other, cell in grid.near(layer, box, 0):
                    if overlaps(box, other):
                        found[cell][net_name].add(layer)
    return found


# Report

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF before the change")
    parser.add_argument("final", help="DEF after the change")
    parser.add_argument("--lef", action="append", help="LEF file (default: the ASAP7 technology and cell LEFs)")
    parser.add_argument("--distance", type=float, default=0.5, help="reach of the near classes, um (default 0.5)")
    parser.add_argument("--list", action="store_true", help="list every changed net")
    parser.add_argument("--cells", action="store_true", help="list the added cells and the start nets under them")
    arguments = parser.parse_args()

    library = Library()
    try:
        lefs = arguments.lef or default_lefs()
        if not lefs:
            raise ParseError("no LEF files found; give them with --lef")
        for path in lefs:
            read_lef(path, library)
        start = read_def(arguments.start, library)
        final = read_def(arguments.final, library)
        added, changed = compare(start, final, library, round(arguments.distance * 1000))
    except ParseError as error:
        print(f"route_changes: {error}", file=sys.stderr)
        return 1

    # Summary
    only_start = sorted(start.nets.keys() - final.nets.keys())
    only_final = sorted(final.nets.keys() - start.nets.keys())
    layers = [layer for layer in library.layers
              if any(layer_counts(change, library)[layer] for change in changed.values())]
    print(f"start {arguments.start}: {len(start.nets)} nets; final {arguments.final}: {len(final.nets)} nets"
          " (special nets included)")
    print(f"nets only in start {len(only_start)}, only in final {len(only_final)},"
          f" in both with other wiring {len(changed)}")
    print(f"cells added {len(added)} (physical cells aside)")
    print()
    print(f"{'class':16} {'nets':>5}  " + " ".join(f"{layer:>5}" for layer in layers))
    totals = Counter()
    for name in CLASSES:
        members = [change for change in changed.values() if change["class"] == name]
        counts = sum((layer_counts(change, library) for change in members), Counter())
        totals.update(counts)
        print(f"{name:16} {len(members):5}  " + " ".join(f"{counts[layer]:5}" for layer in layers))
    print(f"{'all':16} {len(changed):5}  " + " ".join(f"{totals[layer]:5}" for layer in layers))
    print("(changed pieces per layer: wire pieces removed or added, vias counted on their cut layer)")

    if arguments.list:
        print()
        print("net\tclass\tcause\tremoved\tadded")
        for name, change in sorted(changed.items(), key=lambda item: (CLASSES.index(item[1]["class"]), item[0])):
            removed, new = by_layer(change["removed"], library), by_layer(change["added"], library)
            print(f"{name}\t{change['class']}\t{change['cause'] or '-'}\t{removed}\t{new}")

    if arguments.cells:
        print()
        print("cell\tmaster\tx_um\ty_um\torient\tstart nets under it (layers, class if changed)")
        under = cells_over_wiring(start, added, library)
        for name, (master_name, place, box, cell_layer_set) in sorted(added.items(), key=lambda item: item[1][1]):
            nets = []
            for net_name, net_layers in sorted(under.get(name, {}).items()):
                state = changed[net_name]["class"] if net_name in changed else "unchanged"
                nets.append(f"{net_name} ({'/'.join(sorted(net_layers))}, {state})")
            where = f"{place[0] / 1000:g}\t{place[1] / 1000:g}\t{place[2]}"
            print(f"{name}\t{master_name}\t{where}\t{'; '.join(nets) or '-'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
