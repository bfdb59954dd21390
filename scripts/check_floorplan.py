#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

# TARGETS
LANE_UTILIZATION = 0.62        # starting utilization of a lane, the specification's
START_TOLERANCE = 0.005        # the lane's outline is rounded to the site grid
# The lane's outline was sized at RTL freeze for its netlist to start at 62%, and it is frozen since,
# so a later netlist in that outline may start lower but never higher.
# Placement adds ties for the reset-less flops, the scan-enable tree, and port and repair buffers:
# 8.3% of the starting cell area at both the first outline and the freeze outline.
PLACED_GROWTH = 1.10
KEEP_PLAIN = 10.0              # least halo on a macro's plain sides
KEEP_PIN = 20.0                # least halo on its pin side
CHAINS = 4
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_df")
REPEATER = re.compile(r"^sg13g2_(buf|dlygate|inv)")
SIDES = {
    "hst_lane": [(r"tdc_", "south"), (r".*", "north")],
    "hst_top": [(r"tdc\d_", "south"), (r"mir_", "east"), (r"pt_", "north"),
                (r"(ring_|core_|scan_|test_mode)", "west")],
}
ORIENTATIONS = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


class Failures:
    def __init__(self):
        self.items = []

    def check(self, ok, message):
        if not ok:
            self.items.append(message)
        return ok


def plain(name):
    return name.replace("\\", "")


# DEF

def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    components = {}
    for name, master, status, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?: \+ \w+ \w+)*? \+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\w+)",
            section("COMPONENTS"), re.M):
        components[name] = {"master": master, "status": status, "x": int(x) / units, "y": int(y) / units,
                            "orient": orient}
    unplaced = re.findall(r"^\s*- (\S+) (\S+)[^;]*?\+ UNPLACED", section("COMPONENTS"), re.M)

    pins = {}
    for block in re.split(r"^\s*- ", section("PINS"), flags=re.M)[1:]:
        name = block.split()[0]
        use = re.search(r"\+ USE (\w+)", block)
        layer = re.search(r"\+ LAYER (\S+)", block)
        placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", block)
        net = re.search(r"\+ NET (\S+)", block)
        pins.setdefault(name, []).append({
            "use": use.group(1) if use else "SIGNAL", "layer": layer.group(1) if layer else None,
            "x": int(placed.group(1)) / units if placed else None, "y": int(placed.group(2)) / units if placed else None,
            "net": net.group(1) if net else name})

    blockages = []
    for line in re.findall(r"^\s*- PLACEMENT([^;]*);", section("BLOCKAGES"), re.M):
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        density = re.search(r"\+ PARTIAL (\S+)", line)
        blockages.append({"soft": "+ SOFT" in line, "partial": float(density.group(1)) if density else None,
                          "box": [int(v) / units for v in rect.groups()]})

    nets = {}
    for name, body in re.findall(r"^\s*- (\S+)((?:.(?!^\s*- ))*?);", section("NETS"), re.S | re.M):
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", body)
    return {"die": die, "components": components, "unplaced": unplaced, "pins": pins, "blockages": blockages,
            "nets": nets}


def lef_macros(paths):
    macros = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            cls = re.search(r"CLASS (\w+)", body)
            pin_y = []
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.S | re.M):
                if not re.search(r"USE (POWER|GROUND)", pin_body):
                    pin_y += [float(y) for y in re.findall(r"RECT [-\d.]+ ([-\d.]+) [-\d.]+ [-\d.]+ ;", pin_body)]
            macros[name] = {"size": (float(size.group(1)), float(size.group(2))), "class": cls.group(1) if cls else "",
                            "pin_y": pin_y}
    return macros


