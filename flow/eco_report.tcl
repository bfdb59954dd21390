# SLACK ON THE CHANGE
# Setup and hold at each endpoint that the ECO reached, on a routed and extracted top: the 1.0 start
# or the ECO's result. An endpoint that the database lacks is reported as new.
set session_db $::env(ECO_REPORT_DB)
source $::env(FLOW_DIR)/eco_session.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(ECO_REPORT_OUT).spef
write_spef $spef
read_spef $spef

set endpoints [open $::env(ECO_ENDPOINTS)]
set report [open $::env(ECO_REPORT_OUT) w]
while { [gets $endpoints name] >= 0 } {
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    set pin [get_ports -quiet $name]
  }
  if { $pin eq "" } {
    puts $report "$name new new"
    continue
  }
  set values {}
  foreach kind {max min} {
    set slack [get_property $pin slack_$kind]
    lappend values [expr { $slack eq "INF" ? "none" : [format %.3f $slack] }]
  }
  puts $report "$name [join $values { }]"
}
close $endpoints
close $report
file delete $spef
