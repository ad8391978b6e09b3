"""Streams a routed DEF to GDS, with each cell's own layout in place of its LEF view."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells and blocks")
    parser.add_argument("--map", required=True, help="the kit's layer map for LEF and DEF")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF WITH ITS LEF VIEWS
    config = db.LEFDEFReaderConfiguration()
    config.map_file = args.map
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # CELL LAYOUTS
    # Every LEF macro in the layout is emptied and marked as a ghost, so that reading the
    # layouts fills it. A cell that two layouts hold is taken from the first.
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macros.add(words[1])
    placed = set()
    for cell in layout.each_cell():
        if cell.name in macros:
            cell.clear()
            cell.ghost_cell = True
            placed.add(cell.name)
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        layout.read(path, gds_options)

    # NO CELL LEFT WITHOUT LAYOUT
    missing = sorted(name for name in placed if layout.cell(name).is_empty() and layout.cell(name).child_cells() == 0)
    if missing:
        sys.exit("cells without layout: " + " ".join(missing))

    # TOP CELL ALONE
    keep = db.Layout()
    keep.dbu = layout.dbu
    keep_top = keep.create_cell(args.top)
    keep_top.copy_tree(top)
    keep.write(args.out)
    print(f"wrote {args.out}: {len(placed)} cell layouts placed in {args.top}")


if __name__ == "__main__":
    main()
