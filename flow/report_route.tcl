source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(HST_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/kit_vias.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(PNR_REPORT)].spef
write_spef $spef
read_spef $spef

# TREE
# Insertion delay of each clock at each corner; the router's own report adds the spread over the
# registers and the macros' clock pins against their mean.
set tree {}
foreach scene {slow fast} {
  with_output_to_variable latency { report_clock_latency -scenes $scene -digits 3 }
  lappend tree "tree $scene:" [string trim $latency]
}
if { [info exists ::env(PNR_TREE_TCL)] } {
  source $::env(PNR_TREE_TCL)
}

# SUMMARY
with_output_to_variable setup_worst { report_worst_slack -max -digits 3 }
with_output_to_variable hold_worst { report_worst_slack -min -digits 3 }
with_output_to_variable setup_wns { report_wns -max -digits 3 }
with_output_to_variable setup_tns { report_tns -max -digits 3 }
with_output_to_variable hold_wns { report_wns -min -digits 3 }
with_output_to_variable hold_tns { report_tns -min -digits 3 }
with_output_to_variable area { report_design_area }
set antennas [check_antennas]
set report [open $::env(PNR_REPORT) w]
puts $report "setup [string trim $setup_worst]"
puts $report "hold [string trim $hold_worst]"
puts $report "setup [string trim $setup_wns]"
puts $report "setup [string trim $setup_tns]"
puts $report "hold [string trim $hold_wns]"
puts $report "hold [string trim $hold_tns]"
puts $report "antenna violations $antennas"
puts $report [string trim $area]
puts $report [join $tree \n]
close $report

# WORST PATHS
set detail [file rootname $::env(PNR_REPORT)].paths
report_checks -scenes slow -path_delay max -group_path_count 40 -sort_by_slack -format end -digits 3 > $detail
report_checks -scenes slow -path_delay max -group_path_count 10 -sort_by_slack -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 3 >> $detail
report_checks -scenes fast -path_delay min -group_path_count 20 -sort_by_slack -format end -digits 3 >> $detail
report_checks -scenes fast -path_delay min -group_path_count 5 -digits 3 >> $detail
report_clock_skew -digits 3 >> $detail
puts [exec cat $::env(PNR_REPORT)]
