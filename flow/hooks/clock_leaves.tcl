# CORE CLOCK LEAVES
# Each register of the core clock at the top moves from the port's net to the leaf net of its
# quarter of the strip, split halfway between the taps, and each SRAM clock pin to the SRAM net of
# its quarter. The tree builder then builds a tree below each of these nets and the ring clock's
# own, while the trunk above stays as placed. The ring clock's mux and gate outputs are named too,
# since nets behind gates are only built when named, and they go first, so that the leaf tree that
# reaches the mux's test input sees the ring tree behind it.
source $::env(PLAN_TCL)
set block [ord::get_db_block]
set port_net [[$block findBTerm core_clk] getNet]

set leaves {}
foreach name $plan_trunk_leaves {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 9181 "leaf net $name is missing; the trunk was not built"
  }
  $net setDoNotTouch 0
  lappend leaves $net
}

set macro_nets [dict create]
foreach macro $plan_trunk_macros {
  lassign $macro quarter name
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 9183 "SRAM clock net $name is missing; the trunk was not built"
  }
  $net setDoNotTouch 0
  dict set macro_nets $quarter $net
}

# The ring clock's mux takes the core clock in test mode. Its test input hangs on the leaf delay
# stage one cell before the leaf net, so that the ring and shadow trees behind it end near the
# core registers' arrival in shift mode.
set early_nets {}
set moved [lrepeat [llength $leaves] 0]
set macros_moved 0
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if { [string match clock_trunk_* [$inst getName]] } { continue }
  set box [$inst getBBox]
  set x [expr ([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]]
  set quarter 0
  foreach bound $plan_trunk_bounds {
    if { $x >= $bound } { incr quarter }
  }
  set target [lindex $leaves $quarter]
  if { [[$inst getMaster] getName] eq "sg13g2_mux2_1" } {
    set target [$block findNet [lindex $plan_trunk_early $quarter]]
    $target setDoNotTouch 0
    lappend early_nets $target
  } elseif { [[$inst getMaster] isBlock] } {
    if { ![dict exists $macro_nets $quarter] } {
      utl::error FLW 9184 "SRAM [$inst getName] stands in quarter $quarter, which has no SRAM clock net"
    }
    set target [dict get $macro_nets $quarter]
    incr macros_moved
  } else {
    lset moved $quarter [expr [lindex $moved $quarter] + 1]
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $target
  $inst setDoNotTouch $held
}
set left [llength [$port_net getITerms]]
if { $left != 1 } {
  utl::error FLW 9182 "the core clock port still drives $left pins besides the trunk"
}
$port_net setDoNotTouch 1

# A buffer beside the tap drives the mux's test input, so that the delay stage's own cell sees no
# more than a pin's load.
set branch 0
foreach net $early_nets {
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getName] ne "sg13g2_mux2_1" } { continue }
    set driver [[$net getFirstOutput] getInst]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clock_ring_buffer_$branch]
    set location [$driver getLocation]
    $buffer setLocation [lindex $location 0] [expr [lindex $location 1] + 2 * [[$driver getMaster] getHeight]]
    $buffer setPlacementStatus PLACED
    set branch_net [odb::dbNet_create $block clock_ring_branch_$branch]
    $branch_net setSigType CLOCK
    $iterm disconnect
    $iterm connect $branch_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch_net
    $buffer setDoNotTouch 1
    $branch_net setDoNotTouch 1
    incr branch
  }
  $net setDoNotTouch 1
}
puts "trunk: $branch ring mux test inputs behind a buffer of their own"
puts "trunk: sinks moved to the leaf nets by quarter: [join $moved {, }]; $macros_moved SRAM clock pins to their own nets"

# TREES
set gated {}
set muxed {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master eq "sg13g2_slgcp_1" } {
    lappend gated [[[$inst findITerm GCLK] getNet] getName]
  } elseif { $master eq "sg13g2_mux2_1" && [string match *ring_clock_mux* [$inst getName]] } {
    lappend muxed [[[$inst findITerm X] getNet] getName]
  }
}
set names [concat $gated $muxed]
lappend names [[[$block findBTerm ring_clk] getNet] getName]
foreach macro $plan_trunk_macros {
  lappend names [lindex $macro 1]
}
lappend names {*}$plan_trunk_leaves
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -clk_nets $names]
puts "trunk: trees below [join $names {, }]"
