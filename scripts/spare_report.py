#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan  # noqa: E402

# CLUSTER
KIT_PREFIX = "sg13g2_"
LOGIC = {
    "sg13g2_sdfrbpq_1": 2, "sg13g2_inv_2": 2, "sg13g2_nand2_2": 2, "sg13g2_nor2_2": 2,
    "sg13g2_a21oi_2": 1, "sg13g2_o21ai_1": 1, "sg13g2_mux2_2": 1, "sg13g2_xor2_1": 1,
    "sg13g2_buf_4": 1, "sg13g2_dlygate4sd3_1": 1,
}
TIE_LOW = "sg13g2_tielo"
TIE_HIGH = "sg13g2_tiehi"
TIES = {TIE_LOW: "L_LO", TIE_HIGH: "L_HI"}
TIE_FANOUT = 8                 # the kit's fanout limit for a tie net
FLOP = "sg13g2_sdfrbpq_1"
SPARE_NAME = re.compile(r"^spare_(\d{2})_(.+)_(\d+)$")
TIE_NET = re.compile(r"^spare_\d{2}_(low_\d+|high)$")
FLOP_KEPT = ("CLK", "SCE", "SCD")   # a used spare flop keeps these nets
PLACE_TOLERANCE = 0.001             # um
COVER_LAYERS = ("Metal1", "Metal2")  # overlaps here are counted for information

# VIA1 LANDING
# A metal-only change reaches a spare's pin with a Via1 from Metal2. The router's Via1 in the routed
# DEFs are Via1_XY and Via1_YY, so a landing is tried with both. The technology LEF gives a 0.19 um
# cut, a Metal1 enclosure of 0.29 x 0.21 (XY) or 0.21 x 0.29 (YY), a Metal2 pad of 0.20 x 0.29 in
# both, 0.22 um between Via1 cuts and the Metal2 spacing table. Its 0.21 um holds for every width,
# because a pad runs at most 0.29 um beside another shape. The values are read from the LEF on every
# run. The 0.29 um rule for three adjacent cuts is not applied.
LANDING_VIAS = ("Via1_XY", "Via1_YY")
LANDING_STEP = 10              # nm, grid of the via centres

# LEVEL
CLOCK_PORT = "core_clk"
SCAN_ENABLE_PORT = "scan_en"
SCAN_FLOP = check_floorplan.SCAN_FLOP
REPEATER = check_floorplan.REPEATER
FILLER = re.compile(r"fill|decap|tap|antenna")
PLACED = ("PLACED", "FIXED", "FIRM", "COVER")

# DON'T-TOUCH
# The flow keeps each port's own buffer from the repairs with a don't-touch, as it keeps the spares.
# Their names come from the steps that made them.
PORT_BUFFER = re.compile(r"^sg13g2_buf_")
PORT_BUFFER_NAMES = [(re.compile(pattern), label) for pattern, label in (
    (r"^port_buffer_\d+$", "port_buffer_N"), (r"^input\d+$", "inputN"), (r"^output\d+$", "outputN"),
    (r"^(.*/)?hold\d+$", "holdN"), (r"^(.*/)?rebuffer\d+$", "rebufferN"),
    (r"^(.*/)?load_slew\d+$", "load_slewN"), (r"^(.*/)?max_cap\d+$", "max_capN"))]


class Failures(check_floorplan.Failures):
    def fail(self, message):
        self.items.append(message)


# Clock cells that the top's flow adds and keeps beside the planned trunk
TRUNK_MARK_PATTERNS = [re.compile(r"clock_ring_(buffer|branch)_\d+$"), re.compile(r"shift_hold_\d+$")]

# INPUTS

def lef_pins(paths):
    pins = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            pins[name] = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                pins[name][pin] = {"direction": direction.group(1) if direction else None,
                                   "use": use.group(1) if use else "SIGNAL"}
    return pins


def check_def_sections(path, design, failures):
    """Every entry of the sections that the report reads must have been parsed. Returns the ports'
    directions, which the floorplan check's reader does not keep, and keeps the design's name."""
    text = Path(path).read_text()
    name = re.search(r"^DESIGN (\S+) ;", text, re.M)
    design["name"] = name.group(1) if name else None
    failures.check(name is not None, f"DEF {path} names no design")
    parsed = {"COMPONENTS": len(design["components"]) + len(design["unplaced"]),
              "NETS": len(design["nets"]),
              "PINS": sum(len(shapes) for shapes in design["pins"].values())}
    ports = {}
    for name, count in parsed.items():
        match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}\s*$", text, re.S | re.M)
        if not failures.check(match is not None, f"DEF has no readable {name} section"):
            continue
        declared = int(match.group(1))
        entries = len(re.findall(r"^\s*- ", match.group(2), re.M))
        failures.check(declared == entries == count,
                       f"DEF {name}: {declared} declared, {entries} entries, {count} parsed")
        if name == "PINS":
            for block in re.split(r"^\s*- ", match.group(2), flags=re.M)[1:]:
                direction = re.search(r"\+ DIRECTION (\w+)", block)
                ports[block.split()[0]] = direction.group(1) if direction else None
    return ports


