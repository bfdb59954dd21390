export DESIGN_NAME = hst_top
export DESIGN_NICKNAME = hst_top
include $(dir $(DESIGN_CONFIG))../common.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/hst_top.func.sdc

# LANE VIEWS
# The lane abstract, its layout and its timing views come from the routed lane, one session a corner.
LANE_VIEWS = $(PNR_DIR)/hst_lane/views
export ADDITIONAL_LEFS += $(LANE_VIEWS)/hst_lane.lef
export ADDITIONAL_GDS += $(LANE_VIEWS)/hst_lane.gds
export ADDITIONAL_SLOW_LIBS += $(LANE_VIEWS)/hst_lane_slow.lib
export ADDITIONAL_FAST_LIBS += $(LANE_VIEWS)/hst_lane_fast.lib
export ADDITIONAL_TYP_LIBS += $(LANE_VIEWS)/hst_lane_typ.lib
# Port registers' mean clock arrival inside the lane at slow, which the tree hook aligns the top's
# facing registers to.
export HST_LANE_TREE_FILE = $(LANE_VIEWS)/hst_lane_tree_slow.txt
# From the tree's placement estimate to sign-off's extraction the top's registers moved 0.10 to
# 0.15 ns later against the lanes' port registers (top laid out at 2026-12-21 03:18), so the tree
# hook aims each lane that much late.
export HST_LANE_CLOCK_AIM = 0.12

# FLOORPLAN
# Signals reach TopMetal1; TopMetal2 carries the grid across the lanes.
export PDN_TCL = $(FLOW_DIR)/hooks/pdn_top.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# PLACE
# The top's logic fills about a third of the strip, so a lower density spreads it along the strip
# towards the lanes' pins.
export PLACE_DENSITY = 0.60

# CLOCK TREE
# The top's trunk takes four times the drive. With eight the top's registers came 0.13 ns ahead of
# release 1.1's mean arrival, and with the builder's own cells 0.25 ns behind it.
export HST_CLOCK_TRUNK_DRIVE = 4
