include = ["signoff/hst_top.limits.toml", "signoff/hst_top.common.toml"]
design = "design.json"
# The top is 6.7 mm2 with four lanes inside: its decks run with the kit's extra rules for over an
# hour, so every tool's time-out is tripled.
patience = 3

# Release 3.0: the top as synthesized, placed and routed from rtl/, with its spare cells.
[files]
synth = "build/synth/hst_top/synth.v"
def = "build/pnr/hst_top/final.def"
gds = "build/pnr/hst_top/final.gds"

# DROP-IN AGAINST RELEASE 2.1
# make frozen-start builds the start from release 2.1's commit: the ECO top of release 2.1, with its
# pins. The outline and the pins must be unchanged; the cells are laid out anew.
[frozen]
start = "build/start-2.1/hst_top.def"
keep = ["ports", "pins", "pin_order", "outline"]

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["pt_tdata[63]"]
reason = "bit 63 of the point word is zero, as the interface specifies; bit 62 carries the forced-release flag"

# FAULTS
# Review row E5: a reservation flag stuck at 0 loses one queue slot a release, which only the exact
# capacity test can see; an empty flag stuck at 0 turns every empty point into a plain one.
[[fault]]
name = "release_has_point_stuck_low"
build = "sed -i -e \"s/release_has_point <= ~transfer_final & (release_has_point | transfer_point);/release_has_point <= 1'b0;/\" rtl/hst_point_path.sv"
fails = "bench"

[[fault]]
name = "pending_empty_stuck_low"
build = "sed -i -e \"s/pending_empty <= ~resolved_point;/pending_empty <= 1'b0;/\" rtl/hst_point_path.sv"
fails = "bench"

# FAULTS OF THE FORCED-RELEASE FLAG
# The flag follows the release from the controller through the point path and the queue. Each
# fault reads it where it should not, and the bench sees the wrong flag on some point: the flag
# from the shot limit alone, which marks a release at max_shots with enough confident lanes; the
# controller's one-cycle release register read at capture, at the resolved stage or at the
# last-point stage; and in the queue, the second entry or the head taking the port register's bit,
# or the port taking the second entry's, while the output stage holds points of a forced and a
# confident release side by side.
[[fault]]
name = "forced_from_max_shots"
build = "sed -i -e 's/decision_forced <= release_now & ~enough_lanes;/decision_forced <= release_now \\& reach_max;/' rtl/hst_dwell.sv"
fails = "bench"

[[fault]]
name = "capture_flag_from_controller"
build = "sed -i -e 's/capture_forced <= released_forced;/capture_forced <= release_forced;/' rtl/hst_point_path.sv"
fails = "bench"

[[fault]]
name = "resolved_flag_from_controller"
build = "sed -i -e 's/resolved_forced <= product_forced;/resolved_forced <= release_forced;/' rtl/hst_point_path.sv"
fails = "bench"

[[fault]]
name = "pending_flag_from_controller"
build = "sed -i -e 's/pending_forced <= resolved_forced;/pending_forced <= release_forced;/' rtl/hst_point_path.sv"
fails = "bench"

[[fault]]
name = "second_entry_flag_from_port_register"
build = "sed -i -e 's/next_forced <= captured_data\\[62\\];/next_forced <= port_data[62];/' rtl/hst_point_queue.sv"
fails = "bench"

[[fault]]
name = "head_flag_from_port_register"
build = "sed -i -e 's/head_forced <= next_valid ? next_forced : captured_data\\[62\\];/head_forced <= next_valid ? next_forced : port_data[62];/' rtl/hst_point_queue.sv"
fails = "bench"

[[fault]]
name = "port_flag_from_second_entry"
build = "sed -i -e 's/head_forced, head_word\\[62\\]/next_forced, head_word[62]/' rtl/hst_point_queue.sv"
fails = "bench"

# A MAP ACCESS THAT MEETS A LOOKUP
# The region map's request is cleared on the cycle that its access starts, and waits while a lookup
# takes the port. Cleared instead on each cycle that starts no access, it repeats its access until
# then, and a request whose first cycle meets a lookup start is dropped with its access: the ring
# run's accesses that meet a lookup then show at the ring the data of an earlier write or read.
[[fault]]
name = "map_request_cleared_without_access"
build = "sed -i -e 's/end else if (access_start) begin/end else if (!(access_start)) begin/' rtl/hst_region_map.sv"
fails = "bench"
