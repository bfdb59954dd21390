# SHIFT HOLD
# In shift mode the ring registers run on the core clock through the ring clock's mux, which the
# functional constraints never time. Hold is repaired against the shift constraints, and the
# buffers that this adds are kept from the later repairs, which see only the functional mode. The
# repair runs after the tree on the placement's wires and again after the repairs of global routing
# on its routes, since those can speed up a scan input's path around the kept buffers.
if { ![info exists ::shift_hold_parasitics] } {
  set ::shift_hold_parasitics -placement
}
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
source $::env(HST_SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics $::shift_hold_parasitics
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
# The cells are renamed shift_hold_<n>, so that later changes and the spare report can tell them.
set added 0
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] } {
    while { [$block findInst shift_hold_$added] != "NULL" } { incr added }
    $inst rename shift_hold_$added
    $inst setDoNotTouch 1
    incr added
  }
}
puts "shift hold: $added cells added, renamed and kept"

unset_case_analysis [get_ports {test_mode scan_en ring_clk core_rst_n ring_rst_n}]
source $::env(HST_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics $::shift_hold_parasitics
