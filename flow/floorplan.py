#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, lef_pins, lef_sizes, liberty_outputs  # noqa: E402

# KIT GRID
SITE = 0.48                # CoreSite width, and the x pitch of the vertical layers
ROW = 3.78                 # row height, nine 0.42 um tracks of the horizontal layers
TRACK_Y = 0.42
PIN_PITCH = 4              # tracks between neighbouring pins

# TARGETS OF THE SPECIFICATION AND THE PLAN
AREA_MAX = 7.0e6
START_UTILIZATION = 0.62   # lane cells with scan flops over the lane's free area
# The lane's width was derived from its netlist at the start utilization in release 1.0 and is now
# fixed, so that the outline, the pins and their order stay those of the chip's floorplan.
LANE_WIDTH = 971.04
DIE_HEIGHT = 1664.0        # the planned height: TDC band, lanes and the strip that holds the map and the queue
CHANNEL_MAX = 40.0
EDGE = 20.0
TDC_BAND = 30.0
LANE_HEIGHT = 1340.0
STRIP_MIN = 245.0
NORTH_BAND_MIN = 400.0     # west part of the north band kept for the tracker and the ring
# The lane's north pins and its spare clusters were placed over the north band of the netlist at RTL
# freeze, which ended at this x. The band now follows each netlist's area by unit, and the pins and
# the clusters stay where they were.
FROZEN_BAND_END = 799.68

# MACROS AND KEEP-OUTS
BANK = "RM_IHPSG13_2P_512x32_c2_bm_bist"
MAP = "RM_IHPSG13_1P_512x64_c2_bm_bist"
QUEUE = "RM_IHPSG13_1P_256x64_c2_bm_bist"
PAIR_CHANNEL = 120.0       # between the two banks of one buffer, pin edge to pin edge
KEEP_PLAIN = 10.0          # halo on a macro's sides without pins
# Halo on the pin side. At the first routed global route of both levels, 20 um left the pair
# channels and the band under the map without overflow, and detailed routing ended clean.
KEEP_PIN = 20.0
ROW_HALO_TOP = 2.0         # rows stop this short of the lanes, whose own core margin keeps them apart
SOUTH_BAND_ROWS = 8
DENSITY_MARGIN = 0.04      # placement density over the fullest region's planned utilization
SCAN_TWINS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}

# LANE UNITS BY REGION
# Each entry is a regular expression on the start of an instance name. Buffer A's channel logic
# lies between banks A0 and A1, buffer B's between B0 and B1. The east strip holds only what
# scales with the bins swept a cycle. The units' area sizes the regions and sets their planned
# utilization; the units are not fenced.
LANE_UNITS = {
    "south": [r"u_input(?!\w)"],
    "channel_a": [r"g_channel\W*0\W"],
    "channel_b": [r"g_channel\W*1\W"],
    "strip": [r"u_sweep(?!\w)", r"u_filter(?!\w)", r"u_peaks(?!\w)", r"u_gate_sweep(?!\w)"],
    "north": [r"u_tracker(?!\w)", r"u_ring(?!\w)", r"u_returns(?!\w)", r"u_centroid(?!\w)", r"u_core_reset(?!\w)"],
}

# Bank macros by role, found by their instance names.
LANE_MACROS = {
    "A0": r"g_channel\W*0\W.*u_bank0(?!\w)",
    "A1": r"g_channel\W*0\W.*u_bank1(?!\w)",
    "B0": r"g_channel\W*1\W.*u_bank0(?!\w)",
    "B1": r"g_channel\W*1\W.*u_bank1(?!\w)",
}
TOP_MACROS = {"map": r"u_region_map(?!\w)", "queue": r"u_point_queue(?!\w)"}

# SPARE CELLS
# One cluster for about 40,000 um2 of free area, on a staggered grid over the standard-cell regions.
# A cluster takes two rows of 41.28 um: the flops and inverters below, the other gates above, each
# row with the tie cells that hold its inputs. The top's TDC band and channels take none.
SPARE_AREA_PER_CLUSTER = 40000.0
SPARE_CLUSTER = {
    "sg13g2_sdfrbpq_1": 2, "sg13g2_inv_2": 2, "sg13g2_nand2_2": 2, "sg13g2_nor2_2": 2,
    "sg13g2_a21oi_2": 1, "sg13g2_o21ai_1": 1, "sg13g2_mux2_2": 1, "sg13g2_xor2_1": 1,
    "sg13g2_buf_4": 1, "sg13g2_dlygate4sd3_1": 1,
}
SPARE_TIES = {"sg13g2_tielo": 4, "sg13g2_tiehi": 1}
SPARE_WIDTH = 41.28
SPARE_ROWS = 2
SPARE_MARGIN = 12.0        # from a keep-out
SPARE_STAGGER_HEIGHT = 200.0  # a region this tall takes at least two rows of clusters
SPARE_SINGLE = {"hst_lane": ["channel_a", "channel_b"], "hst_top": []}
SPARE_REGIONS = {"hst_lane": ["south", "channel_a", "channel_b", "strip", "north"], "hst_top": ["strip"]}

