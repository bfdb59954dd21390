#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

WITHDRAWN = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
FAMILY = re.compile(r"RM_IHPSG13_2P_1024x32\w*")   # the same organization under any option suffix
SUFFIXES = {".v", ".sv", ".vg", ".def", ".lef", ".lib"}
TOLERANCE_UM = 0.005


def cannot_run(message):
    print(f"check_withdrawn: cannot run: {message}", file=sys.stderr)
    sys.exit(2)


def lef_sizes(text):
    """{macro: (width, height)} of every MACRO with a SIZE."""
    sizes = {}
    for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match[2], re.M)
        if size:
            sizes[match[1]] = (float(size[1]), float(size[2]))
    return sizes


def withdrawn_shape():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        cannot_run("PDK_ROOT is not set, so the withdrawn macro's shape is unknown")
    lef = Path(pdk_root) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef" / f"{WITHDRAWN}.lef"
    if not lef.is_file():
        cannot_run(f"no {lef}, so the withdrawn macro's shape is unknown")
    size = lef_sizes(lef.read_text(errors="replace")).get(WITHDRAWN)
    if not size:
        cannot_run(f"{lef} gives no SIZE for {WITHDRAWN}")
    return size


def same_shape(size, shape):
    return any(abs(size[0] - width) <= TOLERANCE_UM and abs(size[1] - height) <= TOLERANCE_UM
               for width, height in (shape, shape[::-1]))


def inputs(paths):
    found = []
    for name in paths:
        path = Path(name)
        if path.is_dir():
            found += sorted(file for file in path.rglob("*") if file.is_file() and file.suffix in SUFFIXES)
        elif path.is_file():
            found.append(path)
        else:
            cannot_run(f"{name} does not exist")
    if not found:
        cannot_run(f"no netlist, DEF, LEF or Liberty file among {' '.join(paths)}")
    return found


def instanced_cells(path, text):
    """Cell names that a netlist instantiates or a DEF places."""
    if path.suffix == ".def":
        section = re.search(r"^\s*COMPONENTS\b.*?^\s*END\s+COMPONENTS", text, re.M | re.S)
        return set(re.findall(r"^\s*-\s+\S+\s+(\S+)", section[0], re.M)) if section else set()
    return set(re.findall(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?\\?[\w.$\[\]]+\s*\(", text, re.M | re.S))


def main():
    parser = argparse.ArgumentParser(description="Fail where the withdrawn SRAM macro or its shape appears.")
    parser.add_argument("paths", nargs="+", help="netlists, DEF, LEF or Liberty files, or folders of them")
    args = parser.parse_args()

    shape = withdrawn_shape()
    files = inputs(args.paths)
    texts = {path: path.read_text(errors="replace") for path in files}
    findings = []

    # NAMES
    for path, text in texts.items():
        for number, line in enumerate(text.splitlines(), 1):
            for name in sorted(set(FAMILY.findall(line))):
                findings.append(f"{path}:{number}: names {name}")

    # SHAPES
    sizes = {}
    for path, text in texts.items():
        if path.suffix == ".lef":
            for macro, size in lef_sizes(text).items():
                sizes[macro] = size
                if same_shape(size, shape) and not FAMILY.fullmatch(macro):
                    findings.append(f"{path}: MACRO {macro} has the withdrawn shape {size[0]:g} x {size[1]:g} um")
    for path, text in texts.items():
        if path.suffix in (".v", ".sv", ".vg", ".def"):
            for cell in sorted(instanced_cells(path, text)):
                if cell in sizes and same_shape(sizes[cell], shape) and not FAMILY.fullmatch(cell):
                    findings.append(f"{path}: instance of {cell}, which has the withdrawn shape")

    for finding in findings:
        print(finding)
    if findings:
        print(f"check_withdrawn: FAIL, {len(findings)} findings in {len(files)} files")
        sys.exit(1)
    print(f"check_withdrawn: pass, {len(files)} files, no {WITHDRAWN} and no macro of {shape[0]:g} x {shape[1]:g} um")


if __name__ == "__main__":
    main()
