include = ["signoff/hst_top.limits.toml", "signoff/hst_top.common.toml"]
name = "hst_top_eco"
# Release 1.1: the routed top of release 1.0 with the empty-point ECO. The design names the patched
# copy of the sources that make eco-sources writes (eco/empty_point/).
design = "build/eco/empty_point/design.json"
patience = 3

[files]
synth = "build/eco/empty_point/synth/hst_top/synth.v"
def = "build/pnr/hst_top_eco/final.def"
gds = "build/pnr/hst_top_eco/final.gds"

# CONSTANT OUTPUTS
# Bit 61 carries the empty point in release 1.1.
[[allow]]
what = "constant_output"
names = ["pt_tdata[62]", "pt_tdata[63]"]
reason = "bits 63 and 62 of the point word are zero, as the interface specifies"

# THE ECO AGAINST RELEASE 1.0
# The routed top of 1.0 in the same build is the start. Fill cells are not compared.
[frozen]
start = "build/pnr/hst_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_point_path/release_has_point$_DFF_PP0_",
  "u_point_path/pending_empty$_DFFE_PP0P_",
  "u_point_queue/captured_data[61]$_DFF_P_",
  "u_point_queue/next_word[62]$_DFFE_PP0P_",
  "u_point_queue/head_word[62]$_DFFE_PP0P_",
  "u_point_queue/port_data[61]$_DFF_PP0__16",
  "_1515__5",
]
reason = "The five flops are the registers that the change adds (release_has_point, pending_empty, and bit 61 of the read capture, of the second entry and of the head); each is a new sink of the core_clk tree on a leaf that its neighbours use. The two tie cells held the stored bit 61 and pt_tdata[61] low in 1.0 and are removed because the change drives both."

# THE ECO'S OWN TARGETS
# From the plan of the change (runs/eco-empty-point.rst): five flops, seventeen gates, a buffer at
# the SRAM's read pin and one copy of a select buffer whose net was full are added, with hold cells
# only where a touched endpoint misses the margin; the two freed ties are removed; no placed cell
# moves. The nets whose pins change number 64; the router may move a few neighbours aside.
[[goal]]
figure = "cells_added"
max = 24

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 80

# FAULTS
# Review row E5: a reservation flag stuck at 0 loses one queue slot a release, which only the exact
# capacity test can see; an empty flag stuck at 0 turns every empty point into a plain one.
[[fault]]
name = "release_has_point_stuck_low"
build = "sed -i -e \"s/release_has_point <= ~transfer_final & (release_has_point | transfer_point);/release_has_point <= 1'b0;/\" build/eco/empty_point/src/rtl/hst_point_path.sv"
fails = "bench"

[[fault]]
name = "pending_empty_stuck_low"
build = "sed -i -e \"s/pending_empty <= ~resolved_point;/pending_empty <= 1'b0;/\" build/eco/empty_point/src/rtl/hst_point_path.sv"
fails = "bench"
