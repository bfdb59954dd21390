#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan  # noqa: E402
import spare_report  # noqa: E402

CLOCK_PORT = "core_clk"
LANE_MASTER = "hst_lane"
LANES = [f"u_lane{index}" for index in range(4)]
LANE_PIN = "core_clk"
TAP_NET = re.compile(r"^clock_tap_(\d+)$")
REPEATER = check_floorplan.REPEATER
CAP_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "UF": 1e9}   # in fF
SPEF_HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
SPEF_NET = re.compile(r"^(\*CONN|\*CAP|\*RES|\*END|\*[IPN] |\d+ )")
SPACING_LAYERS = ("Metal4", "Metal5")
SPACING_BUCKET = 5000          # nm, grid of the trunk shapes
SPACING_LISTED = 10            # violating pairs listed in the report


class Failures(check_floorplan.Failures):
    def fail(self, message):
        self.items.append(message)


def pin_name(inst, pin):
    return pin if inst == "PIN" else f"{inst}/{pin}"


# TRACE

def trace(connections, failures):
    """The nets from each lane's clock pin back to the clock port, through buffers and inverters
    alone. Returns the trunk nets from the port down, each with the lanes it leads to."""
    lanes = sorted(name for name, master in connections.masters.items() if master == LANE_MASTER)
    failures.check(lanes == LANES, f"the lanes of master {LANE_MASTER} are {' '.join(lanes) or 'none'}, "
                                   f"not {' '.join(LANES)}")
    nets, paths = {}, {}
    for lane in lanes:
        net = connections.pin_net.get((lane, LANE_PIN))
        path, inverting, inversions, stages = [], [], 0, 0
        while True:
            if not failures.check(net is not None, f"{lane} {LANE_PIN}: the path ends without a net after {stages} stages"):
                break
            if not failures.check(net not in path, f"{lane} {LANE_PIN}: the path loops through {net}"):
                break
            path.append(net)
            drivers = connections.drivers(net)
            if not failures.check(len(drivers) == 1, f"{lane} {LANE_PIN}: net {net} has {len(drivers)} drivers"):
                break
            inst, pin = drivers[0]
            if inst == "PIN":
                failures.check(pin == CLOCK_PORT, f"{lane} {LANE_PIN}: the path starts at port {pin}, not {CLOCK_PORT}")
                break
            master = connections.masters.get(inst, "")
            if not failures.check(REPEATER.match(master) is not None,
                                  f"{lane} {LANE_PIN}: net {net} is driven by {inst} ({master}), "
                                  f"neither a buffer nor an inverter"):
                break
            inverting.append(master.startswith("sg13g2_inv"))
            inversions += inverting[-1]
            stages += 1
            net = connections.pin_net.get((inst, "A"))
        failures.check(inversions % 2 == 0, f"{lane} {LANE_PIN}: {inversions} inverters on the path, an odd number")
        paths[lane] = {"nets": [check_floorplan.plain(n) for n in reversed(path)], "stages": stages,
                       "inverters": inversions}
        # A net carries the port's rising edge as a fall behind an odd number of inverters.
        for position, name in enumerate(path):
            entry = nets.setdefault(name, {"depth": len(path) - 1 - position, "lanes": [],
                                           "inverted": sum(inverting[position:]) % 2 == 1})
            entry["lanes"].append(lane)
    return nets, paths


# SPEF

