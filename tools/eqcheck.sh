#!/usr/bin/env bash
set -euo pipefail

usage() {
  echo "usage, from the repository root: tools/eqcheck.sh [--routed] [--stages DIR] [--work DIR] hst_lane|hst_top [NETLIST] [RTL_DIR]" >&2
  exit 2
}

routed=0
stages=
work=
while [ $# -gt 0 ]; do
  case $1 in
    --routed) routed=1; shift ;;
    --stages) [ $# -ge 2 ] || usage; stages=$2; shift 2 ;;
    --work) [ $# -ge 2 ] || usage; work=$2; shift 2 ;;
    -*) usage ;;
    *) break ;;
  esac
done
level=${1:-}
netlist=${2:-build/synth/$level/synth.v}
rtl_dir=${3:-rtl}
stages=${stages:-$(dirname "$netlist")/stages}
work=${work:-build/eqcheck/$level}
threads=${EQCHECK_THREADS:-8}
case $level in
  hst_lane) boxes=() ;;
  hst_top) boxes=(--blackbox hst_lane) ;;
  *) usage ;;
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
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

# ROUTED NETLIST
# The chains drive scan_out in the layout while the RTL ties it low, so the port leaves both sides and
# its nets stay as wires in the netlist's copy. Cells with no output in the library (fill, decap,
# antenna diodes) carry no logic and are dropped by the checker.
ref_flags=()
routed_job=()
if [ "$routed" = 1 ]; then
  ref_flags=(--remove-port scan_out)
  python3 - "$netlist" "$work/in/netlist.v" "$level" <<'EOF'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
head = re.search(r'^module\s+' + top + r'\s*\((.*?)\);', text, re.S | re.M)
if not head:
    sys.exit(f'eqcheck.sh: no module {top} in {source}')
ports = [port.strip() for port in head.group(1).split(',')]
if 'scan_out' not in ports:
    sys.exit(f'eqcheck.sh: {top} in {source} has no scan_out port')
ports.remove('scan_out')
text = text[:head.start(1)] + ',\n    '.join(ports) + text[head.end(1):]
text, count = re.subn(r'^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;', r'\1wire\2 scan_out;', text, count=1, flags=re.M)
if count != 1:
    sys.exit(f'eqcheck.sh: no output declaration of scan_out in {source}')
open(target, 'w').write(text)
EOF
  declare -A placed=()
  while read -r cell; do
    placed[$cell]=1
  done < <(awk '/^ [A-Za-z_]/ { print $1 }' "$work/in/netlist.v" | sort -u)
  physical=()
  for cell in $(awk '
      /^  cell *\(/ { if (name != "" && !out) print name; name = $0; gsub(/.*\( *"?|"? *\).*/, "", name); out = 0 }
      /direction *: *"?output/ { out = 1 }
      END { if (name != "" && !out) print name }' "$cells"); do
    if [ -n "${placed[$cell]:-}" ]; then
      physical+=("$cell")
    fi
  done
  echo "eqcheck.sh: scan_en held at 0, scan_out removed, cells without outputs dropped: ${physical[*]:-none}"
  routed_job=("constants: {scan_en: 0}")
  if [ ${#physical[@]} -gt 0 ]; then
    routed_job+=("ignored_cells: [$(printf "'%s', " "${physical[@]}" | sed 's/, $//')]")
  fi
else
  cp "$netlist" "$work/in/netlist.v"
fi

lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done
gatesyn ref --top "$level" "${lib_flags[@]}" "${boxes[@]}" "${ref_flags[@]}" --threads "$threads" \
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
  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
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
  for line in "${routed_job[@]}"; do
    echo "$line"
  done
  echo "hints: ['in/stages']"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
  echo "threads: $threads"
  echo "budget_wall_s: ${EQCHECK_BUDGET_S:-3600}"
} > "$work/job.yaml"

cd "$work"
status=0
start=$SECONDS
eqcheck --config job.yaml || status=$?
took=$((SECONDS - start))
case $status in
  0) echo "eqcheck.sh: $level netlist equals the RTL (${took} s)" ;;
  1) echo "eqcheck.sh: $level netlist differs from the RTL (${took} s, report.json)" ;;
  *) echo "eqcheck.sh: $level gave no answer (exit $status, ${took} s), which is no pass" ;;
esac
exit "$status"