# Synchronizer modules, whose first stage must end no scan chain.
SYNCHRONIZER = r"hst_(reset_)?sync(\$\d+)?"

# CORE CLOCK TRUNK OF THE TOP
TRUNK_DRIVER = "sg13g2_inv_16"
TRUNK_ROW = 1              # rows above the lanes' edge: the taps' delay cells, then the trunk drivers
TRUNK_GAP = 0.96           # between the two drivers of one split
# The top's registers hang below a delay stage from their tap, which brings them to release 1.1's
# mean arrival, and the SRAMs' clock pins below a shorter one, which clocks them ahead of the
# registers by about their own clock insertion. The lanes' clock pins hang below a stage of two
# buffers: in the release 3.1 layout, where they sat on the taps, the lanes' port registers came
# 0.24 to 0.32 ns ahead of the top's registers that face them at slow (flat timing of the release
# run), and two single buffers driving the lane's clock pin take about 0.28 ns there.
TRUNK_LANE_DELAY = ["sg13g2_buf_2", "sg13g2_buf_2"]
TRUNK_LEAF_DELAY = ["sg13g2_dlygate4sd3_1", "sg13g2_dlygate4sd3_1", "sg13g2_buf_16"]
TRUNK_MACRO_DELAY = ["sg13g2_dlygate4sd3_1"]


def down(value, pitch):
    return math.floor(value / pitch + 1e-6) * pitch


def up(value, pitch):
    return math.ceil(value / pitch - 1e-6) * pitch


def r3(value):
    return round(value, 3)


def box(x1, y1, x2, y2):
    return [r3(x1), r3(y1), r3(x2), r3(y2)]


def area(b):
    return max(0.0, b[2] - b[0]) * max(0.0, b[3] - b[1])


# OUTLINE SHARED BY BOTH LEVELS

def outline(lane_width):
    # Lanes repeat on the site grid, so their pins fall on the top's tracks.
    lane_width = down(lane_width, SITE)
    lane_pitch = lane_width + down(CHANNEL_MAX, SITE)
    lane_x0 = up(EDGE, SITE)
    die_width = 2 * lane_x0 + 4 * lane_width + 3 * (lane_pitch - lane_width)
    die_height = DIE_HEIGHT
    if die_width * die_height > AREA_MAX:
        raise SystemExit(f"outline {die_width} x {die_height} exceeds {AREA_MAX / 1e6} mm2")

    top_core = box(2 * SITE, ROW, down(die_width - 2 * SITE, SITE), ROW * math.floor((die_height - ROW) / ROW))
    lane_y0 = top_core[1] + up(TDC_BAND, ROW)
    lane_height = down(LANE_HEIGHT, ROW)
    if top_core[3] - lane_y0 - lane_height < STRIP_MIN:
        raise SystemExit(f"the top strip is under {STRIP_MIN} um")
    lanes = [r3(lane_x0 + k * lane_pitch) for k in range(4)]
    return {
        "die": box(0, 0, die_width, die_height),
        "core": top_core,
        "lane_size": [r3(lane_width), r3(lane_height)],
        "lane_x": lanes,
        "lane_y": r3(lane_y0),
        "lane_channel": r3(lane_pitch - lane_width),
        "strip": box(top_core[0], lane_y0 + lane_height, top_core[2], top_core[3]),
        "tdc_band": box(top_core[0], top_core[1], top_core[2], lane_y0),
    }


def spread(names, start, pitch):
    return [(name, r3(start + index * pitch)) for index, name in enumerate(names)]


def port_groups(ports, prefixes):
    """Port bits whose names start with one of the prefixes, in the order of the list."""
    chosen = []
    for prefix in prefixes:
        chosen.extend(name for name, _ in ports if re.match(prefix, name) and name not in chosen)
    return chosen


# LANE

