# TIMING ON THE BUILT TREE
# Port budgets count from the tree's mean arrival, so the constraints are read again once the tree
# stands, and setup and hold are repaired against them at both corners.
set ::clock_tree_built 1
source $::env(HST_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 3
repair_timing_helper
source $::env(FLOW_DIR)/hooks/port_buffers.tcl
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
