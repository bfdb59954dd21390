include = "signoff/hst_lane.limits.toml"
design = "designs/hst_lane.json"

[files]
synth = "build/synth/hst_lane/synth.v"
def = "build/pnr/hst_lane/final.def"
gds = "build/pnr/hst_lane/final.gds"

# DROP-IN
# make frozen-start builds the start from release 2.1's commit: the lane as routed in release 2.1.
# The lane's logic changes in this release, so its cells are laid out anew inside the same outline
# and pins.
[frozen]
start = "build/start-2.1/hst_lane.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/hst_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hst_lane.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lef = "build/macros/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"
gds = "build/macros/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds"
lib = { slow = "build/macros/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/macros/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/macros/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }
# Our own model: a read that meets a same-row write on the other port returns X.
model = ["rtl/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

# PORT BUDGETS
# The lane's ports are internal to the block; their budgets are derived in the constraints.
[[timing.port]]
name = ["tdc_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["conf_*", "ret_*", "release_*", "sweep_busy"]
modes = ["func"]
input_ns = [0.0, 3.846]
output_ns = [0.0, 3.846]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["ring_en", "ring_sdi", "ring_sdo"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "sg13g2_buf_4"
load_ff = 10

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
# The ring segment moves the configuration to the core, and status and reload requests back, as
# toggles through two-flop synchronizers that qualify words held stable on the sending side.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.config_toggle", "u_ring.status_toggle_core", "u_ring.status_toggle_seen", "u_ring.ring_live"]
reason = "transfer toggles, the status acknowledge and the ring side's reset state, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow"]
to = ["u_ring.config_core"]
reason = "the shadow holds from a frame's update to the next, and the core loads it on a change of the synchronized configuration toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring.reload_hold"]
reason = "held in the core until the ring side takes it on a change of the synchronized status toggle, which the core waits to see acknowledged; the lane sends no status"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "the raw ring reset reaches only the ring domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the raw core reset reaches only the reset synchronizers of the core and ring domains"
