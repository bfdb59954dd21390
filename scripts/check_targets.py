#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan  # noqa: E402

# TARGETS
OUTLINE_RATIO = 2.5
RATIO_TOLERANCE = 0.1          # "about 2.5:1", read as 2.4 to 2.6
OUTLINE_AREA_UM2 = 7.0e6       # the floorplan allocation
CHANNEL_UM = 40.0              # plain channels between lanes
IR_RAIL_PCT = 3.0              # static drop per rail, both levels together
IR_SHARE_PCT = {"hst_lane": 1.5, "hst_top": 1.5}
RAILS = ("VDD", "VSS")
LANES = 4


class Table:
    def __init__(self):
        self.rows = []
        self.failures = 0

    def add(self, target, measured, limit, ok, note=""):
        self.rows.append((target, measured, limit, "pass" if ok else "FAIL", note))
        self.failures += 0 if ok else 1

    def print(self):
        widths = [max(len(str(row[i])) for row in self.rows + [("target", "measured", "limit", "", "")])
                  for i in range(4)]
        for row in [("target", "measured", "limit", "", "")] + self.rows:
            cells = [str(cell).ljust(width) for cell, width in zip(row[:4], widths)]
            print("check_targets: " + "  ".join(cells) + (f"  {row[4]}" if row[4] else ""))


def number(value):
    if isinstance(value, dict):
        value = value.get("value")
    return float(value) if isinstance(value, (int, float)) else None


def ir_by_rail(report):
    """Static drop of each rail in a sign-off report: from the ir check's items where they carry
    it, else the level's figure, which is its worst rail."""
    checks = report.get("checks", {})
    worst = number(report.get("figures", {}).get("ir_drop_pct"))
    if worst is None:
        worst = number(checks.get("ir", {}).get("figures", {}).get("ir_drop_pct"))
    rails = {}
    for item in checks.get("ir", {}).get("items", []):
        value = number(item.get("figures", {}).get("ir_drop_pct")) if isinstance(item.get("figures"), dict) else None
        for rail in RAILS:
            if value is not None and rail in item.get("name", "").split("/"):
                rails[rail] = value
    if worst is None and not rails:
        return None, "no ir_drop_pct figure"
    if all(rail in rails for rail in RAILS):
        return rails, "by rail"
    return {rail: rails.get(rail, worst) for rail in RAILS}, "worst rail for both"


def main():
    parser = argparse.ArgumentParser(description="Outline, channel, utilization and IR-drop targets of both levels.")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--top-plan", required=True)
    parser.add_argument("--lane-plan", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for utilization")
    parser.add_argument("--top-report", required=True, help="the top's sign-off report.json")
    parser.add_argument("--lane-report", required=True, help="the lane's sign-off report.json")
    args = parser.parse_args()

    missing = [path for path in (args.top_def, args.lane_def, args.top_plan, args.lane_plan, *args.lef)
               if not Path(path).is_file()]
    for path in missing:
        print(f"check_targets: FAIL missing input {path}")
    if missing:
        return 1

    table = Table()
    top = check_floorplan.read_def(args.top_def)
    lane = check_floorplan.read_def(args.lane_def)

    # OUTLINE
    width, height = top["die"][2] - top["die"][0], top["die"][3] - top["die"][1]
    ratio = width / height
    table.add("outline ratio", f"{ratio:.3f}:1 ({width:.2f} x {height:.2f} um)",
              f"{OUTLINE_RATIO - RATIO_TOLERANCE:.1f} to {OUTLINE_RATIO + RATIO_TOLERANCE:.1f}",
              abs(ratio - OUTLINE_RATIO) <= RATIO_TOLERANCE)
    area = width * height
    table.add("outline area", f"{area / 1e6:.3f} mm2", f"< {OUTLINE_AREA_UM2 / 1e6:.0f} mm2", area < OUTLINE_AREA_UM2)

    # CHANNELS
    lane_width = lane["die"][2] - lane["die"][0]
    placed = sorted((c["x"], name) for name, c in top["components"].items() if c["master"] == "hst_lane")
    table.add("lanes in the top", len(placed), LANES, len(placed) == LANES)
    for (left, left_name), (right, right_name) in zip(placed, placed[1:]):
        channel = right - left - lane_width
        table.add(f"channel {left_name} {right_name}", f"{channel:.2f} um", f"0 to {CHANNEL_UM:.0f} um",
                  0.0 <= channel <= CHANNEL_UM)

    # UTILIZATION
    # The floorplan check's own measure, region by region against its limits.
    lefs = check_floorplan.lef_macros(args.lef)
    for plan_path, design in ((args.lane_plan, lane), (args.top_plan, top)):
        plan = json.loads(Path(plan_path).read_text())
        failures = check_floorplan.Failures()
        rows, overall = check_floorplan.check_utilization(plan, design, lefs, failures)
        for region, measured, planned in rows:
            failed = [item for item in failures.items if item.startswith(f"region {region}:")]
            limit = max(check_floorplan.LANE_UTILIZATION, planned or 0.0) * check_floorplan.PLACED_GROWTH
            table.add(f"utilization {plan['level']} {region}", f"{100 * measured:.1f}%", f"{100 * limit:.1f}%",
                      not failed)
        others = [item for item in failures.items if not item.startswith("region ")]
        table.add(f"utilization {plan['level']}", f"{100 * overall:.1f}%", "floorplan check", not others,
                  "; ".join(others))

    # IR DROP
    # The levels' drops add, so each level keeps its share of the rail's limit.
    shares = {}
    for level, path in (("hst_lane", args.lane_report), ("hst_top", args.top_report)):
        if not Path(path).is_file():
            table.add(f"IR drop {level}", "missing", f"{IR_SHARE_PCT[level]}% a rail", False, f"no report {path}")
            continue
        rails, source = ir_by_rail(json.loads(Path(path).read_text()))
        if rails is None:
            table.add(f"IR drop {level}", "missing", f"{IR_SHARE_PCT[level]}% a rail", False, f"{source} in {path}")
            continue
        shares[level] = rails
        for rail in RAILS:
            table.add(f"IR drop {level} {rail}", f"{rails[rail]:.2f}%", f"{IR_SHARE_PCT[level]}%",
                      rails[rail] <= IR_SHARE_PCT[level], source)
    if len(shares) == 2:
        for rail in RAILS:
            total = shares["hst_lane"][rail] + shares["hst_top"][rail]
            table.add(f"IR drop {rail} lane and top", f"{total:.2f}%", f"{IR_RAIL_PCT}%", total <= IR_RAIL_PCT)

    table.print()
    print(f"check_targets: {'FAIL' if table.failures else 'PASS'}, {table.failures} of {len(table.rows)} rows failed")
    return 1 if table.failures else 0


if __name__ == "__main__":
    sys.exit(main())
