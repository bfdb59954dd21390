# LOOKUP
proc eco_fail { message } {
  puts "eco: FAIL $message"
  exit 1
}

proc eco_inst { name } {
  set inst [$::eco_block findInst $name]
  if { $inst eq "NULL" } {
    eco_fail "no instance $name"
  }
  return $inst
}

proc eco_expect_master { name master } {
  set actual [[[eco_inst $name] getMaster] getName]
  if { $actual ne $master } {
    eco_fail "$name is $actual, where $master was expected"
  }
}

proc eco_pin_net { name pin {master ""} } {
  if { $master ne "" } {
    eco_expect_master $name $master
  }
  set iterm [[eco_inst $name] findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    eco_fail "$name/$pin is not connected"
  }
  return [$iterm getNet]
}

proc eco_expect_inputs { name pins nets } {
  foreach pin $pins net $nets {
    set actual [eco_pin_net $name $pin]
    if { $actual ne $net } {
      eco_fail "$name/$pin is on [$actual getName], where [$net getName] was expected"
    }
  }
}

proc eco_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  return [lsort $loads]
}

proc eco_expect_loads { net loads } {
  set actual [eco_loads $net]
  if { $actual ne [lsort $loads] } {
    eco_fail "[$net getName] drives {$actual}, where {$loads} was expected"
  }
}

proc eco_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc eco_expect_driver { net master } {
  set driver [eco_driver $net]
  if { $driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $master } {
    eco_fail "[$net getName] is not driven by a $master"
  }
}

# The data gate of a 1.0 pending-word register: an inverter on the flop's D behind an AOI whose A2
# is the register's own output.
proc eco_word_gate { unit register } {
  set flop "$unit/$register\$_DFFE_PP0P_"
  set inverter [eco_driver [eco_pin_net $flop D]]
  if { $inverter eq "NULL" || [[[$inverter getInst] getMaster] getName] ne "sg13g2_inv_1" } {
    eco_fail "$flop/D is not driven by an inverter"
  }
  set aoi [eco_driver [eco_pin_net [[$inverter getInst] getName] A]]
  set gate [[$aoi getInst] getName]
  eco_expect_master $gate sg13g2_a22oi_1
  eco_expect_inputs $gate {A2} [list [eco_pin_net $flop Q]]
  return $gate
}

# EDITS
# Every added cell, removed cell and moved pin is kept for the record and for the nets to reroute.
proc eco_new_net { name } {
  if { [$::eco_block findNet $name] ne "NULL" } {
    eco_fail "net $name exists already"
  }
  set net [odb::dbNet_create $::eco_block $name]
  lappend ::eco_touched $net
  lappend ::eco_new_nets $net
  return $net
}

proc eco_touch { net } {
  if { [lsearch -exact $::eco_touched $net] < 0 } {
    lappend ::eco_touched $net
  }
}

proc eco_connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    eco_fail "[$inst getName] has no pin $pin"
  }
  $iterm connect $net
  eco_touch $net
}

proc eco_make { name master } {
  if { [$::eco_block findInst $name] ne "NULL" } {
    eco_fail "instance $name exists already"
  }
  set cell [[ord::get_db] findMaster $master]
  if { $cell eq "NULL" } {
    eco_fail "no cell $master"
  }
  set inst [odb::dbInst_create $::eco_block $cell $name]
  $inst setSourceType DIST
  lappend ::eco_cells $inst
  return $inst
}

# A net of 1.0 that already drives the kit's eight loads hands the new load to another net of its
# buffer tree with a load to spare, or else to a copy of its buffer or inverter fed from the same
# input.
proc eco_tree_nets { net } {
  set nets [list $net]
  set index 0
  while { $index < [llength $nets] } {
    set current [lindex $nets $index]
    incr index
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if { $output ne "NULL" && [lsearch -exact $nets $output] < 0 } {
        lappend nets $output
      }
    }
  }
  return $nets
}

