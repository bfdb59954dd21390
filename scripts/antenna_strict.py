#!/usr/bin/env python3
"""Antenna check across partition edges, stricter than the kit's deck.

The kit's antenna deck takes a gate as protected when any diffusion joins its net at all, even
through a metal that is drawn after the one being judged. A lane's abstract carries no antenna
figures, so a top wire into a lane input (or a lane wire into a top gate) is protected only by a
diode or driver that a higher metal may join. This check builds a copy of the kit's deck at run time
in which a diffusion counts for a layer only if the net, as connected up to that layer, reaches it,
runs it with KLayout, and reads every marker.

Verdict: every rule other than the cumulative metal ratios fails on any marker. A cumulative metal
marker (Ant.b, Ant.e) fails when its ratio exceeds --max-ratio; the ratios between the kit's limit
and --max-ratio are listed. A marker whose ratio can't be read fails. A missing input, a KLayout
error, a missing or unreadable report, or an edit of the deck that does not apply fails too.

Usage: antenna_strict.py --gds GDS --top CELL --out DIR [--threads N] [--max-ratio R]
Exit 0 on pass, 1 on fail.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

# Each edit of the kit's deck, with the number of places it must apply.
#  1. The flag that exempts a gate once any diffusion joins its whole net is never set.
#  2. Each layer's ratio is evaluated with the diffusion on the net as connected so far ...
#  3. ... and is zero where a diffusion of over 0.16 um2 is already joined at that layer.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})", 1),
]


def fail(msg):
    print(f"antenna-strict: FAIL: {msg}")
    sys.exit(1)


def build_deck(kit_deck, out_deck):
    text = open(kit_deck).read()
    for pattern, repl, count in EDITS:
        text, n = re.subn(pattern, lambda m, r=repl: r, text)
        if n != count:
            fail(f"deck edit '{pattern}' applied {n} times, expected {count}")
    # The deck finds its rule values next to itself: point it at the kit's folder.
    kit_dir = os.path.dirname(os.path.abspath(kit_deck))
    text, n = re.subn(r"^\s*script_dir = .*$", f"  script_dir = '{kit_dir}'", text, flags=re.M)
    if n != 1:
        fail(f"script_dir line found {n} times, expected 1")
    open(out_deck, "w").write(text)


def read_report(path, limit_b, max_ratio):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as err:
        fail(f"report {path} unreadable: {err}")
    cats = {}
    for cat in root.iter("category"):
        name = cat.findtext("name")
        if name:
            cats[name.strip("'")] = 0
    failures, listed = [], []
    items = root.find("items")
    if items is None:
        fail("report has no items section")
    for item in items.findall("item"):
        cat = (item.findtext("category") or "").strip("'")
        cats[cat] = cats.get(cat, 0) + 1
        values = [v.text or "" for v in item.iter("value")]
        where = next((v for v in values if v.startswith("polygon:") or v.startswith("box:")), "?")
        if cat.startswith("Ant.b_") or cat.startswith("Ant.e_"):
            # The deck's polygons carry their ratios as properties: the cumulative one for this layer.
            ratios = []
            layer = cat.split("_", 1)[1]
            key = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
                   "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
                   "TopMetal2": "sum_m1_tm2"}.get(layer)
            for v in values:
                m = re.search(r"\[#" + re.escape(key) + r"\]\s*\w*:\s*([0-9.]+(?:[eE][+-]?[0-9]+)?)", v) if key else None
                if m:
                    ratios.append(float(m.group(1)))
            if not ratios:
                failures.append(f"{cat} at {where}: ratio not readable from {values}")
            elif max(ratios) > max_ratio:
                failures.append(f"{cat} at {where}: ratio {max(ratios):.1f} over {max_ratio}")
            else:
                listed.append(f"{cat} at {where}: ratio {max(ratios):.1f} (kit limit {limit_b}, allowed {max_ratio})")
        else:
            failures.append(f"{cat} at {where}")
    return cats, failures, listed


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--gds", required=True)
    ap.add_argument("--top", required=True)
    ap.add_argument("--out", required=True)
    ap.add_argument("--threads", type=int, default=4)
    ap.add_argument("--max-ratio", type=float, default=220.0)
    ap.add_argument("--timeout-min", type=float, default=120.0)
    a = ap.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    kit_deck = os.path.join(pdk, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
    for f in (kit_deck, a.gds):
        if not os.path.isfile(f):
            fail(f"missing {f}")
    a.out = os.path.abspath(a.out)
    os.makedirs(a.out, exist_ok=True)
    deck = os.path.join(a.out, "strict_antenna.drc")
    report = os.path.join(a.out, "antenna.lyrdb")
    log = os.path.join(a.out, "antenna.log")
    if os.path.exists(report):
        os.remove(report)
    build_deck(kit_deck, deck)

    cmd = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(a.gds)}",
           "-rd", f"topcell={a.top}", "-rd", f"report={report}", "-rd", f"log={log}",
           "-rd", f"threads={a.threads}"]
    print("antenna-strict: " + " ".join(cmd), flush=True)
    try:
        res = subprocess.run(cmd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             timeout=a.timeout_min * 60)
    except subprocess.TimeoutExpired:
        fail(f"KLayout did not finish in {a.timeout_min} minutes")
    open(os.path.join(a.out, "klayout.out"), "w").write(res.stdout)
    if res.returncode != 0:
        fail(f"KLayout exited with {res.returncode}; see {a.out}/klayout.out")
    if re.search(r"^(ERROR|Error)|\bERROR:", res.stdout, re.M):
        fail(f"KLayout printed an error; see {a.out}/klayout.out")
    if not os.path.isfile(report):
        fail("KLayout wrote no report")

    limit_b = "Ant.b"
    m = re.search(r"Ant\.b_Metal1: .*= ([0-9.]+)", open(report).read())
    if m:
        limit_b = m.group(1)
    cats, failures, listed = read_report(report, limit_b, a.max_ratio)
    if not cats:
        fail("report lists no rule: the deck did not run its checks")
    with open(os.path.join(a.out, "summary.txt"), "w") as s:
        for name in sorted(cats):
            s.write(f"{name}\t{cats[name]}\n")
        for line in listed:
            s.write(f"listed\t{line}\n")
        for line in failures:
            s.write(f"fail\t{line}\n")
    print(f"antenna-strict: {len(cats)} rules read, {sum(cats.values())} markers, "
          f"{len(listed)} listed within {a.max_ratio}, {len(failures)} failing")
    for line in listed:
        print("  listed: " + line)
    for line in failures[:50]:
        print("  fail: " + line)
    if failures:
        fail(f"{len(failures)} markers")
    print("antenna-strict: PASS")


if __name__ == "__main__":
    main()
