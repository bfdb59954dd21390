#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

TILE = 14.4                # two gcells of the router


def layers_of(tech_lef):
    text = Path(tech_lef).read_text(errors="replace")
    layers = {}
    for name, body in re.findall(r"^LAYER (\S+)(.*?)^END \1", text, re.S | re.M):
        if not re.search(r"TYPE\s+ROUTING", body):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body).group(1)
        pitch = float(re.search(r"PITCH\s+([\d.]+)", body).group(1))
        layers[name] = {"direction": direction, "pitch": pitch}
    return layers


def adjustments(fastroute_tcl, layers):
    order = list(layers)
    result = {name: 0.0 for name in layers}
    for target, value in re.findall(r"set_global_routing_layer_adjustment\s+(\S+)\s+([\d.]+)",
                                    Path(fastroute_tcl).read_text()):
        if "-" in target:
            first, last = target.split("-")
            if first.startswith("$") or last.startswith("$"):
                last = order[-1] if last.startswith("$") else last
            names = order[order.index(first): order.index(last) + 1] if last in order else order[order.index(first):]
        else:
            names = [target]
        for name in names:
            result[name] = float(value)
    return result


def frange(low, high):
    """Centres of the tiles whose centre lies between low and high."""
    first = int(low // TILE)
    return [(step + 0.5) * TILE for step in range(first, int(high // TILE) + 1) if low <= (step + 0.5) * TILE <= high]


def main():
    parser = argparse.ArgumentParser(description="Global-route usage by plan region and layer.")
    parser.add_argument("--segments", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--fastroute", required=True)
    parser.add_argument("--max-layer", required=True)
    parser.add_argument("--out", required=True, help="JSON of usage by region and layer")
    args = parser.parse_args()

    plan = json.loads(Path(args.plan).read_text())
    layers = layers_of(args.tech_lef)
    names = list(layers)
    used = names[names.index("Metal2"): names.index(args.max_layer) + 1]
    adjust = adjustments(args.fastroute, {n: layers[n] for n in names[: names.index(args.max_layer) + 1]})
    regions = dict(plan["regions"])
    regions.update(plan.get("route_regions", {}))

    # Demand in tiles of TILE um, in track-microns along each layer's direction.
    demand = defaultdict(float)
    units = 1000.0
    for line in Path(args.segments).read_text().splitlines():
        parts = line.split()
        if len(parts) != 6 or parts[2] != parts[5] or parts[2] not in used:
            continue
        x1, y1, x2, y2 = int(parts[0]) / units, int(parts[1]) / units, int(parts[3]) / units, int(parts[4]) / units
        if x1 == x2 and y1 == y2:
            continue
        horizontal = y1 == y2
        low, high = (min(x1, x2), max(x1, x2)) if horizontal else (min(y1, y2), max(y1, y2))
        fixed = int((y1 if horizontal else x1) // TILE)
        for step in range(int(low // TILE), int(high // TILE) + 1):
            length = min(high, (step + 1) * TILE) - max(low, step * TILE)
            if length > 0:
                demand[(parts[2], step, fixed) if horizontal else (parts[2], fixed, step)] += length

    result = {}
    print(f"{'region':12s} {'layer':10s} {'mean':>7s} {'p95':>7s} {'max':>7s} {'tiles>100%':>11s}")
    for region, boxes in regions.items():
        result[region] = {}
        tiles = {(int(x // TILE), int(y // TILE))
                 for b in boxes
                 for x in frange(b[0], b[2]) for y in frange(b[1], b[3])}
        for layer in used:
            capacity = TILE * TILE / layers[layer]["pitch"] * (1.0 - adjust.get(layer, 0.0))
            usage = sorted(demand.get((layer, tx, ty), 0.0) / capacity for tx, ty in tiles)
            if not usage:
                continue
            figures = {"mean": round(sum(usage) / len(usage), 4), "p95": round(usage[int(0.95 * (len(usage) - 1))], 4),
                       "max": round(usage[-1], 4), "over": sum(1 for u in usage if u > 1.0), "tiles": len(usage)}
            result[region][layer] = figures
            print(f"{region:12s} {layer:10s} {100 * figures['mean']:6.1f}% {100 * figures['p95']:6.1f}% "
                  f"{100 * figures['max']:6.1f}% {figures['over']:5d} of {figures['tiles']}")
    Path(args.out).write_text(json.dumps(result, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
