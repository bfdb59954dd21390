# PLATFORM
# PROJECT_DIR, PNR_PLAN_DIR and MACRO_DIR come from flow/flow.mk.
export PLATFORM = ihp-sg13g2
export FLOW_DIR = $(PROJECT_DIR)/flow

# LIBRARIES
# The SRAM views come only from the assembled macro set of the new release.
SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS += $(foreach macro,$(SRAMS),$(MACRO_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS += $(foreach macro,$(SRAMS),$(MACRO_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS += $(foreach macro,$(SRAMS),$(MACRO_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS += $(foreach macro,$(SRAMS),$(MACRO_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS += $(foreach macro,$(SRAMS),$(MACRO_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# FLOORPLAN
export PLAN_TCL = $(PNR_PLAN_DIR)/plan.tcl
include $(PNR_PLAN_DIR)/plan.mk
export MAKE_TRACKS = $(FLOW_DIR)/hooks/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/hooks/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/hooks/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/hooks/macro_place.tcl
export TAPCELL_TCL = $(FLOW_DIR)/hooks/tapcell.tcl
# Synthesis buffers are dropped at the floorplan; placement buffers for the layout it sees. Each
# tied input of a bank (its BIST and unused port pins) gets a tie cell of its own beside the pin.
export REMOVE_ABC_BUFFERS = 1
export TIE_SEPARATION = 2

# PLACE
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/hooks/global_place.tcl

# CLOCK TREE
# The kit's fanout limit of 8 holds on the tree too. Timing is repaired in the hook, once the
# constraints are read again against the tree; the flow clears SDC_FILE by then.
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/hooks/cts.tcl
export HST_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.1
# The flow extracts with the one RC model of its rules, while sign-off times the slow corner with
# the maximum RC, about 11% more, so setup is repaired with a margin for the long wires.
export SETUP_SLACK_MARGIN = 0.2
# The same factor and the growth from global to detailed routes, which the last repair does not see,
# put a few nets over the kit's 300 fF at sign-off's slow corner, so capacitance is repaired with a
# margin of 25%.
export CAP_MARGIN = 25
export SKIP_REPORT_METRICS = 1

# ROUTE
# Diodes at the partition edges go in before global routing; the router repairs the rest of the
# antennas after global and after detailed routing. Decap cells break the kit's M1.b rule after
# routing, so the rows are filled with plain fill cells.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/hooks/antenna_diodes.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/hooks/global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# CONSTRAINTS
# scan_en stays free in the flow, so that shift paths are timed and repaired along with the rest.
export HST_SDC_SCAN_EN_FREE = 1