def lane_plan(shape, sizes, bank_pins, netlist, outputs):
    width, height = shape["lane_size"]
    core = box(2 * SITE, ROW, width - 2 * SITE, height - ROW)
    bank_width, bank_height = sizes[BANK]

    # Column of banks on the west side, bottom to top: A0 (pins up), A1 (pins down), B0, B1.
    column_x = core[0]
    south_top = core[1] + SOUTH_BAND_ROWS * ROW
    a0_y = south_top + KEEP_PLAIN
    a1_y = a0_y + bank_height + PAIR_CHANNEL
    b0_y = a1_y + bank_height + 2 * KEEP_PLAIN
    b1_y = b0_y + bank_height + PAIR_CHANNEL
    column_top = b1_y + bank_height
    macros = {
        "A0": {"x": column_x, "y": a0_y, "orient": "MX", "pins": "up"},
        "A1": {"x": column_x, "y": a1_y, "orient": "R0", "pins": "down"},
        "B0": {"x": column_x, "y": b0_y, "orient": "MX", "pins": "up"},
        "B1": {"x": column_x, "y": b1_y, "orient": "R0", "pins": "down"},
    }
    for role, macro in macros.items():
        macro.update(master=BANK, pattern=LANE_MACROS[role], x=r3(macro["x"]), y=r3(macro["y"]),
                     size=[bank_width, bank_height])

    keepouts = []
    for role, macro in macros.items():
        x, y = macro["x"], macro["y"]
        below = KEEP_PIN if macro["pins"] == "down" else KEEP_PLAIN
        above = KEEP_PIN if macro["pins"] == "up" else KEEP_PLAIN
        keepouts.append(box(max(core[0], x - KEEP_PLAIN), y - below, x + bank_width + KEEP_PLAIN, y + bank_height + above))

    strip_x = column_x + bank_width + KEEP_PLAIN
    north_y = column_top + KEEP_PLAIN
    regions = {
        "south": [box(core[0], core[1], core[2], south_top)],
        "channel_a": [box(core[0], a0_y + bank_height + KEEP_PIN, strip_x, a1_y - KEEP_PIN)],
        "channel_b": [box(core[0], b0_y + bank_height + KEEP_PIN, strip_x, b1_y - KEEP_PIN)],
    }

    # The strip takes the east part of the north band, so that the strip and the north band meet
    # the same utilization by the netlist's area by unit.
    split = core[2]
    areas = unit_areas(netlist, sizes, outputs) if netlist else None
    if areas:
        strip_area, north_area = areas.get("strip", 0.0), areas.get("north", 0.0)
        band = core[3] - north_y
        strip_free = (core[2] - strip_x) * (north_y - south_top)
        split = (north_area * strip_free + band * (north_area * core[2] + strip_area * core[0])) \
            / (band * (strip_area + north_area))
        split = min(core[2], max(core[0] + NORTH_BAND_MIN, down(split, SITE)))
    regions["strip"] = [box(strip_x, south_top, core[2], north_y)]
    if split < core[2]:
        regions["strip"].append(box(split, north_y, core[2], core[3]))
    regions["north"] = [box(core[0], north_y, split, core[3])]
    spare_regions = dict(regions, strip=[regions["strip"][0], box(FROZEN_BAND_END, north_y, core[2], core[3])],
                         north=[box(core[0], north_y, FROZEN_BAND_END, core[3])])

    # PINS
    ports = netlist.top.port_bits() if netlist else []
    address_x = sum((pin[1] + pin[3]) / 2 for name, pin in bank_pins.items() if name.startswith("A_ADDR")) / 9
    south = port_groups(ports, [r"tdc_valid", r"tdc_bin", r"tdc_shot_end"])
    pitch = PIN_PITCH * SITE
    pins = []
    start = down(column_x + address_x - pitch * (len(south) - 1) / 2, SITE)
    pins += [(name, "Metal4", x, 0.0, "south") for name, x in spread(south, start, pitch)]

    # North edge, west to east: ring input and test, the confidence word and the returns over the
    # north band that makes them, and the ring output at the east end towards the next lane.
    west = port_groups(ports, [r"ring_sdi", r"ring_en", r"ring_clk", r"ring_rst_n", r"core_rst_n", r"test_mode",
                               r"scan_en", r"scan_in", r"scan_out", r"core_clk"])
    confidence = port_groups(ports, [r"conf_", r"release_", r"sweep_busy"])
    returns = port_groups(ports, [r"ret_"])
    east = port_groups(ports, [r"ring_sdo"])
    placed = set(south + west + confidence + returns + east)
    missing = [name for name, _ in ports if name not in placed]
    if missing:
        raise SystemExit(f"lane ports without a side: {', '.join(missing)}")
    band = (core[0], FROZEN_BAND_END)
    groups = [
        (west, up(core[0] + 20.0, SITE)),
        (confidence, down(band[0] + (band[1] - band[0]) / 3 - pitch * len(confidence) / 2, SITE)),
        (returns, down(band[0] + 3 * (band[1] - band[0]) / 4 - pitch * len(returns) / 2, SITE)),
        (east, down(core[2] - 20.0, SITE)),
    ]
    for names, start in groups:
        pins += [(name, "Metal4", x, height, "north") for name, x in spread(names, start, pitch)]
    check_pin_overlap(pins)

    plan = {
        "level": "hst_lane",
        "die": box(0, 0, width, height),
        "core": core,
        "macros": macros,
        "keepouts": keepouts,
        "row_halo": KEEP_PLAIN,
        "keep_pin": KEEP_PIN,
        "regions": regions,
        "spare_regions": spare_regions,
        "route_regions": {
            "pair_a": [box(core[0], a0_y + bank_height, strip_x, a1_y)],
            "pair_b": [box(core[0], b0_y + bank_height, strip_x, b1_y)],
        },
        "units": LANE_UNITS,
        "pins": [{"name": n, "layer": layer, "x": x, "y": y, "side": side} for n, layer, x, y, side in pins],
        "routing_layers": ["Metal2", "Metal5"],
        "supply_pin_layer": "TopMetal1",
    }
    if areas:
        plan["utilization"] = utilization_by_region(plan, areas)
    return plan


