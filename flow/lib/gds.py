#!/usr/bin/env python3
"""Stream a routed DEF to GDS"""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--views", required=True, help="lines of 'lef PATH' and 'gds PATH'")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may have no layout")
    args = parser.parse_args()

    lefs = []
    gdss = []
    with open(args.views) as stream:
        for line in stream:
            kind, path = line.split()
            (lefs if kind == "lef" else gdss).append(os.path.abspath(path))

    # The platform's technology file gives the layer map. Its LEF paths
    # would count from the DEF's folder, so every LEF is named here with an
    # absolute path instead.
    tech = db.Technology()
    tech.load(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyt"))
    options = tech.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    print(f"gds: reading {args.def_file} with {len(lefs)} LEF files", flush=True)
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Empty the cells that the LEF views made, except vias, and take their
    # layout from the kit's GDS.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in gdss:
        print(f"gds: merging {path}", flush=True)
        layout.read(path)

    # keep only the design's tree
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in result.each_cell():
        if cell.is_empty():
            if allowed and allowed.match(cell.name):
                print(f"gds: {cell.name} has no layout in the kit and stays empty")
            else:
                print(f"gds: ERROR {cell.name} has no layout")
                errors += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print(f"gds: ERROR {cell.name} is not placed in {args.top}")
            errors += 1
    if errors:
        sys.exit(f"gds: {errors} errors, no GDS written")

    # the output may carry a temporary suffix, so the format is named
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    result.write(args.out, save)
    print(f"gds: wrote {args.out}, {sum(1 for _ in result.each_cell())} cells")


if __name__ == "__main__":
    main()
