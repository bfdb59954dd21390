source $::env(PLAN_TCL)
set block [ord::get_db_block]

# BANK AND MAP MACROS, FOUND BY MASTER AND NAME
foreach macro $plan_macros {
  lassign $macro role master pattern x y orient
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master && [regexp -- $pattern [string map {\\ {}} [$inst getName]]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 9111 "macro $role ($master, /$pattern/) matches [llength $found] instances"
  }
  place_macro -macro_name [[lindex $found 0] getName] -location [list $x $y] -orientation $orient -exact
  [lindex $found 0] setPlacementStatus FIRM
  puts "floorplan: $role is [[lindex $found 0] getName] at $x $y $orient"
}

# LANES
if { [info exists plan_lanes] } {
  foreach lane $plan_lanes {
    lassign $lane name x y orient
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      utl::error FLW 9112 "plan places $name, which the design lacks"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
  }
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && ![$inst isFixed] } {
    utl::error FLW 9113 "macro [$inst getName] has no place in the plan"
  }
}
