# THE TOP'S TIMING VIEWS
# One corner a session, started by view_session.tcl. The lanes stand in it as their views of the same
# corner, which the flow's corner list picks.
source $::env(FLOW_DIR)/view_session.tcl
source $::env(FLOW_DIR)/corner_spef.tcl

# TIMING MODEL AND ABSTRACT
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $corner -library_name hst_top_$corner $::env(PNR_VIEWS)/hst_top_$corner.lib
if { $::env(PNR_VIEW_LEF) } {
  write_abstract_lef -bloat_occupied_layers $::env(PNR_VIEWS)/hst_top.lef
}
