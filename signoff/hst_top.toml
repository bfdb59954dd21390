include = ["signoff/hst_top.limits.toml", "signoff/hst_top.common.toml"]
design = "design.json"
# The top is 6.7 mm2 with four lanes inside: its decks run with the kit's extra rules for over an
# hour, so every tool's time-out is tripled.
patience = 3

# Release 2.0: the top as synthesized, placed and routed from rtl/, with its spare cells.
[files]
synth = "build/synth/hst_top/synth.v"
def = "build/pnr/hst_top/final.def"
gds = "build/pnr/hst_top/final.gds"

# DROP-IN AGAINST RELEASE 1.1
# make frozen-start builds the start from release 1.1's commit: the top's floorplan of release 1.1, with its pins. The
# outline and the pins must be unchanged; the cells are laid out anew.
[frozen]
start = "build/start-1.1/hst_top.def"
keep = ["ports", "pins", "pin_order", "outline"]

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["pt_tdata[62]", "pt_tdata[63]"]
reason = "bits 63 and 62 of the point word are zero, as the interface specifies"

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
