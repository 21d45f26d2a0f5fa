#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the standard cells' layouts merged in."""
import argparse
import re
import sys

import klayout.db as db


def layer_map(lyt_path):
    # The technology file's LEF/DEF layer map, as KLayout writes it
    text = open(lyt_path).read()
    match = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not match:
        sys.exit(f"merge_gds: no LEF/DEF layer map in {lyt_path}")
    entries = re.findall(r"'([^']*)'", match.group(1))
    mapping = db.LayerMap()
    for index, entry in enumerate(entries):
        mapping.map(entry, index)
    return mapping


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="fakeram.*")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    config = db.LEFDEFReaderConfiguration()
    config.lef_files = args.lef
    config.layer_map = layer_map(args.lyt)
    config.create_other_layers = False
    # The keep-out and channel blockages are the router's, not drawn layers
    config.produce_blockages = False
    # Cells come in empty from the DEF and take their layout from the GDS libraries
    config.macro_resolution_mode = 2
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    libraries = {}
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            libraries.setdefault(cell.name, (library, cell))

    missing = []
    merged = 0
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name in libraries:
            library, source = libraries[cell.name]
            cell.clear()
            cell.copy_tree(source)
            merged += 1
        elif re.fullmatch(args.allow_empty, cell.name):
            cell.clear()
        elif cell.is_empty() or cell.is_ghost_cell():
            missing.append(cell.name)
    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

    layout.write(args.out)
    print(f"merge_gds: {merged} cells merged, top {top.name}, written to {args.out}")


if __name__ == "__main__":
    main()
