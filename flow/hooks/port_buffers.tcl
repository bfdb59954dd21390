# PORT BUFFERS
# Every switching port has a buffer of its own between it and the logic. Timing repair takes out
# buffers that time well without them, so missing ones are put back here and all are kept from
# the later repairs. A port's antenna diode stays on the port's side.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set kept 0
set added 0

proc ::port_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL" } {
      lappend loads $iterm
    }
  }
  return $loads
}

# Moves a pin to another net, even on a cell that an earlier step set dont_touch.
proc ::move_iterm { iterm net } {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
}

proc ::is_port_buffer { iterm } {
  string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] ne "SIGNAL" } { continue }
  set loads [port_loads $net]
  if { [llength $loads] == 0 } { continue }
  if { [llength $loads] == 1 && [is_port_buffer [lindex $loads 0]] } {
    [[lindex $loads 0] getInst] setDoNotTouch 1
    incr kept
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$added"]
  set inner [odb::dbNet_create $block "port_buffer_net_$added"]
  # The port keeps its own net, so that a netlist written from the layout names no inner net
  # after the port. Its driver moves to the inner net.
  if { [$bterm getIoType] eq "OUTPUT" } {
    foreach iterm $loads {
      move_iterm $iterm $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
  } else {
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  }
  set box [$bterm getBBox]
  $buffer setLocation [expr ([$box xMin] + [$box xMax]) / 2] [expr ([$box yMin] + [$box yMax]) / 2]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr added
}
global_connect
puts "ports: $kept port buffers kept, $added added"
