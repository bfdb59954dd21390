#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def lef_size(path, name):
    text = open(path).read()
    match = re.search(rf"MACRO {re.escape(name)}\b.*?\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.S)
    return (float(match.group(1)), float(match.group(2))) if match else None


def netlist_masters(path):
    masters = set()
    declaration = re.compile(r"^\s*(?!module\b|input\b|output\b|inout\b|wire\b|assign\b)([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
    with open(path) as stream:
        for line in stream:
            match = declaration.match(line)
            if match:
                masters.add(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description="Read a hand-off GDS back against its LEF and netlist.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="expected top cell")
    parser.add_argument("--lef", nargs="+", required=True, help="the level's abstract, then those of its blocks")
    parser.add_argument("--netlist", required=True, help="the level's routed netlist")
    parser.add_argument("--boundary", default="189/4", help="layer/datatype of the placement boundary")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    args = parser.parse_args()

    failures = []

    def fail(text):
        failures.append(text)
        print(f"handoff check {args.top} gds: FAIL {text}")

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"handoff check {args.top} gds: FAIL {args.gds} unreadable: {error}")
        sys.exit(1)

    tops = [cell.name for cell in layout.top_cells()]
    print(f"handoff check {args.top} gds: {layout.cells()} cells, top cells {tops}")
    if tops != [args.top]:
        fail(f"top cells {tops}, expected only {args.top}")
        sys.exit(1)

    # OUTLINE
    # Each block's placement boundary must equal the SIZE of its abstract. Pin shapes may stand
    # outside it, and their overhang is reported.
    layer, datatype = (int(value) for value in args.boundary.split("/"))
    boundary_layer = layout.find_layer(layer, datatype)
    for lef in args.lef:
        name = re.search(r"MACRO (\S+)", open(lef).read())
        name = name.group(1) if name else None
        size = lef_size(lef, name) if name else None
        if size is None:
            fail(f"{lef} gives no macro SIZE")
            continue
        cell = layout.cell(name)
        if cell is None:
            fail(f"no cell {name} in the GDS")
            continue
        outline = cell.dbbox_per_layer(boundary_layer) if boundary_layer is not None else db.DBox()
        expected = db.DBox(0, 0, *size)
        whole = cell.dbbox()
        overhang = max(expected.left - whole.left, expected.bottom - whole.bottom,
                       whole.right - expected.right, whole.top - expected.top, 0.0)
        print(f"handoff check {args.top} gds: {name} boundary {outline}, LEF SIZE {size[0]} x {size[1]}, "
              f"shapes {whole}, overhang {overhang:.3f} um")
        if outline != expected:
            fail(f"{name} boundary {outline} differs from the LEF's {expected}")

    # CELLS
    # Every master of the netlist must have a layout, and only the kit's bit-cell shells may be empty.
    names = {cell.name for cell in layout.each_cell()}
    masters = netlist_masters(args.netlist)
    missing = sorted(masters - names)
    if missing:
        fail(f"{len(missing)} masters of the netlist have no cell, such as {missing[:5]}")
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.is_empty() and not (allowed and allowed.match(cell.name)))
    if empty:
        fail(f"{len(empty)} cells without layout, such as {empty[:5]}")
    print(f"handoff check {args.top} gds: {len(masters)} masters of the netlist, each with a cell")

    if failures:
        print(f"handoff check {args.top} gds: {len(failures)} failures")
        sys.exit(1)
    print(f"handoff check {args.top} gds: PASS")


if __name__ == "__main__":
    main()
