#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def site_step(def_file):
    with open(def_file) as stream:
        for line in stream:
            match = re.match(r"\s*ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+) \d+ ;", line)
            if match:
                return int(match.group(1))
    sys.exit(f"make_starts: {def_file} has no ROW")


# ONE CELL MOVED
# The cell is shifted by one site to the east in a copy of the DEF and in a copy of the GDS.
def move_cell(args):
    step = site_step(args.def_file)
    pattern = re.compile(rf"^(\s*- {re.escape(args.cell)} \S+ .*\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \) \S+ ;\s*)$")
    moved = 0
    with open(args.def_file) as source, open(args.out_def, "w") as target:
        for line in source:
            match = pattern.match(line)
            if match:
                line = f"{match.group(1)}{int(match.group(2)) + step}{match.group(3)}"
                moved += 1
            target.write(line)
    if moved != 1:
        sys.exit(f"make_starts: {args.cell} placed {moved} times in {args.def_file}")

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    found = [instance for instance in top.each_inst() if instance.prop_id and
             any(value == args.cell for _, value in layout.properties(instance.prop_id))]
    if len(found) != 1:
        sys.exit(f"make_starts: {args.cell} found {len(found)} times in {args.gds}")
    found[0].transform(db.Trans(step, 0))
    layout.write(args.out_gds)
    print(f"make_starts: {args.cell} moved by {step} in {args.out_def} and {args.out_gds}")


# ONE SHAPE MOVED
# The first shape on the layer in the cell's own layout is shifted by 10 database units.
def move_shape(args):
    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.cell)
    layer, datatype = (int(value) for value in args.layer.split("/"))
    index = layout.find_layer(layer, datatype)
    if cell is None or index is None or cell.shapes(index).is_empty():
        sys.exit(f"make_starts: {args.cell} has no shape on {args.layer} in {args.gds}")
    shape = next(iter(cell.shapes(index).each()))
    shape.transform(db.Trans(10, 0))
    layout.write(args.out_gds)
    print(f"make_starts: a shape of {args.cell} on {args.layer} moved by 10 in {args.out_gds}")


# A METAL CHANGE
# One wire of the top on Metal2 is shifted by one track and one of the top's vias is copied one
# track away, as a metal-only change would do.
def metal_change(args):
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    index = layout.find_layer(10, 0)
    if index is None or top.shapes(index).is_empty():
        sys.exit(f"make_starts: {args.top} has no wire on Metal2 in {args.gds}")
    shape = next(iter(top.shapes(index).each()))
    shape.transform(db.Trans(0, 420))
    via = next((instance for instance in top.each_inst() if instance.cell.name.startswith("VIA_")), None)
    if via is None:
        sys.exit(f"make_starts: {args.top} has no via in {args.gds}")
    copy = top.insert(via.cell_inst)
    copy.transform(db.Trans(480, 0))
    layout.write(args.out_gds)
    print(f"make_starts: a Metal2 wire moved and a {via.cell.name} added in {args.out_gds}")


# A LAYER OUTSIDE THE KIT
def stray_layer(args):
    layout = db.Layout()
    top = layout.create_cell(args.top)
    top.shapes(layout.layer(255, 99)).insert(db.Box(0, 0, 1000, 1000))
    layout.write(args.out_gds)
    print(f"make_starts: {args.top} with a box on 255/99 in {args.out_gds}")


def main():
    parser = argparse.ArgumentParser(description="Bad starts for the base-layer check.")
    commands = parser.add_subparsers(dest="command", required=True)
    cell = commands.add_parser("cell")
    cell.add_argument("--def", dest="def_file", required=True)
    cell.add_argument("--gds", required=True)
    cell.add_argument("--top", required=True)
    cell.add_argument("--cell", required=True)
    cell.add_argument("--out-def", required=True)
    cell.add_argument("--out-gds", required=True)
    shape = commands.add_parser("shape")
    shape.add_argument("--gds", required=True)
    shape.add_argument("--cell", required=True)
    shape.add_argument("--layer", required=True)
    shape.add_argument("--out-gds", required=True)
    metal = commands.add_parser("metal")
    metal.add_argument("--gds", required=True)
    metal.add_argument("--top", required=True)
    metal.add_argument("--out-gds", required=True)
    stray = commands.add_parser("stray")
    stray.add_argument("--top", required=True)
    stray.add_argument("--out-gds", required=True)
    args = parser.parse_args()
    {"cell": move_cell, "shape": move_shape, "metal": metal_change, "stray": stray_layer}[args.command](args)


if __name__ == "__main__":
    main()
