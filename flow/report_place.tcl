source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# SUMMARY
# Setup is worst at slow and hold at fast, and each figure is taken over both corners.
with_output_to_variable setup_worst { report_worst_slack -max -digits 3 }
with_output_to_variable setup_wns { report_wns -max -digits 3 }
with_output_to_variable setup_tns { report_tns -max -digits 3 }
with_output_to_variable hold_wns { report_wns -min -digits 3 }
with_output_to_variable area { report_design_area }
set report [open $::env(PNR_REPORT) w]
puts $report "setup [string trim $setup_worst]"
puts $report "setup [string trim $setup_wns]"
puts $report "setup [string trim $setup_tns]"
puts $report "hold [string trim $hold_wns]"
puts $report [string trim $area]
close $report

# WORST PATHS
set detail [file rootname $::env(PNR_REPORT)].paths
report_checks -scenes slow -path_delay max -group_path_count 40 -sort_by_slack -format end -digits 3 > $detail
report_checks -scenes slow -path_delay max -group_path_count 12 -sort_by_slack -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 3 >> $detail
# Paths that start at a flop or a port, past the macros' read paths, which lead the list.
set flops [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"]
report_checks -scenes slow -path_delay max -from $flops -group_path_count 20 -sort_by_slack -format end -digits 3 >> $detail
report_checks -scenes slow -path_delay max -from $flops -group_path_count 3 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 3 >> $detail
report_checks -scenes slow -path_delay max -from [all_inputs] -group_path_count 10 -sort_by_slack -format end -digits 3 >> $detail
report_checks -scenes fast -path_delay min -group_path_count 5 -digits 3 >> $detail
report_floating_nets
puts [exec cat $::env(PNR_REPORT)]