def check_pin_overlap(pins):
    seen = Counter((x, y) for _, _, x, y, _ in pins)
    clashes = [key for key, count in seen.items() if count > 1]
    if clashes:
        raise SystemExit(f"pins share a position: {clashes[:5]}")


# AREA BY UNIT

def unit_of(name, units):
    name = name.replace("\\", "")
    for region, patterns in units.items():
        if any(re.match(pattern, name) for pattern in patterns):
            return region
    return None


def label_cells(netlist, units, outputs):
    """Region of every leaf cell: by name, else by the nearest labelled cell that it feeds."""
    drivers = {}
    inputs = defaultdict(list)
    for cell, pins in netlist.pins.items():
        master = netlist.cells[cell]
        out = outputs.get(master, set())
        for pin, net in pins.items():
            if pin in out or pin.split("[")[0] in out:
                drivers[net] = cell
            else:
                inputs[cell].append(net)
    labels = {}
    queue = deque()
    for cell in netlist.cells:
        region = unit_of(cell, units)
        if region:
            labels[cell] = region
            queue.append(cell)
    while queue:
        cell = queue.popleft()
        for net in inputs[cell]:
            driver = drivers.get(net)
            if driver and driver not in labels and is_combinational(netlist, driver):
                labels[driver] = labels[cell]
                queue.append(driver)
    return labels


def is_combinational(netlist, cell):
    master = netlist.cells[cell]
    return not re.search(r"df|dl|RM_IHPSG13|lgcp", master)


def unit_areas(netlist, sizes, outputs):
    """Cell area by region, with every flop counted as its scan twin."""
    labels = label_cells(netlist, LANE_UNITS, outputs)
    result = defaultdict(float)
    for cell, master in netlist.cells.items():
        if master.startswith("RM_IHPSG13"):
            continue
        twin = SCAN_TWINS.get(master, master)
        if twin not in sizes:
            raise SystemExit(f"no LEF size for {twin}")
        width, height = sizes[twin]
        result[labels.get(cell, "unassigned")] += width * height
    return result


def utilization_by_region(plan, areas):
    result = {}
    for region, boxes in plan["regions"].items():
        free = sum(area(b) for b in boxes)
        result[region] = {"cell_area": r3(areas.get(region, 0.0)), "free_area": r3(free),
                          "utilization": round(areas.get(region, 0.0) / free, 4) if free else None}
    total_free = sum(area(b) for boxes in plan["regions"].values() for b in boxes)
    total_cells = sum(areas.values())
    result["unassigned"] = {"cell_area": r3(areas.get("unassigned", 0.0))}
    result["lane"] = {"cell_area": r3(total_cells), "free_area": r3(total_free),
                      "utilization": round(total_cells / total_free, 4)}
    return result


# TOP

