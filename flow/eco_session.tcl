# START OF AN ECO SESSION
# A routed top ($session_db) at both corners with the flow's constraints (scan enable free, so that
# shift paths are timed as well) against the tree as built.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $session_db
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(HST_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/kit_vias.tcl
