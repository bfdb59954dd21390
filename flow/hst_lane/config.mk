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

# CLOCK TREE
# The lane's trunk takes eight times the drive, which keeps the lane's clock latency at that of
# release 1.1 (1.74 ns to the port registers at the tree) with the spare flops among its sinks; the
# top's tree is balanced against that latency.
export HST_CLOCK_TRUNK_DRIVE = 8
