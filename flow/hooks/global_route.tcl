# The global routes by segment give the usage of each floorplan region.
write_global_route_segments $::env(REPORTS_DIR)/5_1_grt.segments

# SHIFT HOLD ON THE GLOBAL ROUTES
# The repair routes its own changes; the placer's moves are routed again after it. The constraints
# are read on the built tree, as after the tree's stage, whose session set the flag.
if { [info exists ::env(HST_SHIFT_SDC_FILE)] } {
  set ::clock_tree_built 1
  set ::shift_hold_parasitics -global_routing
  source $::env(FLOW_DIR)/hooks/shift_hold.tcl
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_worst_slack -min -digits 3
}
