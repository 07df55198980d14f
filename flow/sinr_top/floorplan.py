#!/usr/bin/env python3
"""Top-level floorplan: sizes the die from the tile and SRAM views and writes the Tcl that places them."""

import argparse
import glob
import math
import os
import re
import sys

# Sizes in um that are ours to choose
CHANNEL_MAX = 10.0
ROW_CHANNEL_MIN = 2.0
PAIR_GAP = 3.0
END_STRIP = 20.0
END_GAP_MIN = 8.0
CHANNEL_SRAM_GAP = 10.0
CORE_MARGIN = 2.16
HALO = 2.0
ROW_MIN_WIDTH = 5.0
ASPECT = 2.0
PIN_CORNER_MARGIN = 5.0
PIN_LAYER = "M5"

# Placed cell area in um2, 1.6 times the synthesis area. On the first top netlist the scan flops
# and the repair in global placement gave 1.27, and the rest is kept for the placement stage's own
# repair. A tile's share (625 um2 synthesized) holds its feeder, write-bus stage and result-return
# stage. The south share (2,980 um2) holds the ports, decoder, descriptor table, sequencer and
# post-processor.
TILE_SHARE_AREA = 1000.0
SOUTH_SHARE_AREA = 4800.0
ROW_DENSITY = 0.70

TILE_MASTER = "sinr_tile"
CHANNEL_MASTER = "fakeram_256x128"
PRECODER_MASTER = "fakeram7_64x256"
SITE = "asap7sc7p5t"
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
GRID = 1000


def nm(value):
    return int(round(value * GRID))


def um(value):
    return value / GRID


def fail(message):
    sys.exit(f"floorplan.py: {message}")