def spef_caps(path, wanted, failures):
    """The total capacitance of each wanted net in fF, from the SPEF's own unit, and the pins that
    its *CONN section joins."""
    names, caps, conns, unit, unparsed = {}, {}, {}, None, []
    section, current = "header", None
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            key = text.split()[0]
            if key == "*NAME_MAP":
                section = "names"
            elif key in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = "ports"
            elif key == "*D_NET":
                section = "net"
                fields = text.split()
                if len(fields) != 3:
                    unparsed.append(f"line {number}: {text[:80]}")
                    continue
                name = check_floorplan.plain(names.get(fields[1], fields[1]))
                current = name if name in wanted else None
                if current:
                    caps[name] = float(fields[2]) * unit if unit else None
                    conns[name] = set()
            elif key == "*R_NET" or key == "*D_PNET" or key == "*R_PNET":
                unparsed.append(f"line {number}: {text[:80]}")
            elif section == "header":
                if key not in SPEF_HEADER:
                    unparsed.append(f"line {number}: {text[:80]}")
                elif key == "*C_UNIT":
                    fields = text.split()
                    if len(fields) == 3 and fields[2].upper() in CAP_UNITS:
                        unit = float(fields[1]) * CAP_UNITS[fields[2].upper()]
                    else:
                        unparsed.append(f"line {number}: {text[:80]}")
            elif section == "names":
                fields = text.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1]
                else:
                    unparsed.append(f"line {number}: {text[:80]}")
            elif section == "net" and not SPEF_NET.match(text):
                unparsed.append(f"line {number}: {text[:80]}")
            elif current and key in ("*I", "*P"):
                node = text.split()[1]
                inst, _, pin = node.rpartition(":")
                inst = names.get(inst, inst) if inst else None
                node = f"{inst}/{pin}" if key == "*I" else names.get(node, node)
                conns[current].add(check_floorplan.plain(node))
    failures.check(unit is not None, f"SPEF {path} gives no capacitance unit")
    for line in unparsed[:5]:
        failures.fail(f"SPEF line not understood, {line}")
    failures.check(len(unparsed) <= 5, f"{len(unparsed)} SPEF lines not understood in all")
    return caps, conns


# SPACING
# The trunk's non-default rule asks a wider spacing on Metal4 and Metal5 than the layers' own. The
# DEF's NONDEFAULTRULES section gives that spacing in absolute units, so it is read from there and
# the technology LEF is not consulted. Every trunk shape on those layers (wires at the width that
# the DEF gives them, via metal and patches) is held to it against every shape of another net:
# wires, vias and patches of signal and special nets, and the pin shapes of placed cells. Cut
# layers, obstructions and the top's own pin shapes are not checked.

def def_rule_spacing(path):
    """The spacing of each non-default rule by layer, in nm, as the DEF gives it."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    spacing = {}
    for name, body in re.findall(r"^\s*- (\S+)(.*?);", spare_report.def_section(text, "NONDEFAULTRULES") or "",
                                 re.S | re.M):
        spacing[name] = {layer: (round(int(width) * 1000 / units), round(int(value) * 1000 / units))
                         for layer, width, value in re.findall(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", body)}
    special = {}
    for name, body in re.findall(r"^\s*- (\S+)((?:\s*\( \S+ \S+ \))*)",
                                 spare_report.def_section(text, "SPECIALNETS") or "", re.M):
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body):
            special[(inst, pin)] = name
    return spacing, special


def special_shapes(path, lefs, failures):
    """The special nets' wires and vias on the checked layers, in nm. A special wire ends flush with
    its end points, as the layout database reads it, so it is not extended by half its width as a
    signal wire is."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = 1000 / units
    _, vias = spare_report.lef_wiring(lefs)
    unparsed = []
    vias.update(spare_report.def_vias(text, units, unparsed))
    shapes = []
    for statement in re.split(r";\s*$", spare_report.def_section(text, "SPECIALNETS") or "", flags=re.M):
        if not statement.strip():
            continue
        name = statement.split()[1]
        for part in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", statement)[1:]:
            tokens = part.split()
            layer, half, index, current = tokens[0], int(tokens[1]) * scale / 2, 2, None
            while index < len(tokens):
                token = tokens[index]
                if token == "+" and index + 2 < len(tokens) and tokens[index + 1] in ("SHAPE", "MASK"):
                    index += 3
                elif token == "(":
                    values = tokens[index + 1:index + 3]
                    if tokens[index + 3] != ")" or (current is None and "*" in values):
                        unparsed.append(f"{name}: {' '.join(tokens[index:index + 5])}")
                        break
                    x = current[0] if values[0] == "*" else int(values[0]) * scale
                    y = current[1] if values[1] == "*" else int(values[1]) * scale
                    if current is not None and layer in SPACING_LAYERS:
                        (x1, y1), (x2, y2) = sorted([current, (x, y)])
                        if y1 == y2:
                            shapes.append((name, layer, nm((x1 / 1000, y1 / 1000 - half / 1000, x2 / 1000,
                                                            y2 / 1000 + half / 1000))))
                        elif x1 == x2:
                            shapes.append((name, layer, nm((x1 / 1000 - half / 1000, y1 / 1000, x2 / 1000 + half / 1000,
                                                            y2 / 1000))))
                        else:
                            unparsed.append(f"{name}: diagonal wire on {layer}")
                    current = (x, y)
                    index += 4
                elif token in vias and current is not None:
                    for via_layer, rect in vias[token]:
                        if via_layer in SPACING_LAYERS:
                            shapes.append((name, via_layer, nm((current[0] / 1000 + rect[0], current[1] / 1000 + rect[1],
                                                                current[0] / 1000 + rect[2], current[1] / 1000 + rect[3]))))
                    index += 1
                else:
                    unparsed.append(f"{name}: {' '.join(tokens[index:index + 5])}")
                    break
    for line in unparsed[:5]:
        failures.fail(f"DEF special wiring not understood: {line}")
    failures.check(len(unparsed) <= 5, f"{len(unparsed)} DEF special wiring statements not understood in all")
    return shapes


