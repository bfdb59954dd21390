# CORE CLOCK TRUNK
# The plan gives each trunk driver and delay cell its place. They are placed and fixed before
# global placement, wired from the core clock port to the lanes' clock pins, and kept from every
# later repair. The top's registers stay on the port's net until the tree stage hangs them below
# the taps.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc ::trunk_net { block name } {
  if { $name eq "core_clk" } {
    set net [[$block findBTerm core_clk] getNet]
  } else {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block $name]
    }
  }
  $net setSigType CLOCK
  return $net
}

proc ::trunk_row { block x y width } {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x + $width } {
      return $row
    }
  }
  return NULL
}

# CELLS
set trunk_insts {}
foreach cell $plan_trunk_cells {
  lassign $cell name master_name x_um y_um input output
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 9171 "trunk cell $name: no master $master_name"
  }
  set x [expr round($x_um * $dbu)]
  set y [expr round($y_um * $dbu)]
  set row [trunk_row $block $x $y [$master getWidth]]
  if { $row == "NULL" } {
    utl::error FLW 9172 "no row holds trunk cell $name at ($x_um, $y_um)"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } { continue }
    if { [$mterm getIoType] eq "INPUT" } { lappend inputs [$mterm getName] }
    if { [$mterm getIoType] eq "OUTPUT" } { lappend outputs [$mterm getName] }
  }
  if { [llength $inputs] != 1 || [llength $outputs] != 1 } {
    utl::error FLW 9173 "trunk cell $name: $master_name has [llength $inputs] inputs and [llength $outputs] outputs"
  }
  [$inst findITerm [lindex $inputs 0]] connect [trunk_net $block $input]
  [$inst findITerm [lindex $outputs 0]] connect [trunk_net $block $output]
  lappend trunk_insts $inst
}

# LANE CLOCK PINS
foreach lane $plan_trunk_lanes {
  lassign $lane name net_name
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 9174 "the plan's lane $name is not in the design"
  }
  set iterm [$inst findITerm core_clk]
  $iterm disconnect
  $iterm connect [trunk_net $block $net_name]
}

# KEPT AS BUILT
# The leaf and SRAM nets stay open: the tree stage moves the sinks onto them and builds their trees.
set open_nets $plan_trunk_leaves
foreach macro $plan_trunk_macros {
  lappend open_nets [lindex $macro 1]
}
foreach inst $trunk_insts {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ne "CLOCK" } { continue }
    if { [$net getName] ne "core_clk" && [lsearch -exact $open_nets [$net getName]] < 0 } {
      $net setDoNotTouch 1
    }
  }
}
puts "trunk: [llength $trunk_insts] cells placed and fixed, [llength $plan_trunk_lanes] lane clock pins behind them"
