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
# Port registers' mean clock arrival inside the lane at slow, against which the tree stage reports
# each lane's offset from the top's registers that face it.
export HST_LANE_TREE_FILE = $(LANE_VIEWS)/hst_lane_tree_slow.txt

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
# The core clock's trunk is placed with the floorplan (flow/hooks/clock_trunk.tcl). Before the tree
# is built, the top's sinks move below the taps, and the tree builder makes only the leaf trees and
# the ring clock's tree.
export PRE_CTS_TCL = $(FLOW_DIR)/hooks/clock_leaves.tcl
# Shift hold is repaired once more against the shift constraints after the functional repair.
export HST_SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/hst_top.shift.sdc

# ROUTE
# The trunk's nets take their rule and layers before global routing, and again before detailed routing.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/hooks/trunk_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/hooks/trunk_detail.tcl
