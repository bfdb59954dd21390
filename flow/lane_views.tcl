source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# The lane's SDC is read again without its driving cells, which would count into every arc. Each
# session loads one corner, so that no view takes another corner's delays.
set ::env(HST_SDC_VIEWS) 1
read_sdc $::env(PROJECT_DIR)/constraints/hst_lane.func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Clocks are ideal before the tree, so the views carry no insertion delay yet.
set_clock_latency -source 0 [all_clocks]
set corner [lindex $::env(CORNERS) 0]
write_timing_model -corner $corner -library_name hst_lane_$corner $::env(PNR_VIEWS)/hst_lane_$corner.lib
if { $::env(PNR_VIEW_LEF) } {
  write_abstract_lef -bloat_occupied_layers $::env(PNR_VIEWS)/hst_lane.lef
}
