include = "signoff/hst_lane.limits.toml"
design = "designs/hst_lane.json"

[files]
synth = "build/synth/hst_lane/synth.v"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["rtl/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

[[mode]]
name = "func"
sdc = ["constraints/hst_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hst_lane.shift.sdc"]
