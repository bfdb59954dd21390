# SCAN ENABLE TREE
# The scan flops' enables hang on a tree built by location: sinks are cut in two until at most
# eight remain, each group gets a buffer at its centre, and the buffers are grouped the
# same way up to the port. Repeaters that the placer had put on the enable and that drive nothing
# afterwards are removed.
set block [ord::get_db_block]
set db [ord::get_db]
set fanout 8
set leaf_master [$db findMaster sg13g2_buf_2]
set trunk_master [$db findMaster sg13g2_buf_8]

# Spans (width plus height) of the first k points of a list, for every k.
proc ::enable_spans { points } {
  set spans {}
  lassign [lrange [lindex $points 0] 1 2] x1 y1
  set x2 $x1
  set y2 $y1
  foreach point $points {
    lassign [lrange $point 1 2] x y
    set x1 [expr min($x1, $x)]
    set x2 [expr max($x2, $x)]
    set y1 [expr min($y1, $y)]
    set y2 [expr max($y2, $y)]
    lappend spans [expr $x2 - $x1 + $y2 - $y1]
  }
  return $spans
}

# A group is cut across x or y, in its middle half where the two parts span least, so that no
# group straddles a bank between a channel and a band.
proc ::enable_groups { points fanout } {
  set count [llength $points]
  if { $count <= $fanout } {
    return [list $points]
  }
  set best {}
  foreach axis {1 2} {
    set sorted [lsort -integer -index $axis $points]
    set low [enable_spans $sorted]
    set high [lreverse [enable_spans [lreverse $sorted]]]
    for { set cut [expr $count / 4] } { $cut <= 3 * $count / 4 && $cut < $count } { incr cut } {
      if { $cut < 1 } { continue }
      set span [expr [lindex $low [expr $cut - 1]] + [lindex $high $cut]]
      if { $best eq "" || $span < [lindex $best 0] } {
        set best [list $span $sorted $cut]
      }
    }
  }
  lassign $best span sorted cut
  return [concat [enable_groups [lrange $sorted 0 [expr $cut - 1]] $fanout] \
    [enable_groups [lrange $sorted $cut end] $fanout]]
}

# Enables of the scan flops, taken off the nets they hang on.
set sinks {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    set iterm [$inst findITerm SCE]
    set net [$iterm getNet]
    if { $net != "NULL" } {
      $iterm disconnect
    }
    set bbox [$inst getBBox]
    lappend sinks [list $iterm [expr ([$bbox xMin] + [$bbox xMax]) / 2] [expr ([$bbox yMin] + [$bbox yMax]) / 2]]
  }
}

# Repeaters left without loads go, from the leaves up. Spare cells are kept.
set removed 0
set changed 1
while { $changed } {
  set changed 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if { ![regexp {^sg13g2_(buf|inv)_} $name] || [$inst isDoNotTouch] } { continue }
    set output [$inst findITerm [expr { [string match *inv* $name] ? "Y" : "X" }]]
    set net [$output getNet]
    if { $net == "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0) } {
      foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if { $other != "NULL" && [$other getSigType] eq "SIGNAL" } {
          $iterm disconnect
          if { [llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0 } {
            odb::dbNet_destroy $other
          }
        }
      }
      odb::dbInst_destroy $inst
      incr removed
      set changed 1
    }
  }
}

# Root: the port's buffer where there is one, else the port's own net.
set port_net [[$block findBTerm scan_en] getNet]
set root $port_net
foreach iterm [$port_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if { [$iterm isInputSignal] && [string match sg13g2_buf_* [$master getName]] } {
    set root [[[$iterm getInst] findITerm X] getNet]
  }
}

# Levels of buffers up to the root.
set level 0
set count 0
while { [llength $sinks] > $fanout } {
  set next {}
  set master [expr { $level == 0 ? $leaf_master : $trunk_master }]
  foreach group [enable_groups $sinks $fanout] {
    set x 0
    set y 0
    foreach sink $group {
      set x [expr $x + [lindex $sink 1]]
      set y [expr $y + [lindex $sink 2]]
    }
    set x [expr $x / [llength $group]]
    set y [expr $y / [llength $group]]
    set buffer [odb::dbInst_create $block $master "scan_enable_buffer_${level}_$count"]
    set net [odb::dbNet_create $block "scan_enable_net_${level}_$count"]
    [$buffer findITerm X] connect $net
    foreach sink $group {
      [lindex $sink 0] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr count
  }
  set sinks $next
  incr level
}
foreach sink $sinks {
  [lindex $sink 0] connect $root
}
global_connect
puts "scan: scan_en tree of $count buffers in $level levels; $removed unloaded repeaters removed"
