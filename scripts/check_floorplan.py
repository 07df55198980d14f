#!/usr/bin/env python3
"""Holds a placed level and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

try:
    import tomllib
except ImportError:
    tomllib = None

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Targets by level: outline aspect, utilization after placement (%), pin
# edge, supply pin layers, and whether the M5 and M6 straps must mirror.
TARGETS = {
    "sinr_tile": {"aspect": (1.4, 1.6), "utilization": (60.0, 80.0), "supply_pin_layers": {"M6"},
                  "symmetric_straps": True, "flop_prefix": "SDFH"},
    # The top's rows are what the tiles, the 24 SRAMs and the 2:1 outline
    # leave (54,400 um2). The scan netlist fills 18% of them and the placed
    # one about 20%, so under 17% means logic or scan flops were lost, and
    # over 40% means repair has doubled the cells.
    "sinr_top": {"aspect": (1.8, 2.2), "utilization": (17.0, 40.0), "supply_pin_layers": {"M9"},
                 "symmetric_straps": False, "flop_prefix": "SDFH"},
}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
CHANNEL_MAX = 10.0
TILE_ORIENTS = {"sinr_top": {0: "N", 1: "N", 2: "N", 3: "N", 4: "FS", 5: "FS", 6: "FS", 7: "FS"}}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failures += 1


def read_settings(level):
    settings = {}
    path = os.path.join(ROOT, "flow", level, "config.mk")
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: no settings file {path}")
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    for line in open(path):
        match = re.match(r"^(\w+?)_" + level + r"\s*[:?]?=\s*(.*)$", line.strip())
        if match:
            value = match.group(2).replace("$(PLATFORM_DIR)", platform)
            settings[match.group(1)] = value
    for line in open(path):
        match = re.match(r"^(\w+)\s*:=\s*(.*)$", line.strip())
        if match:
            for key, value in settings.items():
                settings[key] = value.replace(f"$({match.group(1)})", match.group(2).replace("$(PLATFORM_DIR)", platform))
    return settings


def read_limits(level):
    path = os.path.join(ROOT, "signoff", f"{level}.limits.toml")
    text = open(path).read()
    if tomllib:
        return tomllib.loads(text)
    routing = dict(re.findall(r'^(top_layer|top_supply_layer)\s*=\s*"(\w+)"', text, re.M))
    return {"routing": routing}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "CORE")
    return sizes


def read_def(path):
    text = open(path).read()
    design = {}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) / units for v in die.groups())

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    design["rows"] = [(int(x) / units, int(y) / units, int(n) * int(sx) / units) for x, y, n, _, sx, _ in rows]

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        components[name] = {"master": master, "status": place.group(1) if place else "UNPLACED",
                            "x": int(place.group(2)) / units if place else None,
                            "y": int(place.group(3)) / units if place else None,
                            "orient": place.group(4) if place else None}
    design["components"] = components

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in (section.group(1).split(";\n") if section else []):
        match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)", entry)
        if not match:
            continue
        use = re.search(r"\+ USE (\w+)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        shapes = []
        for layer_match in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                                       r"(.*?)(?=\+ LAYER|\Z)", entry, re.S):
            layer = layer_match.group(1)
            box = [int(v) / units for v in layer_match.groups()[1:5]]
            for place in re.finditer(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", layer_match.group(6)):
                x, y = int(place.group(1)) / units, int(place.group(2)) / units
                shapes.append((layer, x + min(box[0], box[2]), y + min(box[1], box[3]),
                               x + max(box[0], box[2]), y + max(box[1], box[3])))
        pins.setdefault(match.group(1), {"net": match.group(2), "use": use.group(1) if use else "SIGNAL",
                                         "direction": direction.group(1) if direction else None, "shapes": []})
        pins[match.group(1)]["shapes"] += shapes
    design["pins"] = pins

    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in (section.group(1).split(";\n") if section else []):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        head = entry.split("+")[0]
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", head)
    design["nets"] = nets

    straps = []
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    for entry in (section.group(1).split(";\n") if section else []):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        for wire in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)",
                                entry):
            layer, width = wire.group(1), int(wire.group(2)) / units
            x1, y1 = int(wire.group(3)) / units, int(wire.group(4)) / units
            x2 = x1 if wire.group(5) == "*" else int(wire.group(5)) / units
            y2 = y1 if wire.group(6) == "*" else int(wire.group(6)) / units
            straps.append((match.group(1), layer, width, x1, y1, x2, y2))
    design["straps"] = straps
    return design


def layer_rank(layer):
    if layer not in LAYER_ORDER:
        sys.exit(f"check_floorplan: unknown layer {layer}")
    return LAYER_ORDER.index(layer)


def check_outline(report, design, targets, sizes, settings):
    x1, y1, x2, y2 = design["die"]
    width, height = x2 - x1, y2 - y1
    low, high = targets["aspect"]
    report.check("outline", low <= width / height <= high,
                 f"die {width:.3f} x {height:.3f} um, aspect {width / height:.3f} (target {low} to {high})")

    core_area = sum(length * 0.27 for _, _, length in design["rows"])
    cell_area = 0.0
    missing = set()
    for component in design["components"].values():
        master = component["master"]
        if master not in sizes:
            missing.add(master)
            continue
        w, h, kind = sizes[master]
        if kind == "CORE" or kind.startswith("CORE"):
            cell_area += w * h
    report.check("masters", not missing, f"{len(missing)} masters without a LEF size {sorted(missing)[:5]}")
    utilization = 100.0 * cell_area / core_area if core_area else 0.0
    low, high = targets["utilization"]
    report.check("utilization", core_area > 0 and low <= utilization <= high,
                 f"{cell_area:.0f} um2 of cells in {core_area:.0f} um2 of rows: {utilization:.1f}% "
                 f"(starting target {settings.get('TARGET_UTILIZATION', '?')}%, placed window {low} to {high}%)")


def check_pins(report, design, settings, limits):
    x1, y1, x2, y2 = design["die"]
    edge = settings.get("PIN_EDGE", "S")
    layers = set(settings.get("PIN_LAYERS", "").split())
    top_layer = limits["routing"]["top_layer"]
    off_edge, off_layer, above, unplaced = [], [], [], []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            unplaced.append(name)
            continue
        for layer, px1, py1, px2, py2 in pin["shapes"]:
            touches = {"S": py1 <= y1 + 1e-3, "N": py2 >= y2 - 1e-3, "W": px1 <= x1 + 1e-3, "E": px2 >= x2 - 1e-3}
            if not touches[edge] or any(touches[side] for side in touches if side != edge and side in "NS" and edge in "NS"):
                off_edge.append(name)
            if layer not in layers:
                off_layer.append(f"{name} on {layer}")
            if layer_rank(layer) > layer_rank(top_layer):
                above.append(name)
    signal_count = sum(1 for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    report.check("pins placed", signal_count > 0 and not unplaced,
                 f"{signal_count} signal pins, {len(unplaced)} unplaced {unplaced[:5]}")
    report.check("pin side", signal_count > 0 and not off_edge,
                 f"{len(off_edge)} signal pins off the {edge} edge {off_edge[:5]}")
    report.check("pin layers", not off_layer, f"{len(off_layer)} pins off {sorted(layers)} {off_layer[:5]}")
    report.check("pin top layer", not above, f"{len(above)} pins above {top_layer}")


def check_tile_pin_order(report, design):
    centre = {}
    for name, pin in design["pins"].items():
        if pin["shapes"]:
            layer, px1, _, px2, _ = pin["shapes"][0]
            centre[name] = (px1 + px2) / 2
    spans = []
    for lane in range(4):
        names = [f"op_{kind}[{lane * 32 + bit}]" for bit in range(32) for kind in "hw"]
        names = [name.replace("[", "\\[").replace("]", "\\]") if name not in centre else name for name in names]
        xs = [centre.get(name) for name in names]
        if None in xs:
            report.check("pin order", False, f"lane {lane} has pins that are not placed")
            return
        spans.append((min(xs), max(xs), lane))
    spans.sort()
    apart = all(a[1] < b[0] for a, b in zip(spans, spans[1:]))
    report.check("pin order", apart and [s[2] for s in spans] == [0, 1, 2, 3],
                 "op_h and op_w bits grouped by lane, lanes 0 to 3 west to east" if apart else
                 f"lanes overlap along the edge: {spans}")


def check_macros(report, design, sizes, level):
    macros = {name: c for name, c in design["components"].items()
              if c["master"] in sizes and sizes[c["master"]][2].startswith("BLOCK")}
    if level == "sinr_tile":
        report.check("macros", not macros, f"{len(macros)} macros in the tile")
        return macros
    unfixed = [name for name, c in macros.items() if c["status"] not in ("FIXED", "FIRM")]
    report.check("macros fixed", macros and not unfixed, f"{len(macros)} macros, {len(unfixed)} not fixed {unfixed[:5]}")

    tiles = {}
    for name, component in macros.items():
        match = re.search(r"u_tile(\d+)$", name)
        if component["master"] == "sinr_tile" and match:
            tiles[int(match.group(1))] = component
    wanted = TILE_ORIENTS[level]
    wrong = [f"u_tile{i} {tiles[i]['orient']}" for i in tiles if tiles[i]["orient"] != wanted[i]]
    report.check("tile orientation", len(tiles) == 8 and not wrong,
                 f"{len(tiles)} tiles, south row N (R0), north row FS (MX); wrong: {wrong}")
    if len(tiles) == 8:
        width, height, _ = sizes["sinr_tile"]
        gaps = []
        for row in ((0, 1, 2, 3), (4, 5, 6, 7)):
            for left, right in zip(row, row[1:]):
                gaps.append(tiles[right]["x"] - tiles[left]["x"] - width)
        for south, north in zip((0, 1, 2, 3), (4, 5, 6, 7)):
            gaps.append(tiles[north]["y"] - tiles[south]["y"] - height)
        report.check("tile channels", all(0 <= gap <= CHANNEL_MAX for gap in gaps),
                     f"channels {min(gaps):.2f} to {max(gaps):.2f} um (at most {CHANNEL_MAX})")

    boxes = []
    for name, component in macros.items():
        w, h, _ = sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            w, h = h, w
        boxes.append((name, component["x"], component["y"], component["x"] + w, component["y"] + h))
    x1, y1, x2, y2 = design["die"]
    outside = [b[0] for b in boxes if b[1] < x1 or b[2] < y1 or b[3] > x2 or b[4] > y2]
    overlaps = [(a[0], b[0]) for i, a in enumerate(boxes) for b in boxes[i + 1:]
                if a[1] < b[3] and b[1] < a[3] and a[2] < b[4] and b[2] < a[4]]
    report.check("macro placement", not outside and not overlaps,
                 f"{len(outside)} outside the die, {len(overlaps)} overlapping pairs {overlaps[:3]}")
    return boxes


def check_keepouts(report, design, sizes, boxes, level):
    if level == "sinr_tile":
        report.check("keep-outs", True, "no macros, so no keep-outs")
        return
    intruders = []
    for name, component in design["components"].items():
        master = component["master"]
        if master not in sizes or not sizes[master][2].startswith("CORE") or component["x"] is None:
            continue
        w, h, _ = sizes[master]
        for macro, bx1, by1, bx2, by2 in boxes:
            if component["x"] < bx2 + 1.0 and bx1 - 1.0 < component["x"] + w and \
               component["y"] < by2 + 1.0 and by1 - 1.0 < component["y"] + h:
                intruders.append(f"{name} at {macro}")
                break
    report.check("keep-outs", not intruders, f"{len(intruders)} cells within 1 um of a macro {intruders[:3]}")


def check_straps(report, design, targets, limits):
    supply_top = limits["routing"]["top_supply_layer"]
    above = [s for s in design["straps"] if layer_rank(s[1]) > layer_rank(supply_top)]
    report.check("supply layers", design["straps"] and not above,
                 f"{len(design['straps'])} strap segments, {len(above)} above {supply_top}")
    supply_pins = [(n, s[0]) for n, p in design["pins"].items() if p["use"] in ("POWER", "GROUND") for s in p["shapes"]]
    wrong = [pin for pin in supply_pins if pin[1] not in targets["supply_pin_layers"]]
    report.check("supply pins", supply_pins and not wrong,
                 f"{len(supply_pins)} supply pin shapes, {len(wrong)} off {sorted(targets['supply_pin_layers'])}")
    if not targets["symmetric_straps"]:
        return
    _, y1, _, y2 = design["die"]
    centre = (y1 + y2) / 2
    for layer in ("M5", "M6"):
        shapes = {}
        for net, strap_layer, width, sx1, sy1, sx2, sy2 in design["straps"]:
            if strap_layer != layer:
                continue
            low, high = (min(sy1, sy2), max(sy1, sy2))
            if sy1 == sy2:
                low, high = sy1 - width / 2, sy1 + width / 2
            shapes.setdefault(net, set()).add((round(min(sx1, sx2), 3), round(low, 3), round(high, 3)))
        mirrored = all({(x, round(2 * centre - high, 3), round(2 * centre - low, 3)) for x, low, high in boxes} == boxes
                       for boxes in shapes.values())
        report.check(f"{layer} symmetry", bool(shapes) and mirrored,
                     f"{layer} straps of {sorted(shapes)} {'are' if mirrored else 'are not'} symmetric about y = {centre:.3f} um")


def check_scan(report, design, settings, targets):
    components = design["components"]
    flops = {name for name, c in components.items() if c["master"].startswith(targets["flop_prefix"])}
    plain = [name for name, c in components.items() if re.match(r"(DFFHQ|DFFL|ASYNC)", c["master"])]
    report.check("scan flops", flops and not plain, f"{len(flops)} scan flops, {len(plain)} flops without scan {plain[:3]}")

    driver_of = {}
    loads_of = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            loads_of.setdefault(net, []).append((inst, pin))
            if inst != "PIN":
                driver_of[(inst, pin)] = net
    net_of_pin = {name: pin["net"] for name, pin in design["pins"].items()}

    def follow(net):
        """The scan inputs that a net reaches, through buffers."""
        reached = []
        for inst, pin in loads_of.get(net, []):
            if inst == "PIN":
                reached.append(("PIN", pin))
                continue
            master = components.get(inst, {}).get("master", "")
            # Repair puts buffers and inverter pairs into chains and the enable
            # tree, clock inverters (CKINVDC) among them
            if re.match(r"(CK)?(BUF|INV)|HB", master) and pin == "A":
                reached += follow(driver_of.get((inst, "Y")))
            elif pin == "SI" or re.match(r"scan_in\\?\[", pin):
                reached.append((inst, pin))
        return reached

    chain_count = int(settings.get("SCAN_CHAINS", "0"))
    seen = set()
    lengths = []
    broken = []
    for chain in range(chain_count):
        port = next((n for n in (f"scan_in[{chain}]", f"scan_in\\[{chain}\\]") if n in net_of_pin), None)
        end = next((n for n in (f"scan_out[{chain}]", f"scan_out\\[{chain}\\]") if n in net_of_pin), None)
        if port is None or end is None:
            broken.append(f"chain {chain} has no scan ports")
            continue
        net = net_of_pin[port]
        count = 0
        while True:
            reached = [r for r in follow(net) if r[0] == "PIN" or r[1] == "SI" or "scan_in" in r[1]]
            scan_loads = [r for r in reached if r[0] != "PIN"]
            if len(scan_loads) > 1:
                broken.append(f"chain {chain} forks after {count} flops")
                break
            if not scan_loads:
                # The last flop may also drive a functional output
                ends = [pin for _, pin in reached if _ == "PIN"]
                if end not in ends or any("scan" in pin for pin in ends if pin != end):
                    broken.append(f"chain {chain} ends at {ends} after {count} flops")
                break
            inst, pin = scan_loads[0]
            # A hardened block carries one chain on each of its scan inputs
            key = inst if pin == "SI" else (inst, pin)
            if key in seen:
                broken.append(f"chain {chain} loops at {inst}")
                break
            seen.add(key)
            if pin == "SI":
                count += 1
                net = driver_of.get((inst, "QN"))
            else:
                net = driver_of.get((inst, pin.replace("scan_in", "scan_out")))
            if net is None:
                broken.append(f"chain {chain} stops at {inst}")
                break
        lengths.append(count)
    missing = flops - seen
    report.check("scan chains", chain_count > 0 and not broken and not missing,
                 f"{chain_count} chains of {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0} flops; "
                 f"{len(missing)} flops on no chain; {broken[:3]}")
    if lengths and min(lengths) > 0:
        report.check("chain balance", max(lengths) <= 1.1 * min(lengths) + 1,
                     f"longest {max(lengths)}, shortest {min(lengths)}")

    enable = net_of_pin.get("scan_en")
    reached = set()
    pending = [enable] if enable else []
    while pending:
        net = pending.pop()
        for inst, pin in loads_of.get(net, []):
            master = components.get(inst, {}).get("master", "")
            if re.match(r"(CK)?(BUF|INV)|HB", master) and pin == "A":
                pending.append(driver_of.get((inst, "Y")))
            elif pin == "SE":
                reached.add(inst)
    unreached = flops - reached
    report.check("scan enable", enable and not unreached,
                 f"{len(reached & flops)} scan flops on the scan_en tree, {len(unreached)} off it")


def check_settings(report, settings, limits):
    top_layer = limits["routing"]["top_layer"]
    report.check("routing layers", settings.get("MAX_LAYER") == top_layer,
                 f"the flow routes up to {settings.get('MAX_LAYER')}, the specification's top layer is {top_layer}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    if not os.path.isfile(args.def_file):
        sys.exit(f"check_floorplan: no DEF at {args.def_file}")
    targets = TARGETS[args.level]
    settings = read_settings(args.level)
    limits = read_limits(args.level)
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    lefs = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [os.path.join(ROOT, lef) if not os.path.isabs(lef) else lef for lef in settings.get("MACRO_LEFS", "").split()]
    for lef in lefs:
        if not os.path.isfile(lef):
            sys.exit(f"check_floorplan: no LEF at {lef}")
    sizes = read_lef_sizes(lefs)
    design = read_def(args.def_file)

    report = Report()
    check_settings(report, settings, limits)
    check_outline(report, design, targets, sizes, settings)
    check_pins(report, design, settings, limits)
    if args.level == "sinr_tile":
        check_tile_pin_order(report, design)
    boxes = check_macros(report, design, sizes, args.level)
    check_keepouts(report, design, sizes, boxes, args.level)
    check_straps(report, design, targets, limits)
    check_scan(report, design, settings, targets)

    if report.failures:
        print(f"FLOORPLAN FAIL {args.level}: {report.failures} checks failed")
        sys.exit(1)
    print(f"FLOORPLAN PASS {args.level}")


if __name__ == "__main__":
    main()
