# TRUNK ARRIVALS
# Slow-corner arrivals of the core clock at each tap, at the leaf and lane nets behind it and at
# the registers of each quarter, as the tree stage's estimate gives them.
proc ::trunk_arrival { pins } {
  set sum 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text { report_arrival -scene slow -digits 6 $pin }
    if { [regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late] } {
      set sum [expr { $sum + ($early + $late) / 2 }]
      incr count
    }
  }
  return [expr { $count ? $sum / $count : -1 }]
}

for { set k 0 } { $k < [llength $plan_trunk_leaves] } { incr k } {
  set tap [trunk_arrival [get_pins clock_leaf_delay_${k}_0/A]]
  set leaf [trunk_arrival [get_pins -of_objects [get_nets clock_leaf_$k] -filter "direction == input"]]
  set lane [trunk_arrival [get_pins u_lane$k/core_clk]]
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if { [[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "hst_lane" } { continue }
    set box [$inst getBBox]
    set x [expr ([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]]
    set quarter 0
    foreach bound $plan_trunk_bounds {
      if { $x >= $bound } { incr quarter }
    }
    if { $quarter == $k } { lappend sinks $pin }
  }
  puts [format "trunk: tap %d %.3f ns, leaf net %.3f ns, lane pin %.3f ns, %d registers %.3f ns" \
    $k $tap $leaf $lane [llength $sinks] [trunk_arrival $sinks]]
}
