# TIMING ON THE BUILT TREE
# Port budgets count from the tree's mean arrival, so the constraints are read again once the tree
# stands, and setup and hold are repaired against them at both corners.
set ::clock_tree_built 1
source $::env(HST_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 3

# TRUNK DRIVE
# The tree builder leaves single- and double-strength cells in the core clock's trunk, each worth
# about 0.2 ns at slow. In the lane, every non-leaf buffer and inverter of the trunk takes at least
# the drive that HST_CLOCK_TRUNK_DRIVE gives. The top's trunk is placed by the floorplan instead.
if { [info exists ::env(HST_CLOCK_TRUNK_DRIVE)] } {
  set drive $::env(HST_CLOCK_TRUNK_DRIVE)
  set upsized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![string match clkbuf_*_core_clk $name] || [string match clkbuf_leaf_* $name] } { continue }
    if { [regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName] -> kind strength] && $strength < $drive } {
      $inst swapMaster [[ord::get_db] findMaster sg13g2_${kind}_$drive]
      incr upsized
    }
  }
  puts "clock: $upsized trunk cells of core_clk raised to drive $drive"
  estimate_parasitics -placement
}

# LANE CLOCK PINS
# Each lane's port registers are reported against the top's registers that face them. Where
# HST_LANE_CLOCK_AIM is given, a lane that comes early gets buffers in front of its clock pin, one
# at a time, until it lies within half a step of the aim; a lane that comes late is reported.
if { [info exists ::env(HST_LANE_TREE_FILE)] } {
  source $::env(FLOW_DIR)/hooks/lane_clock.tcl
}
source $::env(PLAN_TCL)
if { [info exists plan_trunk_leaves] } {
  source $::env(FLOW_DIR)/hooks/ring_gate.tcl
  source $::env(FLOW_DIR)/hooks/trunk_arrivals.tcl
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
if { [info exists ::env(HST_SHIFT_SDC_FILE)] } {
  source $::env(FLOW_DIR)/hooks/shift_hold.tcl
}
source $::env(FLOW_DIR)/hooks/port_buffers.tcl
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
