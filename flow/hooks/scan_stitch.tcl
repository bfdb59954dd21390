# SCAN CHAINS BY LOCATION
# Four chains, each over one quarter of the flops in x. A chain runs down the west half of its
# quarter and back up the east half, so it starts and ends near the edge that holds its ports.
# A synchronizer's first stage is always followed by its own second stage, so no chain ends on it
# and its output feeds nothing else. Each chain ends on a flop of the core clock, the clock that
# the scan_out ports are timed against in functional mode, so that no port is fed from another
# clock domain.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 4
set row_bin [expr 30 * $dbu]
source $::env(PLAN_TCL)

proc ::scan_first_stage { inst synchronizers } {
  set plain [string map {\\ {}} [$inst getName]]
  foreach synchronizer $synchronizers {
    if { [string first "$synchronizer/stages\[0\]" $plain] == 0 } {
      return 1
    }
  }
  return 0
}

# The clock port that reaches a net in functional mode: through buffers and inverters, a clock
# gate's clock input, and a clock mux's A0 (test_mode low selects A0). Empty if none is found.
proc ::scan_functional_clock { net depth } {
  if { $net == "NULL" || $depth > 24 } { return "" }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } { return [$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_mux2* $master] } {
      set pin A0
    } elseif { [string match sg13g2_*lgcp* $master] } {
      set pin CLK
    } elseif { [regexp {^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)} $master] } {
      set pin A
    } else {
      return ""
    }
    return [scan_functional_clock [[$inst findITerm $pin] getNet] [expr $depth + 1]]
  }
  return ""
}

proc ::scan_net { block iterm name } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc ::scan_serpentine { points bin descending } {
  set rows [dict create]
  foreach point $points {
    dict lappend rows [expr [lindex $point 2] / $bin] $point
  }
  set keys [lsort -integer [dict keys $rows]]
  if { $descending } { set keys [lreverse $keys] }
  set order {}
  set forward 1
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    if { !$forward } { set row [lreverse $row] }
    lappend order {*}$row
    set forward [expr !$forward]
  }
  return $order
}

set points {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    set bbox [$inst getBBox]
    lappend points [list $inst [expr ([$bbox xMin] + [$bbox xMax]) / 2] [expr ([$bbox yMin] + [$bbox yMax]) / 2]]
  }
}
set count [llength $points]
if { $count < $chains } {
  utl::error FLW 9141 "only $count scan flops to stitch"
}
set points [lsort -integer -index 1 $points]

set order_all {}
for { set k 0 } { $k < $chains } { incr k } {
  set slice [lrange $points [expr $k * $count / $chains] [expr ($k + 1) * $count / $chains - 1]]
  set half [expr [llength $slice] / 2]
  set west [lrange $slice 0 [expr $half - 1]]
  set east [lrange $slice $half end]
  set chain {}
  foreach point [concat [scan_serpentine $west $row_bin 1] [scan_serpentine $east $row_bin 0]] {
    lappend chain [lindex $point 0]
  }
  lappend order_all $chain
}

# Second stages move behind their first stage.
set follower [dict create]
foreach chain $order_all {
  foreach inst $chain {
    if { [scan_first_stage $inst $plan_synchronizers] } {
      set q [[$inst findITerm Q] getNet]
      foreach sink [$q getITerms] {
        if { [[$sink getMTerm] getName] == "D" && [string match sg13g2_sdf* [[[$sink getInst] getMaster] getName]] } {
          dict set follower [$inst getName] [$sink getInst]
        }
      }
      if { ![dict exists $follower [$inst getName]] } {
        utl::error FLW 9142 "synchronizer stage [$inst getName] feeds no second stage"
      }
    }
  }
}
set moved [dict create]
dict for {name second} $follower { dict set moved [$second getName] 1 }
set ordered {}
foreach chain $order_all {
  set new {}
  foreach inst $chain {
    if { [dict exists $moved [$inst getName]] } { continue }
    lappend new $inst
    if { [dict exists $follower [$inst getName]] } {
      lappend new [dict get $follower [$inst getName]]
    }
  }
  lappend ordered $new
}

# CHAIN ENDS
# A chain whose last flop is not on the core clock, or is a spare, takes the nearest core-clock flop
# of the design before its end as its last, leaving synchronizer pairs together. A spare's data is
# tied low, so a chain that ended on one would drive its scan_out constant in functional mode.
set end_moves 0
for { set k 0 } { $k < $chains } { incr k } {
  set chain [lindex $ordered $k]
  set last [lindex $chain end]
  if { ![string match spare_* [$last getName]] && [scan_functional_clock [[$last findITerm CLK] getNet] 0] eq "core_clk" } {
    continue
  }
  set pick -1
  for { set i [expr [llength $chain] - 1] } { $i >= 0 } { incr i -1 } {
    set inst [lindex $chain $i]
    if { [dict exists $moved [$inst getName]] || [dict exists $follower [$inst getName]] } { continue }
    if { [string match spare_* [$inst getName]] } { continue }
    if { [scan_functional_clock [[$inst findITerm CLK] getNet] 0] eq "core_clk" } {
      set pick $i
      break
    }
  }
  if { $pick < 0 } {
    utl::error FLW 9145 "chain $k has no flop on core_clk to end on"
  }
  set inst [lindex $chain $pick]
  lset ordered $k [concat [lreplace $chain $pick $pick] [list $inst]]
  puts "scan: chain $k now ends on [$inst getName], moved from [expr [llength $chain] - 1 - $pick] places before the end"
  incr end_moves
}

# STITCH
for { set k 0 } { $k < $chains } { incr k } {
  set chain [lindex $ordered $k]
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    utl::error FLW 9143 "chain $k has no scan_in\[$k\] or scan_out\[$k\] port"
  }
  set previous [$scan_in getNet]
  if { $previous == "NULL" } {
    set previous [odb::dbNet_create $block "scan_in\[$k\]"]
    $scan_in connect $previous
  }
  foreach inst $chain {
    set scd [$inst findITerm SCD]
    if { [$scd getNet] != "NULL" } { $scd disconnect }
    $scd connect $previous
    set previous [scan_net $block [$inst findITerm Q] "scan_q_[$inst getId]"]
  }
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if { $old != "NULL" && [llength [$old getBTerms]] == 0 } {
    foreach iterm [$old getITerms] {
      set tie [$iterm getInst]
      if { [[$tie getMaster] getName] in {sg13g2_tielo sg13g2_tiehi} } {
        odb::dbInst_destroy $tie
      }
    }
    if { [llength [$old getITerms]] == 0 } {
      odb::dbNet_destroy $old
    }
  }
  set last [lindex $chain end]
  if { [scan_first_stage $last $plan_synchronizers] } {
    utl::error FLW 9144 "chain $k ends on synchronizer stage [$last getName]"
  }
  if { [string match spare_* [$last getName]] } {
    utl::error FLW 9147 "chain $k ends on spare flop [$last getName]"
  }
  set last_clock [scan_functional_clock [[$last findITerm CLK] getNet] 0]
  if { $last_clock ne "core_clk" } {
    utl::error FLW 9146 "chain $k ends on [$last getName], clocked by '$last_clock' in functional mode"
  }
  puts "scan: chain $k holds [llength $chain] flops, [[lindex $chain 0] getName] to [$last getName]"
}
puts "scan: [dict size $follower] synchronizer first stages, each followed by its second stage"
