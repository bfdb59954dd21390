# START OF A TIMING-VIEW SESSION
# Shared by the lane's views and the top's: the routed level, its functional SDC read again without
# its driving cells (which would count into every arc) and against the built tree, and extraction
# at the rules' nominal RC into the corner's SPEF ($spef_file). Each session loads one corner, the
# first of the flow's corner list, so that no view takes another corner's delays. The caller scales
# the SPEF to the corner's RC with corner_spef.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set corner [lindex $::env(CORNERS) 0]
set ::env(HST_SDC_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME).func.sdc
set_propagated_clock [all_clocks]

source $::env(FLOW_DIR)/kit_vias.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef_file $::env(PNR_VIEWS)/$::env(DESIGN_NAME)_$corner.spef
write_spef $spef_file
