# DIODES AT PARTITION EDGES
# A partition's abstract carries no antenna figures, so neither level sees the metal that the other
# adds to a gate across the edge. Each input of the level gets a diode beside its pin, and in the
# top each lane input and each gate that a lane drives gets one beside it.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0

proc ::edge_diode { block master net x y name } {
  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm A] connect $net
  $diode setLocation [expr int($x)] [expr int($y)]
  $diode setPlacementStatus PLACED
}

proc ::box_centre { box } {
  list [expr ([$box xMin] + [$box xMax]) / 2] [expr ([$box yMin] + [$box yMax]) / 2]
}

# Level inputs
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net == "NULL" || [$net getSigType] ne "SIGNAL" } { continue }
  lassign [box_centre [$bterm getBBox]] x y
  edge_diode $block $diode_master $net $x $y "edge_diode_$diodes"
  incr diodes
}

# Lane pins in the top
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "hst_lane" } { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ne "SIGNAL" } { continue }
    if { [$iterm isInputSignal] } {
      lassign [box_centre [$iterm getBBox]] x y
      edge_diode $block $diode_master $net $x $y "edge_diode_$diodes"
      incr diodes
    } elseif { [$iterm isOutputSignal] } {
      foreach sink [$net getITerms] {
        set gate [$sink getInst]
        if { [[$gate getMaster] isBlock] || ![$sink isInputSignal] || [$gate getMaster] eq $diode_master } { continue }
        lassign [box_centre [$gate getBBox]] x y
        edge_diode $block $diode_master $net $x $y "edge_diode_$diodes"
        incr diodes
      }
    }
  }
}
global_connect
detailed_placement
check_placement
puts "antenna: $diodes diodes at the partition edges"
