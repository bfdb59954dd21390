#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import Counter

KINDS = [
    ("macro", r"RM_IHPSG13_\w+"),
    ("buffer", r"sg13g2_(buf|dlygate)\w*"),
    ("tie", r"sg13g2_tie(hi|lo)"),
    ("flop", r"sg13g2_s?df\w*"),
    ("latch", r"sg13g2_dl[hl]\w*"),
    ("clock_gate", r"sg13g2_s?lgcp\w*"),
    ("logic", r"sg13g2_\w+"),
]
COLUMNS = ["cells", "logic", "flop", "buffer", "tie", "macro", "cell_area", "logic_area", "macro_area"]


def kind_of(cell):
    return next((kind for kind, pattern in KINDS if re.fullmatch(pattern, cell)), None)


def read_areas(paths):
    areas = {}
    for path in paths:
        text = open(path, errors="replace").read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{(.*?)\barea\s*:\s*([\d.eE+-]+)', text, re.S):
            areas.setdefault(match[1], float(match[3]))
    return areas


def read_netlist(path):
    """{module: [(cell, instance)]} of a structural netlist."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", "", open(path, errors="replace").read(), flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, re.S):
        body = re.sub(r"\b(input|output|inout|wire|assign)\b[^;]*;", "", match[2].split(";", 1)[1], flags=re.S)
        instances = re.findall(r"(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\(", body)
        modules[match[1]] = [(cell.lstrip("\\"), name.lstrip("\\")) for cell, name in instances]
    return {name.lstrip("\\"): instances for name, instances in modules.items()}


def main():
    parser = argparse.ArgumentParser(description="Cells and area of a netlist by unit, hierarchy included.")
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("--lib", action="append", help="Liberty files for the areas (default: the slow corner)")
    parser.add_argument("--depth", type=int, default=2)
    args = parser.parse_args()

    libs = args.lib or [os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")]
    libs += [] if args.lib else sorted(glob.glob("build/macros/lib/*_slow_1p08V_125C.lib"))
    areas = read_areas(libs)
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"unit_cells: no module {args.top} in {args.netlist}")

    # COUNTS BY MODULE, HIERARCHY INCLUDED
    totals, blocks = {}, Counter()

    def count(module):
        if module in totals:
            return totals[module]
        found = Counter()
        for cell, _ in modules[module]:
            if cell in modules:
                found.update(count(cell))
                continue
            kind = kind_of(cell)
            if kind is None or cell not in areas:
                blocks[cell] += 1
                continue
            found["cells"] += 1
            found[kind] += 1
            found["macro_area" if kind == "macro" else "cell_area"] += areas[cell]
            if kind not in ("buffer", "tie", "macro"):
                found["logic_area"] += areas[cell]
        found["logic"] = found["cells"] - found["buffer"] - found["tie"] - found["macro"]
        totals[module] = found
        return found

    rows = []

    def walk(module, label, depth):
        rows.append((label, module, count(module)))
        for cell, name in modules[module]:
            if cell in modules and depth < args.depth:
                walk(cell, f"{label}/{name}" if label else name, depth + 1)

    walk(args.top, "", 0)
    own = Counter(totals[args.top])
    for cell, _ in modules[args.top]:
        if cell in modules:
            own.subtract(totals[cell])
    rows.insert(1, (f"{args.top} (own)", args.top, own))
    print(f"{'instance':40} {'module':28} " + " ".join(f"{column:>10}" for column in COLUMNS))
    for label, module, figures in rows:
        print(f"{label or args.top:40} {module:28} " + " ".join(
            f"{figures[column]:10.0f}" if "area" in column else f"{figures[column]:10d}" for column in COLUMNS))
    if blocks:
        print("not counted (no Liberty cell): " + ", ".join(f"{cell} x{number}" for cell, number in sorted(blocks.items())))
    print("logic: cells less buffers, ties and macros; areas in um2: standard cells, the same less buffers and ties, macros")


if __name__ == "__main__":
    main()
