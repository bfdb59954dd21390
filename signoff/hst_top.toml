include = "signoff/hst_top.limits.toml"
design = "design.json"

[files]
synth = "build/synth/hst_top/synth.v"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["rtl/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/hst_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hst_top.shift.sdc"]
