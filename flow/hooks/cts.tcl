# TIMING ON THE BUILT TREE
# Port budgets count from the tree's mean arrival, so the constraints are read again once the tree
# stands, and setup and hold are repaired against them at both corners.
set ::clock_tree_built 1
source $::env(HST_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 3

# LANE CLOCK PINS
# The tree builder balances a lane's clock pin against the top's registers only to within about
# 0.2 ns. Each lane whose port registers come early against the top's registers that face them
# gets buffers in front of its clock pin, one at a time, until it lies within half a step of the
# aim. A lane that comes late is reported; the tree would have to reach its pin sooner.
if { [info exists ::env(HST_LANE_TREE_FILE)] } {
  source $::env(FLOW_DIR)/hooks/lane_clock.tcl
}

# SPARE FLOPS
# The tree has taken the spare flops as sinks, so from here on they are kept from repair like the
# spare gates.
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match spare_* [$inst getName]] && ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "spares: $spare_flops flops kept from repair"
repair_timing_helper
source $::env(FLOW_DIR)/hooks/port_buffers.tcl
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
