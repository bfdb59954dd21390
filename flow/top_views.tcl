source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The lanes stand in this session as their views of the same corner, which the flow's corner list
# picks. The SDC is read without its driving cells and against the built tree, as for the lane.
set corner [lindex $::env(CORNERS) 0]
set ::env(HST_SDC_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/hst_top.func.sdc
set_propagated_clock [all_clocks]

# EXTRACTION AT THE CORNER'S RC
source $::env(FLOW_DIR)/kit_vias.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef_file $::env(PNR_VIEWS)/hst_top_$corner.spef
write_spef $spef_file
source $::env(FLOW_DIR)/corner_spef.tcl

# TIMING MODEL AND ABSTRACT
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $corner -library_name hst_top_$corner $::env(PNR_VIEWS)/hst_top_$corner.lib
if { $::env(PNR_VIEW_LEF) } {
  write_abstract_lef -bloat_occupied_layers $::env(PNR_VIEWS)/hst_top.lef
}
