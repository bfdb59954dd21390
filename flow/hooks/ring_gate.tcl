# RING SHADOW GATE
# The tree builder takes the shadow registers' clock gate as one more leaf of the ring tree, so
# the shadow tree behind it comes a gate and a tree late against the ring registers. The gate's
# clock pin moves to the ring tree's root net, the mux output, which the tree's even number of
# inverters leaves in the same phase.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "sg13g2_slgcp_1" } { continue }
  set clock_pin [$inst findITerm CLK]
  set driver [[$clock_pin getNet] getFirstOutput]
  set inverters 0
  while { $driver != "NULL" && [string match clkbuf_* [[$driver getInst] getName]] } {
    if { [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]] } { incr inverters }
    set input [[$driver getInst] findITerm A]
    set driver [[$input getNet] getFirstOutput]
  }
  if { $driver == "NULL" || $inverters % 2 } {
    utl::error FLW 9191 "no root of the same phase above the clock gate [$inst getName]"
  }
  set root [$driver getNet]
  $clock_pin disconnect
  $clock_pin connect $root
  puts "trunk: clock gate [$inst getName] moved to [$root getName], driven by [[$driver getInst] getName]"
}
estimate_parasitics -placement