def make_settings(path):
    settings = {}
    for key, value in re.findall(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", Path(path).read_text(), re.M):
        settings[key] = value
    return settings


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def inside(inner, outer):
    return inner[0] >= outer[0] - 1e-3 and inner[1] >= outer[1] - 1e-3 and inner[2] <= outer[2] + 1e-3 \
        and inner[3] <= outer[3] + 1e-3


# CHECKS

def check_macros(plan, design, lefs, failures):
    components = design["components"]
    hard = [b["box"] for b in design["blockages"] if not b["soft"] and b["partial"] is None]
    core = plan["core"]
    for role, macro in plan["macros"].items():
        found = [name for name, c in components.items()
                 if c["master"] == macro["master"] and re.search(macro["pattern"], plain(name))]
        if not failures.check(len(found) == 1, f"macro {role}: {len(found)} instances match /{macro['pattern']}/"):
            continue
        c = components[found[0]]
        orient = ORIENTATIONS.get(c["orient"], c["orient"])
        failures.check(orient in ("R0", "MX"), f"macro {role} is {orient}, only R0 and MX keep its pins level")
        failures.check(orient == macro["orient"], f"macro {role} is {orient}, the plan has {macro['orient']}")
        failures.check(c["status"] in ("FIXED", "FIRM"), f"macro {role} is {c['status']}, not fixed")
        failures.check(abs(c["x"] - macro["x"]) < 0.01 and abs(c["y"] - macro["y"]) < 0.01,
                       f"macro {role} stands at {c['x']} {c['y']}, the plan has {macro['x']} {macro['y']}")
        width, height = lefs[c["master"]]["size"]
        pins_at_bottom = all(y < 1.0 for y in lefs[c["master"]]["pin_y"]) and lefs[c["master"]]["pin_y"]
        facing = "down" if (orient == "R0") == bool(pins_at_bottom) else "up"
        failures.check(facing == macro["pins"], f"macro {role} faces its pins {facing}, its logic lies {macro['pins']}")

        # The pin side must open onto rows that hold its logic, not onto another macro.
        x1, y1 = c["x"], c["y"]
        side = [x1, y1 + height, x1 + width, y1 + height + KEEP_PIN] if facing == "up" \
            else [x1, y1 - KEEP_PIN, x1 + width, y1]
        for other, o in components.items():
            if other != found[0] and o["master"] in plan_masters(plan):
                ow, oh = lefs[o["master"]]["size"]
                failures.check(overlap(side, [o["x"], o["y"], o["x"] + ow, o["y"] + oh]) == 0,
                               f"macro {role} faces its pins onto {other}")

        # KEEP-OUTS
        wanted = [max(core[0], x1 - KEEP_PLAIN), y1 - (KEEP_PIN if facing == "down" else KEEP_PLAIN),
                  min(core[2], x1 + width + KEEP_PLAIN), min(core[3], y1 + height + (KEEP_PIN if facing == "up" else KEEP_PLAIN))]
        wanted[1] = max(core[1], wanted[1])
        covered = sum(overlap(wanted, b) for b in hard)
        need = (wanted[2] - wanted[0]) * (wanted[3] - wanted[1])
        failures.check(covered >= need - 1.0, f"macro {role}: keep-outs cover {covered:.0f} of the {need:.0f} um2 "
                       f"of the macro and its halos")


def check_lanes(plan, design, failures):
    for name, lane in plan.get("lanes", {}).items():
        c = design["components"].get(name)
        if not failures.check(c is not None and c["master"] == "hst_lane", f"lane {name} is missing"):
            continue
        failures.check(abs(c["x"] - lane["x"]) < 0.01 and abs(c["y"] - lane["y"]) < 0.01 and c["orient"] == "N",
                       f"lane {name} stands at {c['x']} {c['y']} {c['orient']}, the plan has {lane['x']} {lane['y']} R0")
    xs = sorted(lane["x"] for lane in plan.get("lanes", {}).values())
    for left, right in zip(xs, xs[1:]):
        width = plan["lanes"]["u_lane0"]["size"][0]
        failures.check(right - left - width <= 40.0, f"channel of {right - left - width:.2f} um between lanes")


def plan_masters(plan):
    return {m["master"] for m in plan["macros"].values()} | ({"hst_lane"} if "lanes" in plan else set())


def check_cells(plan, design, lefs, failures):
    hard = [b["box"] for b in design["blockages"] if not b["soft"] and b["partial"] is None]
    failures.check(not design["unplaced"], f"{len(design['unplaced'])} instances are unplaced")
    blocked = 0
    for name, c in design["components"].items():
        lef = lefs.get(c["master"])
        if not failures.check(lef is not None, f"no LEF for {c['master']}") or lef["class"] == "BLOCK":
            continue
        width, height = lef["size"]
        box = [c["x"], c["y"], c["x"] + width, c["y"] + height]
        if any(overlap(box, b) > 1e-6 for b in hard):
            blocked += 1
    failures.check(blocked == 0, f"{blocked} cells stand in keep-outs")


def check_trunk(plan, design, failures):
    """Trunk drivers and delay cells at their planned places, fixed, on the planned nets."""
    trunk = plan.get("trunk")
    if not trunk:
        return
    pins = defaultdict(set)
    for net, terms in design["nets"].items():
        for inst, _ in terms:
            pins[plain(inst)].add(plain(net))
    for cell in trunk["cells"]:
        c = design["components"].get(cell["name"])
        if not failures.check(c is not None, f"trunk cell {cell['name']} is missing"):
            continue
        failures.check(c["master"] == cell["master"], f"trunk cell {cell['name']} is a {c['master']}, the plan has {cell['master']}")
        failures.check(abs(c["x"] - cell["x"]) < 0.001 and abs(c["y"] - cell["y"]) < 0.001 and c["status"] in ("FIXED", "FIRM"),
                       f"trunk cell {cell['name']} stands {c['status']} at {c['x']} {c['y']}, the plan has {cell['x']} {cell['y']} fixed")
        failures.check({cell["input"], cell["output"]} <= pins[cell["name"]],
                       f"trunk cell {cell['name']} is not between {cell['input']} and {cell['output']}")
    for lane in trunk["lanes"]:
        failures.check(lane["net"] in pins[lane["instance"]], f"lane {lane['instance']}'s clock pin is not on {lane['net']}")


def check_utilization(plan, design, lefs, failures):
    hard = [b["box"] for b in design["blockages"] if not b["soft"] and b["partial"] is None]
    cell_area = defaultdict(float)
    total = 0.0
    for c in design["components"].values():
        lef = lefs.get(c["master"])
        if lef is None or lef["class"] == "BLOCK" or re.search(r"fill|decap|antenna", c["master"]):
            continue
        width, height = lef["size"]
        box = [c["x"], c["y"], c["x"] + width, c["y"] + height]
        total += width * height
        for region, boxes in plan["regions"].items():
            share = sum(overlap(box, b) for b in boxes)
            if share:
                cell_area[region] += share
    free_total = 0.0
    rows = []
    for region, boxes in plan["regions"].items():
        free = sum((b[2] - b[0]) * (b[3] - b[1]) - sum(overlap(b, h) for h in hard) for b in boxes)
        free_total += free
        measured = cell_area[region] / free if free else 0.0
        planned = plan.get("utilization", {}).get(region, {}).get("utilization")
        rows.append((region, measured, planned))
        # A region may fill to the lane's starting utilization, or to its own planned figure where the
        # netlist's area by unit gives it more.
        limit = max(LANE_UTILIZATION, planned or 0.0) * PLACED_GROWTH
        failures.check(measured <= limit, f"region {region}: {100 * measured:.1f}% over {100 * limit:.1f}%")
    overall = total / free_total if free_total else 0.0
    if plan["level"] == "hst_lane":
        # Starting utilization counts the netlist with its scan flops, before the tree and repair;
        # the placed lane may exceed it by the repair buffers and ties.
        starting = plan.get("utilization", {}).get("lane", {}).get("utilization")
        if failures.check(starting is not None, "the plan gives no starting utilization"):
            failures.check(starting <= LANE_UTILIZATION + START_TOLERANCE,
                           f"starting utilization {100 * starting:.2f}% is over {100 * LANE_UTILIZATION:.0f}%"
                           f" by more than {100 * START_TOLERANCE:.1f} points")
        failures.check(overall <= LANE_UTILIZATION * PLACED_GROWTH,
                       f"placed utilization {100 * overall:.1f}% over {100 * LANE_UTILIZATION * PLACED_GROWTH:.1f}%")
    return rows, overall


def check_pins(plan, design, failures):
    die = design["die"]
    for port, shapes in design["pins"].items():
        for shape in shapes:
            if shape["use"] in ("POWER", "GROUND"):
                continue
            side = next(s for pattern, s in SIDES[plan["level"]] if re.match(pattern, port))
            x, y = shape["x"], shape["y"]
            if not failures.check(x is not None, f"port {port} is not placed"):
                continue
            at = {"south": abs(y - die[1]) < 1.0, "north": abs(y - die[3]) < 1.0,
                  "west": abs(x - die[0]) < 1.0, "east": abs(x - die[2]) < 1.0}
            failures.check(at[side], f"port {port} at {x} {y} is not on the {side} edge")
            match = re.match(r"tdc(\d)_", port)
            if match and "lanes" in plan:
                lane = plan["lanes"][f"u_lane{match.group(1)}"]
                failures.check(lane["x"] <= x <= lane["x"] + lane["size"][0], f"port {port} is not under lane {match.group(1)}")


def check_layers(plan, design, settings, limits, failures):
    routing = limits.get("routing", {})
    top, supply = routing.get("top_layer"), routing.get("top_supply_layer")
    failures.check(settings.get("MAX_ROUTING_LAYER") == top,
                   f"the flow routes up to {settings.get('MAX_ROUTING_LAYER')}, the specification's top layer is {top}")
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    supply_layers = set()
    for port, shapes in design["pins"].items():
        for shape in shapes:
            if shape["use"] in ("POWER", "GROUND"):
                supply_layers.add(shape["layer"])
            elif shape["layer"]:
                failures.check(order.index(shape["layer"]) <= order.index(top), f"port {port} is on {shape['layer']}, above {top}")
    failures.check(supply_layers == {supply}, f"supply pins on {sorted(supply_layers)}, the specification's layer is {supply}")


def check_scan(plan, design, failures):
    components, nets = design["components"], design["nets"]
    synchronizers = plan.get("synchronizers", [])
    failures.check(bool(synchronizers), "the plan names no synchronizer")

    def first_stage(name):
        return any(plain(name).startswith(f"{sync}/stages[0]") for sync in synchronizers)

    flops = {name for name, c in components.items() if SCAN_FLOP.match(c["master"])}
    plain_flops = [name for name, c in components.items() if PLAIN_FLOP.match(c["master"])]
    failures.check(not plain_flops, f"{len(plain_flops)} flops have no scan twin, such as {plain_flops[:1]}")
    pin_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    loads = defaultdict(list)
    for net, connections in nets.items():
        loads[net] = connections

    def reached(net, wanted):
        """Pins that a net reaches past repair's buffers and inverters, with the number of inversions."""
        found, queue, visited = [], [(net, 0)], set()
        while queue:
            current, inversions = queue.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for inst, pin in loads[current]:
                master = components.get(inst, {}).get("master", "")
                if (inst, pin) in wanted or (inst != "PIN" and pin in wanted):
                    found.append((inst, pin, inversions))
                elif pin == "A" and REPEATER.match(master):
                    output = "Y" if "inv" in master else "X"
                    queue.append((pin_net.get((inst, output)), inversions + (output == "Y")))
        return found

    seen = set()
    lengths = []
    for k in range(CHAINS):
        net = pin_net.get(("PIN", f"scan_in[{k}]"))
        chain = []
        while net is not None:
            ahead = reached(net, {"SCD", ("PIN", f"scan_out[{k}]")})
            following = [inst for inst, pin, _ in ahead if pin == "SCD"]
            ended = any(inst == "PIN" for inst, _, _ in ahead)
            failures.check(all(inversions % 2 == 0 for _, _, inversions in ahead), f"chain {k}: {net} is inverted")
            if ended and not following:
                break
            if not failures.check(len(following) == 1 and not ended,
                                  f"chain {k}: {net} feeds {len(following)} scan inputs"
                                  f"{' and the scan output' if ended else ''}"):
                break
            flop = following[0]
            if not failures.check(flop not in seen, f"chain {k}: {flop} stands twice"):
                break
            seen.add(flop)
            chain.append(flop)
            net = pin_net.get((flop, "Q"))
        else:
            failures.check(False, f"chain {k} does not reach scan_out[{k}]")
        for first, second in zip(chain, chain[1:]):
            if first_stage(first):
                failures.check(pin_net.get((first, "Q")) == pin_net.get((second, "D")),
                               f"chain {k}: synchronizer stage {first} is not followed by its second stage")
        lengths.append(len(chain))
        if chain:
            failures.check(not first_stage(chain[-1]), f"chain {k} ends on synchronizer stage {chain[-1]}")
    missing = flops - seen
    failures.check(not missing, f"{len(missing)} scan flops are on no chain")
    if lengths and max(lengths):
        failures.check(max(lengths) - min(lengths) <= max(4, max(lengths) // 50), f"chains are uneven: {lengths}")

    # Scan enable reaches every scan flop through a tree of buffers and inverters, true at each.
    enable = pin_net.get(("PIN", "scan_en"))
    direct = sum(1 for inst, pin in nets.get(enable, []) if pin == "SCE")
    failures.check(direct <= 8, f"scan_en drives {direct} scan enables directly, without a buffer tree")
    enables = reached(enable, {"SCE"})
    tree = {inst for inst, _, inversions in enables if inversions % 2 == 0}
    failures.check(flops <= tree, f"{len(flops - tree)} scan flops do not take scan_en through its tree")
    return lengths


def main():
    parser = argparse.ArgumentParser(
        description="Hold a placed level and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--plan", required=True, help="plan.json of the level")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the level")
    parser.add_argument("--config", required=True, help="the level's flow configuration")
    parser.add_argument("--limits", help="the level's limits file (default: signoff/LEVEL.limits.toml)")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and block LEFs")
    parser.add_argument("--no-scan", action="store_true", help="the chains are not stitched yet")
    args = parser.parse_args()

    plan = json.loads(Path(args.plan).read_text())
    design = read_def(args.def_file)
    lefs = lef_macros(args.lef)
    settings = make_settings(args.config)
    limits_path = args.limits or Path(__file__).resolve().parent.parent / "signoff" / f"{plan['level']}.limits.toml"
    limits = tomllib.loads(Path(limits_path).read_text())
    failures = Failures()

    failures.check(all(abs(a - b) < 0.01 for a, b in zip(design["die"], plan["die"])),
                   f"die {design['die']} differs from the plan's {plan['die']}")
    check_macros(plan, design, lefs, failures)
    check_lanes(plan, design, failures)
    check_cells(plan, design, lefs, failures)
    check_trunk(plan, design, failures)
    rows, overall = check_utilization(plan, design, lefs, failures)
    check_pins(plan, design, failures)
    check_layers(plan, design, settings, limits, failures)
    lengths = [] if args.no_scan else check_scan(plan, design, failures)

    for region, measured, planned in rows:
        planned_text = f"{100 * planned:5.1f}%" if planned is not None else "    -"
        print(f"check_floorplan: region {region:10s} {100 * measured:5.1f}% (plan {planned_text})")
    starting = plan.get("utilization", {}).get("lane", {}).get("utilization")
    if plan["level"] == "hst_lane" and starting is not None:
        print(f"check_floorplan: hst_lane starts at {100 * starting:.2f}% with its scan flops")
    print(f"check_floorplan: {plan['level']} {100 * overall:.1f}% of its free area")
    if lengths:
        print(f"check_floorplan: chains {lengths}")
    for item in failures.items:
        print(f"check_floorplan: FAIL {item}")
    print(f"check_floorplan: {plan['level']} {'FAIL' if failures.items else 'PASS'}")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