# ROUTED WIRES

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def place_rect(rect, orient, width, height):
    """A rectangle of a master of the given size, in the frame of its placed lower-left corner."""
    def point(x, y):
        return {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
                "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[orient]
    (ax, ay), (bx, by) = point(rect[0], rect[1]), point(rect[2], rect[3])
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def lef_pin_shapes(paths):
    """Each master's signal pin rectangles by layer, in um from the master's origin."""
    shapes = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.S | re.M):
                if re.search(r"USE (POWER|GROUND)", pin_body):
                    continue
                layer = None
                for line in pin_body.splitlines():
                    found = re.match(r"\s*LAYER (\S+)", line)
                    if found:
                        layer = found.group(1)
                    rect = re.match(r"\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
                    if rect and layer:
                        shapes.setdefault(name, {}).setdefault(pin, []).append(
                            (layer, tuple(float(v) for v in rect.groups())))
    return shapes


def lef_wiring(paths):
    """Default widths of the routing layers and the shapes of the fixed vias, in um."""
    widths, vias = {}, {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1", text, re.S | re.M):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            if re.search(r"TYPE\s+ROUTING", body) and width:
                widths[name] = float(width.group(1))
        for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*$(.*?)^\s*END \1", text, re.S | re.M | re.I):
            shapes, layer = [], None
            for line in body.splitlines():
                found = re.match(r"\s*LAYER (\S+)", line)
                if found:
                    layer = found.group(1)
                rect = re.match(r"\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
                if rect and layer:
                    shapes.append((layer, tuple(float(v) for v in rect.groups())))
            vias[name] = shapes
    return widths, vias


def lef_layer_shapes(paths, layers):
    """Each master's pin and obstruction rectangles on the given layers, in um from its origin, with
    the pin's name or None for an obstruction."""
    shapes = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            parts = re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.S | re.M)
            parts += [(None, obs) for obs in re.findall(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)]
            for pin, part in parts:
                layer = None
                for line in part.splitlines():
                    found = re.match(r"\s*LAYER (\S+)", line)
                    if found:
                        layer = found.group(1)
                    rect = re.match(r"\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
                    if rect and layer in layers:
                        shapes.setdefault(name, []).append((pin, layer, tuple(float(v) for v in rect.groups())))
    return shapes


def lef_landing_rules(paths, failures):
    """The landing vias' Metal1, Via1 and Metal2 rectangles in nm, the Metal2 spacing table and the
    Via1 cut spacing, from the technology LEF."""
    _, vias = lef_wiring(paths)
    text = "\n".join(Path(path).read_text(errors="replace") for path in paths)
    layers = dict(re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1", text, re.S | re.M))
    rules = {"vias": {}, "metal2": None, "via1": None}
    for name in LANDING_VIAS:
        shapes = {layer: rect for layer, rect in vias.get(name, [])}
        if failures.check(len(vias.get(name, [])) == 3 and set(shapes) == {"Metal1", "Via1", "Metal2"},
                          f"the technology LEF has no single-cut {name} on Metal1, Via1 and Metal2"):
            rules["vias"][name] = {layer: tuple(round(v * 1000) for v in rect) for layer, rect in shapes.items()}

    metal2 = layers.get("Metal2", "")
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH([\d.\s]+?)((?:\s*WIDTH[\d.\s]+)+);", metal2)
    plain = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", metal2, re.M)
    if table:
        lengths = [round(float(v) * 1000) for v in table.group(1).split()]
        rows = []
        for row in table.group(2).split("WIDTH")[1:]:
            values = [round(float(v) * 1000) for v in row.split()]
            if failures.check(len(values) == len(lengths) + 1, f"Metal2 spacing table row WIDTH{row} not understood"):
                rows.append((values[0], values[1:]))
        rules["metal2"] = (lengths, rows) if rows else None
    elif plain:
        rules["metal2"] = ([0], [(0, [round(float(plain.group(1)) * 1000)])])
    failures.check(rules["metal2"] is not None, "the technology LEF gives no Metal2 spacing")

    spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", layers.get("Via1", ""), re.M)
    if failures.check(spacing is not None, "the technology LEF gives no Via1 cut spacing"):
        rules["via1"] = round(float(spacing.group(1)) * 1000)
    return rules


def table_spacing(table, width, length):
    """The spacing that a spacing table asks between shapes of the given width and parallel run, in nm.
    The first row and column apply from zero."""
    lengths, rows = table
    column = max([i for i, value in enumerate(lengths) if value <= length] or [0])
    spacings = [values for row_width, values in rows if row_width <= width] or [rows[0][1]]
    return spacings[-1][column]


def def_section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}\s*$", text, re.S | re.M)
    return match.group(1) if match else None


def def_vias(text, units, unparsed):
    """The DEF's own vias, from a via rule's cut array or from rectangles, in um."""
    vias = {}
    for statement in re.split(r";\s*$", def_section(text, "VIAS") or "", flags=re.M):
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-":
            if tokens:
                unparsed.append(f"VIAS: {' '.join(tokens)[:80]}")
            continue
        name, fields, shapes = tokens[1], {}, []
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                unparsed.append(f"VIAS {name}: {tokens[index]}")
                break
            key = tokens[index + 1]
            if key == "RECT":
                layer = tokens[index + 2]
                values = [int(v) / units for v in tokens[index + 3:index + 11] if v not in "()"]
                shapes.append((layer, tuple(values)))
                index += 11
                continue
            size = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2,
                    "ORIGIN": 2, "OFFSET": 4, "PATTERN": 1}.get(key)
            if size is None:
                unparsed.append(f"VIAS {name}: + {key}")
                break
            fields[key] = tokens[index + 2:index + 2 + size]
            index += 2 + size
        if "VIARULE" in fields:
            cut_x, cut_y = (int(v) / units for v in fields["CUTSIZE"])
            space_x, space_y = (int(v) / units for v in fields["CUTSPACING"])
            rows, cols = (int(v) for v in fields["ROWCOL"])
            bottom_x, bottom_y, top_x, top_y = (int(v) / units for v in fields["ENCLOSURE"])
            origin_x, origin_y = (int(v) / units for v in fields.get("ORIGIN", ["0", "0"]))
            offsets = [int(v) / units for v in fields.get("OFFSET", ["0"] * 4)]
            half_x = (cols * cut_x + (cols - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            bottom, cut, top = fields["LAYERS"]
            for layer, (ex, ey), (ox, oy) in ((bottom, (bottom_x, bottom_y), offsets[:2]), (cut, (0.0, 0.0), (0.0, 0.0)),
                                              (top, (top_x, top_y), offsets[2:])):
                shapes.append((layer, (origin_x + ox - half_x - ex, origin_y + oy - half_y - ey,
                                       origin_x + ox + half_x + ex, origin_y + oy + half_y + ey)))
        vias[name] = shapes
    return vias


def def_rules(text, units):
    """Wire widths of the DEF's non-default rules, by rule and layer, in um."""
    rules = {}
    for name, body in re.findall(r"^\s*- (\S+)(.*?);", def_section(text, "NONDEFAULTRULES") or "", re.S | re.M):
        rules[name] = {layer: int(width) / units for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", body)}
    return rules


def read_wiring(path, lef_paths, nets=None):
    """The routed wiring of a DEF: for each net (or only those named) its wire and via shapes and its
    wire length by layer (centre lines between the routing points, without end extensions or patches),
    with its vias counted by name. Anything that the reader does not know is listed as unparsed."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    widths, vias = lef_wiring(lef_paths)
    unparsed = []
    vias.update(def_vias(text, units, unparsed))
    rules = def_rules(text, units)
    wiring = {}
    for section, special in (("NETS", False), ("SPECIALNETS", True)):
        body = def_section(text, section)
        if body is None:
            if not special:
                unparsed.append("no NETS section")
            continue
        for statement in re.split(r";\s*$", body, flags=re.M):
            tokens = statement.split()
            if not tokens:
                continue
            if tokens[0] != "-" or len(tokens) < 2:
                unparsed.append(f"{section}: {' '.join(tokens)[:80]}")
                continue
            name = tokens[1]
            if nets is not None and check_floorplan.plain(name) not in nets:
                continue
            net = {"special": special, "shapes": [], "length": Counter(), "vias": Counter(), "rule": None,
                   "use": None, "routed": False}
            wiring[name] = net
            read_net(tokens, net, units, widths, vias, rules, unparsed)
    return wiring, unparsed


def read_net(tokens, net, units, widths, vias, rules, unparsed):
    name, index, count = tokens[1], 2, len(tokens)
    while index < count and tokens[index] == "(":
        close = tokens.index(")", index)
        index = close + 1
    while index < count:
        if tokens[index] != "+" or index + 1 >= count:
            unparsed.append(f"net {name}: {' '.join(tokens[index:index + 6])}")
            return
        key = tokens[index + 1]
        if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index = read_route(tokens, index + 2, net, units, widths, vias, rules, unparsed)
            if index is None:
                return
        elif key in ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "SHAPE", "PATTERN", "ORIGINAL", "SHIELDNET",
                     "VOLTAGE", "FIXEDBUMP", "FREQUENCY", "ESTCAP"):
            if key == "USE":
                net["use"] = tokens[index + 2]
            elif key == "NONDEFAULTRULE":
                net["rule"] = tokens[index + 2]
            index += 3
        elif key == "PROPERTY":
            index += 4
        else:
            unparsed.append(f"net {name}: + {key}")
            return


def read_route(tokens, index, net, units, widths, vias, rules, unparsed):
    """One ROUTED statement with its NEW elements, from the first layer name. Returns the index of the
    token after it, or None on a token that the reader does not know."""
    name, count = tokens[1], len(tokens)
    net["routed"] = True
    rule = rules.get(net["rule"], {})
    while True:
        layer = tokens[index]
        index += 1
        width = None
        taper = False
        if net["special"]:
            width = int(tokens[index]) / units
            index += 1
        while index < count:
            if tokens[index] == "TAPER":
                taper = True
                index += 1
            elif tokens[index] in ("TAPERRULE", "STYLE", "MASK"):
                taper = taper or tokens[index] == "TAPERRULE"
                index += 2
            elif tokens[index] == "+" and index + 1 < count and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            else:
                break
        if width is None or width == 0:
            width = widths.get(layer) if taper or layer not in rule else rule[layer]
        current = None
        while index < count and tokens[index] not in ("NEW", "+"):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) not in (2, 3):
                    unparsed.append(f"net {name}: point ( {' '.join(values)} )")
                    return None
                x = current[0] if values[0] == "*" else int(values[0]) / units
                y = current[1] if values[1] == "*" else int(values[1]) / units
                extension = int(values[2]) / units if len(values) == 3 else None
                if current is not None:
                    if not wire(net, layer, width, current, (x, y), extension, name, unparsed):
                        return None
                current = (x, y, extension)
                index = close + 1
            elif token == "RECT" and current is not None and tokens[index + 1] == "(":
                dx1, dy1, dx2, dy2 = (int(v) / units for v in tokens[index + 2:index + 6])
                net["shapes"].append((layer, (current[0] + dx1, current[1] + dy1, current[0] + dx2, current[1] + dy2)))
                index += 7
            elif token == "VIRTUAL":
                close = tokens.index(")", index)
                values = tokens[index + 2:close]
                current = (current[0] if values[0] == "*" else int(values[0]) / units,
                           current[1] if values[1] == "*" else int(values[1]) / units, None)
                index = close + 1
            elif token == "MASK":
                index += 2
            elif token in vias and current is not None:
                orient = tokens[index + 1] if index + 1 < count and tokens[index + 1] in ORIENTS else "N"
                for via_layer, rect in vias[token]:
                    rect = place_rect(rect, orient, 0.0, 0.0)
                    net["shapes"].append((via_layer, (current[0] + rect[0], current[1] + rect[1],
                                                      current[0] + rect[2], current[1] + rect[3])))
                net["vias"][token] += 1
                index += 2 if orient != "N" or (index + 1 < count and tokens[index + 1] == "N") else 1
            else:
                unparsed.append(f"net {name}: {' '.join(tokens[index:index + 6])}")
                return None
        if index >= count or tokens[index] == "+":
            return index
        index += 1


def wire(net, layer, width, start, end, extension, name, unparsed):
    """A straight segment between two routing points, extended by half its width at each end unless
    the point gives its own extension."""
    if width is None:
        unparsed.append(f"net {name}: no width for {layer}")
        return False
    (x1, y1, ext1), (x2, y2) = start, end
    if x1 != x2 and y1 != y2:
        unparsed.append(f"net {name}: diagonal wire on {layer} ({x1}, {y1}) to ({x2}, {y2})")
        return False
    half = width / 2
    ext1 = half if ext1 is None else ext1
    ext2 = half if extension is None else extension
    (ax, ay, ea), (bx, by, eb) = sorted([(x1, y1, ext1), (x2, y2, ext2)])
    if ay == by:
        rect = (ax - ea, ay - half, bx + eb, ay + half)
    else:
        rect = (ax - half, ay - ea, ax + half, by + eb)
    net["shapes"].append((layer, rect))
    net["length"][layer] += abs(x2 - x1) + abs(y2 - y1)
    return True


def read_spare_plan(plan, level, failures):
    failures.check(plan.get("level") == level, f"the plan is for {plan.get('level')}, not {level}")
    failures.check(isinstance(plan.get("regions"), dict) and plan["regions"], "the plan has no regions")
    spares = plan.get("spares")
    if not failures.check(isinstance(spares, dict), "the plan has no spares key"):
        return None, []
    cluster = spares.get("cluster")
    clusters = spares.get("clusters")
    ok = failures.check(isinstance(cluster, dict) and cluster
                        and all(isinstance(n, int) and n > 0 for n in cluster.values()),
                        "the plan's spares.cluster is not a map of masters to counts")
    ok = failures.check(isinstance(clusters, list) and clusters and all(
        isinstance(c, dict) and isinstance(c.get("name"), str)
        and all(isinstance(c.get(k), (int, float)) for k in ("x", "y")) for c in clusters),
        "the plan's spares.clusters is not a list of names with x and y") and ok
    # The ties may be counted in the cluster or under a key of their own.
    ties = spares.get("ties", {})
    ok = failures.check(isinstance(ties, dict) and set(ties) <= set(TIES)
                        and all(isinstance(n, int) and n > 0 for n in ties.values()),
                        "the plan's spares.ties is not a map of tie masters to counts") and ok
    if not ok:
        return None, []
    failures.check(not set(ties) & set(cluster), "the plan counts ties both in spares.cluster and in spares.ties")
    cluster = {**cluster, **ties}
    names = [c["name"] for c in clusters]
    failures.check(names == [f"{k:02d}" for k in range(len(names))],
                   f"the plan's clusters are not numbered from 00: {' '.join(names)}")

    # The plan's cluster must be the one the flow step inserts.
    logic = {master: count for master, count in cluster.items() if master not in TIES}
    for master in sorted(set(logic) | set(LOGIC)):
        failures.check(logic.get(master, 0) == LOGIC.get(master, 0),
                       f"the plan's cluster has {logic.get(master, 0)} {master}, a cluster holds {LOGIC.get(master, 0)}")
    return cluster, clusters


# CONNECTIVITY

class Connections:
    def __init__(self, design, pins, ports):
        self.masters = {name: c["master"] for name, c in design["components"].items()}
        self.masters.update(dict(design["unplaced"]))
        self.pins = pins
        self.ports = ports
        self.nets = {}
        self.pin_net = {}
        for net, connections in design["nets"].items():
            # A routed DEF also gives points as ( x y ): keep only pins of instances and ports.
            real = [(inst, pin) for inst, pin in connections if inst == "PIN" or inst in self.masters]
            self.nets[net] = real
            for inst, pin in real:
                self.pin_net[(inst, pin)] = net

    def direction(self, inst, pin):
        if inst == "PIN":
            # An input port drives its net, an output port loads it.
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.ports.get(pin), self.ports.get(pin))
        return self.pins.get(self.masters.get(inst), {}).get(pin, {}).get("direction")

    def drivers(self, net):
        return [(inst, pin) for inst, pin in self.nets.get(net, []) if self.direction(inst, pin) == "OUTPUT"]

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.nets.get(net, []) if self.direction(inst, pin) != "OUTPUT"]

    def source(self, net):
        """The first driver of a net that is not a repeater, with the inversions on the way."""
        inversions, visited = 0, set()
        while net is not None and net not in visited:
            visited.add(net)
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return None, None, inversions, f"{len(drivers)} drivers on {net}"
            inst, pin = drivers[0]
            master = self.masters.get(inst, "")
            if inst != "PIN" and REPEATER.match(master):
                inversions += master.startswith("sg13g2_inv")
                net = self.pin_net.get((inst, "A"))
                continue
            return inst, pin, inversions, None
        return None, None, inversions, "no net" if net is None else f"a loop through {net}"

    def sinks(self, net):
        """The loads that a net reaches past repeaters, with the inversions on the way."""
        found, queue, visited = [], [(net, 0)], set()
        while queue:
            current, inversions = queue.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for inst, pin in self.loads(current):
                master = self.masters.get(inst, "")
                if inst != "PIN" and REPEATER.match(master) and pin == "A":
                    inverting = master.startswith("sg13g2_inv")
                    queue.append((self.pin_net.get((inst, "Y" if inverting else "X")), inversions + inverting))
                else:
                    found.append((inst, pin, inversions))
        return found


# CHECKS

def find_spares(connections, lefs, failures):
    spares = {}
    for name, master in connections.masters.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not failures.check(match is not None, f"spare {name} does not follow spare_<nn>_<cell>_<i>"):
            continue
        number, cell, index = match.groups()
        failures.check(KIT_PREFIX + cell == master, f"spare {name} is a {master}, its name gives {KIT_PREFIX + cell}")
        failures.check(master in lefs, f"no LEF for {master} of spare {name}")
        spares[name] = {"cluster": number, "master": master, "index": int(index)}
    return spares


def check_clusters(plan_cluster, plan_clusters, spares, design, lefs, failures):
    components = design["components"]
    unplaced = {name for name, _ in design["unplaced"]}
    by_cluster = defaultdict(list)
    for name, spare in spares.items():
        by_cluster[spare["cluster"]].append(name)
    planned = {c["name"]: c for c in plan_clusters}
    ties_planned = any(master in plan_cluster for master in TIES)
    wanted = {master: count for master, count in plan_cluster.items() if ties_planned or master not in TIES}

    for number in sorted(set(by_cluster) - set(planned)):
        failures.fail(f"cluster {number} is not in the plan ({len(by_cluster[number])} spares)")

    results = []
    for number, point in planned.items():
        names = by_cluster.get(number, [])
        if not failures.check(names, f"cluster {number} is missing"):
            results.append({"name": number, "found": False, "plan": [point["x"], point["y"]]})
            continue
        counts = Counter(spares[name]["master"] for name in names)
        for master in sorted(set(counts) | set(wanted)):
            if master in TIES and not ties_planned:
                continue
            have, want = counts.get(master, 0), wanted.get(master, 0)
            if want == 0:
                failures.fail(f"cluster {number} holds {have} {master}, which the plan's cluster does not give")
            elif have < want:
                failures.fail(f"cluster {number} is incomplete: {have} of {want} {master}")
            elif have > want:
                failures.fail(f"cluster {number} holds {have} {master}, the plan gives {want}")
        for master in counts:
            indices = sorted(spares[name]["index"] for name in names if spares[name]["master"] == master)
            expected = "0" if len(indices) == 1 else f"0 to {len(indices) - 1}"
            failures.check(indices == list(range(len(indices))),
                           f"cluster {number}: {master} is numbered {' '.join(map(str, indices))}, not {expected}")

        for name in sorted(names):
            status = "UNPLACED" if name in unplaced else components[name]["status"]
            failures.check(status == "FIXED", f"spare {name} is {status}, not FIXED")

        boxes = []
        for name in names:
            if name in components and spares[name]["master"] in lefs:
                c = components[name]
                width, height = lefs[spares[name]["master"]]["size"]
                boxes.append([c["x"], c["y"], c["x"] + width, c["y"] + height])
        box = [min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes),
               max(b[3] for b in boxes)] if boxes else None
        results.append({"name": number, "found": True, "plan": [point["x"], point["y"]], "box": box,
                        "counts": dict(sorted(counts.items()))})
    return results, ties_planned


def signal_pins(connections, master, direction):
    return [pin for pin, info in connections.pins.get(master, {}).items()
            if info["use"] == "SIGNAL" and info["direction"] == direction]


def chain_loads(connections, ahead):
    """The loads past repeaters that continue a scan chain: a scan flop's scan input, a lane's scan
    input or a scan output port."""
    chain = []
    for inst, pin, inversions in ahead:
        master = connections.masters.get(inst, "")
        if inversions % 2 == 0 and (
                (inst == "PIN" and pin.startswith("scan_out"))
                or (inst != "PIN" and SCAN_FLOP.match(master) and pin == "SCD")
                or (inst != "PIN" and pin.startswith("scan_in") and not master.startswith(KIT_PREFIX))):
            chain.append((inst, pin, inversions))
    return chain


def classify(spares, connections):
    """A gate is used when an input is off its tie or its output has a load. A flop is used when
    its D is off its tie or its Q reaches more than the scan chain. Ties are neither."""
    def input_state(name, pin):
        net = connections.pin_net.get((name, pin))
        drivers = connections.drivers(net) if net else []
        if not drivers:
            return "open"
        if len(drivers) == 1 and drivers[0][0] in spares and spares[drivers[0][0]]["master"] in TIES:
            return "tied"
        return "logic"

    usage = {}
    for name, spare in spares.items():
        master = spare["master"]
        if master in TIES:
            net = connections.pin_net.get((name, TIES[master]))
            usage[name] = {"state": "tie", "loads": len(connections.loads(net)) if net else 0, "why": None}
            continue
        inputs = {pin: input_state(name, pin) for pin in signal_pins(connections, master, "INPUT")}
        why = [f"{pin} is {'open' if state == 'open' else 'off its tie'}" for pin, state in sorted(inputs.items())
               if state != "tied"]
        if master == FLOP:
            why = [reason for reason in why if reason.startswith("D ")]
            ahead = connections.sinks(connections.pin_net.get((name, "Q")))
            chain = chain_loads(connections, ahead)
            logic = [(inst, pin) for inst, pin, inversions in ahead if (inst, pin, inversions) not in chain]
        else:
            logic = []
            for pin in signal_pins(connections, master, "OUTPUT"):
                net = connections.pin_net.get((name, pin))
                logic += [c for c in connections.nets.get(net, []) if c != (name, pin)]
        if logic:
            plural = "s" if len(logic) > 1 else ""
            why.append(f"its output reaches {len(logic)} load{plural}, such as {' '.join(logic[0])}")
        usage[name] = {"state": "used" if why else "free", "inputs": inputs, "logic_loads": len(logic),
                       "why": "; ".join(why) if why else None}
    return usage


def check_connections(spares, usage, connections, all_free, failures):
    """Free spares sit on their ties as inserted. A used gate has every input driven and its output
    loaded; a used flop keeps its clock, scan enable and place in its chain."""
    tie_nets = {}
    for name, spare in sorted(spares.items()):
        master, number = spare["master"], spare["cluster"]
        pins = connections.pins.get(master, {})
        if master in TIES:
            continue
        if not failures.check(pins, f"no pins known for {master} of spare {name}"):
            continue
        free = all_free or usage[name]["state"] == "free"
        if all_free and usage[name]["state"] == "used":
            failures.fail(f"spare {name} is used ({usage[name]['why']}), and no spare may be used at this level")

        def tied(pin, tie_masters):
            net = connections.pin_net.get((name, pin))
            drivers = connections.drivers(net) if net else []
            ok = len(drivers) == 1 and drivers[0][0] in spares and spares[drivers[0][0]]["master"] in tie_masters \
                and spares[drivers[0][0]]["cluster"] == number
            failures.check(ok, f"spare {name} pin {pin} is on {net or 'no net'}, "
                               f"not on a {' or '.join(tie_masters)} of cluster {number}")

        def driven(pin):
            state = usage[name]["inputs"].get(pin)
            if state == "tied":
                tied(pin, (TIE_LOW, TIE_HIGH))
            failures.check(state != "open", f"used spare {name} pin {pin} is open")

        if master != FLOP:
            for pin, info in pins.items():
                if info["use"] != "SIGNAL":
                    continue
                net = connections.pin_net.get((name, pin))
                if info["direction"] == "INPUT":
                    if free:
                        tied(pin, (TIE_LOW,))
                    else:
                        driven(pin)
                elif info["direction"] == "OUTPUT":
                    others = [c for c in connections.nets.get(net, []) if c != (name, pin)] if net else []
                    if free:
                        failures.check(not others,
                                       f"spare {name} output {pin} is connected to {len(others)} pins on {net}")
                    else:
                        failures.check(others, f"used spare {name} output {pin} drives nothing")
                        failures.check(len(connections.drivers(net)) <= 1,
                                       f"used spare {name} output {pin} shares {net} with another driver")
            continue

        if free:
            tied("D", (TIE_LOW,))
            tied("RESET_B", (TIE_HIGH,))
        else:
            driven("D")
            driven("RESET_B")
        for pin, port in (("CLK", CLOCK_PORT), ("SCE", SCAN_ENABLE_PORT)):
            inst, source, inversions, problem = connections.source(connections.pin_net.get((name, pin)))
            failures.check(problem is None and (inst, source) == ("PIN", port) and inversions % 2 == 0,
                           f"spare {name} pin {pin} is not on {port}: "
                           f"{problem or f'driven by {inst} {source}, {inversions} inversions'}")

        # Scan chain
        inst, source, inversions, problem = connections.source(connections.pin_net.get((name, "SCD")))
        master_in = connections.masters.get(inst, "")
        chained = problem is None and inversions % 2 == 0 and (
            (inst == "PIN" and source.startswith("scan_in"))
            or (SCAN_FLOP.match(master_in) and source == "Q")
            or (connections.direction(inst, source) == "OUTPUT" and source.startswith("scan_out")
                and not master_in.startswith(KIT_PREFIX)))
        failures.check(chained, f"spare {name} pin SCD is not in a scan chain: "
                                f"{problem or f'driven by {inst} {source}, {inversions} inversions'}")
        ahead = connections.sinks(connections.pin_net.get((name, "Q")))
        following = [(inst, pin) for inst, pin, inversions in chain_loads(connections, ahead) if inst != "PIN"]
        # A spare flop at a chain's end would hold its scan output constant in functional mode.
        if any(inst == "PIN" and pin.startswith("scan_out") for inst, pin, _ in ahead):
            failures.fail(f"spare {name} is the last flop of a chain")
        elif free:
            failures.check(len(following) == 1 and len(ahead) == 1,
                           f"spare {name} pin Q reaches {len(ahead)} pins, {len(following)} of them scan inputs")
        else:
            failures.check(len(following) == 1, f"used spare {name} pin Q reaches {len(following)} scan inputs, not 1")
            failures.check(usage[name]["logic_loads"] > 0, f"used spare {name} pin Q reaches only the scan chain")

    # Tie nets
    for name, spare in sorted(spares.items()):
        if spare["master"] not in TIES:
            continue
        output = TIES[spare["master"]]
        net = connections.pin_net.get((name, output))
        loads = connections.loads(net) if net else []
        foreign = [f"{inst} {pin}" for inst, pin in loads
                   if inst not in spares or spares[inst]["cluster"] != spare["cluster"] or spares[inst]["master"] in TIES]
        failures.check(len(loads) <= TIE_FANOUT, f"tie net {net} of {name} feeds {len(loads)} pins, over {TIE_FANOUT}")
        failures.check(not foreign, f"tie net {net} of {name} feeds pins outside its cluster: {' '.join(foreign[:3])}")
        tie_nets[name] = {"net": net, "fanout": len(loads)}
    return tie_nets


def check_places(plan_clusters, spares, components, failures):
    """Every cluster is inserted alike from its plan point, so a spare whose offset from that point
    differs from the other clusters' copies has moved. A lone cluster is held to its corner only."""
    planned = {c["name"]: (c["x"], c["y"]) for c in plan_clusters}
    offsets = defaultdict(dict)
    corners = defaultdict(list)
    for name, spare in spares.items():
        if name not in components or spare["cluster"] not in planned:
            continue
        x, y = planned[spare["cluster"]]
        c = components[name]
        offsets[name[len("spare_00_"):]][spare["cluster"]] = (round(c["x"] - x, 3), round(c["y"] - y, 3))
        corners[spare["cluster"]].append((c["x"], c["y"]))
    for number, points in sorted(corners.items()):
        x, y = planned[number]
        low = (min(p[0] for p in points), min(p[1] for p in points))
        failures.check(abs(low[0] - x) <= PLACE_TOLERANCE and abs(low[1] - y) <= PLACE_TOLERANCE,
                       f"cluster {number} starts at ({low[0]:.3f}, {low[1]:.3f}), "
                       f"not at its plan point ({x:.3f}, {y:.3f})")
    for suffix, by_cluster in sorted(offsets.items()):
        if len(by_cluster) < 2:
            continue
        common, count = Counter(by_cluster.values()).most_common(1)[0]
        if not failures.check(2 * count > len(by_cluster),
                              f"spare copies *_{suffix} lie at {len(set(by_cluster.values()))} different offsets "
                              f"from their plan points, none in most clusters"):
            continue
        for number, offset in sorted(by_cluster.items()):
            failures.check(offset == common, f"spare spare_{number}_{suffix} has moved: it lies at {offset} um from "
                                             f"its plan point, the other clusters' copies at {common}")


def check_base(spares, design, connections, base, base_connections, failures):
    """A later layout of the level keeps every spare of the base layout in place, with its master,
    and each flop on the clock, scan enable and scan input nets that it had there."""
    base_spares = {name for name in base["components"] if name.startswith("spare_")}
    base_spares |= {name for name, _ in base["unplaced"] if name.startswith("spare_")}
    for name in sorted(base_spares - set(spares)):
        failures.fail(f"spare {name} of the base layout is not in this one")
    for name, spare in sorted(spares.items()):
        if name not in base_spares:
            failures.fail(f"spare {name} is not in the base layout")
            continue
        was = base["components"].get(name)
        now = design["components"].get(name)
        if was is None or now is None:
            continue
        failures.check(was["master"] == now["master"],
                       f"spare {name} is a {now['master']}, a {was['master']} in the base layout")
        failures.check((was["x"], was["y"], was["orient"]) == (now["x"], now["y"], now["orient"]),
                       f"spare {name} has moved: ({now['x']:.3f}, {now['y']:.3f}) {now['orient']}, "
                       f"({was['x']:.3f}, {was['y']:.3f}) {was['orient']} in the base layout")
        if spare["master"] == FLOP:
            for pin in FLOP_KEPT:
                before, after = base_connections.pin_net.get((name, pin)), connections.pin_net.get((name, pin))
                failures.check(before == after, f"spare {name} pin {pin} is on {after}, on {before} in the base layout")


def check_cover(spares, usage, design, connections, wiring, pin_shapes, lefs, failures):
    """The input pins of free spares that other nets' wires and vias overlap on Metal1 or Metal2, for
    information. Most such crossings leave room for a Via1 beside them, so the landing test judges
    the input pins. A used spare flop keeps its clock, scan enable and scan input, so only its D and reset
    count. The pin's own net and the spare's own tie nets may cover it."""
    bucket = 10.0  # um
    grid = defaultdict(list)
    pins = 0
    for name, spare in spares.items():
        master, place = spare["master"], design["components"].get(name)
        if usage[name]["state"] != "free" or place is None:
            continue
        width, height = lefs[master]["size"]
        ties = {connections.pin_net.get((name, pin)) for pin in signal_pins(connections, master, "INPUT")
                if usage[name]["inputs"].get(pin) == "tied"}
        for pin in signal_pins(connections, master, "INPUT"):
            if master == FLOP and pin in FLOP_KEPT:
                continue
            own = ties | {connections.pin_net.get((name, pin))}
            pins += 1
            for layer, rect in pin_shapes.get(master, {}).get(pin, []):
                x1, y1, x2, y2 = place_rect(rect, place["orient"], width, height)
                placed = (place["x"] + x1, place["y"] + y1, place["x"] + x2, place["y"] + y2)
                entry = (name, pin, own, placed)
                for i in range(int(placed[0] // bucket), int(placed[2] // bucket) + 1):
                    for j in range(int(placed[1] // bucket), int(placed[3] // bucket) + 1):
                        grid[(i, j)].append(entry)
    failures.check(pins > 0, "no spare input pins were found to check for covering wires")

    covered = {}
    for net, routing in wiring.items():
        for layer, rect in routing["shapes"]:
            if layer not in COVER_LAYERS:
                continue
            for i in range(int(rect[0] // bucket), int(rect[2] // bucket) + 1):
                for j in range(int(rect[1] // bucket), int(rect[3] // bucket) + 1):
                    for name, pin, own, placed in grid.get((i, j), ()):
                        if net in own:
                            continue
                        dx = min(rect[2], placed[2]) - max(rect[0], placed[0])
                        dy = min(rect[3], placed[3]) - max(rect[1], placed[1])
                        if dx > 1e-6 and dy > 1e-6:
                            key = (name, pin, layer, net)
                            covered[key] = max(covered.get(key, 0.0), dx * dy)
    rows = [{"spare": check_floorplan.plain(name), "pin": pin, "layer": layer, "net": check_floorplan.plain(net),
             "area": round(area, 4)} for (name, pin, layer, net), area in sorted(covered.items())]
    return {"pins": pins, "spares": len({row["spare"] for row in rows}), "covered": rows}


def rect_gap(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return math.hypot(dx, dy)


def covered_by(box, rects):
    """Whether a rectangle lies inside the union of others."""
    touching = [r for r in rects if r[0] < box[2] and r[2] > box[0] and r[1] < box[3] and r[3] > box[1]]
    if any(r[0] <= box[0] and r[1] <= box[1] and r[2] >= box[2] and r[3] >= box[3] for r in touching):
        return True
    if len(touching) < 2:
        return False
    edges = sorted({box[0], box[2], *(min(max(v, box[0]), box[2]) for r in touching for v in (r[0], r[2]))})
    for left, right in zip(edges, edges[1:]):
        reach = box[1]
        for low, high in sorted((r[1], r[3]) for r in touching if r[0] <= left and r[2] >= right):
            if low > reach:
                break
            reach = max(reach, high)
        if reach < box[3]:
            return False
    return True


def blocker_place(blocker):
    return "over the pin" if blocker["gap"] == 0 else f"{blocker['gap']:.3f} um from the pin"


def landing_centres(rects, enclosure):
    """Via centres on the landing grid whose Metal1 enclosure lies inside the pin's shapes, in nm."""
    low_x = math.ceil((min(r[0] for r in rects) - enclosure[0]) / LANDING_STEP) * LANDING_STEP
    low_y = math.ceil((min(r[1] for r in rects) - enclosure[1]) / LANDING_STEP) * LANDING_STEP
    high_x = max(r[2] for r in rects) - enclosure[2]
    high_y = max(r[3] for r in rects) - enclosure[3]
    for x in range(low_x, high_x + 1, LANDING_STEP):
        for y in range(low_y, high_y + 1, LANDING_STEP):
            if covered_by((x + enclosure[0], y + enclosure[1], x + enclosure[2], y + enclosure[3]), rects):
                yield x, y


def check_reach(spares, usage, design, connections, wiring, pin_shapes, cell_shapes, lefs, rules, failures):
    """Every input pin of a free spare that a metal change may rewire must take a Via1 whose Metal1
    enclosure lies inside the pin shape, whose Metal2 pad keeps the Metal2 spacing to every other
    net's Metal2 (wires, vias, cell pins and obstructions) and whose cut keeps the Via1 spacing to
    other nets' cuts. Output pins are tried the same way and listed for information only, because
    the specification holds the inputs alone. A used spare flop keeps its clock, scan enable and
    scan input, so those are not counted. The pin's own net and the spare's own tie nets may come as
    close as they like."""
    def nm(rect):
        return tuple(round(v * 1000) for v in rect)

    vias, table, cut_spacing = rules["vias"], rules["metal2"], rules["via1"]
    if len(vias) != len(LANDING_VIAS) or table is None or cut_spacing is None:
        return None
    largest = max(max(values) for _, values in table[1])
    margin = max(abs(v) for via in vias.values() for v in via["Metal2"] + via["Via1"]) + max(largest, cut_spacing)

    # Pins to reach
    bucket = 10000  # nm
    targets, grid = [], defaultdict(list)
    for name, spare in sorted(spares.items()):
        master, place = spare["master"], design["components"].get(name)
        if usage[name]["state"] != "free" or place is None:
            continue
        width, height = lefs[master]["size"]
        ties = {connections.pin_net.get((name, pin)) for pin in signal_pins(connections, master, "INPUT")
                if usage[name]["inputs"].get(pin) == "tied"}
        pins = [(pin, "input") for pin in signal_pins(connections, master, "INPUT")]
        pins += [(pin, "output") for pin in signal_pins(connections, master, "OUTPUT")]
        for pin, direction in pins:
            if master == FLOP and pin in FLOP_KEPT:
                continue
            rects = []
            for layer, rect in pin_shapes.get(master, {}).get(pin, []):
                if layer == "Metal1":
                    x1, y1, x2, y2 = place_rect(rect, place["orient"], width, height)
                    rects.append(nm((place["x"] + x1, place["y"] + y1, place["x"] + x2, place["y"] + y2)))
            if not failures.check(rects, f"spare {name} pin {pin} has no Metal1 shape in its LEF"):
                continue
            box = (min(r[0] for r in rects) - margin, min(r[1] for r in rects) - margin,
                   max(r[2] for r in rects) + margin, max(r[3] for r in rects) + margin)
            own = (ties | {connections.pin_net.get((name, pin))}) - {None}
            target = {"spare": name, "pin": pin, "direction": direction, "own": own,
                      "rects": rects, "box": box, "near": {}}
            targets.append(target)
            for i in range(box[0] // bucket, box[2] // bucket + 1):
                for j in range(box[1] // bucket, box[3] // bucket + 1):
                    grid[(i, j)].append(target)
    failures.check(any(t["direction"] == "input" for t in targets),
                   "no spare input pins were found to check for a Via1 landing")

    # Other nets' Metal2 and Via1 near them
    def near(net, label, layer, rect):
        rect = nm(rect)
        for i in range(rect[0] // bucket, rect[2] // bucket + 1):
            for j in range(rect[1] // bucket, rect[3] // bucket + 1):
                for target in grid.get((i, j), ()):
                    box = target["box"]
                    if net not in target["own"] and rect[0] < box[2] and rect[2] > box[0] \
                            and rect[1] < box[3] and rect[3] > box[1]:
                        target["near"][(label, layer, rect)] = None

    for net, routing in wiring.items():
        for layer, rect in routing["shapes"]:
            if layer in ("Metal2", "Via1"):
                near(net, check_floorplan.plain(net), layer, rect)
    for inst, place in design["components"].items():
        master = place["master"]
        if master not in cell_shapes or master not in lefs:
            continue
        width, height = lefs[master]["size"]
        for pin, layer, rect in cell_shapes[master]:
            net = connections.pin_net.get((inst, pin)) if pin else None
            owner = check_floorplan.plain(inst)
            if net:
                label = check_floorplan.plain(net)
            else:
                label = f"pin {owner}/{pin}" if pin else f"obstruction of {owner}"
            x1, y1, x2, y2 = place_rect(rect, place["orient"], width, height)
            near(net, label, layer, (place["x"] + x1, place["y"] + y1, place["x"] + x2, place["y"] + y2))

    # Landings
    rows = []
    for target in targets:
        shapes = list(target["near"])
        landings, blocked, reached = 0, Counter(), False
        for via in vias.values():
            enclosure, cut, pad = via["Metal1"], via["Via1"], via["Metal2"]
            pad_width, pad_length = sorted((pad[2] - pad[0], pad[3] - pad[1]))
            keepouts = []
            for label, layer, rect in shapes:
                if layer == "Metal2":
                    shape_width, shape_length = sorted((rect[2] - rect[0], rect[3] - rect[1]))
                    spacing = table_spacing(table, max(pad_width, shape_width), min(pad_length, shape_length))
                    offset = pad
                else:
                    spacing, offset = cut_spacing, cut
                keepouts.append((label, (rect[0] - offset[2], rect[1] - offset[3], rect[2] - offset[0],
                                         rect[3] - offset[1]), spacing))
            for x, y in landing_centres(target["rects"], enclosure):
                landings += 1
                against = {label for label, keepout, spacing in keepouts if rect_gap((x, y, x, y), keepout) < spacing}
                if not against:
                    reached = True
                    break
                blocked.update(against)
            if reached:
                break
        if reached:
            continue
        blockers = []
        for label in sorted(blocked, key=lambda item: (-blocked[item], item)):
            gap, layer, rect = min((rect_gap(rect, pin_rect), layer, rect) for item, layer, rect in shapes
                                   if item == label for pin_rect in target["rects"])
            blockers.append({"net": label, "layer": layer, "gap": round(gap / 1000, 4),
                             "rect": [v / 1000 for v in rect], "landings": blocked[label]})
        rows.append({"spare": check_floorplan.plain(target["spare"]), "pin": target["pin"],
                     "direction": target["direction"], "landings": landings,
                     "pin_rects": [[v / 1000 for v in r] for r in target["rects"]], "blockers": blockers})

    # Judged inputs, outputs for information
    inputs = [row for row in rows if row["direction"] == "input"]
    outputs = [row for row in rows if row["direction"] == "output"]
    for row in inputs:
        if not row["landings"]:
            why = "no Via1 enclosure fits inside the pin shape"
        else:
            why = "blocked by " + ", ".join(f"{b['net']} ({b['layer']}, {blocker_place(b)})" for b in row["blockers"])
        failures.fail(f"spare {row['spare']} pin {row['pin']} has no Via1 landing: {why}")
    return {"pins": sum(t["direction"] == "input" for t in targets), "spares": len({row["spare"] for row in inputs}),
            "unreachable": inputs, "output_pins": sum(t["direction"] == "output" for t in targets),
            "output_spares": len({row["spare"] for row in outputs}), "unreachable_outputs": outputs,
            "vias": list(vias), "step_um": LANDING_STEP / 1000}


def read_record(path, failures):
    """The components of a base-layer record (scripts/base_layers.py), as read_def gives them."""
    components = {}
    units = None
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "design" and len(fields) == 7:
            units = int(fields[2])
        elif fields[0] == "component" and len(fields) == 7 and units:
            name, master, x, y, orient, _ = fields[1:]
            components[name] = {"master": master, "x": int(x) / units, "y": int(y) / units, "orient": orient}
        elif fields[0] == "component":
            failures.fail(f"record {path}: component line not understood: {line}")
    failures.check(units and components, f"record {path} gives no design units or no components")
    return {"components": components, "unplaced": []}


def check_reference(spares, design, reference, path, failures):
    """Every spare of the reference layout stays in this one with its master, place and orientation."""
    def spare_places(layout):
        places = {name: (c["master"], c["x"], c["y"], c["orient"]) for name, c in layout["components"].items()
                  if name.startswith("spare_")}
        places.update({name: (master, None, None, "UNPLACED") for name, master in layout["unplaced"]
                       if name.startswith("spare_")})
        return places

    def where(place):
        return "unplaced" if place[1] is None else f"({place[1]:.3f}, {place[2]:.3f}) {place[3]}"

    here, there = spare_places(design), spare_places(reference)
    failures.check(there, f"the reference layout {path} holds no spares")
    for name in sorted(set(there) - set(here)):
        failures.fail(f"spare {name} of the reference layout is not in this one")
    for name in sorted(set(here) - set(there)):
        failures.fail(f"spare {name} is not in the reference layout")
    moved = 0
    for name in sorted(set(here) & set(there)):
        if here[name][0] != there[name][0]:
            failures.fail(f"spare {name} is a {here[name][0]}, a {there[name][0]} in the reference layout")
        elif here[name] != there[name]:
            failures.fail(f"spare {name} is not at its reference place: {where(here[name])}, "
                          f"{where(there[name])} in the reference layout")
        else:
            continue
        moved += 1
    return {"def": path, "spares": len(there), "same": len(set(here) & set(there)) - moved, "differ": moved}


# DON'T-TOUCH LISTS

def read_marks(path, failures):
    """A list that scripts/dont_touch.tcl writes from a layout database."""
    marks = {"path": str(path), "design": None, "spares": {}, "instances": {}, "nets": set(), "counts": {},
             "references": []}
    if not failures.check(Path(path).is_file(), f"missing don't-touch list {path}"):
        return None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        kind = fields[0] if fields else ""
        if kind == "design" and len(fields) == 2:
            marks["design"] = fields[1]
        elif kind == "spare" and len(fields) == 4 and fields[3] in ("0", "1"):
            marks["spares"][fields[1]] = {"master": fields[2], "mark": fields[3] == "1"}
        elif kind == "instance" and len(fields) == 3:
            marks["instances"][fields[1]] = fields[2]
        elif kind == "net" and len(fields) == 2:
            marks["nets"].add(fields[1])
        elif kind == "count" and len(fields) == 4 and fields[1] in ("instances", "nets") \
                and fields[2].isdigit() and fields[3].isdigit():
            marks["counts"][fields[1]] = (int(fields[2]), int(fields[3]))
        elif kind == "reference" and len(fields) == 4:
            marks["references"].append({"mode": fields[1], "clock": fields[2], "pin": fields[3]})
        else:
            failures.fail(f"don't-touch list {path} line {number} is not understood: {line.strip()[:80]}")
    failures.check(set(marks["counts"]) == {"instances", "nets"}, f"don't-touch list {path} has no counts at its end")
    failures.check(marks["references"], f"don't-touch list {path} names no reference register, not even none")
    return marks


def read_mark_lists(paths, failures):
    """The lists of one layout, one a timing mode: the marks must agree, the references add up."""
    lists = [read_marks(path, failures) for path in paths]
    if not lists or None in lists:
        return None
    first = lists[0]
    for other in lists[1:]:
        failures.check(all(other[key] == first[key] for key in ("design", "spares", "instances", "nets", "counts")),
                       f"don't-touch lists {first['path']} and {other['path']} differ")
    return {**first, "paths": [m["path"] for m in lists], "references": [r for m in lists for r in m["references"]]}


def port_buffer(name, master, connections):
    """A buffer between a port and the logic: its input on an input port's net or its output on an
    output port's net ("direct"), or reaching the port through other repeaters that a later repair
    put in front of it ("behind")."""
    if not PORT_BUFFER.match(master):
        return None
    for pin, direction in (("A", "INPUT"), ("X", "OUTPUT")):
        net = connections.pin_net.get((name, pin))
        if any(inst == "PIN" and connections.ports.get(port) == direction
               for inst, port in connections.nets.get(net, [])):
            return "direct"
    inst, port, _, problem = connections.source(connections.pin_net.get((name, "A")))
    if problem is None and inst == "PIN" and connections.ports.get(port) == "INPUT":
        return "behind"
    if any(inst == "PIN" and connections.ports.get(port) == "OUTPUT"
           for inst, port, _ in connections.sinks(connections.pin_net.get((name, "X")))):
        return "behind"
    return None


def trunk_marks(plan):
    """Cells and nets of the top's clock trunk that the flow keeps from repair: the plan's trunk
    drivers and delay cells with their nets, the ring mux's branch buffer and the shift-hold cells."""
    cells = {cell["name"] for cell in plan.get("trunk", {}).get("cells", [])}
    nets = {net for cell in plan.get("trunk", {}).get("cells", []) for net in (cell["input"], cell["output"])}
    return {"cells": cells, "nets": nets, "patterns": TRUNK_MARK_PATTERNS if cells else []}


def check_marks(stage, spares, usage, design, connections, marks, base_marks, all_free, failures, trunk=None):
    """Free spares and every tie carry the don't-touch, used spares do not, and no other cell or net
    does but the port buffers and the tie nets. Before the tree the spare flops carry none, since
    the tree and the scan stitch still reconnect them. A later layout of the level keeps the base
    layout's marks on every other cell."""
    names = [*design["components"], *(name for name, _ in design["unplaced"])]
    by_plain = {check_floorplan.plain(name): name for name in names}
    instances, marked = marks["counts"].get("instances", (0, 0))
    failures.check(marks["design"] == design.get("name"),
                   f"the don't-touch list is of {marks['design']}, the DEF of {design.get('name')}")
    failures.check(instances == len(by_plain),
                   f"the don't-touch list counts {instances} instances, the DEF holds {len(by_plain)}")
    plain_spares = {check_floorplan.plain(name): name for name in spares}
    for name in sorted(set(marks["spares"]) ^ set(plain_spares)):
        failures.fail(f"spare {name} is in {'the list' if name in marks['spares'] else 'the DEF'} only")

    states = Counter()
    for plain_name, entry in sorted(marks["spares"].items()):
        name = plain_spares.get(plain_name)
        if name is None:
            continue
        master = spares[name]["master"]
        failures.check(entry["master"] == master,
                       f"spare {name} is a {entry['master']} in the database, a {master} in the DEF")
        state = usage[name]["state"]
        if state == "tie":
            want, message = True, f"tie {name} has no don't-touch"
        elif master == FLOP and stage == "placed":
            want = False
            message = f"spare flop {name} carries a don't-touch before the clock tree, which stops the tree builder"
        elif state == "free" or all_free:
            want, message = True, f"{'free ' if state == 'free' else ''}spare {name} has no don't-touch"
        else:
            want, message = False, f"used spare {name} keeps its don't-touch"
        failures.check(entry["mark"] == want, message)
        kind = "ties" if state == "tie" else f"{state} {'flops' if master == FLOP else 'gates'}"
        states[(kind, entry["mark"])] += 1

    port_buffers = Counter()
    behind = []
    others = {}
    trunk = trunk or {"cells": set(), "nets": set(), "patterns": []}
    trunk_cells = 0
    for plain_name, master in sorted(marks["instances"].items()):
        name = by_plain.get(plain_name)
        if not failures.check(name is not None, f"instance {plain_name} of the don't-touch list is not in the DEF"):
            continue
        if plain_name in trunk["cells"] or any(p.match(plain_name) for p in trunk["patterns"]):
            trunk_cells += 1
            continue
        kind = port_buffer(name, master, connections)
        if kind:
            label = next((label for pattern, label in PORT_BUFFER_NAMES if pattern.match(plain_name)), "other names")
            port_buffers[label] += 1
            if kind == "behind":
                behind.append(plain_name)
        else:
            others[plain_name] = master
    # Against a base layout the marks must be the base's, so a port buffer that a change has freed
    # keeps its mark.
    if base_marks is None:
        for name, master in others.items():
            failures.fail(f"instance {name} ({master}) has a don't-touch and is neither a spare nor a port buffer")
    else:
        for name in sorted(set(marks["instances"]) - set(base_marks["instances"])):
            failures.fail(f"instance {name} has a don't-touch that it lacks in the base layout")
        for name in sorted(set(base_marks["instances"]) - set(marks["instances"])):
            failures.fail(f"instance {name} has lost the don't-touch of the base layout")

    tie_nets = {connections.pin_net.get((name, TIES[spare["master"]])) for name, spare in spares.items()
                if spare["master"] in TIES} - {None}
    trunk_nets = {net for net in marks["nets"] if net in trunk["nets"] or any(p.match(net) for p in trunk["patterns"])}
    for net in sorted(marks["nets"] - tie_nets - trunk_nets):
        failures.fail(f"net {net} has a don't-touch and is no spare tie net or clock trunk net")
    for net in sorted(tie_nets - marks["nets"]):
        failures.fail(f"spare tie net {net} has no don't-touch")
    failures.check(all(TIE_NET.match(net) for net in tie_nets),
                   f"spare tie nets are not named spare_<nn>_low_<k> or spare_<nn>_high: "
                   f"{' '.join(sorted(n for n in tie_nets if not TIE_NET.match(n))[:3])}")
    return {"trunk_cells": trunk_cells, "trunk_nets": len(trunk_nets),
            "lists": marks["paths"], "stage": stage, "instances": instances, "marked": marked,
            "nets": marks["counts"].get("nets", (0, 0))[0], "marked_nets": len(marks["nets"]),
            "spares": {f"{kind} {'marked' if mark else 'unmarked'}": n for (kind, mark), n in sorted(states.items())},
            "port_buffers": dict(port_buffers.most_common()), "behind": behind, "others": others,
            "base": base_marks["paths"] if base_marks else None}


def check_unused(names, spares, usage, failures):
    """Spares that must stay unused, each with its reason."""
    plain_spares = {check_floorplan.plain(name): name for name in spares}
    reasons = {}
    for name, reason in names:
        reasons.setdefault(name, []).append(reason)
    held = []
    for name, reason in ((name, " and ".join(found)) for name, found in reasons.items()):
        spare = plain_spares.get(name)
        if not failures.check(spare is not None, f"spare {name}, {reason}, is not in the layout"):
            continue
        state = usage[spare]["state"]
        failures.check(state != "used", f"spare {name} must stay unused ({reason}), but {usage[spare]['why']}")
        held.append({"spare": name, "reason": reason, "state": state})
    return held


def reference_spares(marks, origin):
    """The spares among the reference registers that the lists name, and the other references."""
    names, others = [], []
    for reference in marks["references"] if marks else []:
        if reference["pin"] == "none":
            others.append(f"{reference['clock']} ({reference['mode']}, {origin}): none")
            continue
        instance = reference["pin"].rsplit("/", 1)[0]
        reason = f"the {origin} {reference['mode']} reference register of {reference['clock']}"
        if instance.startswith("spare_"):
            names.append((instance, reason))
        else:
            others.append(f"{reference['clock']} ({reference['mode']}, {origin}): {reference['pin']}")
    return names, others


def usage_tables(plan_cluster, plan_clusters, spares, usage):
    """Used and free spares by master and by cluster, with each cluster's count by master."""
    masters = {master: {"plan": count * len(plan_clusters), "found": 0, "used": 0, "free": 0}
               for master, count in plan_cluster.items() if master not in TIES}
    clusters = {c["name"]: {"used": [], "free": 0, "masters": {}} for c in plan_clusters}
    ties = {"found": 0, "holding": 0, "freed": 0}
    for name, spare in sorted(spares.items()):
        master, state = spare["master"], usage[name]["state"]
        if state == "tie":
            ties["found"] += 1
            ties["holding" if usage[name]["loads"] else "freed"] += 1
            continue
        row = masters.setdefault(master, {"plan": None, "found": 0, "used": 0, "free": 0})
        row["found"] += 1
        row[state] += 1
        cluster = clusters.setdefault(spare["cluster"], {"used": [], "free": 0, "masters": {}})
        counts = cluster["masters"].setdefault(master, {"used": 0, "free": 0})
        counts[state] += 1
        if state == "used":
            cluster["used"].append(check_floorplan.plain(name))
        else:
            cluster["free"] += 1
    return {"masters": dict(sorted(masters.items())), "clusters": dict(sorted(clusters.items())), "ties": ties}


def utilization(plan, design, lefs, spares):
    # The floorplan check's own figure, with the spares and without them.
    rows, overall = check_floorplan.check_utilization(plan, design, lefs, check_floorplan.Failures())
    bare = dict(design, components={n: c for n, c in design["components"].items() if n not in spares})
    bare_rows, bare_overall = check_floorplan.check_utilization(plan, bare, lefs, check_floorplan.Failures())
    regions = [{"region": region, "with": with_spares, "without": without}
               for (region, with_spares, _), (_, without, _) in zip(rows, bare_rows)]
    return overall, bare_overall, regions


def farthest_cells(plan, design, lefs, clusters):
    """The placed cell farthest from its nearest cluster, in the level and in each region."""
    centres = [(c["name"], (c["box"][0] + c["box"][2]) / 2, (c["box"][1] + c["box"][3]) / 2)
               for c in clusters if c.get("box")]
    if not centres:
        return None, {}
    worst, by_region = None, {}
    for name, c in design["components"].items():
        lef = lefs.get(c["master"])
        if name.startswith("spare_") or lef is None or lef["class"] != "CORE" or FILLER.search(c["master"]) \
                or c["status"] not in PLACED:
            continue
        x, y = c["x"] + lef["size"][0] / 2, c["y"] + lef["size"][1] / 2
        distance, number = min((abs(x - cx) + abs(y - cy), n) for n, cx, cy in centres)
        cell = {"cell": check_floorplan.plain(name), "master": c["master"], "distance": round(distance, 2),
                "cluster": number, "x": round(x, 2), "y": round(y, 2)}
        region = region_of(plan, [x, y, x, y])
        if region not in by_region or distance > by_region[region]["distance"]:
            by_region[region] = cell
        if worst is None or distance > worst["distance"]:
            worst = cell
    return worst, by_region


def region_of(plan, box):
    if box is None:
        return "-"
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    for region, boxes in plan.get("regions", {}).items():
        if any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes):
            return region
    return "outside"


def point_to_box(point, box):
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return math.hypot(dx, dy)


# REPORT

def report(level, result, failures):
    def out(text):
        print(f"spare_report: {text}")

    clusters = result.get("clusters", [])
    found = [c for c in clusters if c["found"]]
    if "clusters" in result:
        out(f"{level}: {len(found)} clusters found of {len(clusters)} in the plan")
    if found:
        usage_clusters = result.get("usage", {}).get("clusters", {})
        out(f"{'cluster':8s} {'region':10s} {'logic':>6s} {'ties':>5s} {'box (um)':>14s} {'plan point off (um)':>20s} "
            f"{'used':>5s} {'free':>5s}  used spares")
        for c in clusters:
            if not c["found"]:
                out(f"{c['name']:8s} missing")
                continue
            logic = sum(n for m, n in c["counts"].items() if m not in TIES)
            ties = sum(n for m, n in c["counts"].items() if m in TIES)
            box = c["box"]
            size = f"{box[2] - box[0]:.1f} x {box[3] - box[1]:.1f}" if box else "unplaced"
            off = f"{point_to_box(c['plan'], box):.1f}" if box else "-"
            row = usage_clusters.get(c["name"], {"used": [], "free": 0})
            out(f"{c['name']:8s} {c['region']:10s} {logic:6d} {ties:5d} {size:>14s} {off:>20s} "
                f"{len(row['used']):5d} {row['free']:5d}  {' '.join(row['used']) or '-'}")
    totals = result.get("masters", {})
    usage = result.get("usage")
    if usage:
        used = sum(row["used"] for row in usage["masters"].values())
        free = sum(row["free"] for row in usage["masters"].values())
        out(f"{level}: {used} spares used, {free} free")
    if totals:
        out(f"{'master':22s} {'plan':>5s} {'found':>6s} {'used':>5s} {'free':>5s}")
        for master, row in totals.items():
            counts = usage["masters"].get(master) if usage else None
            used, free = (f"{counts['used']:5d}", f"{counts['free']:5d}") if counts else ("    -", "    -")
            out(f"{master:22s} {row['plan'] if row['plan'] is not None else '-':>5} {row['found']:6d} {used} {free}")
    if usage:
        ties = usage["ties"]
        out(f"ties: {ties['found']} found, {ties['holding']} holding spare inputs, {ties['freed']} freed")
    for note in result.get("notes", []):
        out(f"note: {note}")
    marks = result.get("dont_touch")
    if marks:
        out(f"don't-touch ({marks['stage']}): {marks['marked']} of {marks['instances']} instances, "
            f"{marks['marked_nets']} of {marks['nets']} nets")
        for key, count in marks["spares"].items():
            out(f"  spares {key:18s} {count:5d}")
        buffers = ", ".join(f"{count} {label}" for label, count in marks["port_buffers"].items())
        out(f"  port buffers {sum(marks['port_buffers'].values())}{': ' + buffers if buffers else ''}")
        out(f"  clock trunk cells {marks['trunk_cells']}, nets {marks['trunk_nets']}")
        if marks["behind"]:
            out(f"  port buffers behind a later repeater {len(marks['behind'])}: {' '.join(marks['behind'][:5])}")
        if marks["others"]:
            out(f"  other cells {len(marks['others'])}: {' '.join(list(marks['others'])[:5])}")
        if marks["base"]:
            out(f"  other cells held to the base layout's marks ({' '.join(marks['base'])})")
    def unreachable(label, row):
        if not row["blockers"]:
            out(f"  {label} {row['spare']:24s} {row['pin']:8s} no Via1 enclosure fits inside the pin shape")
        for blocker in row["blockers"]:
            out(f"  {label} {row['spare']:24s} {row['pin']:8s} {blocker['net']} {blocker['layer']} "
                f"{blocker_place(blocker)}, {blocker['landings']} of {row['landings']} landings")

    reach = result.get("reach")
    if reach:
        out(f"{level}: {reach['spares']} free spares with an input pin that no Via1 can reach, judged, must be 0 "
            f"({len(reach['unreachable'])} pins of {reach['pins']} input pins, {' and '.join(reach['vias'])} "
            f"on a {reach['step_um']:.2f} um grid)")
        for row in reach["unreachable"]:
            unreachable("unreachable input ", row)
        out(f"{level}: {reach['output_spares']} free spares with an output pin that no Via1 can reach, "
            f"for information, not judged ({len(reach['unreachable_outputs'])} pins of {reach['output_pins']} "
            f"output pins)")
        for row in reach["unreachable_outputs"]:
            unreachable("unreachable output", row)
    cover = result.get("cover")
    if cover:
        out(f"{level}: {cover['spares']} free spares with input pins under other nets' wires on "
            f"{' or '.join(COVER_LAYERS)} ({len(cover['covered'])} pins covered of {cover['pins']} input pins, "
            f"for information)")
        for row in cover["covered"]:
            out(f"  covered {row['spare']:24s} {row['pin']:8s} {row['layer']:7s} {row['net']}")
    reference = result.get("reference")
    if reference:
        out(f"{level}: {reference['same']} of {reference['spares']} spares at their places in {reference['def']}, "
            f"{reference['differ']} differ")
    for held in result.get("unused", []):
        out(f"held unused: {held['spare']} ({held['reason']}), {held['state']}")
    for reference in result.get("other_references", []):
        out(f"reference register {reference}")
    if result.get("ties_in_plan") is False:
        out("the plan gives no tie count: ties are held to their fanout and cluster only")
    area = result.get("area")
    if area:
        out(f"spare area {area['logic'] + area['ties']:.1f} um2: logic {area['logic']:.1f}, ties {area['ties']:.1f}")
    util = result.get("utilization")
    if util:
        out(f"utilization {100 * util['with']:.2f}% with spares, {100 * util['without']:.2f}% without "
            f"(spares {100 * (util['with'] - util['without']):.2f} points)")
        for row in util["regions"]:
            out(f"  region {row['region']:10s} {100 * row['with']:6.2f}% with, {100 * row['without']:6.2f}% without")
    worst = result.get("farthest")
    if worst:
        out(f"farthest cell {worst['cell']} ({worst['master']}) {worst['distance']:.1f} um from cluster "
            f"{worst['cluster']} (Manhattan, cell centre to cluster centre)")
        by_region = result.get("farthest_by_region", {})
        for region in [r for r in result.get("regions", []) + ["outside"] if r in by_region]:
            cell = by_region[region]
            out(f"  region {region:10s} {cell['distance']:7.1f} um {cell['cell']} to cluster {cell['cluster']}")
    for item in failures.items:
        out(f"FAIL {item}")
    out(f"{level} {'FAIL' if failures.items else 'PASS'}")


def run(args, result, failures):
    inputs = [args.def_file, args.plan, *args.lef, *(args.dont_touch or []), *(args.base_dont_touch or []),
              *(args.tech_lef or []), *([args.base_def] if args.base_def else []),
              *([args.reference_def] if args.reference_def else [])]
    missing = [path for path in inputs if not Path(path).is_file()]
    for path in missing:
        failures.fail(f"missing input {path}")
    if missing:
        return

    plan = json.loads(Path(args.plan).read_text())
    plan_cluster, plan_clusters = read_spare_plan(plan, args.level, failures)
    lefs = check_floorplan.lef_macros(args.lef)
    pins = lef_pins(args.lef)
    failures.check(all(m in lefs for m in [*LOGIC, *TIES]), "the LEFs lack cells of the cluster")
    design = check_floorplan.read_def(args.def_file)
    ports = check_def_sections(args.def_file, design, failures)
    if any(item.startswith("DEF has no readable") for item in failures.items):
        return
    connections = Connections(design, pins, ports)
    for master in sorted({m for m in connections.masters.values() if m not in lefs}):
        failures.fail(f"no LEF for {master}")

    spares = find_spares(connections, lefs, failures)
    if plan_cluster is None:
        return
    clusters, ties_planned = check_clusters(plan_cluster, plan_clusters, spares, design, lefs, failures)
    for c in clusters:
        c["region"] = region_of(plan, c.get("box"))
    result["clusters"] = clusters
    result["regions"] = list(plan["regions"])
    result["ties_in_plan"] = ties_planned
    check_places(plan_clusters, spares, design["components"], failures)
    usage = classify(spares, connections)
    result["tie_nets"] = check_connections(spares, usage, connections, args.no_used, failures)
    result["usage"] = usage_tables(plan_cluster, plan_clusters, spares, usage)
    result["spares"] = {check_floorplan.plain(name): {"cluster": spare["cluster"], "master": spare["master"],
                                                      "state": usage[name]["state"], "why": usage[name]["why"]}
                        for name, spare in sorted(spares.items())}

    # Via1 landings on the spares' pins
    notes = []
    if args.no_routing:
        notes.append("no routing was read, so the spares' pins are unchecked for a Via1 landing")
    elif args.stage == "placed":
        notes.append("placed layout: no routing yet, so the spares' pins are unchecked for a Via1 landing")
    elif failures.check(args.tech_lef, "no technology LEF was given for the routed wires and the vias"):
        wiring, unparsed = read_wiring(args.def_file, [*args.tech_lef, *args.lef])
        for line in unparsed[:10]:
            failures.fail(f"DEF wiring not understood: {line}")
        failures.check(len(unparsed) <= 10, f"{len(unparsed)} DEF wiring statements not understood in all")
        failures.check(any(net["routed"] for net in wiring.values() if not net["special"]),
                       f"the {args.stage} DEF has no routed nets")
        pin_shapes = lef_pin_shapes(args.lef)
        result["cover"] = check_cover(spares, usage, design, connections, wiring, pin_shapes, lefs, failures)
        rules = lef_landing_rules(args.tech_lef, failures)
        result["landing_rules"] = {"vias": rules["vias"], "metal2_spacing_nm": rules["metal2"],
                                   "via1_spacing_nm": rules["via1"]}
        result["reach"] = check_reach(spares, usage, design, connections, wiring, pin_shapes,
                                      lef_layer_shapes(args.lef, ("Metal2", "Via1")), lefs, rules, failures)

    # Reference places
    if args.reference_def:
        reference = check_floorplan.read_def(args.reference_def)
        result["reference"] = check_reference(spares, design, reference, args.reference_def, failures)
    if args.reference_record:
        reference = read_record(args.reference_record, failures)
        result["reference_record"] = check_reference(spares, design, reference, args.reference_record, failures)

    # Base layout
    if args.base_def:
        base = check_floorplan.read_def(args.base_def)
        base_ports = check_def_sections(args.base_def, base, failures)
        check_base(spares, design, connections, base, Connections(base, pins, base_ports), failures)
        result["base_def"] = args.base_def

    # Don't-touch and the spares held unused
    marks = read_mark_lists(args.dont_touch, failures) if args.dont_touch else None
    base_marks = read_mark_lists(args.base_dont_touch, failures) if args.base_dont_touch else None
    if args.no_dont_touch:
        notes.append("no don't-touch list was given, so the marks are unchecked")
    elif marks is not None:
        if args.stage == "placed":
            notes.append("placed layout: the spare flops take their don't-touch once the tree has joined them, "
                         "so here they must lack it")
        result["dont_touch"] = check_marks(args.stage, spares, usage, design, connections, marks, base_marks,
                                           args.no_used, failures, trunk_marks(plan))
    held, others = reference_spares(marks, "SDC's")
    base_held, base_others = reference_spares(base_marks, "base layout's SDC's")
    if marks is not None and not held and all(r["pin"] == "none" for r in marks["references"]):
        notes.append("the SDC names no reference register on this layout, since its clocks are ideal before the tree")
    unused = [(name, "named on the command line") for name in args.unused or []] + held + base_held
    result["unused"] = check_unused(unused, spares, usage, failures)
    result["other_references"] = others + base_others
    result["notes"] = notes
    if marks is not None:
        for plain_name, entry in marks["spares"].items():
            if plain_name in result["spares"]:
                result["spares"][plain_name]["dont_touch"] = entry["mark"]

    found = Counter(spare["master"] for spare in spares.values())
    masters = {}
    for master in sorted(set(plan_cluster) | set(found), key=lambda m: (m in TIES, m)):
        per_cluster = plan_cluster.get(master)
        masters[master] = {"plan": per_cluster * len(plan_clusters) if per_cluster else None,
                           "found": found.get(master, 0)}
    result["masters"] = masters
    area = Counter()
    for spare in spares.values():
        width, height = lefs[spare["master"]]["size"] if spare["master"] in lefs else (0.0, 0.0)
        area["ties" if spare["master"] in TIES else "logic"] += width * height
    result["area"] = {"logic": area["logic"], "ties": area["ties"]}

    with_spares, without, regions = utilization(plan, design, lefs, spares)
    result["utilization"] = {"with": with_spares, "without": without, "regions": regions}
    result["farthest"], result["farthest_by_region"] = farthest_cells(plan, design, lefs, clusters)


def main():
    parser = argparse.ArgumentParser(description="Count and check the spare-cell clusters of a placed level.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and (at the top) lane LEFs")
    parser.add_argument("--plan", required=True, help="plan.json of the level")
    parser.add_argument("--level", required=True, choices=["hst_lane", "hst_top"])
    parser.add_argument("--out", required=True, help="JSON report")
    parser.add_argument("--stage", choices=["placed", "final"], default="final", help="layout stage of the DEF")
    marks = parser.add_mutually_exclusive_group(required=True)
    marks.add_argument("--dont-touch", nargs="+", help="don't-touch lists of the layout's database, one a mode")
    marks.add_argument("--no-dont-touch", action="store_true", help="leave the marks unchecked (test DEFs alone)")
    parser.add_argument("--no-used", action="store_true", help="every spare must be free (a layout before any ECO)")
    parser.add_argument("--unused", nargs="+", help="spares that must stay unused")
    parser.add_argument("--tech-lef", nargs="+", help="technology LEF with the layers' widths and the vias")
    parser.add_argument("--no-routing", action="store_true",
                        help="leave the pins' Via1 landings unchecked (test DEFs alone)")
    parser.add_argument("--reference-def", help="DEF whose spares must stay at their places and orientations")
    parser.add_argument("--reference-record", help="base-layer record whose spares must stay at their places and "
                                                   "orientations")
    parser.add_argument("--base-def", help="DEF of the layout that a metal-only change started from")
    parser.add_argument("--base-dont-touch", nargs="+", help="don't-touch lists of that base layout")
    args = parser.parse_args()

    failures = Failures()
    result = {"level": args.level, "def": args.def_file, "plan": args.plan}
    try:
        run(args, result, failures)
    except Exception as error:  # an input that breaks the reader must not pass
        failures.fail(f"cannot read the inputs: {type(error).__name__}: {error}")
    result["failures"] = failures.items
    result["pass"] = not failures.items
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(json.dumps(result, indent=1) + "\n")
    report(args.level, result, failures)
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
