source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The lane's SDC is read again without its driving cells, which would count into every arc, and
# against the built tree. Each session loads one corner, so that no view takes another corner's
# delays.
set ::env(HST_SDC_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/hst_lane.func.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set corner [lindex $::env(CORNERS) 0]
write_spef $::env(PNR_VIEWS)/hst_lane_$corner.spef

# RC CORNER OF EACH VIEW
# The rules file holds one nominal RC model. The sign-off times the slow corner at maximum RC and the
# fast corner at minimum RC: its extracted SPEFs at those corners carry capacitance units of 1.12 and
# 0.88 pF with resistance unchanged. Each view is written at its own corner's capacitance the same
# way, so that the top reads the lanes' paths as the sign-off times them.
set c_unit [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
set spef_file $::env(PNR_VIEWS)/hst_lane_$corner.spef
set in [open $spef_file r]
set text [read $in]
close $in
if { [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $c_unit PF" text] != 1 } {
  error "lane views: no '*C_UNIT 1 PF' line in $spef_file"
}
set out [open $spef_file w]
puts -nonewline $out $text
close $out
puts "lane views: $corner at a capacitance unit of $c_unit pF"
read_spef $spef_file

# The views keep the tree's insertion delay, which the top's tree balances; the source latency
# of the lane's clock ports is the top's.
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $corner -library_name hst_lane_$corner $::env(PNR_VIEWS)/hst_lane_$corner.lib
if { $::env(PNR_VIEW_LEF) } {
  write_abstract_lef -bloat_occupied_layers $::env(PNR_VIEWS)/hst_lane.lef
}