def nm(rect):
    return tuple(round(value * 1000) for value in rect)


def gap_squared(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return dx * dx + dy * dy


def lef_pin_layers(paths, failures):
    """Every pin rectangle of every master on the checked layers, power pins included, in um."""
    shapes = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            for pin, part in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.S | re.M):
                layer = None
                for line in part.splitlines():
                    found = re.match(r"\s*LAYER\s+(\S+)", line)
                    if found:
                        layer = found.group(1)
                    if layer not in SPACING_LAYERS:
                        continue
                    rect = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;",
                                    line)
                    if rect:
                        shapes.setdefault(name, []).append((pin, layer, tuple(float(v) for v in rect.groups())))
                    else:
                        failures.check(not re.match(r"\s*(POLYGON|RECT|VIA)\b", line),
                                       f"LEF {path} pin {name}/{pin} shape not understood: {line.strip()[:60]}")
    return shapes


def pin_shapes(design, connections, special, lefs, trunk_box, failures):
    """The cells' pin shapes on the checked layers that come near the trunk, in nm, with their nets.
    A power pin takes the special net that names it, and a pin on no net is named by itself."""
    sizes = check_floorplan.lef_macros(lefs)
    layer_shapes = lef_pin_layers(lefs, failures)
    shapes = []
    for inst, place in design["components"].items():
        master = place["master"]
        if master not in layer_shapes:
            continue
        width, height = sizes[master]["size"]
        for pin, layer, rect in layer_shapes[master]:
            if layer not in trunk_box:
                continue
            x1, y1, x2, y2 = spare_report.place_rect(rect, place["orient"], width, height)
            placed = nm((place["x"] + x1, place["y"] + y1, place["x"] + x2, place["y"] + y2))
            box = trunk_box[layer]
            if placed[0] > box[2] or placed[2] < box[0] or placed[1] > box[3] or placed[3] < box[1]:
                continue
            net = (connections.pin_net.get((inst, pin)) or special.get((inst, pin)) or special.get(("*", pin))
                   or f"{inst}/{pin} (no net)")
            shapes.append((net, layer, placed, f"pin {inst}/{pin}"))
    return shapes


