export DESIGN_NAME = hst_lane
export DESIGN_NICKNAME = hst_lane
include $(dir $(DESIGN_CONFIG))../common.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/hst_lane.func.sdc

# FLOORPLAN
# Signals stay on Metal2 to Metal5; TopMetal1 carries the grid and the supply pins.
export PDN_TCL = $(FLOW_DIR)/hooks/pdn_lane.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACE
# The placer cannot fence units without closing their rows to every other cell, so PLACE_DENSITY
# comes from the plan: the fullest region's planned utilization with a small margin.