def read_lef_macro(path, name=None):
    if not os.path.isfile(path):
        fail(f"no LEF at {path}")
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M)
    if name:
        macros = [m for m in macros if m[0] == name]
    if len(macros) != 1:
        fail(f"expected one macro {name or ''} in {path}, found {len(macros)}")
    macro_name, body = macros[0]
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        fail(f"{macro_name} has no SIZE in {path}")
    pins = {}
    for pin_name, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        use = re.search(r"USE (\w+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            layer_match = re.match(r"\s*LAYER (\S+)", line)
            if layer_match:
                layer = layer_match.group(1)
            rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if rect:
                shapes.append((layer, *[nm(float(v)) for v in rect.groups()]))
        pins[pin_name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return {"name": macro_name, "width": nm(float(size.group(1))), "height": nm(float(size.group(2))), "pins": pins}


def read_tracks(platform_dir):
    tech = glob.glob(os.path.join(platform_dir, "lef", "*tech*.lef"))
    make_tracks = os.path.join(platform_dir, "openRoad", "make_tracks.tcl")
    if len(tech) != 1 or not os.path.isfile(make_tracks):
        fail(f"no technology LEF or make_tracks.tcl under {platform_dir}")
    directions = dict(re.findall(r"^LAYER (\S+)\s*\n(?:(?!^END).)*?DIRECTION (\w+)", open(tech[0]).read(), re.S | re.M))
    lines = [line.strip() for line in open(make_tracks) if line.strip().startswith("make_tracks")]
    tracks = {}
    for line in lines:
        fields = line.split()
        layer = fields[1]
        options = dict(zip(fields[2::2], (nm(float(v)) for v in fields[3::2])))
        if layer in tracks:
            continue
        if directions.get(layer) == "VERTICAL":
            tracks[layer] = ("V", options["-x_offset"], options["-x_pitch"])
        else:
            tracks[layer] = ("H", options["-y_offset"], options["-y_pitch"])
    return tracks, lines


def snap(value, constraints, step=1):
    """Nearest multiple of step to value where every (centre, offset, pitch) lands on its track."""
    start = value - value % step
    for distance in range(0, 200000, step):
        for candidate in (start + distance, start - distance):
            if all((candidate + centre - offset) % pitch == 0 for centre, offset, pitch in constraints):
                return candidate
    fail(f"no position near {um(value)} puts the pins on their tracks")


def signal_pin_centres(macro, tracks, direction):
    """One (layer, centre) per signal layer, along the axis that the layer's tracks fix."""
    found = {}
    for pin in macro["pins"].values():
        if pin["use"] != "SIGNAL":
            continue
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            if layer in tracks and tracks[layer][0] == direction and layer not in found:
                found[layer] = (x1 + x2) // 2 if direction == "V" else (y1 + y2) // 2
    if not found:
        fail(f"{macro['name']} has no signal pins on {'vertical' if direction == 'V' else 'horizontal'} layers")
    return found


def supply_straps(macro, layer):
    straps = {}
    for net, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            centres = sorted((y1 + y2) // 2 for lay, x1, y1, x2, y2 in pin["shapes"] if lay == layer and x2 - x1 > y2 - y1)
            if centres:
                straps[net] = centres
    if len(straps) != 2:
        fail(f"{macro['name']} needs {layer} straps of one power and one ground net, found {sorted(straps)}")
    return straps


def strap_pitch(straps):
    steps = {b - a for centres in straps.values() for a, b in zip(centres, centres[1:])}
    if len(steps) != 1:
        fail(f"tile supply straps are not on one pitch: {sorted(um(s) for s in steps)}")
    return steps.pop()


def pin_edge(macro):
    xs = [x1 for pin in macro["pins"].values() if pin["use"] == "SIGNAL" for _, x1, _, _, _ in pin["shapes"]]
    if xs and max(xs) < macro["width"] // 4:
        return "W"
    if xs and min(xs) > 3 * macro["width"] // 4:
        return "E"
    fail(f"{macro['name']} does not have all its signal pins on its west or east edge")


def sram_orient(edge, facing, flipped):
    turned = edge != facing
    if flipped:
        return "R180" if turned else "MX"
    return "MY" if turned else "R0"


def sram_y(macro, y, flipped, tracks):
    layer, centre = next(iter(signal_pin_centres(macro, tracks, "H").items()))
    _, offset, pitch = tracks[layer]
    if flipped:
        # mirrored in y, the pin centre lands at y0 + height - centre
        return snap(y, [(macro["height"] - centre, offset, pitch)])
    return snap(y, [(centre, offset, pitch)])


def port_order():
    def lane(n):
        return [f"result_tdata[{2 * n}]", f"result_tdata[{2 * n + 1}]"] + [f"ingest_tdata[{8 * n + b}]" for b in range(8)]

    def scan_ports(tiles):
        return [f"scan_{way}[{2 * t + k}]" for t in tiles for way in ("in", "out") for k in range(2)]

    # Scan ports of the west columns' tiles west of clk and of the east columns' tiles east of it,
    # with the ingest handshakes and reset on the west side and the result handshakes and scan
    # enable on the east side. Each side then has 20 pins, so clk falls in the middle of the group.
    control = scan_ports((0, 4, 1, 5)) + ["ingest_tvalid", "ingest_tready", "ingest_tlast", "rst_n", "clk",
                                          "scan_en", "result_tvalid", "result_tready", "result_tlast"]
    control += scan_ports((2, 6, 3, 7))
    return [name for n in range(16) for name in lane(n)] + control + [name for n in range(16, 32) for name in lane(n)]


def rows_of(depth):
    row = nm(ROW_HEIGHT)
    return math.ceil(depth / row) * row


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-lef", required=True)
    flow_home = os.environ.get("FLOW_HOME", "")
    parser.add_argument("--platform-dir", default=os.path.join(flow_home, "platforms", "asap7"))
    parser.add_argument("--sram-lef-dir", default=None, help="default: the platform's lef folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--aspect", type=float, default=ASPECT, help="die width over height")
    args = parser.parse_args()
    sram_dir = args.sram_lef_dir or os.path.join(args.platform_dir, "lef")

    tracks, track_lines = read_tracks(args.platform_dir)
    tile = read_lef_macro(args.tile_lef, TILE_MASTER)
    precoder = read_lef_macro(os.path.join(sram_dir, PRECODER_MASTER + ".lef"), PRECODER_MASTER)
    channel = read_lef_macro(os.path.join(sram_dir, CHANNEL_MASTER + ".lef"), CHANNEL_MASTER)
    tile_w, tile_h = tile["width"], tile["height"]
    pre_w, pre_h = precoder["width"], precoder["height"]
    chan_w, chan_h = channel["width"], channel["height"]
    halo = nm(HALO)
    margin = nm(CORE_MARGIN)

    # Columns as far apart as the channel limit allows, in whole track periods so that every
    # tile's pins stay on their tracks. The precoder pair in front of a tile is wider than the
    # tile, so the pitch sets the strip between the pair's pin edges.
    tile_x_constraints = [(centre, tracks[layer][1], tracks[layer][2])
                          for layer, centre in signal_pin_centres(tile, tracks, "V").items()]
    track_period = math.lcm(*(pitch for _, _, pitch in tile_x_constraints))
    column_step = (tile_w + nm(CHANNEL_MAX)) // track_period * track_period
    column_channel = column_step - tile_w
    feeder_strip = column_step - 2 * pre_w - nm(PAIR_GAP)
    if feeder_strip < 2 * halo + nm(ROW_MIN_WIDTH):
        fail(f"a column pitch of {um(column_step)} um leaves a feeder strip of only {um(feeder_strip)} um")

    # Row channel: the north row is mirrored, so its straps must land on the same M8 pitch as the
    # south row's. With the power strap at y0 + o (R0) and y1 + H - o (MX), y1 - y0 = H + c gives
    # c = 2o - 2H modulo the pitch.
    straps = supply_straps(tile, "M6")
    pitch = strap_pitch(straps)
    power_net = next(net for net, pin in tile["pins"].items() if pin["use"] == "POWER")
    first = straps[power_net][0]
    row_channel = nm(ROW_CHANNEL_MIN) + (2 * first - 2 * tile_h - nm(ROW_CHANNEL_MIN)) % pitch
    if row_channel > nm(CHANNEL_MAX):
        fail(f"row channel of {um(row_channel)} um is over {CHANNEL_MAX} um (strap pitch {um(pitch)})")
    south_phase = {net: {c % pitch for c in centres} for net, centres in straps.items()}
    north_phase = {net: {(tile_h + row_channel + tile_h - c) % pitch for c in centres} for net, centres in straps.items()}
    if south_phase != north_phase:
        fail("tile straps are not symmetric about the tile's centre line, so one M8 pitch cannot serve both rows")

    # Logic rows between a tile's pin edge and its precoder pair hold the tile's share of the
    # cells at the row density across one column pitch. The feeder strips add a little on top.
    logic_row = rows_of(nm(TILE_SHARE_AREA / ROW_DENSITY) * GRID // column_step)
    array_w = 3 * column_step + tile_w
    array_h = 2 * tile_h + row_channel
    pair_w = 2 * pre_w + feeder_strip
    front = halo + pre_h + halo + logic_row + halo

    # Height without the south band, then the band's depth across the die width that the aspect
    # gives. Two rounds settle both.
    fixed_h = margin + front + array_h + front + margin
    south_band = 0
    for _ in range(3):
        die_h = rows_of(fixed_h + south_band)
        die_w = round(args.aspect * die_h)
        south_band = rows_of(nm(SOUTH_SHARE_AREA / ROW_DENSITY) * GRID // (die_w - 2 * margin))
    die_h = margin + rows_of(fixed_h - margin + south_band)
    end_min = margin + halo + 2 * chan_w + nm(END_STRIP) + nm(END_GAP_MIN) + (pair_w - tile_w) // 2
    die_w = max(round(args.aspect * die_h), array_w + 2 * end_min)

    # Die width: whole sites, with the centre line on an M5 track for clk (216 + 864 k nm)
    site = nm(SITE_WIDTH)
    _, pin_offset, pin_track = tracks[PIN_LAYER]
    period = math.lcm(2 * site, 2 * pin_track)
    die_w = next(w for w in range(die_w - die_w % site, die_w + period + site, site)
                 if (w // 2 - pin_offset) % pin_track == 0 and w % 2 == 0)

    # Tiles: x on the tracks of their pin layers, y fixed by the bands
    array_x = snap((die_w - array_w) // 2, tile_x_constraints)
    south_y = margin + south_band + front
    north_y = south_y + tile_h + row_channel
    tiles = {}
    for column in range(4):
        x = array_x + column * column_step
        tiles[column] = (x, south_y, "R0")
        tiles[column + 4] = (x, north_y, "MX")

    # Precoder pairs in front of each tile, pin edges facing each other across the feeder strip
    pre_edge = pin_edge(precoder)
    srams = {}
    for t, (x, y, orient) in tiles.items():
        north = orient == "MX"
        pre_y = y + tile_h + halo + logic_row + halo if north else y - front + halo
        pre_y = sram_y(precoder, pre_y, north, tracks)
        pair_x = x + (tile_w - pair_w) // 2
        srams[(t, "precoder_a")] = (pair_x, pre_y, sram_orient(pre_edge, "E", north))
        srams[(t, "precoder_b")] = (pair_x + pre_w + feeder_strip, pre_y, sram_orient(pre_edge, "W", north))

    # Channel SRAMs at the ends, two columns each side of a shared strip. From west to east the
    # columns serve tiles 0, 1, 2, 3 below the array's centre line and 4, 5, 6, 7 above it.
    chan_edge = pin_edge(channel)
    centre_y = south_y + tile_h + row_channel // 2
    lower_y = sram_y(channel, centre_y - nm(CHANNEL_SRAM_GAP) // 2 - chan_h, False, tracks)
    upper_y = sram_y(channel, centre_y + nm(CHANNEL_SRAM_GAP) // 2, True, tracks)
    if lower_y < margin + south_band + halo or upper_y + chan_h > die_h - margin - halo:
        fail("the channel SRAM columns do not fit between the south band and the north edge")
    west_outer = margin + halo
    west_inner = west_outer + chan_w + nm(END_STRIP)
    east_outer = die_w - margin - halo - chan_w
    east_inner = east_outer - nm(END_STRIP) - chan_w
    columns = [(west_outer, "E"), (west_inner, "W"), (east_inner, "E"), (east_outer, "W")]
    for column, (x, facing) in enumerate(columns):
        srams[(column, "channel")] = (x, lower_y, sram_orient(chan_edge, facing, False))
        srams[(column + 4, "channel")] = (x, upper_y, sram_orient(chan_edge, facing, True))
    pair_edges = (srams[(0, "precoder_a")][0], srams[(3, "precoder_b")][0] + pre_w)
    end_gaps = (pair_edges[0] - west_inner - chan_w, east_inner - pair_edges[1])
    if min(end_gaps) < nm(END_GAP_MIN):
        fail(f"the channel SRAM columns come within {um(min(end_gaps))} um of the precoder pairs")

    # Pins on one track pitch, clk on the centre line, the order running from the west corner
    order = port_order()
    clock_index = order.index("clk")
    centre_x = die_w // 2
    reach = max(clock_index, len(order) - 1 - clock_index)
    pin_pitch = (centre_x - nm(PIN_CORNER_MARGIN)) // reach // pin_track * pin_track
    if pin_pitch < 4 * pin_track:
        fail(f"pin pitch of {um(pin_pitch)} um is too tight")
    pins = [(name, PIN_LAYER, centre_x + (index - clock_index) * pin_pitch) for index, name in enumerate(order)]

    write_tcl(args, track_lines, die_w, die_h, margin, tiles, srams, pins,
              array_x, south_y, array_w, array_h)

    core_w = die_w - 2 * margin
    sizes = [
        ("die", f"{um(die_w):.3f} x {um(die_h):.3f} um ({um(die_w) / um(die_h):.2f}:1)"),
        ("core", f"{um(core_w):.3f} x {um(die_h - 2 * margin):.3f} um"),
        ("tile", f"{um(tile_w):.3f} x {um(tile_h):.3f} um, M6 strap pitch {um(pitch):.3f} um"),
        ("channels", f"{um(column_channel):.3f} um between columns ({um(column_step):.3f} um pitch), "
                     f"{um(row_channel):.3f} um between rows"),
        ("feeder strip", f"{um(feeder_strip):.3f} um between precoder pin edges, "
                         f"{um(feeder_strip - 2 * halo):.3f} um of rows"),
        ("logic rows", f"{um(logic_row):.3f} um deep, {um(logic_row) * um(column_step):.0f} um2 a column "
                       f"for {TILE_SHARE_AREA:.0f} um2 of cells"),
        ("bands", f"{um(front + south_band):.3f} um south (port band {um(south_band):.3f} um, "
                  f"{um(south_band) * um(core_w):.0f} um2 for {SOUTH_SHARE_AREA:.0f} um2 of cells), "
                  f"{um(die_h - north_y - tile_h):.3f} um north"),
        ("ends", f"{um(pair_edges[0]):.3f} um west, {um(die_w - pair_edges[1]):.3f} um east of the precoder pairs, "
                 f"{um(end_gaps[0]):.3f} um and {um(end_gaps[1]):.3f} um from channel SRAMs to pairs"),
        ("pins", f"{len(pins)} on {PIN_LAYER} at {um(pin_pitch):.3f} um, clk at x = {um(centre_x):.3f}, "
                 f"{um(pins[0][2]):.3f} to {um(pins[-1][2]):.3f} um"),
    ]
    for key, value in sizes:
        print(f"{key:13s} {value}")


def write_tcl(args, track_lines, die_w, die_h, margin, tiles, srams, pins,
              array_x, array_y, array_w, array_h):
    def box(x1, y1, x2, y2):
        return f"{um(x1):.3f} {um(y1):.3f} {um(x2):.3f} {um(y2):.3f}"

    out = [f"# Generated by flow/sinr_top/floorplan.py from {os.path.basename(args.tile_lef)}; do not edit", ""]

    out += ["# die, core and rows",
            f"initialize_floorplan -site {SITE} -die_area {{{box(0, 0, die_w, die_h)}}} \\",
            f"  -core_area {{{box(margin, margin, die_w - margin, die_h - margin)}}}", ""]
    out += ["# routing tracks"] + track_lines + [""]

    out += ["# positions by tile index and role"]
    out.append("set tile_sites [dict create]")
    for t, (x, y, orient) in sorted(tiles.items()):
        out.append(f"dict set tile_sites {t} {{{um(x):.3f} {um(y):.3f} {orient}}}")
    out.append("set sram_sites [dict create]")
    for (t, role), (x, y, orient) in sorted(srams.items()):
        out.append(f"dict set sram_sites {t},{role} {{{um(x):.3f} {um(y):.3f} {orient}}}")
    out.append("")

    out += [
        "# find tiles and SRAMs by master and instance name",
        "set block [ord::get_db_block]",
        "set found [dict create]",
        "foreach inst [$block getInsts] {",
        "  set master [[$inst getMaster] getName]",
        "  set name [$inst getName]",
        f"  if {{$master eq \"{TILE_MASTER}\"}} {{",
        "    if {![regexp {u_tile(\\d+)$} $name -> index]} {",
        "      error \"tile $name does not match u_tile<n>\"",
        "    }",
        "    set key tile,$index",
        f"  }} elseif {{$master eq \"{CHANNEL_MASTER}\" || $master eq \"{PRECODER_MASTER}\"}} {{",
        "    if {![regexp {u_feeder(\\d+)\\W+u_(channel|precoder_a|precoder_b)\\W+u_macro$} $name -> index role]} {",
        "      error \"SRAM $name does not match u_feeder<n>/u_<role>/u_macro\"",
        "    }",
        f"    if {{($role eq \"channel\") != ($master eq \"{CHANNEL_MASTER}\")}} {{",
        "      error \"SRAM $name is a $master\"",
        "    }",
        "    set key $index,$role",
        "  } else {",
        "    continue",
        "  }",
        "  if {[dict exists $found $key]} {",
        "    error \"$name and [[dict get $found $key] getName] both claim $key\"",
        "  }",
        "  dict set found $key $inst",
        "}",
        "if {[dict size $found] != 32} {",
        "  error \"expected 8 tiles and 24 SRAMs, found [dict size $found]: [lsort [dict keys $found]]\"",
        "}",
        "",
        "# place them fixed",
        "dict for {key inst} $found {",
        "  if {[string match tile,* $key]} {",
        "    lassign [dict get $tile_sites [string range $key 5 end]] x y orient",
        "  } elseif {[dict exists $sram_sites $key]} {",
        "    lassign [dict get $sram_sites $key] x y orient",
        "  } else {",
        "    error \"no site for [$inst getName] ($key)\"",
        "  }",
        "  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact",
        "  $inst setPlacementStatus FIRM",
        "}",
        "",
    ]

    out += ["# plain channels: no cells and no rows inside the tile array",
            f"set array_box [list {box(array_x, array_y, array_x + array_w, array_y + array_h)}]",
            "create_blockage -region $array_box", ""]

    out += ["# SRAM halos",
            "set dbu [[ord::get_db_tech] getDbUnitsPerMicron]",
            "dict for {key inst} $found {",
            "  if {[string match tile,* $key]} {",
            "    continue",
            "  }",
            "  set bbox [$inst getBBox]",
            "  set region {}",
            "  foreach edge {xMin yMin xMax yMax} sign {-1 -1 1 1} {",
            f"    lappend region [expr {{[$bbox $edge] / double($dbu) + $sign * {HALO}}}]",
            "  }",
            "  create_blockage -inst [$inst getName] -region $region",
            "}", ""]

    out += ["# rows only where cells go, none touching the array",
            f"cut_rows -halo_width_x {HALO} -halo_width_y {HALO} -row_min_width {ROW_MIN_WIDTH:g}",
            "lassign [lmap v $array_box {expr {round($v * $dbu)}}] ax1 ay1 ax2 ay2",
            "foreach row [$block getRows] {",
            "  set rbox [$row getBBox]",
            "  if {[$rbox xMin] < $ax2 && [$rbox xMax] > $ax1 && [$rbox yMin] < $ay2 && [$rbox yMax] > $ay1} {",
            "    odb::dbRow_destroy $row",
            "  }",
            "}", ""]

    out += ["# pins, all on the south edge in the scheduler's order"]
    for name, layer, x in pins:
        out.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{um(x):.3f} 0}} -force_to_die_boundary")
    out.append("")

    out += ["# every signal port has one pin, on the south edge",
            "foreach bterm [$block getBTerms] {",
            "  if {[$bterm getSigType] in {POWER GROUND}} {",
            "    continue",
            "  }",
            "  set bpins [$bterm getBPins]",
            "  if {[llength $bpins] != 1 || [[$bterm getBBox] yMin] != 0} {",
            "    error \"port [$bterm getName] is not placed on the south edge\"",
            "  }",
            "}", ""]

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
