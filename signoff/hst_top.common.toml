# The top's macros, modes, port budgets, scan and crossings, read by both the release 1.0 top and the ECO top of release 1.1.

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

# CLOCK-DOMAIN CROSSINGS
# The top's ring segment works as each lane's does; the lanes' own crossings are judged in their run.
[[crossing]]
scheme = "synchroniser"
from = ["u_segment.config_toggle", "u_segment.status_toggle_core", "u_segment.status_toggle_seen", "u_segment.ring_live"]
reason = "transfer toggles, the status acknowledge and the ring side's reset state, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_segment.shadow", "u_segment.config_is_update"]
reason = "the shadow and its update flag hold from a frame's update to the next, and the core loads them on a change of the synchronized configuration toggle"

[[crossing]]
scheme = "qualified"
from = ["u_segment.reload_hold", "u_segment.status_hold"]
reason = "held in the core until the ring side takes them on a change of the synchronized status toggle, which the core waits to see acknowledged"

# The map's port registers take a reset synchronized at assertion as well as release, so the raw
# core reset enters a plain two-flop synchronizer there.
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_map_reset_sync.stages"]
modes = ["func"]
reason = "the map's synchronous reset, so that no SRAM input changes inside its hold window"

# The map's read data clears only while both resets are asserted, so the raw ring reset also enters
# a plain two-flop synchronizer in the core domain.
[[crossing]]
scheme = "synchroniser"
from = ["ring_rst_n"]
to = ["u_map_ring_reset_sync.stages"]
modes = ["func"]
reason = "the ring reset's level in the core domain, read only together with the synchronized core reset to clear the map's read data at power-up"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_lane*.core_rst_n", "u_lane*.ring_rst_n"]
modes = ["func"]
reason = "the raw resets go to each lane's pins, where the lane's own reset synchronizers take them; the lane's run judges those"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "the raw ring reset reaches only the ring domain's reset synchronizer and the map's level synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the raw core reset reaches only the reset synchronizers of the core and ring domains"
