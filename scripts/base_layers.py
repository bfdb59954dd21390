#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

FORMAT = "1"

# LAYERS
# The interconnect stack of IHP SG13G2, each with all its datatypes (drawing, pin, text, res and
# the rest). Every other layer of the kit counts as base: the front-end masks and the marker layers.
METAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4",
                "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"}
DEFAULT_LAYER_TABLE = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"

# COMPONENTS
FILL_MASTER = re.compile(r"^sg13g2_(fill|decap)_\d+$")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
STATUSES = {"PLACED", "FIXED", "COVER"}


class CannotRun(Exception):
    pass


def digest(chunks):
    hasher = hashlib.sha256()
    for chunk in chunks:
        hasher.update(chunk)
    return hasher.hexdigest()


# LAYER TABLE

def layer_table(path):
    if not path:
        root = os.environ.get("PDK_ROOT")
        if not root:
            raise CannotRun("PDK_ROOT is not set and no --layer-table was given")
        path = os.path.join(root, DEFAULT_LAYER_TABLE)
    if not os.path.isfile(path):
        raise CannotRun(f"layer table {path} is missing")
    table = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        match = re.fullmatch(r"\s*(\d+)/(\d+)\s*", source or "")
        if name and match:
            table[(int(match.group(1)), int(match.group(2)))] = name.strip()
    if not table:
        raise CannotRun(f"layer table {path} names no layer")
    return table


def layer_class(name):
    return "metal" if name.split(".")[0] in METAL_LAYERS else "base"


# DEF
# Only the header and the components are read. The wiring and the pins are metal, and the GDS
# covers them.

def read_def(path):
    if not os.path.isfile(path):
        raise CannotRun(f"DEF {path} is missing")
    with open(path, "rb") as stream:
        stream.seek(0, os.SEEK_END)
        stream.seek(max(0, stream.tell() - 256))
        if not re.search(rb"END DESIGN\s*$", stream.read()):
            raise CannotRun(f"DEF {path} does not end with END DESIGN")

    design = {"name": None, "units": None, "die": None}
    components = {}
    declared = None
    statement = []
    statement_line = 0
    section = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not section:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(points) != 2:
                        raise CannotRun(f"DEF {path}:{number}: DIEAREA is not a rectangle: {line.strip()}")
                    design["die"] = tuple(int(value) for point in points for value in point)
                elif words[0] == "COMPONENTS":
                    declared = int(words[1])
                    section = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if statement:
                    raise CannotRun(f"DEF {path}:{statement_line}: component without its closing ';'")
                break
            if not statement:
                statement_line = number
            statement.extend(words)
            if statement[-1] == ";":
                name, entry = parse_component(statement, path, statement_line)
                if name in components:
                    raise CannotRun(f"DEF {path}:{statement_line}: component {name} appears twice")
                components[name] = entry
                statement = []
        else:
            raise CannotRun(f"DEF {path} has no complete COMPONENTS section")

    for key, value in design.items():
        if value is None:
            raise CannotRun(f"DEF {path} has no {key.upper() if key != 'name' else 'DESIGN'} line")
    if declared != len(components):
        raise CannotRun(f"DEF {path}: COMPONENTS declares {declared}, {len(components)} read")
    return design, components


def parse_component(words, path, number):
    text = " ".join(words)
    if len(words) < 4 or words[0] != "-":
        raise CannotRun(f"DEF {path}:{number}: unparsed component: {text}")
    name, master = words[1], words[2]
    place = None
    index = 3
    while words[index] != ";":
        if words[index] != "+" or index + 1 >= len(words):
            raise CannotRun(f"DEF {path}:{number}: unparsed component: {text}")
        keyword = words[index + 1]
        if keyword == "SOURCE":
            index += 3
        elif keyword in STATUSES:
            fields = words[index + 2:index + 7]
            if (len(fields) < 5 or fields[0] != "(" or fields[3] != ")" or fields[4] not in ORIENTATIONS
                    or not re.fullmatch(r"-?\d+", fields[1]) or not re.fullmatch(r"-?\d+", fields[2])):
                raise CannotRun(f"DEF {path}:{number}: unparsed placement: {text}")
            place = (int(fields[1]), int(fields[2]), fields[4], keyword)
            index += 7
        elif keyword == "UNPLACED":
            place = (None, None, "-", keyword)
            index += 2
        else:
            raise CannotRun(f"DEF {path}:{number}: unknown component keyword {keyword}: {text}")
        if index >= len(words):
            raise CannotRun(f"DEF {path}:{number}: unparsed component: {text}")
    if place is None:
        place = (None, None, "-", "UNPLACED")
    return name, (master,) + place


