#!/usr/bin/env python3
"""Joins the slack of the ECO's endpoints before (the start) and after (the ECO result) into one table."""
import argparse
import sys


def read(path):
    table = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"eco_paths: FAIL unparsed line in {path}: {line.rstrip()}")
            table[fields[0]] = fields[1:]
    return table


def number(text):
    return float(text) if text not in ("new", "none") else float("inf")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--rows", type=int, default=12)
    parser.add_argument("--check", action="store_true", help="fail if any endpoint misses setup or hold after the change")
    args = parser.parse_args()
    before = read(args.before)
    after = read(args.after)
    if not after:
        sys.exit("eco_paths: FAIL no endpoint in the ECO's report")
    missed = []
    for index, kind in ((0, "setup"), (1, "hold")):
        ranked = sorted(after, key=lambda name: number(after[name][index]))
        print(f"{kind} slack (ns) at the {args.rows} worst of {len(after)} endpoints reached by the change")
        print(f"  {'before':>8} {'after':>8}  endpoint")
        for name in ranked[:args.rows]:
            old = before.get(name, ["new", "new"])[index]
            print(f"  {old:>8} {after[name][index]:>8}  {name}")
        worst = min(number(values[index]) for values in after.values())
        print(f"  worst {kind} after the change: {worst:.3f} ns")
        print()
        if worst < 0:
            missed.append(f"{kind} {worst:.3f} ns")
    if args.check and missed:
        sys.exit(f"eco_paths: FAIL the change misses {' and '.join(missed)}")


if __name__ == "__main__":
    main()