def top_plan(shape, sizes, lane, netlist):
    die, core = shape["die"], shape["core"]
    map_width, map_height = sizes[MAP]
    queue_width, queue_height = sizes[QUEUE]
    lane_width, lane_height = shape["lane_size"]

    # Map flush north at the east end, over the controller and the mirror pins; queue flush north
    # at the middle, beside the point stream pins.
    map_x = core[2] - map_width
    map_y = core[3] - map_height
    queue_x = down((die[2] - queue_width) / 2, SITE)
    queue_y = core[3] - queue_height
    macros = {
        "map": {"master": MAP, "pattern": TOP_MACROS["map"], "x": r3(map_x), "y": r3(map_y), "orient": "R0",
                "pins": "down", "size": [map_width, map_height]},
        "queue": {"master": QUEUE, "pattern": TOP_MACROS["queue"], "x": r3(queue_x), "y": r3(queue_y), "orient": "R0",
                  "pins": "down", "size": [queue_width, queue_height]},
    }
    lanes = {f"u_lane{k}": {"x": x, "y": shape["lane_y"], "orient": "R0", "size": [lane_width, lane_height]}
             for k, x in enumerate(shape["lane_x"])}
    keepouts = [box(m["x"] - KEEP_PLAIN, m["y"] - KEEP_PIN, min(core[2], m["x"] + m["size"][0] + KEEP_PLAIN), core[3])
                for m in macros.values()]

    # The channels between lanes and the margins beside them stay plain: the top's logic lies in
    # the strip and its port buffers in the TDC band, and the channels are left to the routes.
    edges = [core[0]]
    for x in shape["lane_x"]:
        edges += [x, x + lane_width]
    edges.append(core[2])
    top_of_lanes = shape["lane_y"] + lane_height
    for left, right in zip(edges[0::2], edges[1::2]):
        keepouts.append(box(left, shape["lane_y"], right, top_of_lanes))

    ports = netlist.top.port_bits() if netlist else []
    pins = []
    pitch_x = PIN_PITCH * SITE
    pitch_y = PIN_PITCH * TRACK_Y
    lane_tdc = {p["name"]: p["x"] for p in lane["pins"] if p["side"] == "south"}
    for k, x in enumerate(shape["lane_x"]):
        for name, _ in ports:
            match = re.fullmatch(rf"tdc{k}_(\w+?)(\[\d+\])?", name)
            if match:
                lane_name = f"tdc_{match.group(1)}{match.group(2) or ''}"
                pins.append((name, "Metal4", r3(x + lane_tdc[lane_name]), 0.0, "south"))
    strip = shape["strip"]
    mirror = port_groups(ports, [r"mir_settled", r"mir_az", r"mir_el", r"mir_cmd"])
    start = up(strip[1] + 6.0, TRACK_Y)
    pins += [(name, "Metal5", die[2], y, "east") for name, y in spread(mirror, start, pitch_y)]
    stream = port_groups(ports, [r"pt_tready", r"pt_tvalid", r"pt_tlast", r"pt_tdata"])
    start = down(queue_x - KEEP_PLAIN - pitch_x * len(stream), SITE)
    pins += [(name, "Metal4", x, die[3], "north") for name, x in spread(stream, start, pitch_x)]
    west = port_groups(ports, [r"core_clk", r"core_rst_n", r"ring_", r"test_mode", r"scan_en", r"scan_in", r"scan_out"])
    start = up((strip[1] + strip[3]) / 2 - pitch_y * len(west) / 2, TRACK_Y)
    pins += [(name, "Metal5", 0.0, y, "west") for name, y in spread(west, start, pitch_y)]
    placed = {p[0] for p in pins}
    missing = [name for name, _ in ports if name not in placed]
    if missing:
        raise SystemExit(f"top ports without a side: {', '.join(missing)}")
    check_pin_overlap(pins)

    regions = {"tdc_band": [shape["tdc_band"]], "strip": [shape["strip"]]}
    for k in range(3):
        x1 = shape["lane_x"][k] + lane_width
        regions[f"channel_{k}{k + 1}"] = [box(x1, shape["lane_y"], shape["lane_x"][k + 1], shape["lane_y"] + lane_height)]
    return {
        "level": "hst_top",
        "die": die,
        "core": core,
        "macros": macros,
        "lanes": lanes,
        "keepouts": keepouts,
        "row_halo": ROW_HALO_TOP,
        "keep_pin": KEEP_PIN,
        "regions": regions,
        "route_regions": {
            "under_map": [box(map_x, strip[1], core[2], map_y)],
            "under_queue": [box(queue_x, strip[1], queue_x + queue_width, queue_y)],
        },
        "pins": [{"name": n, "layer": layer, "x": x, "y": y, "side": side} for n, layer, x, y, side in pins],
        "routing_layers": ["Metal2", "TopMetal1"],
        "supply_pin_layer": "TopMetal2",
    }


# CORE CLOCK TRUNK

