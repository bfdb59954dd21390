#!/usr/bin/env bash
set -euo pipefail

level=${1:-}
netlist=${2:-build/synth/$level/synth.v}
rtl_dir=${3:-rtl}
stages=$(dirname "$netlist")/stages
case $level in
  hst_lane) boxes=() ;;
  hst_top) boxes=(--blackbox hst_lane) ;;
  *) echo "usage, from the repository root: tools/eqcheck.sh hst_lane|hst_top [NETLIST] [RTL_DIR]" >&2; exit 2 ;;
esac
for needed in "$netlist" "$stages/ladder.txt"; do
  [ -e "$needed" ] || { echo "eqcheck.sh: $needed is missing; synthesize first" >&2; exit 2; }
done

# LIBRARIES AND SOURCES
# The checker refuses paths through links, and build/ is one, so every path is made real.
cells=$(realpath "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
mapfile -t macros < <(realpath build/macros/lib/*_slow_1p08V_125C.lib)
libs=("$cells" "${macros[@]}")
sources=("$(realpath "$rtl_dir/hst_pkg.sv")")
for file in "$rtl_dir"/*.sv; do
  [ "$(basename "$file")" = hst_pkg.sv ] && continue
  grep -Eq '^\s*module\s+RM_IHPSG13_' "$file" && continue
  sources+=("$(realpath "$file")")
done

# WORK FOLDER
# Inputs lie one folder below the folder that the checker runs in.
mkdir -p "build/eqcheck/$level"
work=$(realpath "build/eqcheck/$level")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp "$netlist" "$work/in/synth.v"
cp -r "$stages" "$work/in/stages"

lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done
gatesyn ref --top "$level" "${lib_flags[@]}" "${boxes[@]}" --threads 8 \
  -o "$work/in/ref.v" --findings "$work/in/ref.findings" "${sources[@]}"

# An x in the RTL (a constant x, or a read past the end of an array) may take any value in the netlist,
# as the reference's findings say. The pass then says so.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
  echo "eqcheck.sh: the RTL leaves values open, so x in the RTL is taken as any value:"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"
fi

# JOB
# Two clocks: the pulse rule is off, so glitches and the ring/core crossings are left to the crossing check.
# Both resets are named, so that the proof starts where the design does.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/synth.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['core_clk', 'ring_clk']"
  echo "reset: {core_rst_n: 0, ring_rst_n: 0}"
  echo "reset_cycles: 4"
  echo "control_rule: off"
  echo "hints: ['in/stages']"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
  echo "threads: 8"
  echo "budget_wall_s: 3600"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
  0) echo "eqcheck.sh: $level netlist equals the RTL" ;;
  1) echo "eqcheck.sh: $level netlist differs from the RTL (report.json)" ;;
  *) echo "eqcheck.sh: $level gave no answer (exit $status), which is no pass" ;;
esac
exit "$status"