proc eco_spare { net } {
  if { [lsearch -exact $::eco_new_nets $net] >= 0 || [eco_load_count $net] < 8 } {
    return $net
  }
  foreach sibling [eco_tree_nets $net] {
    if { [eco_load_count $sibling] < 8 } {
      return $sibling
    }
  }
  set driver [eco_driver $net]
  if { $driver eq "NULL" } {
    eco_fail "[$net getName] is full and has no driver to copy"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if { ![regexp {^sg13g2_(buf|inv)_} $master] } {
    eco_fail "[$net getName] is full and its driver [$inst getName] is a $master"
  }
  set input [eco_spare [[$inst findITerm A] getNet]]
  set copy "[$inst getName]_eco"
  return [eco_add_cell $copy $master [list A $input] [[$driver getMTerm] getName] "[$net getName]_eco" \
    [$inst getName]]
}

# A buffered copy of a net with a load to spare, for a load that is not on the critical path.
proc eco_buffered { net } {
  foreach sibling [lrange [eco_tree_nets $net] 1 end] {
    if { [eco_load_count $sibling] < 8 } {
      return $sibling
    }
  }
  return $net
}

proc eco_add_cell { name master connections output net_name anchor } {
  set inst [eco_make $name $master]
  foreach {pin net} $connections {
    eco_connect $inst $pin [eco_spare $net]
  }
  set net [eco_new_net $net_name]
  eco_connect $inst $output $net
  if { [llength $anchor] == 2 } {
    set ::eco_anchor($inst) [[eco_inst [lindex $anchor 0]] findITerm [lindex $anchor 1]]
  } elseif { $anchor ne "" } {
    set ::eco_anchor($inst) [eco_inst $anchor]
  }
  return $net
}

# A flop is connected to its data now; its clock, reset and scan follow its placement.
proc eco_add_flop { name data output neighbour reset } {
  set inst [eco_make $name sg13g2_sdfrbpq_1]
  eco_connect $inst D [eco_spare $data]
  eco_connect $inst Q $output
  set ::eco_flop_neighbour($inst) [eco_inst $neighbour]
  set ::eco_flop_reset($inst) $reset
  lappend ::eco_flops $inst
}

# A port buffer is dont_touch against the repairs; the mark is lifted for the move alone.
proc eco_move_pin { name pin net } {
  set inst [eco_inst $name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set old_name [$old getName]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
  eco_touch $net
  lappend ::eco_reconnected [list $name $pin $old_name [$net getName]]
  if { [llength [$old getITerms]] + [llength [$old getBTerms]] == 0 } {
    set index [lsearch -exact $::eco_touched $old]
    if { $index >= 0 } {
      set ::eco_touched [lreplace $::eco_touched $index $index]
    }
    odb::dbNet_destroy $old
  } else {
    eco_touch $old
  }
}

proc eco_remove_tie { net master } {
  set driver [eco_driver $net]
  if { $driver eq "NULL" } {
    eco_fail "[$net getName] has no driver"
  }
  set inst [$driver getInst]
  if { [[$inst getMaster] getName] ne $master } {
    eco_fail "[$net getName] is driven by [[$inst getMaster] getName], where $master was expected"
  }
  if { [llength [eco_loads $net]] != 1 } {
    eco_fail "tie [$inst getName] has other loads: [eco_loads $net]"
  }
  lappend ::eco_removed [list [$inst getName] $master [$inst getLocation]]
  odb::dbInst_destroy $inst
}

# PLACEMENT
# A new cell starts at the mean position of the pins that it connects to, new cells taking part
# once placed; detailed placement then puts the new cells on free sites while every other cell is
# held where it stands.
proc eco_pin_xy { iterm } {
  lassign [$iterm getAvgXY] ok x y
  if { !$ok } {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list $x $y]
}

# Pins of the lanes and SRAMs count only where nothing else is placed, since a lane's pin can lie
# far from the logic that reads it.
proc eco_target { inst } {
  foreach blocks {0 1} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      foreach other [$net getITerms] {
        set owner [$other getInst]
        if { $owner eq $inst || ![$owner isPlaced] || [[$owner getMaster] isBlock] != $blocks } {
          continue
        }
        lassign [eco_pin_xy $other] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if { $count } {
      return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
    }
  }
  return {}
}

proc eco_hold_placement { status } {
  foreach inst [$::eco_block getInsts] {
    if { [lsearch -exact $::eco_cells $inst] >= 0 } {
      continue
    }
    if { $status eq "FIRM" && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus FIRM
      lappend ::eco_held $inst
    }
  }
  if { $status eq "PLACED" } {
    foreach inst $::eco_held {
      $inst setPlacementStatus PLACED
    }
    set ::eco_held {}
  }
}

proc eco_place_cells {} {
  set ::eco_held {}
  foreach round {1 2} {
    foreach inst $::eco_cells {
      if { [$inst isPlaced] && $round == 1 } {
        continue
      }
      if { [info exists ::eco_anchor($inst)] && [string match *dbITerm* $::eco_anchor($inst)] } {
        set target [eco_pin_xy $::eco_anchor($inst)]
      } elseif { [info exists ::eco_anchor($inst)] } {
        set target [$::eco_anchor($inst) getLocation]
      } else {
        set target [eco_target $inst]
      }
      if { $target eq {} } {
        eco_fail "[$inst getName] connects to nothing placed"
      }
      lassign $target x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
  eco_legalize
}

proc eco_legalize {} {
  eco_hold_placement FIRM
  detailed_placement
  eco_hold_placement PLACED
  foreach inst $::eco_cells {
    lassign [$inst getLocation] x y
    puts "eco: placed [$inst getName] [[$inst getMaster] getName] at [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]"
  }
}

# CLOCK, RESET AND SCAN
# Each new flop hangs on the core_clk leaf of the nearest register whose leaf has a load to spare
# (the kit allows eight), preferring the register that it extends. It then goes into the scan chain
# in front of a register on that leaf, so that the new link and the one it feeds are clocked
# alike, and takes that register's scan enable. The reset comes from a nearby flop on the same
# reset tree with a load to spare.
proc eco_distance { inst other } {
  lassign [$inst getLocation] x y
  lassign [$other getLocation] ox oy
  return [expr { abs($x - $ox) + abs($y - $oy) }]
}

proc eco_load_count { net } {
  return [llength [eco_loads $net]]
}

proc eco_registers {} {
  if { ![info exists ::eco_register_list] } {
    set ::eco_register_list {}
    foreach inst [$::eco_block getInsts] {
      if { [lsearch -exact $::eco_cells $inst] >= 0 } {
        continue
      }
      if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
        set clock [[$inst findITerm CLK] getNet]
        if { $clock ne "NULL" && [string match *_core_clk [$clock getName]] } {
          lappend ::eco_register_list $inst
        }
      }
    }
  }
  return $::eco_register_list
}

proc eco_by_distance { inst } {
  set ranked {}
  foreach other [eco_registers] {
    lappend ranked [list [eco_distance $inst $other] $other]
  }
  set result {}
  foreach pair [lsort -integer -index 0 $ranked] {
    lappend result [lindex $pair 1]
  }
  return $result
}

proc eco_tree_root { net } {
  set seen 0
  while { $seen < 32 } {
    set driver [eco_driver $net]
    if { $driver eq "NULL" } {
      return $net
    }
    set master [[[$driver getInst] getMaster] getName]
    if { ![string match sg13g2_buf_* $master] } {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
    incr seen
  }
  return $net
}

proc eco_spare_net { inst pin reference } {
  set root [eco_tree_root $reference]
  foreach other [eco_by_distance $inst] {
    set net [[$other findITerm $pin] getNet]
    if { $net ne "NULL" && [eco_load_count $net] < 8 && [eco_tree_root $net] eq $root } {
      return $net
    }
  }
  eco_fail "no net on the tree of [$reference getName] has a load to spare near [$inst getName]"
}

proc eco_hang_flops {} {
  foreach inst $::eco_flops {
    set neighbour $::eco_flop_neighbour($inst)
    set leaf [[$neighbour findITerm CLK] getNet]
    set follower ""
    if { [eco_load_count $leaf] < 8 } {
      set follower $neighbour
    } else {
      foreach other [eco_by_distance $inst] {
        set net [[$other findITerm CLK] getNet]
        if { [string match clknet_leaf_*_core_clk [$net getName]] && [eco_load_count $net] < 8 } {
          set follower $other
          set leaf $net
          break
        }
      }
    }
    if { $follower eq "" } {
      eco_fail "no core_clk leaf with a load to spare near [$inst getName]"
    }
    eco_connect $inst CLK $leaf

    # scan: in front of the follower, with its scan enable
    set link [[$follower findITerm SCD] getNet]
    eco_connect $inst SCD $link
    eco_move_pin [$follower getName] SCD [[$inst findITerm Q] getNet]
    set enable [[$follower findITerm SCE] getNet]
    if { [eco_load_count $enable] >= 8 } {
      set enable [eco_spare_net $inst SCE $enable]
    }
    eco_connect $inst SCE $enable

    set reset $::eco_flop_reset($inst)
    if { $reset eq "reset" } {
      set reset [eco_spare_net $inst RESET_B [[$neighbour findITerm RESET_B] getNet]]
    }
    eco_connect $inst RESET_B $reset
    puts "eco: [$inst getName] on [$leaf getName], scan in front of [$follower getName], reset [$reset getName]"
  }
}

proc eco_check_fanout {} {
  foreach net $::eco_touched {
    if { [eco_load_count $net] > 8 } {
      eco_fail "[$net getName] drives [eco_load_count $net] loads, over the kit's eight"
    }
  }
}

# ENDPOINTS
# Every register, macro or port input reached from a new or reconnected net without passing a
# register.
proc eco_find_endpoints {} {
  set ::eco_endpoints {}
  set queue $::eco_touched
  set visited {}
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [dict exists $visited [$net getName]] } {
      continue
    }
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        lappend ::eco_endpoints [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isSequential] || [$master isBlock] } {
        if { [$iterm getSigType] eq "SIGNAL" && ![$iterm isClocked] } {
          lappend ::eco_endpoints "[$inst getName]/[[$iterm getMTerm] getName]"
        }
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend queue [$output getNet]
        }
      }
    }
  }
  set ::eco_endpoints [lsort -unique $::eco_endpoints]
  puts "eco: [llength $::eco_endpoints] endpoints reached from the change"
}

