source $::env(FLOW_DIR)/hooks/antenna_diodes.tcl

# CORE CLOCK TRUNK ROUTING
# The trunk's nets take double width and double spacing on Metal4 and Metal5, so that no signal
# wire runs beside them at the layers' own spacing. The router's own command holds them to those
# layers, under 1 mm each, and routes them first.
source $::env(PLAN_TCL)
if { [[ord::get_db_tech] findNonDefaultRule clock_trunk] == "NULL" && [[ord::get_db_block] findNonDefaultRule clock_trunk] == "NULL" } {
  create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
}
foreach name $plan_trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
if { [info exists ::env(PNR_TRUNK_TCL)] } {
  source $::env(PNR_TRUNK_TCL)
}
puts "trunk: [llength $plan_trunk_nets] nets on the clock_trunk rule"
