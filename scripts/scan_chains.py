#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from netlist import Netlist  # noqa: E402

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
LANE_CHAINS = 4
TOP_CHAINS = 4
LANES = 4


def fanout(netlist):
    loads = defaultdict(list)
    for cell, pins in netlist.pins.items():
        for pin, net in pins.items():
            loads[net].append((cell, pin))
    return loads


def reached(netlist, loads, net, end, blocks):
    """Scan inputs, block chain inputs and the chain's end that a net reaches past repeaters,
    each with the number of inverters on the way."""
    found, queue, visited = [], [(net, 0)], set()
    while queue:
        current, inversions = queue.pop()
        if current is None or current in visited:
            continue
        visited.add(current)
        if current == end:
            found.append((None, None, 0, inversions))
        for cell, pin in loads.get(current, []):
            master = netlist.cells[cell]
            if SCAN_FLOP.match(master) and pin == "SCD":
                found.append((cell, "Q", 1, inversions))
            elif master in blocks and pin in blocks[master]:
                found.append((cell, blocks[master][pin]["out"], blocks[master][pin]["length"], inversions))
            elif REPEATER.match(master) and pin == "A":
                inverting = master.startswith("sg13g2_inv")
                queue.append((netlist.pins[cell].get("Y" if inverting else "X"), inversions + inverting))
    return found


def trace(netlist, loads, port_in, port_out, blocks, problems, label):
    """Cells of one chain from a scan input port to a scan output port, in shift order.

    A hardened block on the way counts with the length of its own chain, from blocks[master][pin].
    Returns the chain as a list of (cell, length), or None where it breaks.
    """
    end = netlist.alias(port_out)
    net = netlist.alias(port_in)
    chain, seen = [], set()
    while True:
        ahead = reached(netlist, loads, net, end, blocks)
        if len(ahead) != 1:
            problems.append(f"{label}: net {net} reaches {len(ahead)} scan inputs or scan outputs")
            return None
        cell, output, length, inversions = ahead[0]
        if inversions % 2:
            problems.append(f"{label}: inverted after {net}")
            return None
        if cell is None:
            return chain
        if cell in seen:
            problems.append(f"{label}: loops back at {cell}")
            return None
        seen.add(cell)
        chain.append((cell, length))
        net = netlist.pins[cell].get(output)


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a level's netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True, help="hst_lane or hst_top")
    parser.add_argument("--lane-chains", help="the lane's chains.json, for a top whose lanes are hardened")
    parser.add_argument("--json", required=True, help="chains, in shift order")
    parser.add_argument("--include", required=True, help="chain lengths for the testbench")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.top)
    loads = fanout(netlist)
    problems = []
    blocks = {}
    lane_lengths = []
    if args.top == "hst_top":
        if not args.lane_chains:
            parser.error("hst_top needs --lane-chains")
        lane = json.loads(Path(args.lane_chains).read_text())
        lane_lengths = [chain["length"] for chain in lane["chains"]]
        blocks["hst_lane"] = {f"scan_in[{k}]": {"out": f"scan_out[{k}]", "length": length}
                              for k, length in enumerate(lane_lengths)}
    count = LANE_CHAINS if args.top == "hst_lane" else TOP_CHAINS + LANES * LANE_CHAINS

    # CHAINS
    chains = []
    on_chain = defaultdict(list)
    for k in range(count):
        label = f"chain {k}"
        cells = trace(netlist, loads, f"scan_in[{k}]", f"scan_out[{k}]", blocks, problems, label)
        if cells is None:
            chains.append({"index": k, "length": None})
            continue
        for cell, _ in cells:
            on_chain[cell].append(k)
        length = sum(size for _, size in cells)
        lanes = sorted({cell for cell, _ in cells if netlist.cells[cell] in blocks})
        chains.append({"index": k, "length": length, "flops": len([c for c in cells if c[0] not in lanes]),
                       "lanes": lanes, "first": cells[0][0] if cells else None,
                       "last": cells[-1][0] if cells else None})

    # STRUCTURE
    flops = {cell for cell, master in netlist.cells.items() if SCAN_FLOP.match(master)}
    missing = flops - set(on_chain)
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    plain = [cell for cell, master in netlist.cells.items() if re.match(r"^sg13g2_df", master)]
    if plain:
        problems.append(f"{len(plain)} flops have no scan twin, such as {plain[0]}")
    twice = [cell for cell, ks in on_chain.items() if len(ks) > 1 and netlist.cells[cell] not in blocks]
    if twice:
        problems.append(f"{len(twice)} cells stand on more than one chain, such as {twice[0]}")
    if args.top == "hst_top":
        # Each lane's chains continue the top's scan_in[4 + 4N + k] to scan_out[4 + 4N + k], and
        # the top's own chains pass through no lane.
        for chain in chains:
            k = chain["index"]
            if chain["length"] is None:
                continue
            if k < TOP_CHAINS:
                if chain["lanes"]:
                    problems.append(f"chain {k} passes through {chain['lanes']}")
                continue
            lane, inner = divmod(k - TOP_CHAINS, LANE_CHAINS)
            wanted = [f"u_lane{lane}"]
            if chain["lanes"] != wanted or on_chain.get(f"u_lane{lane}", []).count(k) != 1:
                problems.append(f"chain {k} passes through {chain['lanes']}, not lane {lane}'s chain {inner}")
            elif chain["flops"]:
                problems.append(f"chain {k} holds {chain['flops']} top flops besides lane {lane}'s chain")
            elif chain["length"] != lane_lengths[inner]:
                problems.append(f"chain {k} is {chain['length']} long, lane chain {inner} is {lane_lengths[inner]}")

    lengths = [chain["length"] for chain in chains]
    Path(args.json).write_text(json.dumps({"level": args.top, "netlist": args.netlist, "chains": chains,
                                           "problems": problems}, indent=1) + "\n")
    known = [length if length is not None else 0 for length in lengths]
    Path(args.include).write_text(
        f"localparam int CHAINS = {count};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(str(length) for length in known)}}};\n")
    print(f"scan_chains: {args.top} {len(flops)} scan flops, chain lengths {lengths}")
    for problem in problems:
        print(f"scan_chains: FAIL {problem}")
    print(f"scan_chains: {args.top} {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