def trunk_plan(shape, sizes, lane, core, macro_pins):
    """Cells and nets of the core clock's trunk at the top, from the lanes' clock pins.

    A tap lies over each lane's clock pin. A repeater halfway from the west pin drives the split at
    the taps' centre, whose two drivers feed an arm each; a repeater at the middle of each arm
    drives the quarter point between two taps, where one driver feeds each tap. Every tap sees four
    inverters and the same wire.
    """
    pin = next(p for p in lane["pins"] if p["name"] == "core_clk")
    taps = [r3(x + pin["x"]) for x in shape["lane_x"]]
    edge = shape["lane_y"] + shape["lane_size"][1]
    tap_row = core[1] + up(edge + ROW_HALO_TOP - core[1], ROW) + (TRUNK_ROW - 1) * ROW
    trunk_row = tap_row + ROW
    centre = sum(taps) / len(taps)
    quarters = [(taps[0] + taps[1]) / 2, (taps[2] + taps[3]) / 2]
    arms = [(centre + quarters[0]) / 2, (centre + quarters[1]) / 2]
    width = sizes[TRUNK_DRIVER][0]

    def at(x_centre, cell_width):
        return r3(down(x_centre - cell_width / 2, SITE))

    # Cells and nets never share a name, which the parasitics' node names could not tell apart.
    cells = [("clock_trunk_repeater", TRUNK_DRIVER, at(centre / 2, width), trunk_row, "core_clk", "clock_trunk_centre")]
    for side, name in enumerate(["west", "east"]):
        offset = -(width + TRUNK_GAP) / 2 if side == 0 else (width + TRUNK_GAP) / 2
        cells.append((f"clock_trunk_split_{name}", TRUNK_DRIVER, at(centre + offset, width), trunk_row,
                      "clock_trunk_centre", f"clock_trunk_arm_{name}"))
        cells.append((f"clock_trunk_middle_{name}", TRUNK_DRIVER, at(arms[side], width), trunk_row,
                      f"clock_trunk_arm_{name}", f"clock_trunk_quarter_{name}"))
        for index in (2 * side, 2 * side + 1):
            offset = -(width + TRUNK_GAP) / 2 if index % 2 == 0 else (width + TRUNK_GAP) / 2
            cells.append((f"clock_trunk_quarter_{index}", TRUNK_DRIVER, at(quarters[side] + offset, width), trunk_row,
                          f"clock_trunk_quarter_{name}", f"clock_tap_{index}"))

    bounds = [(taps[k] + taps[k + 1]) / 2 for k in range(len(taps) - 1)]
    macro_quarters = sorted({sum(x >= b for b in bounds) for x in macro_pins})
    lanes = []
    # The nets from each tap to its lane's clock pin are the trunk's too, with its rule and layer.
    lane_nets = [f"clock_lane_{k}_{step}" for k in range(len(taps)) for step in range(len(TRUNK_LANE_DELAY) - 1)] \
        + ([f"clock_lane_{k}" for k in range(len(taps))] if TRUNK_LANE_DELAY else [])
    for index, tap in enumerate(taps):
        chain = [("leaf", TRUNK_LEAF_DELAY, f"clock_leaf_{index}"), ("lane", TRUNK_LANE_DELAY, f"clock_lane_{index}")]
        if index in macro_quarters:
            chain.append(("macro", TRUNK_MACRO_DELAY, f"clock_macro_{index}"))
        total = sum(sizes[m][0] for _, masters, _ in chain for m in masters)
        x = down(tap - total / 2, SITE)
        for role, masters, last in chain:
            net = f"clock_tap_{index}"
            for step, master in enumerate(masters):
                out = last if step == len(masters) - 1 else f"clock_{role}_{index}_{step}"
                cells.append((f"clock_{role}_delay_{index}_{step}", master, r3(x), tap_row, net, out))
                net = out
                x += sizes[master][0]
        lanes.append((f"u_lane{index}", f"clock_lane_{index}" if TRUNK_LANE_DELAY else f"clock_tap_{index}"))
    return {
        "taps": taps,
        "centre": r3(centre),
        "quarters": [r3(q) for q in quarters],
        "arms": [r3(a) for a in arms],
        "rows": [r3(tap_row), r3(trunk_row)],
        "cells": [{"name": n, "master": m, "x": x, "y": r3(y), "input": i, "output": o} for n, m, x, y, i, o in cells],
        "lanes": [{"instance": i, "net": n} for i, n in lanes],
        "leaves": [f"clock_leaf_{k}" for k in range(len(taps))],
        "early": [f"clock_leaf_{k}_{len(TRUNK_LEAF_DELAY) - 2}" for k in range(len(taps))],
        "macro_nets": {str(k): f"clock_macro_{k}" for k in macro_quarters},
        "bounds": [r3(b) for b in bounds],
        "trunk_nets": ["core_clk", "clock_trunk_centre", "clock_trunk_arm_west", "clock_trunk_arm_east",
                       "clock_trunk_quarter_west", "clock_trunk_quarter_east"] + [f"clock_tap_{k}" for k in range(len(taps))]
                      + lane_nets,
    }


# SPARE CLUSTERS

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return a[0] >= b[0] and a[1] >= b[1] and a[2] <= b[2] and a[3] <= b[3]


def spare_sites(plan):
    """Lower-left corners of the spare clusters, region by region, west to east and south to north.

    Each region box gets one cluster for each 40,000 um2 of its area outside the keep-outs, laid in
    rows whose points are shifted by a quarter pitch from one row to the next. A point whose cluster
    would touch a keep-out drops below it, or is left out where it can't.
    """
    core, level = plan["core"], plan["level"]
    height = SPARE_ROWS * ROW
    keepouts = plan["keepouts"] + [box(m["x"], m["y"], m["x"] + m["size"][0], m["y"] + m["size"][1])
                                   for m in list(plan["macros"].values()) + list(plan.get("lanes", {}).values())]
    sites = []
    for region in SPARE_REGIONS[level]:
        for b in plan.get("spare_regions", plan["regions"])[region]:
            width, tall = b[2] - b[0], b[3] - b[1]
            free = area(b) - sum(area(box(max(b[0], k[0]), max(b[1], k[1]), min(b[2], k[2]), min(b[3], k[3])))
                                 for k in plan["keepouts"] if overlaps(b, k))
            count = max(1, round(free / SPARE_AREA_PER_CLUSTER))
            if region in SPARE_SINGLE[level]:
                count = 1
            rows = max(1, min(count, round(math.sqrt(count * tall / width))))
            if tall >= SPARE_STAGGER_HEIGHT and count > 1:
                rows = max(rows, 2)
            for row in range(rows):
                in_row = (row + 1) * count // rows - row * count // rows
                shift = 0.25 if row % 2 else -0.25
                if in_row == 1 and rows == 1:
                    shift = 0.0
                y = b[1] + tall * (row + 0.5) / rows
                for k in range(in_row):
                    x = b[0] + width * min(max(k + 0.5 + shift, 0.25), in_row - 0.25) / in_row
                    site = place_spare(x, y, b, keepouts, core, height)
                    if site:
                        sites.append(site)
    return [{"name": f"{n:02d}", "x": x, "y": y} for n, (x, y) in enumerate(sites)]


