set tree_file [open $::env(HST_LANE_TREE_FILE) r]
set lane_tree [string trim [read $tree_file]]
close $tree_file
set step_cell sg13g2_buf_2
set step 0.12
set stepped [info exists ::env(HST_LANE_CLOCK_AIM)]
set target [expr { $stepped ? $::env(HST_LANE_CLOCK_AIM) : 0.0 }]

proc ::lane_clock_mean { pins } {
  set sum 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text { report_arrival -scene slow -digits 6 $pin }
    if { [regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late] } {
      set sum [expr { $sum + ($early + $late) / 2 }]
      incr count
    }
  }
  return [expr { $count ? $sum / $count : "" }]
}

set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
foreach lane [get_cells -filter "ref_name == hst_lane"] {
  set lane_name [get_full_name $lane]

  # FACING REGISTERS
  set facing {}
  foreach pin [get_pins -of_objects $lane] {
    if { [regexp {/(core_clk|ring_clk|core_rst_n|ring_rst_n|scan_en|test_mode)$} [get_full_name $pin]] } { continue }
    if { [get_property $pin direction] eq "input" } {
      set cells [get_fanin -to $pin -startpoints_only -only_cells]
    } else {
      set cells [get_fanout -from $pin -endpoints_only -only_cells]
    }
    foreach cell $cells {
      set name [get_full_name $cell]
      if { [dict exists $registers $name] && $name ne $lane_name } { lappend facing $name }
    }
  }
  set facing_pins [get_pins -of_objects [get_cells [lsort -unique $facing]] -filter "is_clock"]

  # ALIGNMENT
  set clock_pin [get_pins $lane_name/core_clk]
  for { set count 0 } { $count < 8 } { incr count } {
    set facing_mean [lane_clock_mean $facing_pins]
    set pin_arrival [lane_clock_mean $clock_pin]
    set offset [expr { $pin_arrival + $lane_tree - $facing_mean }]
    puts [format "lane clock: %s pin %.3f ns, port registers %.3f ns, %d facing registers %.3f ns, offset %+.3f ns" \
      $lane_name $pin_arrival [expr { $pin_arrival + $lane_tree }] [llength $facing_pins] $facing_mean $offset]
    if { !$stepped || $offset >= $target - $step / 2 } { break }
    insert_buffer -buffer_cell $step_cell -load_pins $clock_pin \
      -buffer_name clock_step_${lane_name} -net_name clock_step_${lane_name}
    estimate_parasitics -placement
  }
  if { $stepped && $offset > $target + $step } {
    puts [format "lane clock: %s comes %.3f ns late; the tree reaches its pin too late to align it" $lane_name $offset]
  }
}
