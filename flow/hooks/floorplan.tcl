source $::env(PLAN_TCL)
source $::env(FLOW_DIR)/hooks/scan_swap.tcl

# PINS
set block [ord::get_db_block]
set placed {}
foreach pin $plan_pins {
  lassign $pin name layer x y
  if { [$block findBTerm $name] == "NULL" } {
    utl::error FLW 9101 "plan places $name, which the design lacks"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y]
  lappend placed $name
}
foreach bterm [$block getBTerms] {
  if { [lsearch -exact $placed [$bterm getName]] < 0 && [[$bterm getNet] getSigType] ni {POWER GROUND} } {
    utl::error FLW 9102 "port [$bterm getName] has no place in the plan"
  }
}
puts "floorplan: [llength $placed] pins placed from the plan"
