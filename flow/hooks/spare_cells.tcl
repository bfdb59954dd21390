# SPARE CLUSTERS
# Each cluster takes two rows from its planned corner. Gate inputs and flop data are tied low and
# the flops' resets high, by tie cells of the cluster's own, and gate outputs stay open. The flops
# join the core clock and scan_en here and the scan chains after global placement, and take their
# don't-touch once the tree is built, since the tree and the stitch reconnect their pins.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Each tie sits among the pins it holds, so that no tie net is longer than the sharing step allows.
# The inverters below take the last tie of the row above.
set spare_rows {
  {tielo sdfrbpq_1 tiehi sdfrbpq_1 inv_2 inv_2}
  {nand2_2 nand2_2 tielo nor2_2 nor2_2 a21oi_2 tielo o21ai_1 dlygate4sd3_1 mux2_2 tielo xor2_1 buf_4}
}
# The tie that holds each master's inputs, by the tie's order in the cluster.
set spare_low {
  sdfrbpq_1 0 nand2_2 1 nor2_2 1 a21oi_2 2 o21ai_1 2 dlygate4sd3_1 2 mux2_2 3 xor2_1 3 buf_4 3 inv_2 3
}

set clock [[$block findBTerm core_clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
if { $clock == "NULL" || $scan_enable == "NULL" } {
  utl::error FLW 9151 "core_clk or scan_en drives no net"
}

proc ::spare_row_at { block x y width } {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x + $width } {
      return $row
    }
  }
  return NULL
}

set placed 0
foreach cluster $plan_spares {
  lassign $cluster number x_um y_um
  set prefix spare_$number
  set x0 [expr round($x_um * $dbu)]
  set y [expr round($y_um * $dbu)]
  set count [dict create]
  set insts {}

  foreach cells $spare_rows {
    set width 0
    foreach cell $cells {
      incr width [[$db findMaster sg13g2_$cell] getWidth]
    }
    set row [spare_row_at $block $x0 $y $width]
    if { $row == "NULL" } {
      utl::error FLW 9152 "no row holds spare cluster $number at ($x_um, [expr $y / double($dbu)])"
    }
    set x $x0
    foreach cell $cells {
      set master [$db findMaster sg13g2_$cell]
      set index 0
      if { [dict exists $count $cell] } {
        set index [dict get $count $cell]
      }
      dict set count $cell [expr $index + 1]
      set inst [odb::dbInst_create $block $master ${prefix}_${cell}_$index]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend insts [list $cell $index $inst]
      incr x [$master getWidth]
      incr placed
    }
    set y [expr $y + [[$row getSite] getHeight]]
  }

  # TIES
  set low {}
  set high NULL
  foreach entry $insts {
    lassign $entry cell index inst
    if { $cell == "tielo" } {
      set net [odb::dbNet_create $block ${prefix}_low_$index]
      [$inst findITerm L_LO] connect $net
      lappend low $net
    } elseif { $cell == "tiehi" } {
      set high [odb::dbNet_create $block ${prefix}_high]
      [$inst findITerm L_HI] connect $high
    }
  }
  if { [llength $low] != 4 || $high == "NULL" } {
    utl::error FLW 9153 "spare cluster $number has [llength $low] low ties and no high tie"
  }

  # INPUTS
  foreach entry $insts {
    lassign $entry cell index inst
    if { [string match tie* $cell] } { continue }
    set tie [lindex $low [dict get $spare_low $cell]]
    if { [string match sdf* $cell] } {
      [$inst findITerm D] connect $tie
      [$inst findITerm RESET_B] connect $high
      [$inst findITerm CLK] connect $clock
      [$inst findITerm SCE] connect $scan_enable
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $tie
      }
    }
    $inst setDoNotTouch 1
  }
  foreach entry $insts {
    lassign $entry cell index inst
    if { [string match tie* $cell] } { $inst setDoNotTouch 1 }
  }
  foreach net [concat $low [list $high]] {
    if { [llength [$net getITerms]] > 9 } {
      utl::error FLW 9154 "spare tie net [$net getName] feeds [expr [llength [$net getITerms]] - 1] pins"
    }
    $net setSigType SIGNAL
    $net setDoNotTouch 1
  }
}
puts "spares: [llength $plan_spares] clusters, $placed cells placed and fixed"
