include = ["signoff/hst_top.limits.toml", "signoff/hst_top.common.toml"]
name = "hst_top_eco"
# Release 2.1: the routed top of release 2.0 with the forced-release flag made in its spare cells.
# The design names the patched copy of the sources that make eco-sources writes (eco/forced_flag/).
design = "build/eco/forced_flag/design.json"
patience = 3

[files]
synth = "build/eco/forced_flag/synth/hst_top/synth.v"
def = "build/pnr/hst_top_eco/final.def"
gds = "build/pnr/hst_top_eco/final.gds"

# CONSTANT OUTPUTS
# Bit 62 carries the forced-release flag in release 2.1.
[[allow]]
what = "constant_output"
names = ["pt_tdata[63]"]
reason = "bit 63 of the point word is zero, as the interface specifies"

# METAL-ONLY ECO ON RELEASE 2.0
# The routed top of 2.0 in the same build is the start, and the ECO stage has checked it against
# the recorded base layers of release 2.0 first. The top metals carry the grid and the trunk and
# take no new wire.
[frozen]
start = "build/pnr/hst_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["TopMetal1", "TopMetal2"]

# THE ECO'S OWN TARGETS
# No cell is added, removed, moved or resized. The patch changes the pins of 77 nets: 17 new nets
# out of the spare gates, the 11 scan nets of the spare flops that now also carry the flag, 19 nets
# of 2.0 that gain a load (the stage enables and selects, 7 reset nets, ~release_now and
# enough_lanes, and the queue's read bit 62), 2 tie nets behind 2.0 cells rewired off them, and 28
# tie nets of the clusters whose spares leave them.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 77

# FAULTS
# The flag follows the release from the controller through the point path and the queue. Each
# fault reads it where it should not, and the bench sees the wrong flag on some point: the flag
# from the shot limit alone, which marks a release at max_shots with enough confident lanes; the
# controller's one-cycle release register read at capture, at the resolved stage or at the
# last-point stage; and in the queue, the second entry or the head taking the port register's bit,
# or the port taking the second entry's, while the output stage holds points of a forced and a
# confident release side by side.
[[fault]]
name = "forced_from_max_shots"
build = "sed -i -e 's/decision_forced <= release_now & ~enough_lanes;/decision_forced <= release_now \\& reach_max;/' build/eco/forced_flag/src/rtl/hst_dwell.sv"
fails = "bench"

[[fault]]
name = "capture_flag_from_controller"
build = "sed -i -e 's/capture_forced <= released_forced;/capture_forced <= release_forced;/' build/eco/forced_flag/src/rtl/hst_point_path.sv"
fails = "bench"

[[fault]]
name = "resolved_flag_from_controller"
build = "sed -i -e 's/resolved_forced <= product_forced;/resolved_forced <= release_forced;/' build/eco/forced_flag/src/rtl/hst_point_path.sv"
fails = "bench"

[[fault]]
name = "pending_flag_from_controller"
build = "sed -i -e 's/pending_forced <= resolved_forced;/pending_forced <= release_forced;/' build/eco/forced_flag/src/rtl/hst_point_path.sv"
fails = "bench"

[[fault]]
name = "second_entry_flag_from_port_register"
build = "sed -i -e 's/next_forced <= captured_data\\[62\\];/next_forced <= port_data[62];/' build/eco/forced_flag/src/rtl/hst_point_queue.sv"
fails = "bench"

[[fault]]
name = "head_flag_from_port_register"
build = "sed -i -e 's/head_forced <= next_valid ? next_forced : captured_data\\[62\\];/head_forced <= next_valid ? next_forced : port_data[62];/' build/eco/forced_flag/src/rtl/hst_point_queue.sv"
fails = "bench"

[[fault]]
name = "port_flag_from_second_entry"
build = "sed -i -e 's/head_forced, head_word\\[62\\]/next_forced, head_word[62]/' build/eco/forced_flag/src/rtl/hst_point_queue.sv"
fails = "bench"
