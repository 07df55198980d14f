#!/usr/bin/env python3
"""Streams a routed level's DEF to GDS with the platform's layer map, the kit's cells kept as instances."""

import argparse
import re
import sys

import klayout.db as db


def fail(message):
    sys.exit(f"gds.py: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--allow-empty", nargs="*", default=[], help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config

    # The technology's own LEF path is relative to where it was installed, so
    # every LEF is named here with its full path.
    config.read_lef_with_def = False
    config.lef_files = args.lef
    config.macro_layout_files = args.gds
    config.macro_resolution_mode = 0

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    if top is None:
        fail(f"{args.def_file} gave no single top cell")

    # Every cell that the design places must come from a GDS, not from its LEF
    macros = set()
    for path in args.lef[1:]:
        with open(path) as handle:
            macros |= set(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.M))
    placed = {layout.cell(index).name for index in top.each_child_cell()} & macros
    sources = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        sources |= {cell.name for cell in library.each_cell()}
    missing = sorted(name for name in placed if name not in sources and name not in args.allow_empty)
    if missing:
        fail(f"{len(missing)} cells have no layout, for example {', '.join(missing[:5])}")
    empty = sorted(name for name in placed if layout.cell(layout.cell_by_name(name)).is_empty())
    if empty:
        fail(f"{len(empty)} cells are empty, for example {', '.join(empty[:5])}")

    write_options = db.SaveLayoutOptions()
    write_options.format = "GDS2"
    write_options.gds2_write_timestamps = False
    layout.write(args.out, write_options)
    count = sum(1 for instance in top.each_inst() if instance.cell.name in placed)
    print(f"{args.out}: top cell {top.name}, {count} cells of {len(placed)} kinds")


if __name__ == "__main__":
    main()
