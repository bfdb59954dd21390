include = ["signoff/hst_top.limits.toml", "signoff/hst_top.common.toml"]
design = "design.json"
# The top is 6.7 mm2 with four lanes inside: its decks run with the kit's extra rules for over an
# hour, so every tool's time-out is tripled.
patience = 3

# Release 1.0: the top as synthesized, placed and routed from rtl/.
[files]
synth = "build/synth/hst_top/synth.v"
def = "build/pnr/hst_top/final.def"
gds = "build/pnr/hst_top/final.gds"

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["pt_tdata[61]", "pt_tdata[62]", "pt_tdata[63]"]
reason = "bits 63 to 61 of the point word are zero in release 1.0, as the interface specifies"