# GDS
# Each cell under the top is digested once, on its own shapes and its own instances, so the
# layout is never flattened. A layer's digest runs over every cell whose tree reaches that layer,
# in name order: the cell's shapes on the layer and its instances of cells that reach it. A moved
# instance therefore changes every layer of the moved cell. Shapes are compared as polygons in
# database units, so a box, a path and a boundary of the same outline are equal, and the net
# names that the GDS carries as properties are left out.

def shape_text(shape):
    if shape.is_text():
        return str(shape.text)
    if shape.is_box() or shape.is_path() or shape.is_polygon() or shape.is_simple_polygon():
        return str(shape.polygon)
    return shape.to_s()


def instance_text(instance):
    text = str(instance.cplx_trans)
    if instance.is_regular_array():
        text += f" array {instance.a} {instance.b} {instance.na} {instance.nb}"
    return text


def instance_name(layout, instance):
    if not instance.prop_id:
        return "-"
    return ",".join(str(value) for _, value in layout.properties(instance.prop_id))


def read_gds(path, top_name, table):
    import klayout.db as db

    if not os.path.isfile(path):
        raise CannotRun(f"GDS {path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"GDS {path} cannot be read: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CannotRun(f"GDS {path} has no cell {top_name}")

    infos = {index: layout.get_info(index) for index in layout.layer_indexes()}
    under_top = set(top.called_cells()) | {top.cell_index()}

    # cells, children first
    local = {}
    reach = {}
    children = {}
    hierarchy_lines = {}
    for index in layout.each_cell_bottom_up():
        if index not in under_top:
            continue
        cell = layout.cell(index)
        shapes = {}
        for layer, info in infos.items():
            container = cell.shapes(layer)
            if container.is_empty():
                continue
            number = (info.layer, info.datatype)
            texts = sorted(shape_text(shape) for shape in container.each())
            shapes[number] = (len(texts), digest(text.encode() + b"\n" for text in texts))
        by_child = {}
        names = []
        for instance in cell.each_inst():
            child = layout.cell(instance.cell_index).name
            placement = instance_text(instance)
            by_child.setdefault(child, []).append(placement)
            names.append(f"{child} {placement} {instance_name(layout, instance)}")
        local[cell.name] = shapes
        children[cell.name] = {child: (len(lines), "\n".join(sorted(lines)).encode())
                               for child, lines in by_child.items()}
        hierarchy_lines[cell.name] = sorted(names)
        layers = set(shapes)
        for child in by_child:
            layers |= reach[child]
        reach[cell.name] = layers

    unknown = sorted({number for layers in reach.values() for number in layers} - set(table))
    if unknown:
        listed = ", ".join(f"{layer}/{datatype}" for layer, datatype in unknown)
        raise CannotRun(f"GDS {path} has layers that the kit's layer table does not name: {listed}")

    # per cell and layer
    rows = {}
    for name in sorted(reach):
        for number in sorted(reach[name]):
            shape_count, shape_digest = local[name].get(number, (0, digest([])))
            blocks = [(child, count, lines) for child, (count, lines) in sorted(children[name].items())
                      if number in reach[child]]
            instance_count = sum(count for _, count, _ in blocks)
            instance_digest = digest(child.encode() + b"\n" + lines + b"\n" for child, _, lines in blocks)
            rows[(name, number)] = (shape_count, shape_digest, instance_count, instance_digest)

    # per layer
    layers = {}
    for number in sorted({number for _, number in rows}):
        cells = [(name, row) for (name, layer), row in sorted(rows.items()) if layer == number]
        layers[number] = {
            "name": table[number],
            "class": layer_class(table[number]),
            "digest": digest(f"{name} {row[1]} {row[3]}\n".encode() for name, row in cells),
            "cells": len(cells),
            "shapes": sum(row[0] for _, row in cells),
            "instances": sum(row[2] for _, row in cells),
        }

    # hierarchy, with instance names; the base hierarchy leaves out the cells that hold only
    # metal and vias, so that a metal change passes it
    metal_only = {name for name, layers_reached in reach.items()
                  if layers_reached and all(layer_class(table[number]) == "metal" for number in layers_reached)}
    hierarchy = {}
    for kind in ("all", "base"):
        lines_by_cell = {}
        for name in sorted(hierarchy_lines):
            if kind == "base" and name in metal_only:
                continue
            lines = hierarchy_lines[name]
            if kind == "base":
                lines = [line for line in lines if line.split(" ", 1)[0] not in metal_only]
            lines_by_cell[name] = lines
        cell_digests = {name: digest(line.encode() + b"\n" for line in lines) for name, lines in lines_by_cell.items()}
        hierarchy[kind] = {
            "digest": digest(f"{name} {value}\n".encode() for name, value in cell_digests.items()),
            "cells": len(cell_digests),
            "instances": sum(len(lines) for lines in lines_by_cell.values()),
            "by_cell": {name: (len(lines_by_cell[name]), value) for name, value in cell_digests.items()},
        }
    return {"top": top_name, "dbu": layout.dbu, "layers": layers, "rows": rows, "hierarchy": hierarchy}


# RECORD

def number_text(number):
    return f"{number[0]}/{number[1]}"


def write_record(path, header, design, components, gds):
    lines = [header, f"format\t{FORMAT}"]
    die = "\t".join(str(value) for value in design["die"])
    lines.append(f"design\t{design['name']}\t{design['units']}\t{die}")
    lines.append(f"gds\t{gds['top']}\t{gds['dbu']:g}")
    for number, layer in gds["layers"].items():
        lines.append(f"layer\t{layer['name']}\t{number_text(number)}\t{layer['class']}\t{layer['digest']}\t"
                     f"{layer['cells']}\t{layer['shapes']}\t{layer['instances']}")
    for kind, entry in gds["hierarchy"].items():
        lines.append(f"hierarchy\t{kind}\t{entry['digest']}\t{entry['cells']}\t{entry['instances']}")
    for (name, number), row in gds["rows"].items():
        lines.append(f"gdscell\t{name}\t{number_text(number)}\t{row[0]}\t{row[1]}\t{row[2]}\t{row[3]}")
    for kind, entry in gds["hierarchy"].items():
        for name, (count, value) in entry["by_cell"].items():
            lines.append(f"gdstree\t{kind}\t{name}\t{count}\t{value}")
    for name in sorted(components):
        master, x, y, orientation, status = components[name]
        lines.append(f"component\t{name}\t{master}\t{'-' if x is None else x}\t{'-' if y is None else y}\t"
                     f"{orientation}\t{status}")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def read_record(path):
    if not os.path.isfile(path):
        raise CannotRun(f"record {path} is missing")
    record = {"design": None, "gds": None, "layers": {}, "hierarchy": {}, "rows": {}, "trees": {},
              "components": {}, "format": None}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "format":
                    record["format"] = fields[1]
                elif kind == "design":
                    record["design"] = {"name": fields[1], "units": int(fields[2]),
                                        "die": tuple(int(value) for value in fields[3:7])}
                elif kind == "gds":
                    record["gds"] = {"top": fields[1], "dbu": float(fields[2])}
                elif kind == "layer":
                    layer = tuple(int(value) for value in fields[2].split("/"))
                    record["layers"][layer] = {"name": fields[1], "class": fields[3], "digest": fields[4],
                                               "cells": int(fields[5]), "shapes": int(fields[6]),
                                               "instances": int(fields[7])}
                elif kind == "hierarchy":
                    record["hierarchy"][fields[1]] = {"digest": fields[2], "cells": int(fields[3]),
                                                      "instances": int(fields[4])}
                elif kind == "gdscell":
                    layer = tuple(int(value) for value in fields[2].split("/"))
                    record["rows"][(fields[1], layer)] = (int(fields[3]), fields[4], int(fields[5]), fields[6])
                elif kind == "gdstree":
                    record["trees"].setdefault(fields[1], {})[fields[2]] = (int(fields[3]), fields[4])
                elif kind == "component":
                    x = None if fields[3] == "-" else int(fields[3])
                    y = None if fields[4] == "-" else int(fields[4])
                    record["components"][fields[1]] = (fields[2], x, y, fields[5], fields[6])
                else:
                    raise ValueError(kind)
            except (ValueError, IndexError):
                raise CannotRun(f"record {path}:{number}: unparsed line: {line.strip()}")
    if record["format"] != FORMAT:
        raise CannotRun(f"record {path} has format {record['format']}, not {FORMAT}")
    for key in ("design", "gds"):
        if record[key] is None:
            raise CannotRun(f"record {path} has no {key} line")
    if not record["layers"] or set(record["hierarchy"]) != {"all", "base"} or not record["components"]:
        raise CannotRun(f"record {path} lacks its layers, hierarchy or components")
    return record


# COMPARISON

def place_text(entry):
    master, x, y, orientation, status = entry
    return f"{master} at {x} {y} {orientation} {status}" if x is not None else f"{master} {status}"


def compare_components(record, design, components, failures):
    counts = {"cell": 0, "fill": 0}
    totals = {"cell": 0, "fill": 0}
    old_design = record["design"]
    for key in ("name", "units", "die"):
        if old_design[key] != design[key]:
            failures.append(f"FAIL design {key} {old_design[key]} -> {design[key]}")
    old = record["components"]
    for name in sorted(set(old) | set(components)):
        before = old.get(name)
        after = components.get(name)
        kind = "fill" if any(entry and FILL_MASTER.match(entry[0]) for entry in (before, after)) else "cell"
        totals[kind] += 1
        if before == after:
            continue
        counts[kind] += 1
        if before is None:
            failures.append(f"FAIL {kind} {name} added: {place_text(after)}")
        elif after is None:
            failures.append(f"FAIL {kind} {name} removed: {place_text(before)}")
        elif before[0] != after[0]:
            failures.append(f"FAIL {kind} {name} changed master: {before[0]} -> {after[0]}")
        elif before[1:4] != after[1:4]:
            failures.append(f"FAIL {kind} {name} moved: {before[1]} {before[2]} {before[3]} -> "
                            f"{after[1]} {after[2]} {after[3]}")
        else:
            failures.append(f"FAIL {kind} {name} status {before[4]} -> {after[4]}")
    return counts, totals


def layer_changes(record, gds):
    changes = {}
    for number in sorted(set(record["layers"]) | set(gds["layers"])):
        before = record["layers"].get(number)
        after = gds["layers"].get(number)
        if before is None:
            changes[number] = "new"
        elif after is None:
            changes[number] = "removed"
        elif before["digest"] != after["digest"]:
            changes[number] = "changed"
        else:
            changes[number] = "unchanged"
    return changes


def count_change(what, before, after):
    return f"{what} differ ({before})" if before == after else f"{what} {before} -> {after}"


def changed_cells(record, gds, number):
    notes = []
    names = {name for name, layer in record["rows"] if layer == number} | \
            {name for name, layer in gds["rows"] if layer == number}
    for name in sorted(names):
        before = record["rows"].get((name, number))
        after = gds["rows"].get((name, number))
        if before == after:
            continue
        if before is None or after is None:
            notes.append(f"{name} {'gains' if before is None else 'loses'} the layer")
            continue
        parts = [count_change(what, before[index], after[index])
                 for what, index in (("shapes", 0), ("instances", 2)) if before[index + 1] != after[index + 1]]
        notes.append(f"{name} {' and '.join(parts)}")
    return notes


def compare_gds(record, gds, selection, failures):
    changes = layer_changes(record, gds)
    compared = 0
    for number, change in changes.items():
        entry = gds["layers"].get(number) or record["layers"][number]
        if selection == "base" and entry["class"] != "base":
            continue
        compared += 1
        if change != "unchanged":
            cells = changed_cells(record, gds, number)
            failures.append(f"FAIL layer {entry['name']} {number_text(number)} {change}"
                            + (f": {'; '.join(cells)}" if cells else ""))
    kinds = ("base",) if selection == "base" else ("all", "base")
    for kind in kinds:
        before = record["hierarchy"][kind]
        after = gds["hierarchy"][kind]
        if before["digest"] != after["digest"]:
            old_cells = record["trees"].get(kind, {})
            new_cells = after["by_cell"]
            cells = []
            for name in sorted(set(old_cells) | set(new_cells)):
                if old_cells.get(name) != new_cells.get(name):
                    old_count = old_cells.get(name, (0,))[0]
                    new_count = new_cells.get(name, (0,))[0]
                    cells.append(f"{name} {count_change('instances', old_count, new_count)}")
            failures.append(f"FAIL hierarchy {kind} differs: {'; '.join(cells)}")
    return changes, compared


def masks_table(changes, record, gds):
    titles = ("Layer", "GDS", "Class", "Change")
    rows = []
    for number, change in changes.items():
        entry = gds["layers"].get(number) or record["layers"][number]
        rows.append((entry["name"], number_text(number), entry["class"], change))
    widths = [max(len(row[column]) for row in rows + [titles]) for column in range(len(titles))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for row in [titles, None] + rows + [None]:
        lines.append(rule if row is None else "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    return lines


# COMMANDS

def command_record(args, table):
    started = time.time()
    design, components = read_def(args.def_file)
    if design["name"] != args.level:
        raise CannotRun(f"DEF {args.def_file} holds design {design['name']}, not {args.level}")
    gds = read_gds(args.gds, args.level, table)
    sources = " and ".join("/".join(Path(path).resolve().parts[-3:]) for path in (args.def_file, args.gds))
    header = (f"# Generated by scripts/base_layers.py record (make base-layers-record) from {args.source}, "
              f"{sources}. Do not edit.")
    write_record(args.out, header, design, components, gds)
    fill = sum(1 for entry in components.values() if FILL_MASTER.match(entry[0]))
    print(f"base_layers: recorded {args.level} in {args.out}: {len(components)} components ({fill} fill), "
          f"{len(gds['layers'])} GDS layers, {gds['hierarchy']['all']['instances']} instances, "
          f"{os.path.getsize(args.out)} bytes, {time.time() - started:.1f} s")
    return 0


def command_check(args, table):
    started = time.time()
    record = read_record(args.record)
    level = record["design"]["name"]
    design, components = read_def(args.def_file)
    if design["name"] != level:
        raise CannotRun(f"DEF {args.def_file} holds design {design['name']}, the record {level}")
    gds = read_gds(args.gds, record["gds"]["top"], table)
    if abs(gds["dbu"] - record["gds"]["dbu"]) > 1e-12:
        raise CannotRun(f"GDS {args.gds} has a database unit of {gds['dbu']:g}, the record {record['gds']['dbu']:g}")

    failures = []
    counts, totals = compare_components(record, design, components, failures)
    changes, compared = compare_gds(record, gds, args.compare, failures)
    for line in failures:
        print(line)

    layers_failed = sum(1 for line in failures if line.startswith("FAIL layer"))
    hierarchy_failed = any(line.startswith("FAIL hierarchy") for line in failures)
    print(f"base_layers: {level} against {args.record} ({args.compare}): "
          f"cells {totals['cell'] - counts['cell']} of {totals['cell']} equal, "
          f"fill {totals['fill'] - counts['fill']} of {totals['fill']} equal, "
          f"GDS layers {compared - layers_failed} of {compared} equal, "
          f"hierarchy {'differs' if hierarchy_failed else 'equal'}, {time.time() - started:.1f} s")
    if failures:
        print(f"base_layers: FAIL {level}: cell differences {counts['cell']}, fill differences {counts['fill']}, "
              f"GDS layers differing {layers_failed}{', hierarchy differs' if hierarchy_failed else ''}")
        return 1
    print(f"base_layers: PASS {level}")
    return 0


def command_masks(args, table):
    record = read_record(args.record)
    gds = read_gds(args.gds, record["gds"]["top"], table)
    changes = layer_changes(record, gds)
    lines = masks_table(changes, record, gds)
    changed = [(gds["layers"].get(number) or record["layers"][number], number)
               for number, change in changes.items() if change != "unchanged"]
    names = [f"{entry['name']} {number_text(number)}" for entry, number in changed]
    base = [f"{entry['name']} {number_text(number)}" for entry, number in changed if entry["class"] == "base"]
    lines.append("")
    lines.append(f"{len(changed)} of {len(changes)} GDS layers differ from the record"
                 + (f": {', '.join(names)}" if names else ""))
    if base:
        lines.append(f"Base layers among them: {', '.join(base)}")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Record the base layers of a routed level, or compare a layout with them.")
    parser.add_argument("--layer-table", help="the kit's KLayout layer properties (default: from PDK_ROOT)")
    commands = parser.add_subparsers(dest="command", required=True)

    record = commands.add_parser("record", help="write the record of a level")
    record.add_argument("--level", required=True)
    record.add_argument("--def", dest="def_file", required=True)
    record.add_argument("--gds", required=True)
    record.add_argument("--source", required=True, help="the build that the files come from, for the first line")
    record.add_argument("--out", required=True)

    check = commands.add_parser("check", help="compare a DEF and GDS with the record")
    check.add_argument("--record", required=True)
    check.add_argument("--def", dest="def_file", required=True)
    check.add_argument("--gds", required=True)
    check.add_argument("--compare", choices=("base", "all"), default="base",
                       help="base: components, fill and the base GDS layers; all: every GDS layer too")

    masks = commands.add_parser("masks", help="table of the GDS layers that differ from the record")
    masks.add_argument("--record", required=True)
    masks.add_argument("--gds", required=True)
    masks.add_argument("--out", required=True)

    args = parser.parse_args()
    try:
        table = layer_table(args.layer_table)
        return {"record": command_record, "check": command_check, "masks": command_masks}[args.command](args, table)
    except CannotRun as error:
        print(f"FAIL {error}")
        print("base_layers: FAIL, the check cannot run")
        return 2


if __name__ == "__main__":
    sys.exit(main())