def place_spare(x, y, region, keepouts, core, height):
    x = down(x - SPARE_WIDTH / 2, SITE)
    y = core[1] + down(y - height / 2 - core[1], ROW)
    for _ in range(2):
        footprint = box(x - SPARE_MARGIN, y - SPARE_MARGIN, x + SPARE_WIDTH + SPARE_MARGIN, y + height + SPARE_MARGIN)
        hits = [k for k in keepouts if overlaps(footprint, k)]
        if not hits:
            break
        y = core[1] + down(min(k[1] for k in hits) - SPARE_MARGIN - height - core[1], ROW)
    footprint = box(x, y, x + SPARE_WIDTH, y + height)
    grown = box(x - SPARE_MARGIN, y - SPARE_MARGIN, x + SPARE_WIDTH + SPARE_MARGIN, y + height + SPARE_MARGIN)
    if not inside(footprint, region) or any(overlaps(grown, k) for k in keepouts):
        return None
    return r3(x), r3(y)


def spare_plan(plan, sizes):
    clusters = spare_sites(plan)
    cells = sum(count * sizes[m][0] * sizes[m][1] for m, count in SPARE_CLUSTER.items())
    ties = sum(count * sizes[m][0] * sizes[m][1] for m, count in SPARE_TIES.items())
    return {"cluster": SPARE_CLUSTER, "ties": SPARE_TIES, "clusters": clusters, "rows": SPARE_ROWS,
            "width": SPARE_WIDTH, "cell_area": r3(cells * len(clusters)), "tie_area": r3(ties * len(clusters))}


# WRITERS

def tcl_list(items):
    return "{" + " ".join(str(item) for item in items) + "}"


def tcl_text(plan):
    lines = ["# Written by flow/floorplan.py for the floorplan hooks; rebuilt with the plan.", ""]
    lines.append(f"set plan_level {plan['level']}")
    lines.append(f"set plan_core {tcl_list(plan['core'])}")
    lines.append(f"set plan_row_halo {plan['row_halo']}")
    lines.append("")
    lines.append("# MACROS: role, master, instance pattern, x, y, orientation")
    lines.append("set plan_macros {")
    for role, macro in plan["macros"].items():
        lines.append(f"  {{{role} {macro['master']} {{{macro['pattern']}}} {macro['x']} {macro['y']} {macro['orient']}}}")
    lines.append("}")
    if "lanes" in plan:
        lines.append("")
        lines.append("# LANES: instance, x, y, orientation")
        lines.append("set plan_lanes {")
        for name, lane in plan["lanes"].items():
            lines.append(f"  {{{name} {lane['x']} {lane['y']} {lane['orient']}}}")
        lines.append("}")
    lines.append("")
    lines.append("# KEEP-OUTS")
    lines.append("set plan_keepouts {")
    for keepout in plan["keepouts"]:
        lines.append(f"  {tcl_list(keepout)}")
    lines.append("}")
    lines.append("")
    lines.append("# SYNCHRONIZERS, whose first stage ends no scan chain")
    lines.append("set plan_synchronizers {")
    for name in plan.get("synchronizers", []):
        lines.append(f"  {{{name}}}")
    lines.append("}")
    lines.append("")
    lines.append("# SPARE CLUSTERS: number, lower-left x and y")
    lines.append("set plan_spares {")
    for cluster in plan["spares"]["clusters"]:
        lines.append(f"  {{{cluster['name']} {cluster['x']} {cluster['y']}}}")
    lines.append("}")
    if "trunk" in plan:
        trunk = plan["trunk"]
        lines.append("")
        lines.append("# CORE CLOCK TRUNK: cell, master, lower-left x and y, input net, output net")
        lines.append("set plan_trunk_cells {")
        for cell in trunk["cells"]:
            lines.append(f"  {{{cell['name']} {cell['master']} {cell['x']} {cell['y']} {cell['input']} {cell['output']}}}")
        lines.append("}")
        lines.append("# lane instance and the net at its clock pin")
        lines.append("set plan_trunk_lanes {")
        for lane in trunk["lanes"]:
            lines.append(f"  {{{lane['instance']} {lane['net']}}}")
        lines.append("}")
        lines.append(f"set plan_trunk_nets {tcl_list(trunk['trunk_nets'])}")
        lines.append(f"set plan_trunk_leaves {tcl_list(trunk['leaves'])}")
        lines.append(f"set plan_trunk_early {tcl_list(trunk['early'])}")
        lines.append("# quarter and the net of the SRAM clock pins in it")
        lines.append(f"set plan_trunk_macros {tcl_list(f'{{{k} {n}}}' for k, n in trunk['macro_nets'].items())}")
        lines.append(f"set plan_trunk_bounds {tcl_list(trunk['bounds'])}")
    lines.append("")
    lines.append("# PINS: port, layer, x, y")
    lines.append("set plan_pins {")
    for pin in plan["pins"]:
        lines.append(f"  {{{{{pin['name']}}} {pin['layer']} {pin['x']} {pin['y']}}}")
    lines.append("}")
    return "\n".join(lines) + "\n"


