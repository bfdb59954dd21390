#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF with the layouts of its cells, each cell once.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file that names the LEFs and the layer map")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells, in order of precedence")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)

    # The technology names its LEFs relative to the DEF's folder; one that is not there leaves the
    # wires without their widths, without an error from the reader.
    base = os.path.dirname(os.path.abspath(args.def_file))
    options = technology.load_layout_options
    missing = [path for path in options.lefdef_config.lef_files
               if not os.path.exists(os.path.join(base, path))]
    for path in missing:
        print(f"merge_gds: LEF {os.path.normpath(os.path.join(base, path))} is missing", file=sys.stderr)
    if missing:
        sys.exit(1)
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)

    # The cells that the DEF places stand empty, to be filled by the first file that holds them.
    # A partition's GDS brings the kit's cells and macros again, and those copies are skipped,
    # so that no shape is drawn twice.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
            cell.ghost_cell = True
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        layout.read(path, options)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = [cell.name for cell in result.each_cell()
             if cell.is_empty() and not (allowed and allowed.match(cell.name))]
    orphans = [cell.name for cell in result.each_cell() if cell.name != args.top and cell.parent_cells() == 0]
    for name in empty:
        print(f"merge_gds: cell {name} has no layout", file=sys.stderr)
    for name in orphans:
        print(f"merge_gds: cell {name} is placed nowhere", file=sys.stderr)
    if empty or orphans:
        sys.exit(1)
    result.write(args.out)
    print(f"merge_gds: {args.out} with {result.cells()} cells")


if __name__ == "__main__":
    main()
