#!/usr/bin/env bash
set -euo pipefail

level=${1:-}
netlist=${2:-}
pnr_dir=${PNR_DIR:-build/pnr}
synth_dir=${SYNTH_DIR:-build/synth}
rtl_dir=${RTL_DIR:-rtl}
out=${EQCHECK_FINAL_OUT:-build/eqcheck_final/$level}
case $level in
  hst_lane) extra_lefs=() ;;
  hst_top) extra_lefs=("$pnr_dir/hst_lane/views/hst_lane.lef") ;;
  *) echo "usage, from the repository root: tools/eqcheck_final.sh hst_lane|hst_top [NETLIST]" >&2; exit 2 ;;
esac
layout=${EQCHECK_FINAL_LAYOUT:-$pnr_dir/$level}
def=$layout/final.def
synth=$synth_dir/$level/synth.v

# NETLIST OF THE ROUTED LEVEL
# Without a netlist given, it is written from the routed DEF, which must be newer than the synthesized
# netlist whose stages guide the proof.
if [ -z "$netlist" ]; then
  for needed in "$def" "$synth" "${extra_lefs[@]}"; do
    [ -e "$needed" ] || { echo "eqcheck_final.sh: $needed is missing; run synthesis and the layout first" >&2; exit 2; }
  done
  if [ "$def" -ot "$synth" ]; then
    echo "eqcheck_final.sh: $def is older than $synth, so it is not the layout of this netlist" >&2
    exit 2
  fi
  platform=$FLOW_HOME/platforms/ihp-sg13g2
  lefs=("$platform/lef/sg13g2_tech.lef" "$platform/lef/sg13g2_stdcell.lef" build/macros/lef/*.lef "${extra_lefs[@]}")
  mkdir -p "$out"
  netlist=$out/final.v
  rm -f "$netlist" "$out/final.def"

  # Where port buffering moved a port onto a new net, the net behind the buffer can keep the port's
  # name (the tie-driven outputs of the top). The netlist writer then gives the port two drivers, so
  # such nets are renamed in a copy of the DEF. The layout itself is not changed.
  python3 - "$def" "$out/final.def" <<'PY'
import re, sys
source, target = sys.argv[1:]
lines = open(source).read().split('\n')

def sections():
    section = None
    for index, line in enumerate(lines):
        if re.match(r'(PINS|NETS) ', line):
            section = line.split()[0]
        elif line.startswith('END '):
            section = None
        elif section:
            yield section, index, line

port_nets = {}
nets = set()
for section, index, line in sections():
    start = re.match(r'\s*- (\S+)(?: \+ NET (\S+))?', line)
    if start and section == 'PINS' and start.group(2):
        port_nets[start.group(1)] = start.group(2)
    elif start and section == 'NETS':
        nets.add(start.group(1))

for section, index, line in list(sections()):
    start = re.match(r'(\s*- )(\S+)(.*)', line)
    if section != 'NETS' or not start:
        continue
    name = start.group(2)
    if name in port_nets and port_nets[name] != name:
        new_name = re.sub(r'\W', '_', name) + '_inner'
        while new_name in nets:
            new_name += '_'
        nets.add(new_name)
        lines[index] = start.group(1) + new_name + start.group(3)
        print(f'eqcheck_final.sh: net {name} is not on its port, renamed {new_name} in the copy')
open(target, 'w').write('\n'.join(lines))
PY

  CHECK_LEFS="${lefs[*]}" CHECK_DEF=$out/final.def CHECK_NETLIST=$netlist \
    openroad -no_init -exit scripts/def_netlist.tcl > "$out/def_netlist.log" 2>&1 \
    || { tail -20 "$out/def_netlist.log"; echo "eqcheck_final.sh: no netlist from $def" >&2; exit 2; }
  [ -s "$netlist" ] || { echo "eqcheck_final.sh: $netlist is empty" >&2; exit 2; }
fi

# EQUIVALENCE
# Five minutes a level, as CI allows: running out of them is no answer, which fails.
EQCHECK_BUDGET_S=${EQCHECK_BUDGET_S:-300} \
  exec tools/eqcheck.sh --routed --stages "$synth_dir/$level/stages" --work "$out/work" "$level" "$netlist" "$rtl_dir"
