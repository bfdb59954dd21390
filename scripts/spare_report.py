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

# LEVEL
CLOCK_PORT = "core_clk"
SCAN_ENABLE_PORT = "scan_en"
SCAN_FLOP = check_floorplan.SCAN_FLOP
REPEATER = check_floorplan.REPEATER
FILLER = re.compile(r"fill|decap|tap|antenna")
PLACED = ("PLACED", "FIXED", "FIRM", "COVER")


class Failures(check_floorplan.Failures):
    def fail(self, message):
        self.items.append(message)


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
    directions, which the floorplan check's reader does not keep."""
    text = Path(path).read_text()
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


def check_connections(spares, connections, failures):
    tie_nets = {}
    for name, spare in sorted(spares.items()):
        master, number = spare["master"], spare["cluster"]
        pins = connections.pins.get(master, {})
        if master in TIES:
            continue
        if not failures.check(pins, f"no pins known for {master} of spare {name}"):
            continue

        def tied(pin, tie_master):
            net = connections.pin_net.get((name, pin))
            drivers = connections.drivers(net) if net else []
            ok = len(drivers) == 1 and drivers[0][0] in spares and spares[drivers[0][0]]["master"] == tie_master \
                and spares[drivers[0][0]]["cluster"] == number
            failures.check(ok, f"spare {name} pin {pin} is on {net or 'no net'}, "
                               f"not on a {tie_master} of cluster {number}")

        if master != FLOP:
            for pin, info in pins.items():
                if info["use"] != "SIGNAL":
                    continue
                net = connections.pin_net.get((name, pin))
                if info["direction"] == "INPUT":
                    tied(pin, TIE_LOW)
                elif info["direction"] == "OUTPUT" and net is not None:
                    others = [c for c in connections.nets[net] if c != (name, pin)]
                    failures.check(not others, f"spare {name} output {pin} is connected to {len(others)} pins on {net}")
            continue

        tied("D", TIE_LOW)
        tied("RESET_B", TIE_HIGH)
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
        following = [(inst, pin) for inst, pin, inversions in ahead if inversions % 2 == 0 and inst != "PIN" and (
            (SCAN_FLOP.match(connections.masters.get(inst, "")) and pin == "SCD")
            or (pin.startswith("scan_in") and not connections.masters.get(inst, "").startswith(KIT_PREFIX)))]
        # A spare flop at a chain's end would hold its scan output constant in functional mode.
        if any(inst == "PIN" for inst, _, _ in ahead):
            failures.fail(f"spare {name} is the last flop of a chain")
        else:
            failures.check(len(following) == 1 and len(ahead) == 1,
                           f"spare {name} pin Q reaches {len(ahead)} pins, {len(following)} of them scan inputs")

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
        out(f"{'cluster':8s} {'region':10s} {'logic':>6s} {'ties':>5s} {'box (um)':>14s} {'plan point off (um)':>20s}")
        for c in clusters:
            if not c["found"]:
                out(f"{c['name']:8s} missing")
                continue
            logic = sum(n for m, n in c["counts"].items() if m not in TIES)
            ties = sum(n for m, n in c["counts"].items() if m in TIES)
            box = c["box"]
            size = f"{box[2] - box[0]:.1f} x {box[3] - box[1]:.1f}" if box else "unplaced"
            off = f"{point_to_box(c['plan'], box):.1f}" if box else "-"
            out(f"{c['name']:8s} {c['region']:10s} {logic:6d} {ties:5d} {size:>14s} {off:>20s}")
    totals = result.get("masters", {})
    if totals:
        out(f"{'master':22s} {'plan':>5s} {'found':>6s}")
        for master, row in totals.items():
            out(f"{master:22s} {row['plan'] if row['plan'] is not None else '-':>5} {row['found']:6d}")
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
    missing = [path for path in (args.def_file, args.plan, *args.lef) if not Path(path).is_file()]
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
    result["tie_nets"] = check_connections(spares, connections, failures)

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