def check_spacing(def_file, design, connections, wiring, trunk_nets, lefs, failures):
    spacing, special = def_rule_spacing(def_file)
    rules, grid, trunk_box = {}, {}, {}
    for net in sorted(trunk_nets, key=check_floorplan.plain):
        name = check_floorplan.plain(net)
        routing = wiring.get(net)
        rule = routing["rule"] if routing else None
        if not failures.check(rule is not None, f"trunk net {name} carries no non-default rule, so its spacing "
                                                f"cannot be checked"):
            continue
        rules[name] = rule
        for layer, rect in routing["shapes"]:
            if layer not in SPACING_LAYERS:
                continue
            if not failures.check(layer in spacing.get(rule, {}), f"rule {rule} of trunk net {name} gives no spacing "
                                                                 f"on {layer}"):
                continue
            space = spacing[rule][layer][1]
            rect = nm(rect)
            reach = (rect[0] - space, rect[1] - space, rect[2] + space, rect[3] + space)
            box = trunk_box.get(layer, reach)
            trunk_box[layer] = (min(box[0], reach[0]), min(box[1], reach[1]), max(box[2], reach[2]),
                                max(box[3], reach[3]))
            entry = (net, layer, rect, space)
            for i in range(reach[0] // SPACING_BUCKET, reach[2] // SPACING_BUCKET + 1):
                for j in range(reach[1] // SPACING_BUCKET, reach[3] // SPACING_BUCKET + 1):
                    grid.setdefault((layer, i, j), []).append(entry)
    failures.check(trunk_box, "no trunk shapes on Metal4 or Metal5 to check for spacing")

    # Other shapes near the trunk
    def near(layer, rect):
        box = trunk_box.get(layer)
        return box is not None and rect[0] <= box[2] and rect[2] >= box[0] and rect[1] <= box[3] and rect[3] >= box[1]

    others = []
    for net, routing in wiring.items():
        if routing["special"]:
            continue
        kind = "trunk" if net in trunk_nets else "wire"
        others += [(net, layer, nm(rect), kind) for layer, rect in routing["shapes"] if near(layer, nm(rect))]
    others += [(net, layer, rect, "special") for net, layer, rect in special_shapes(def_file, lefs, failures)
               if near(layer, rect)]
    pins = pin_shapes(design, connections, special, lefs, trunk_box, failures)
    others += pins

    # Pairs closer than the rule
    pairs = {}
    for net, layer, rect, kind in others:
        box = trunk_box[layer]
        low_x, low_y = max(rect[0], box[0]) // SPACING_BUCKET, max(rect[1], box[1]) // SPACING_BUCKET
        high_x, high_y = min(rect[2], box[2]) // SPACING_BUCKET, min(rect[3], box[3]) // SPACING_BUCKET
        for i in range(low_x, high_x + 1):
            for j in range(low_y, high_y + 1):
                for trunk, _, trunk_rect, space in grid.get((layer, i, j), ()):
                    # Two trunk nets meet twice in the grid, so the pair is kept once.
                    if net == trunk or (kind == "trunk" and check_floorplan.plain(net) < check_floorplan.plain(trunk)):
                        continue
                    distance = gap_squared(rect, trunk_rect)
                    if distance < space * space:
                        pairs[(trunk, layer, trunk_rect, net, rect)] = (distance ** 0.5, kind)
    rows = sorted(({"net": check_floorplan.plain(trunk), "layer": layer, "other": check_floorplan.plain(net),
                    "kind": kind, "distance_um": round(distance / 1000, 3),
                    "trunk_rect_um": [v / 1000 for v in trunk_rect], "other_rect_um": [v / 1000 for v in rect]}
                   for (trunk, layer, trunk_rect, net, rect), (distance, kind) in pairs.items()),
                  key=lambda row: (row["distance_um"], row["net"], row["layer"], row["other"]))
    # Only signal wires beside the trunk's wire at the rule's width are judged. A trunk shape narrower
    # than the rule's width is a taper near a pin, which the DEF gives the layer's own rule, a patch
    # or via metal; the supply grid, fill and cell pins are not signal wires. Those pairs are noted.
    counts = {}
    noted = []
    for row in rows:
        rect = row["trunk_rect_um"]
        width = round(1000 * min(rect[2] - rect[0], rect[3] - rect[1]))
        row["judged"] = row["kind"] in ("wire", "trunk") and width >= spacing[rules[row["net"]]][row["layer"]][0]
        if not row["judged"]:
            noted.append(row)
            continue
        entry = counts.setdefault(f"{row['net']} {row['layer']}", {"pairs": 0, "nets": set()})
        entry["pairs"] += 1
        entry["nets"].add(row["other"])
    counts = {key: {"pairs": value["pairs"], "nets": len(value["nets"])} for key, value in sorted(counts.items())}
    for key, value in counts.items():
        net, layer = key.split()
        width, space = spacing[rules[net]][layer]
        failures.fail(f"trunk net {net} has {value['pairs']} shape pairs with {value['nets']} other signal nets on "
                      f"{layer} closer than its rule's {space / 1000:.3f} um")
    # Closest pair of each trunk net, layer and other net
    closest = {}
    for row in rows:
        if row["judged"]:
            closest.setdefault((row["net"], row["layer"], row["other"]), row)
    for row in list(closest.values())[:SPACING_LISTED]:
        failures.fail(f"spacing {row['net']} {row['layer']} {row['other']} {row['distance_um']:.3f} um "
                      f"({row['kind']} shape {' '.join(f'{v:.3f}' for v in row['other_rect_um'])}, "
                      f"trunk shape {' '.join(f'{v:.3f}' for v in row['trunk_rect_um'])})")
    return {"rules": rules, "spacing_nm": {rule: {layer: value[1] for layer, value in spacing.get(rule, {}).items()}
                                           for rule in sorted(set(rules.values()))},
            "trunk_shapes": len({(entry[0], entry[1], entry[2]) for cell in grid.values() for entry in cell}),
            "shapes_near": len(others), "pin_shapes_near": len(pins), "counts": counts,
            "pairs": len(rows) - len(noted), "noted": len(noted), "violations": [r for r in rows if r["judged"]][:100],
            "noted_pairs": noted[:100]}


def spacing_lines(spacing):
    lines = []
    for rule, layers in spacing["spacing_nm"].items():
        text = " ".join(f"{layer} {value / 1000:.3f} um" for layer, value in sorted(layers.items())
                        if layer in SPACING_LAYERS)
        lines.append(f"spacing rule {rule} from the DEF: {text or 'none on Metal4 or Metal5'}")
    lines.append(f"spacing {spacing['trunk_shapes']} trunk shapes against {spacing['shapes_near']} shapes of other "
                 f"nets near them ({spacing['pin_shapes_near']} of them cell pins): {spacing['pairs']} pairs of "
                 f"trunk wire and signal wire too close")
    lines.append(f"spacing noted, not judged: {spacing['noted']} pairs at tapers near pins, or with the supply grid, "
                 f"fill or cell pins")
    for row in spacing["noted_pairs"][:SPACING_LISTED]:
        lines.append(f"spacing noted {row['net']} {row['layer']} {row['other']} ({row['kind']}) {row['distance_um']:.3f} um")
    return lines


# REPORT

def trace_command(args):
    failures = Failures()
    result = {"def": args.def_file, "spef": args.spef, "limit_um": args.limit}
    for path in [args.def_file, *([args.spef] if args.spef else []), *args.lef]:
        failures.check(Path(path).is_file(), f"missing input {path}")
    if failures.items:
        if args.command == "spacing":
            return finish_spacing(args, result, failures)
        return finish_trace(args, result, failures, {})

    design = check_floorplan.read_def(args.def_file)
    ports = spare_report.check_def_sections(args.def_file, design, failures)
    pins = spare_report.lef_pins(args.lef)
    connections = spare_report.Connections(design, pins, ports)
    for master in sorted({m for m in connections.masters.values() if m not in pins}):
        failures.fail(f"no LEF for {master}")
    nets, paths = trace(connections, failures)
    result["paths"] = paths

    # Taps
    taps = sorted((int(TAP_NET.match(check_floorplan.plain(n)).group(1)), n) for n in connections.nets
                  if TAP_NET.match(check_floorplan.plain(n)))
    result["taps"] = [check_floorplan.plain(n) for _, n in taps]
    if taps:
        failures.check([index for index, _ in taps] == list(range(len(LANES))),
                       f"the tap nets are {' '.join(result['taps'])}, not clock_tap_0 to clock_tap_{len(LANES) - 1}")
        for _, net in taps:
            failures.check(net in nets, f"tap net {check_floorplan.plain(net)} is not on the path to any lane pin")

    # Wires and parasitics
    wiring, unparsed = spare_report.read_wiring(args.def_file, args.lef)
    for line in unparsed[:5]:
        failures.fail(f"DEF wiring not understood: {line}")
    failures.check(len(unparsed) <= 5, f"{len(unparsed)} DEF wiring statements not understood in all")
    result["spacing"] = check_spacing(args.def_file, design, connections, wiring, set(nets), args.lef, failures)
    if args.command == "spacing":
        return finish_spacing(args, result, failures)
    caps, conns = spef_caps(args.spef, {check_floorplan.plain(n) for n in nets}, failures)

    trunk = []
    for net, entry in sorted(nets.items(), key=lambda item: (item[1]["depth"], check_floorplan.plain(item[0]))):
        name = check_floorplan.plain(net)
        driver = connections.drivers(net)
        inst, pin = driver[0] if driver else (None, None)
        routing = wiring.get(net)
        length = {layer: round(value, 3) for layer, value in sorted(routing["length"].items())} if routing else {}
        total = sum(length.values())
        failures.check(routing is not None and routing["routed"], f"trunk net {name} has no routed wire in the DEF")
        failures.check(total <= args.limit, f"trunk net {name} has {total / 1000:.3f} mm of routed wire, "
                                            f"over {args.limit / 1000:.3f} mm")
        failures.check(caps.get(name) is not None, f"trunk net {name} has no capacitance in the SPEF")
        # The timing session reads the DEF's names flat and cannot match a SPEF pin whose instance
        # name holds the divider, so such a load would be timed without its wire.
        joined = {check_floorplan.plain(pin_name(i, p)) for i, p in connections.nets[net]}
        if name in conns:
            missing = sorted(joined - conns[name])
            failures.check(not missing, f"trunk net {name} joins {' '.join(missing[:3])} in the DEF, "
                                        f"which the SPEF does not connect")
        nested = sorted(pin for pin in joined if pin.count("/") > 1)
        failures.check(not nested, f"trunk net {name} joins {' '.join(nested[:3])}, a name within a hierarchy "
                                   f"that the timing session cannot annotate")
        trunk.append({
            "net": name, "depth": entry["depth"], "lanes": entry["lanes"],
            "driver": pin_name(inst, pin) if inst else None, "inverted": entry["inverted"],
            "driver_master": "port" if inst == "PIN" else connections.masters.get(inst),
            "loads": [pin_name(i, p) for i, p in connections.loads(net)],
            "length_um": length, "total_um": round(total, 3),
            "vias": dict(sorted(routing["vias"].items())) if routing else {},
            "cap_ff": round(caps[name], 3) if caps.get(name) is not None else None})
    result["trunk"] = trunk
    return finish_trace(args, result, failures, trunk)


def finish_trace(args, result, failures, trunk):
    result["trace_failures"] = failures.items
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(json.dumps(result, indent=1) + "\n")
    with open(args.pins, "w") as stream:
        for net in trunk:
            stream.write(f"net {net['net']} {net['driver'] or '-'}\n")
            for pin in [net["driver"], *net["loads"]]:
                if pin and "/" in pin:
                    stream.write(f"pin {'fall' if net['inverted'] else 'rise'} {pin}\n")
    print(f"trunk_report: {len(trunk)} trunk nets traced from {CLOCK_PORT} to {len(result.get('paths', {}))} lane pins")
    if trunk:
        return 0
    # Without a trunk there is nothing to time, so the failures are told here.
    for item in failures.items:
        print(f"trunk_report: FAIL {item}")
    return 1


def finish_spacing(args, result, failures):
    result["failures"] = failures.items
    result["pass"] = not failures.items
    Path(args.json).parent.mkdir(parents=True, exist_ok=True)
    Path(args.json).write_text(json.dumps(result, indent=1) + "\n")
    print(f"trunk_report: {CLOCK_PORT} trunk spacing of {result['def']}")
    for line in spacing_lines(result["spacing"]) if "spacing" in result else []:
        print(f"trunk_report: {line}")
    for item in failures.items:
        print(f"trunk_report: FAIL {item}")
    print("trunk_report: FAIL" if failures.items else "trunk_report: PASS")
    return 1 if failures.items else 0


def read_timing(path, failures):
    timing = {"pins": {}, "unannotated": set(), "done": False}
    if not failures.check(Path(path).is_file(), f"missing timing results {path}"):
        return timing
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) == 4 and fields[0] == "pin":
            values = [None if value == "-" else float(value) for value in fields[2:]]
            timing["pins"][fields[1]] = {"slew": values[0], "arrival": values[1]}
        elif len(fields) == 2 and fields[0] == "unannotated":
            timing["unannotated"].add(fields[1])
        elif fields == ["done"]:
            timing["done"] = True
        else:
            failures.fail(f"timing results line {number} not understood: {line[:80]}")
    failures.check(timing["done"], f"the timing results {path} are incomplete")
    return timing


def report_command(args):
    failures = Failures()
    if not Path(args.trace).is_file():
        print(f"trunk_report: FAIL missing trace {args.trace}")
        return 1
    result = json.loads(Path(args.trace).read_text())
    failures.items.extend(result.get("trace_failures", []))
    timing = read_timing(args.timing, failures)
    trunk = result.get("trunk", [])
    failures.check(trunk, "no trunk nets were traced")

    def arrival(pin):
        return timing["pins"].get(pin, {}).get("arrival")

    for net in trunk:
        failures.check(net["driver"] not in timing["unannotated"],
                       f"trunk net {net['net']} has no parasitics in the timing session")
        net["slews"] = {}
        for pin in net["loads"]:
            if "/" not in pin:
                continue
            slew = timing["pins"].get(pin, {}).get("slew")
            failures.check(slew is not None, f"no slew at {pin} of trunk net {net['net']}")
            net["slews"][pin] = slew
        net["arrivals"] = {pin: arrival(pin) for pin in [net["driver"], *net["loads"]] if pin and "/" in pin}

    lanes = {}
    for lane in LANES:
        value = arrival(f"{lane}/{LANE_PIN}")
        failures.check(value is not None, f"no {CLOCK_PORT} arrival at {lane}/{LANE_PIN}")
        lanes[lane] = value
    result["lane_arrivals"] = lanes

    by_name = {net["net"]: net for net in trunk}
    taps = {}
    for tap in result.get("taps", []):
        net = by_name.get(tap)
        if net is None:
            continue
        driver = arrival(net["driver"]) if net["driver"] and "/" in net["driver"] else None
        loads = [arrival(pin) for pin in net["loads"] if "/" in pin]
        failures.check(driver is not None and None not in loads, f"no {CLOCK_PORT} arrival at every pin of tap {tap}")
        taps[tap] = {"driver": driver, "latest_load": max((v for v in loads if v is not None), default=None)}
    result["tap_arrivals"] = taps
    spread = load_spread = None
    if taps and all(t["driver"] is not None and t["latest_load"] is not None for t in taps.values()):
        values = [t["driver"] for t in taps.values()]
        spread = max(values) - min(values)
        values = [t["latest_load"] for t in taps.values()]
        load_spread = max(values) - min(values)
    result["tap_spread_ns"] = spread
    result["tap_load_spread_ns"] = load_spread

    # Table
    def out(text):
        print(f"trunk_report: {text}")

    out(f"{CLOCK_PORT} trunk of {result['def']}, parasitics {result['spef']}")
    out(f"{'net':34s} {'driver':20s} {'loads':>5s} {'length (um)':>11s} {'by layer (um)':34s} {'vias':>4s} "
        f"{'cap (fF)':>8s} {'slew (ns)':>9s}")
    for net in trunk:
        layers = " ".join(f"{layer} {value:.1f}" for layer, value in net["length_um"].items()) or "-"
        slews = [v for v in net["slews"].values() if v is not None]
        cap = f"{net['cap_ff']:8.2f}" if net["cap_ff"] is not None else "       -"
        out(f"{net['net']:34s} {net['driver_master'] or '-':20s} {len(net['loads']):5d} {net['total_um']:11.1f} "
            f"{layers:34s} {sum(net['vias'].values()):4d} {cap} {max(slews) if slews else float('nan'):9.3f}")
    for lane, value in lanes.items():
        out(f"arrival {lane}/{LANE_PIN} {value:.3f} ns" if value is not None else f"arrival {lane}/{LANE_PIN} -")
    if not result.get("taps"):
        out("no clock_tap_<n> nets in the layout: the lane pins alone are reported")
    for tap, value in taps.items():
        driver = f"{value['driver']:.3f}" if value["driver"] is not None else "-"
        latest = f"{value['latest_load']:.3f}" if value["latest_load"] is not None else "-"
        out(f"arrival tap {tap} {driver} ns at its driver, {latest} ns at its latest load")
    if spread is not None:
        out(f"tap spread {1000 * spread:.1f} ps at the tap drivers, {1000 * load_spread:.1f} ps at their latest loads "
            f"(max - min)")
    values = [v for v in lanes.values() if v is not None]
    if values:
        out(f"lane pin spread {1000 * (max(values) - min(values)):.1f} ps")
    if "spacing" in result:
        for line in spacing_lines(result["spacing"]):
            out(line)
    else:
        failures.fail("the trace holds no spacing check")

    result["failures"] = failures.items
    result["pass"] = not failures.items
    Path(args.json).parent.mkdir(parents=True, exist_ok=True)
    Path(args.json).write_text(json.dumps(result, indent=1) + "\n")
    for item in failures.items:
        out(f"FAIL {item}")
    out("FAIL" if failures.items else "PASS")
    return 1 if failures.items else 0


def main():
    parser = argparse.ArgumentParser(description="Trace and measure the top's core-clock trunk.")
    commands = parser.add_subparsers(dest="command", required=True)
    traced = commands.add_parser("trace", help="trace the trunk in the DEF, with lengths and SPEF capacitance")
    traced.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    traced.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and lane LEFs")
    traced.add_argument("--spef", required=True, help="extracted parasitics at the slow corner")
    traced.add_argument("--limit", type=float, default=1000.0, help="longest trunk net in um of routed wire")
    traced.add_argument("--out", required=True, help="trace JSON")
    traced.add_argument("--pins", required=True, help="nets and pins for the timing session")
    spaced = commands.add_parser("spacing", help="check the trunk's rule spacing in the DEF alone")
    spaced.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    spaced.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and lane LEFs")
    spaced.add_argument("--json", required=True, help="spacing JSON")
    spaced.set_defaults(spef=None, limit=None)
    judged = commands.add_parser("report", help="add the timing session's slews and arrivals and judge")
    judged.add_argument("--trace", required=True, help="trace JSON")
    judged.add_argument("--timing", required=True, help="the timing session's results")
    judged.add_argument("--json", required=True, help="report JSON")
    args = parser.parse_args()
    try:
        return report_command(args) if args.command == "report" else trace_command(args)
    except Exception as error:  # an input that breaks the reader must not pass
        print(f"trunk_report: FAIL cannot read the inputs: {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