proc eco_pin { name } {
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    set pin [get_ports -quiet $name]
  }
  if { $pin eq "" } {
    eco_fail "timer has no pin $name"
  }
  return $pin
}

proc eco_slack { name kind } {
  set value [get_property [eco_pin $name] slack_$kind]
  if { $value eq "INF" || $value eq "" } {
    return 1e30
  }
  return $value
}

proc eco_extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(ECO_OUT)/eco_work.spef
  write_spef $spef
  read_spef $spef
}

# HOLD AND SETUP REPAIR
# A delay cell goes in front of each endpoint that misses the hold margin, the largest whose delay
# the miss can take, until every endpoint meets it. Setup misses on the change are reported; the
# stage fails on them at the end.
set ::eco_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
set ::eco_hold_count 0

proc eco_hold_round { margin } {
  set added 0
  foreach name $::eco_endpoints {
    set slack [eco_slack $name min]
    if { $slack >= $margin } {
      continue
    }
    set setup [eco_slack $name max]
    set cell [lindex $::eco_delay_cells end]
    if { $margin - $slack > 0.25 && $setup > 1.5 } {
      set cell [lindex $::eco_delay_cells 0]
    } elseif { $margin - $slack > 0.12 && $setup > 1.0 } {
      set cell [lindex $::eco_delay_cells 1]
    } elseif { $setup > 0.6 } {
      set cell [lindex $::eco_delay_cells 2]
    }
    incr ::eco_hold_count
    set pin [eco_pin $name]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [list $pin] \
      -buffer_name eco_hold_$::eco_hold_count -net_name eco_hold_net_$::eco_hold_count]
    set inst [$::eco_block findInst [get_full_name $buffer]]
    if { $inst eq "NULL" } {
      eco_fail "the hold cell for $name was not made"
    }
    lappend ::eco_cells $inst
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" } {
        eco_touch [$iterm getNet]
      }
    }
    puts "eco: hold [format %.3f $slack] ns at $name, $cell in front"
    incr added
  }
  return $added
}