def make_text(plan):
    die, core = plan["die"], plan["core"]
    text = ("# Written by flow/floorplan.py; rebuilt with the plan.\n"
            f"export DIE_AREA = {' '.join(map(str, die))}\n"
            f"export CORE_AREA = {' '.join(map(str, core))}\n"
            "# Keep-outs come from the plan; the macro placer's own halos would close the pair channels.\n"
            "export MACRO_PLACE_HALO = 0 0\n")
    if "utilization" in plan:
        fullest = max(figures["utilization"] for region, figures in plan["utilization"].items()
                      if region in plan["regions"])
        text += ("# The fullest region keeps its own units, so that none spills into a thin band.\n"
                 f"export PLACE_DENSITY = {round(fullest + DENSITY_MARGIN, 2)}\n")
    return text


def main():
    parser = argparse.ArgumentParser(description="Write the floorplan of one level.")
    parser.add_argument("level", choices=["hst_lane", "hst_top"])
    parser.add_argument("--netlist", help="synthesized netlist of the level")
    parser.add_argument("--lane-netlist", help="synthesized lane netlist, for the top's TDC pins")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty files, for the cells' output pins")
    parser.add_argument("--out", required=True, help="folder for plan.json, plan.mk and plan.tcl")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    for master in (BANK, MAP, QUEUE):
        if master not in sizes:
            raise SystemExit(f"no LEF gives {master}")
    bank_lef = next(path for path in args.lef if BANK in Path(path).name)
    bank_pins = lef_pins(bank_lef, BANK)
    outputs = liberty_outputs(args.liberty)

    # FIXED OUTLINE
    lane_netlist = args.netlist if args.level == "hst_lane" else args.lane_netlist
    if not lane_netlist:
        raise SystemExit("the lane's netlist is needed for the lane's regions and pins")
    lane_netlist = Netlist(lane_netlist, "hst_lane")
    shape = outline(LANE_WIDTH)
    lane = lane_plan(shape, sizes, bank_pins, lane_netlist, outputs)
    print(f"floorplan: lane {LANE_WIDTH:.2f} um wide starts at {100 * lane['utilization']['lane']['utilization']:.2f}%"
          f" against {100 * START_UTILIZATION:.0f}%, and the block {shape['die'][2]:.2f} x {shape['die'][3]:.2f} um")
    if args.level == "hst_lane":
        netlist = lane_netlist
        plan = lane
    else:
        netlist = Netlist(args.netlist, "hst_top") if args.netlist else None
        plan = top_plan(shape, sizes, lane, netlist)
        clock_pins = []
        for macro in plan["macros"].values():
            pins = lef_pins(next(path for path in args.lef if macro["master"] in Path(path).name), macro["master"])
            clock_pins.append(macro["x"] + (pins["A_CLK"][1] + pins["A_CLK"][3]) / 2)
        plan["trunk"] = trunk_plan(shape, sizes, lane, plan["core"], clock_pins)
    plan["outline"] = shape
    plan["spares"] = spare_plan(plan, sizes)
    spare_area = plan["spares"]["cell_area"] + plan["spares"]["tie_area"]
    print(f"floorplan: {len(plan['spares']['clusters'])} spare clusters, {spare_area:.0f} um2 with their ties")
    if "utilization" in plan:
        free = plan["utilization"]["lane"]["free_area"]
        plan["utilization"]["spares"] = {"cell_area": r3(spare_area), "free_area": free,
                                         "utilization": round(spare_area / free, 4)}
    plan["synchronizers"] = sorted(name for name, module in (netlist.blocks.items() if netlist else [])
                                   if re.fullmatch(SYNCHRONIZER, module))

    # Files are rewritten only when they change, and plan.stamp marks a change, so that an unchanged
    # plan keeps the flow's stages.
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    texts = {"plan.json": json.dumps(plan, indent=1) + "\n", "plan.mk": make_text(plan), "plan.tcl": tcl_text(plan)}
    changed = False
    for name, text in texts.items():
        path = out / name
        if not path.exists() or path.read_text() != text:
            path.write_text(text)
            changed = True
    if changed or not (out / "plan.stamp").exists():
        (out / "plan.stamp").write_text("the plan changed; the flow starts again from the floorplan\n")
    (out / "plan.mk").touch()
    if "utilization" in plan:
        for region, figures in plan["utilization"].items():
            if figures.get("utilization") is not None:
                print(f"floorplan: {region:10s} {figures['cell_area']:10.0f} um2 of {figures['free_area']:10.0f}"
                      f"  {100 * figures['utilization']:5.1f}%")
            else:
                print(f"floorplan: {region:10s} {figures['cell_area']:10.0f} um2")


if __name__ == "__main__":
    main()
