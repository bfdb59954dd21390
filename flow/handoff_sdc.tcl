source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(PNR_SPEF)

# The mode's constraints as signed off, driving cells included, against the built tree. The flow's
# setting that leaves scan_en free is dropped here, since the sign-off holds it in functional mode.
# Each port reference that the SDC finds by clock arrival is written out as the register pin it chose
# on this layout, so the file reads in any timer without the sign-off's own SDC procedures.
unset -nocomplain ::env(HST_SDC_SCAN_EN_FREE) ::env(HST_SDC_VIEWS)
set mode $::env(PNR_MODE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME).$mode.sdc
write_sdc -digits 4 $::env(PNR_VIEWS)/$::env(DESIGN_NAME).$mode.sdc
puts "handoff sdc: $::env(DESIGN_NAME) $mode"