proc eco_report_endpoints { title } {
  set worst_setup 1e30
  set worst_hold 1e30
  foreach name $::eco_endpoints {
    set setup [eco_slack $name max]
    set hold [eco_slack $name min]
    set worst_setup [expr { min($worst_setup, $setup) }]
    set worst_hold [expr { min($worst_hold, $hold) }]
  }
  puts "eco: $title: worst setup [format %.3f $worst_setup] ns, worst hold [format %.3f $worst_hold] ns over [llength $::eco_endpoints] endpoints"
  foreach kind {max min} {
    set ranked {}
    foreach name $::eco_endpoints {
      lappend ranked [list [eco_slack $name $kind] $name]
    }
    foreach pair [lrange [lsort -real -index 0 $ranked] 0 4] {
      puts "eco:   [expr { $kind eq "max" ? "setup" : "hold" }] [format %.3f [lindex $pair 0]] [lindex $pair 1]"
    }
    set worst [lindex [lsort -real -index 0 $ranked] 0 1]
    report_checks -to [eco_pin $worst] -path_delay $kind -fields {fanout capacitance slew} -digits 3
  }
  return [list $worst_setup $worst_hold]
}

proc eco_repair { hold_margin setup_margin } {
  estimate_parasitics -placement
  eco_report_endpoints "placed, before repair"
  foreach round {1 2 3 4 5 6} {
    if { [eco_hold_round $hold_margin] == 0 } {
      break
    }
    eco_legalize
    estimate_parasitics -placement
  }
  lassign [eco_report_endpoints "placed, after repair"] setup hold
  if { $setup < $setup_margin } {
    puts "eco: setup on the change is under the margin of $setup_margin ns"
  }
}

