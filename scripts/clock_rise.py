#!/usr/bin/env python3
"""Where the top's clock arrival rises from the tree's estimate to the extraction.

Reads the two files of scripts/clock_rise.tcl (the arrival at every load pin of the clock's tree
nets, with estimated and with extracted parasitics, each the midpoint of early and late) and splits the mean rise over the level's own
registers into the stages of the tree: each stage adds the rise from its driver's input to its
load pin, weighted by the registers below that pin. The parts add up to the mean rise. A report,
not a check: it judges nothing, and fails only when its input is incomplete.
"""
import argparse
import collections
import re
import sys


def read_edges(path):
    edges = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("|")
            if len(fields) != 6:
                sys.exit(f"clock_rise: {path}:{number}: unparsed line")
            net, driver, pin, cell, master, arrival = fields
            try:
                value = float(arrival)
            except ValueError:
                sys.exit(f"clock_rise: {path}:{number}: no arrival at {pin}")
            edges.append((net, driver, pin, cell, master, value))
    if not edges:
        sys.exit(f"clock_rise: {path}: no load pins")
    return edges


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--prefix", required=True, help="output prefix of scripts/clock_rise.tcl")
    parser.add_argument("--stages", type=int, default=12, help="stages to list")
    parser.add_argument("--skip", default=r"^u_lane\d$",
                        help="load cells that are not the level's own registers (a regular expression);"
                             " only register clock pins (CLK) count")
    args = parser.parse_args()

    estimate = read_edges(args.prefix + ".estimate.txt")
    extracted = read_edges(args.prefix + ".extracted.txt")
    at_estimate = {edge[2]: edge[5] for edge in estimate}
    at_extracted = {edge[2]: edge[5] for edge in extracted}
    if set(at_estimate) != set(at_extracted):
        sys.exit("clock_rise: the two timings list different load pins")

    parent = {}
    buffers = set()
    for net, driver, pin, cell, master, _ in estimate:
        buffers.add(driver)
        parent[cell] = (driver, pin)
    skip = re.compile(args.skip)
    registers = [(pin, cell) for net, driver, pin, cell, master, _ in estimate
                 if pin.endswith("/CLK") and cell not in buffers and not skip.search(cell)
                 and not master.startswith("RM_") and master != "hst_lane"]
    if not registers:
        sys.exit("clock_rise: no register clock pins on the tree")

    below = collections.Counter()
    for _, cell in registers:
        while cell in parent:
            cell = parent[cell][0]
            below[cell] += 1

    def rise(pin):
        return at_extracted[pin] - at_estimate[pin]

    register_pins = {pin for pin, _ in registers}
    count = len(registers)
    stages = []
    for net, driver, pin, cell, master, _ in estimate:
        step = rise(pin) - (rise(parent[driver][1]) if driver in parent else 0.0)
        weight = 1 if pin in register_pins else (below[cell] if cell in buffers else 0)
        if weight:
            stages.append((step * weight / count, step, weight, net, pin, master))
    mean_estimate = sum(at_estimate[pin] for pin in register_pins) / count
    mean_extracted = sum(at_extracted[pin] for pin in register_pins) / count
    total = sum(stage[0] for stage in stages)

    print(f"clock_rise: {count} register clock pins on the tree")
    print(f"clock_rise: mean arrival {mean_estimate:.3f} ns estimated, {mean_extracted:.3f} ns extracted,"
          f" rise {mean_extracted - mean_estimate:+.3f} ns (sum of the stages {total:+.3f} ns)")
    print("clock_rise: part of the mean  step at the pin  registers below  tree net, load pin (master)")
    for part, step, weight, net, pin, master in sorted(stages, reverse=True)[:args.stages]:
        print(f"clock_rise: {part:+.4f} ns   {step:+.4f} ns   {weight:6d}   {net}, {pin} ({master})")


if __name__ == "__main__":
    main()
