include = "signoff/hst_top.limits.toml"
design = "design.json"

[files]
synth = "build/synth/hst_top/synth.v"
def = "build/pnr/hst_top/final.def"
gds = "build/pnr/hst_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hst_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hst_top.shift.sdc"]

[[macro]]
name = "hst_lane"
lef = "build/pnr/hst_lane/views/hst_lane.lef"
gds = "build/pnr/hst_lane/views/hst_lane.gds"
lib = { slow = "build/pnr/hst_lane/views/hst_lane_slow.lib", typical = "build/pnr/hst_lane/views/hst_lane_typ.lib", fast = "build/pnr/hst_lane/views/hst_lane_fast.lib" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lef = "build/macros/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"
gds = "build/macros/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds"
lib = { slow = "build/macros/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/macros/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/macros/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }
# Our own model: a read that meets a same-row write on the other port returns X.
model = ["rtl/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "build/macros/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
gds = "build/macros/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds"
lib = { slow = "build/macros/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/macros/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/macros/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["build/macros/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v", "build/macros/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "build/macros/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
gds = "build/macros/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds"
lib = { slow = "build/macros/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/macros/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/macros/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["build/macros/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v", "build/macros/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]


# PORT BUDGETS
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["core_clk", "ring_clk", "core_rst_n", "ring_rst_n", "scan_en", "test_mode"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "sg13g2_buf_4"
load_ff = 10


# SCAN
# The flow swaps scan flops in after the floorplan and stitches the chains; the RTL's scan outputs are
# tied low. Functional runs and proofs hold the scan enable and test mode low.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; test mode only moves the ring onto core_clk"