# ROUTE
# Wires of every net whose pins changed are taken out, and the router connects them again.
proc eco_route {} {
  set nets 0
  foreach net $::eco_touched {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    incr nets
  }
  set ::eco_rerouted $nets
  global_route -end_incremental
  write_global_route_segments $::env(REPORTS_DIR)/eco_grt.segments
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
  set round 0
  while { [check_antennas] && $round < 3 } {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
    incr round
  }
}

proc eco_repair_routed { hold_margin } {
  eco_extract
  eco_report_endpoints "routed"
  foreach round {1 2} {
    global_route -start_incremental
    if { [eco_hold_round $hold_margin] == 0 } {
      global_route -end_incremental
      return
    }
    eco_legalize
    eco_route
    eco_extract
    eco_report_endpoints "routed again"
  }
}

# CHECKS
# The stage writes nothing unless the route is clean and complete and the change meets timing.
proc eco_final_checks { hold_margin } {
  set drc $::env(REPORTS_DIR)/eco_check_drc.rpt
  file delete $drc
  detailed_route -check_only -output_drc $drc
  if { ![file exists $drc] } {
    eco_fail "the router's check wrote no report"
  }
  set channel [open $drc]
  set text [read $channel]
  close $channel
  set violations [regexp -all -line {^\s*violation type:} $text]
  if { $violations == 0 && [string trim $text] ne "" } {
    eco_fail "the router's check report is not empty but lists no violation"
  }
  puts "eco: router violations $violations"
  if { $violations != 0 } {
    eco_fail "$violations router violations"
  }
  check_placement
  set open 0
  foreach net [$::eco_block getNets] {
    if { [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
      continue
    }
    if { [$net getWire] eq "NULL" } {
      puts "eco: unrouted [$net getName]"
      incr open
    }
  }
  if { $open } {
    eco_fail "$open nets are not routed"
  }
  eco_extract
  lassign [eco_report_endpoints "final"] setup hold
  if { $setup < 0 || $hold < $hold_margin } {
    eco_fail "the change misses timing: setup [format %.3f $setup] ns, hold [format %.3f $hold] ns"
  }
  with_output_to_variable report { report_worst_slack -max -digits 3 }
  regexp {worst slack max (\S+)} $report -> worst_setup
  with_output_to_variable report { report_worst_slack -min -digits 3 }
  regexp {worst slack min (\S+)} $report -> worst_hold
  if { ![info exists worst_setup] || ![info exists worst_hold] } {
    eco_fail "no worst slack in the timer's report"
  }
  puts "eco: design worst setup [format %.3f $worst_setup] ns, hold [format %.3f $worst_hold] ns"
  if { $worst_setup < 0 || $worst_hold < 0 } {
    eco_fail "the design has negative slack"
  }
  with_output_to_variable report { report_check_types -max_capacitance -max_slew -max_fanout -violators }
  foreach net $::eco_touched {
    set driver [eco_driver $net]
    if { $driver eq "NULL" } {
      continue
    }
    set pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    if { [string first $pin $report] >= 0 } {
      puts $report
      eco_fail "the driver $pin of a touched net is over a slew, load or fanout limit"
    }
  }
  set antennas [check_antennas]
  if { $antennas } {
    eco_fail "$antennas antenna violations"
  }
}

# OUTPUTS
proc eco_write { out } {
  set record [open $out/eco_changes.txt w]
  foreach inst $::eco_cells {
    lassign [$inst getLocation] x y
    puts $record "added [$inst getName] [[$inst getMaster] getName] [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]"
  }
  foreach removed $::eco_removed {
    lassign $removed name master location
    puts $record "removed $name $master [expr { [lindex $location 0] / 1000.0 }] [expr { [lindex $location 1] / 1000.0 }]"
  }
  foreach move $::eco_reconnected {
    puts $record "reconnected [join $move { }]"
  }
  puts $record "rerouted $::eco_rerouted"
  close $record
  set list [open $out/eco_endpoints.txt w]
  foreach name $::eco_endpoints {
    puts $list $name
  }
  close $list
  write_db $out/6_final.odb
  write_def $out/6_final.def
  write_verilog $out/6_final.v
  write_spef $out/6_final.spef
  write_sdc $out/6_final.sdc
  puts "eco: written to $out"
}

# SPARES
# A metal-only change takes every gate from the spare clusters. A spare is taken where it stands:
# the free spare of the master nearest the point given, its don't-touch lifted, and its inputs
# moved off their ties. A tie net keeps its don't-touch and the rest of its loads.
set ::eco_spares_used {}
set ::eco_pins_lost {}
set ::eco_spare_partner [dict create]
set ::eco_spares_kept {}

proc eco_spare_free { master } {
  set free {}
  foreach inst [$::eco_block getInsts] {
    set name [$inst getName]
    if { ![regexp {^spare_\d+_} $name] || [[$inst getMaster] getName] ne "sg13g2_$master" } {
      continue
    }
    if { [lsearch -exact $::eco_spares_used $inst] >= 0 || [lsearch -exact $::eco_spares_kept $name] >= 0 } {
      continue
    }
    lappend free $inst
  }
  return $free
}

proc eco_point { anchor } {
  if { [llength $anchor] == 2 } {
    return $anchor
  }
  return [[eco_inst $anchor] getLocation]
}

proc eco_take { master anchor partner } {
  lassign [eco_point $anchor] x y
  set best ""
  set best_distance 0
  foreach inst [eco_spare_free $master] {
    lassign [$inst getLocation] sx sy
    set distance [expr { abs($sx - $x) + abs($sy - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    eco_fail "no free spare $master is left for $partner"
  }
  $best setDoNotTouch 0
  lappend ::eco_spares_used $best
  dict set ::eco_spare_partner [$best getName] $partner
  puts "eco: spare [$best getName] for $partner, [format %.1f [expr { $best_distance / 1000.0 }]] um from its anchor"
  return $best
}

# A pin of a used spare leaves its tie, whose don't-touch is lifted for the move alone.
proc eco_spare_connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    eco_fail "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
    eco_touch $old
    if { [lsearch -exact $::eco_pins_lost $old] < 0 } {
      lappend ::eco_pins_lost $old
    }
    lappend ::eco_reconnected [list [$inst getName] $pin [$old getName] [$net getName]]
  } else {
    lappend ::eco_reconnected [list [$inst getName] $pin - [$net getName]]
  }
  $iterm connect $net
  eco_touch $net
}

# The output of a used spare gate drives a new net.
proc eco_spare_output { inst pin name } {
  set net [eco_new_net $name]
  eco_spare_connect $inst $pin $net
  return $net
}

# A net that already drives eight loads hands the new load to another net of its buffer tree.
proc eco_with_room { net anchor } {
  if { [lsearch -exact $::eco_new_nets $net] >= 0 || [eco_load_count $net] < 8 } {
    return $net
  }
  lassign [eco_point $anchor] x y
  set best ""
  foreach sibling [eco_tree_nets $net] {
    if { [eco_load_count $sibling] >= 8 } {
      continue
    }
    set driver [eco_driver $sibling]
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr { abs($dx - $x) + abs($dy - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $sibling
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    eco_fail "[$net getName] and its buffer tree are full"
  }
  return $best
}

# A used spare flop keeps its clock, scan input, scan enable and its Q net, which goes on to the
# next scan input. Its data comes later, once the gate in front of it is taken.
proc eco_spare_flop { partner anchor reset } {
  set inst [eco_take sdfrbpq_1 $anchor $partner]
  set q [[$inst findITerm Q] getNet]
  if { $q eq "NULL" } {
    eco_fail "spare flop [$inst getName] drives no scan net"
  }
  eco_touch $q
  if { $reset ne "" } {
    set net [eco_spare_net $inst RESET_B [eco_pin_net $reset RESET_B]]
    eco_spare_connect $inst RESET_B $net
  }
  return $inst
}

proc eco_nearest { master anchor } {
  lassign [eco_point $anchor] x y
  set best ""
  set best_distance 0
  foreach inst [eco_spare_free $master] {
    lassign [$inst getLocation] sx sy
    set distance [expr { abs($sx - $x) + abs($sy - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# A 2:1 select is a spare mux2_2 unless the nearest one lies farther than the given distance and a
# nearer cluster holds a nand2_2, an o21ai_1 and an inv_2: S ? A1 : A0 is then
# ~((S | ~A0) & ~(S & A1)).
proc eco_select { partner anchor zero one select output reach } {
  lassign [eco_nearest mux2_2 $anchor] mux mux_distance
  lassign [eco_nearest o21ai_1 $anchor] gate gate_distance
  if { $mux ne "" && ($mux_distance <= $reach || $gate eq "" || $mux_distance <= $gate_distance) } {
    return [eco_spare_gate mux2_2 "$partner select" $anchor [list X $output] [list A0 $zero A1 $one S $select]]
  }
  if { $gate eq "" } {
    eco_fail "no free mux2_2 or o21ai_1 is left for $partner"
  }
  set at [$gate getLocation]
  set zero_n [eco_spare_gate inv_2 "$partner select, inverted A0" $at [list Y "${output}_zero_n"] [list A $zero]]
  set one_n [eco_spare_gate nand2_2 "$partner select, S and A1" $at [list Y "${output}_one_n"] [list A $select B $one]]
  return [eco_spare_gate o21ai_1 "$partner select" $at [list Y $output] [list A1 $select A2 $zero_n B1 $one_n]]
}

proc eco_spare_gate { master partner anchor output connections } {
  set inst [eco_take $master $anchor $partner]
  foreach {pin net} $connections {
    eco_spare_connect $inst $pin [eco_with_room $net [$inst getLocation]]
  }
  return [eco_spare_output $inst [lindex $output 0] [lindex $output 1]]
}

# A 2.0 flop whose data input is tied takes the new data; its tie stays in place.
proc eco_rewire_tied { name pin net } {
  set inst [eco_inst $name]
  set old [eco_pin_net $name $pin]
  set driver [eco_driver $old]
  if { $driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] } {
    eco_fail "$name/$pin is not tied"
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  eco_spare_connect $inst $pin $net
  $inst setDoNotTouch $kept
}

# HOLD ON SPARES
# A new flop input that misses the hold margin at fast takes the free spare delay cell nearest it.
proc eco_spare_hold_round { margin } {
  set added 0
  foreach name $::eco_endpoints {
    set slack [eco_slack $name min]
    if { $slack >= $margin } {
      continue
    }
    if { ![regexp {^(.*)/D$} $name -> inst_name] } {
      puts "eco: hold [format %.3f $slack] ns at $name, which takes no delay cell"
      continue
    }
    set pin_name D
    set inst [eco_inst [string map {\\ {}} $inst_name]]
    set net [[$inst findITerm $pin_name] getNet]
    set delay [eco_take dlygate4sd3_1 [$inst getLocation] "hold at $name"]
    eco_spare_connect $delay A $net
    set delayed [eco_spare_output $delay X "[$delay getName]_out"]
    $inst setDoNotTouch 0
    eco_spare_connect $inst $pin_name $delayed
    puts "eco: hold [format %.3f $slack] ns at $name, [$delay getName] in front"
    incr added
  }
  return $added
}

# ROUTE OF THE CHANGED NETS
# A net that lost a pin loses its wires and is routed again; a net that only gained pins keeps its
# wires, and the router adds the new branches. New wires stay on Metal2 and Metal3, below the clock
# trunk on Metal4 and Metal5 and clear of the top metals, so that they add no coupling to the
# trunk. Every other net keeps its wiring. Antenna faults are cured by bridges, since no diode can
# be added.
proc eco_route_changed {} {
  set names {}
  set rerouted 0
  foreach net $::eco_touched {
    set wire [$net getWire]
    if { $wire ne "NULL" && [lsearch -exact $::eco_pins_lost $net] >= 0 } {
      odb::dbWire_destroy $wire
      incr rerouted
    }
    lappend names [$net getName]
  }
  set ::eco_rerouted [llength $names]
  puts "eco: [llength $names] nets changed, $rerouted of them routed anew"
  set_net_routing -layers Metal2-Metal4 [get_nets $names]

  global_route -end_incremental
  detailed_route -bridge_antennas -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
  set antennas [check_antennas]
  if { $antennas } {
    puts "eco: $antennas antenna violations after routing, cured by bridges"
    repair_antennas -jumper_only
    detailed_route -bridge_antennas -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
  }
}

proc eco_write_spares { out } {
  set table [open $out/eco_spares.txt w]
  foreach inst $::eco_spares_used {
    set name [$inst getName]
    regexp {^spare_(\d+)_} $name -> cluster
    lassign [$inst getLocation] x y
    puts $table "$cluster $name [[$inst getMaster] getName] [expr { $x / 1000.0 }] [expr { $y / 1000.0 }] [dict get $::eco_spare_partner $name]"
  }
  close $table

  # For the picture: the spares used and the nets routed, tie nets aside.
  set picture [open $out/eco_picture.txt w]
  foreach inst $::eco_spares_used {
    puts $picture "inst [$inst getName]"
  }
  foreach net $::eco_touched {
    if { ![regexp {^spare_\d+_(low|high)} [$net getName]] } {
      puts $picture "net [$net getName]"
    }
  }
  close $picture
}
