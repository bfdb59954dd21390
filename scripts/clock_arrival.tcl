source [file join [file dirname [info script]] timing_load.tcl]

set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
if { !$check_tree } {
  puts "clock_arrival: $level $mode no tree: arrivals are those of the unbuffered clock nets"
  set_propagated_clock [all_clocks]
}

# SINKS
# Register clock pins by partition (the level itself, or each lane of a flat top), and the SRAMs'
# port clocks. Their BIST clocks are tied off.
# A lane's timing view at the top alone counts with its clock pins, which shift mode may stop.
set sinks [dict create]
set lane_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if { [get_property [get_cells -of_objects $pin] ref_name] eq "hst_lane" } {
    regexp {^(u_lane\d)/} $name -> lane
    dict lappend sinks "$lane pins" $pin
    lappend lane_pins $name
  } elseif { [regexp {^(u_lane\d)/} $name -> lane] } {
    dict lappend sinks "$lane registers" $pin
  } else {
    dict lappend sinks "own registers" $pin
  }
}
foreach cell [get_cells -hierarchical *] {
  if { [string match RM_IHPSG13_* [get_property $cell ref_name]] } {
    set name [get_full_name $cell]
    set group [expr { [regexp {^(u_lane\d)/} $name -> lane] ? "$lane SRAMs" : "own SRAMs" }]
    foreach port {A_CLK B_CLK} {
      set pin [get_pins -quiet $name/$port]
      if { [llength $pin] } {
        dict lappend sinks $group $pin
      }
    }
  }
}
if { ![dict size $sinks] } {
  error "no register clock pins found"
}

# ARRIVALS
# The rising edge at each sink: earliest of the early arrivals, latest of the late ones, and the
# mean of their midpoints.
set reached [dict create]
foreach corner $::env(CHECK_CORNERS) {
  foreach clock [get_clocks *] {
    set clock_name [get_name $clock]
    set head "($clock_name ^) r "
    dict for {group pins} $sinks {
      set early_min ""
      set late_max ""
      set sum 0.0
      set count 0
      foreach pin $pins {
        with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
        set at [string first $head $text]
        if { $at < 0 } { continue }
        if { [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] != 2 } {
          continue
        }
        if { $early_min eq "" || $early < $early_min } { set early_min $early }
        if { $late_max eq "" || $late > $late_max } { set late_max $late }
        dict set reached $pin 1
        set sum [expr { $sum + ($early + $late) / 2 }]
        incr count
      }
      if { $count == 0 } { continue }
      if { $level eq "hst_top" && $corner eq "slow" && $clock_name eq "core_clk" && $group eq "own registers" } {
        set top_mean [expr { $sum / $count }]
      }
      puts [format "clock_arrival: %-8s %-5s %-4s %-8s %-15s %5d pins  min %6.3f  max %6.3f  mean %6.3f  spread %6.3f" \
        $level $mode $corner $clock_name $group $count $early_min $late_max [expr { $sum / $count }] \
        [expr { $late_max - $early_min }]]
    }
  }
}

# UNCLOCKED SINKS
set unclocked 0
dict for {group pins} $sinks {
  foreach pin $pins {
    if { ![dict exists $reached $pin] && [get_full_name $pin] ni $lane_pins } {
      if { $unclocked < 5 } {
        puts "clock_arrival: FAIL $level $mode [get_full_name $pin] is reached by no clock"
      }
      incr unclocked
    }
  }
}
if { $unclocked } {
  puts "clock_arrival: $level $mode FAIL, $unclocked clock pins reached by no clock"
  exit 1
}

# MEAN ARRIVAL AT THE TOP
# The chip balances its functional tree against the top's mean core-clock arrival over its own
# registers at slow, so each layout keeps it within CHECK_MEAN_BOUND_NS of the published
# CHECK_MEAN_ARRIVAL_NS in functional mode. Shift mode runs at 50 ns and is only reported.
if { $level eq "hst_top" } {
  set published $::env(CHECK_MEAN_ARRIVAL_NS)
  set bound $::env(CHECK_MEAN_BOUND_NS)
  if { !$check_tree || ![info exists top_mean] } {
    puts "clock_arrival: FAIL hst_top $mode no tree or no core-clock registers to judge the mean arrival by"
    exit 1
  }
  set shift [expr { $top_mean - $published }]
  puts [format "clock_arrival: hst_top %-5s mean core_clk arrival %.3f ns at slow, %+.3f ns from %.3f" \
    $mode $top_mean $shift $published]
  if { [info exists ::env(CHECK_MEAN_BEFORE_NS)] } {
    set before $::env(CHECK_MEAN_BEFORE_NS)
    puts [format "clock_arrival: hst_top %-5s mean core_clk arrival %.3f ns beside %.3f in release %s, %+.3f ns" \
      $mode $top_mean $before $::env(CHECK_MEAN_BEFORE_RELEASE) [expr { $top_mean - $before }]]
  }
  if { $mode eq "func" && abs($shift) > $bound } {
    puts [format "clock_arrival: FAIL hst_top %s mean arrival %.3f ns, over %.3f ns from %.3f" $mode $top_mean $bound $published]
    exit 1
  }
}

# OFFSET ACROSS THE LANE EDGES
# In a flat top, each lane's port registers (those that its data ports reach or that drive them)
# against the top's registers on the other end of those paths, on the core clock. At the slow
# corner the two means must lie within CHECK_OFFSET_NS of each other.
proc core_clock_mean { pins corner } {
  set sum 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    set at [string first "(core_clk ^) r " $text]
    if { $at < 0 } { continue }
    if { [scan [string range $text [expr { $at + 15 }] end] %f:%f early late] != 2 } { continue }
    set sum [expr { $sum + ($early + $late) / 2 }]
    incr count
  }
  return [list $count [expr { $count ? $sum / $count : 0.0 }]]
}

if { $level eq "flat" && $mode eq "func" } {
  set limit $::env(CHECK_OFFSET_NS)
  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set offset_failed 0
  foreach lane [lsort [lsearch -all -inline -regexp [lmap cell [get_cells -quiet u_lane*] { get_full_name $cell }] {^u_lane\d+$}]] {
    set lane_side {}
    set top_side {}
    foreach pin [get_pins $lane/*] {
      set port [get_property $pin name]
      if { [regexp {^(core_clk|ring_clk|core_rst_n|ring_rst_n|scan_en|test_mode)$} $port] } { continue }
      if { [get_property $pin direction] eq "input" } {
        set inside [get_fanout -from $pin -endpoints_only -only_cells]
        set outside [get_fanin -to $pin -startpoints_only -only_cells]
      } else {
        set inside [get_fanin -to $pin -startpoints_only -only_cells]
        set outside [get_fanout -from $pin -endpoints_only -only_cells]
      }
      foreach cell $inside {
        set name [get_full_name $cell]
        if { [dict exists $registers $name] && [string match $lane/* $name] } { lappend lane_side $name }
      }
      foreach cell $outside {
        set name [get_full_name $cell]
        if { [dict exists $registers $name] && ![string match u_lane* $name] } { lappend top_side $name }
      }
    }
    set lane_pins [get_pins -quiet -of_objects [get_cells [lsort -unique $lane_side]] -filter "is_clock"]
    set top_pins [get_pins -quiet -of_objects [get_cells [lsort -unique $top_side]] -filter "is_clock"]
    foreach corner $::env(CHECK_CORNERS) {
      lassign [core_clock_mean $lane_pins $corner] lane_count lane_mean
      lassign [core_clock_mean $top_pins $corner] top_count top_mean
      if { !$lane_count || !$top_count } {
        puts "clock_arrival: FAIL flat $lane $corner no core-clock registers on one side of the lane's ports"
        set offset_failed 1
        continue
      }
      set offset [expr { $lane_mean - $top_mean }]
      puts [format "clock_arrival: flat func %-4s %s offset %+.3f ns: %d port registers, mean %.3f; %d facing top registers, mean %.3f" \
        $corner $lane $offset $lane_count $lane_mean $top_count $top_mean]
      if { $corner eq "slow" && abs($offset) > $limit } {
        puts [format "clock_arrival: FAIL flat %s offset %+.3f ns at slow, over %.3f ns" $lane $offset $limit]
        set offset_failed 1
      }
    }
  }
  if { $offset_failed } {
    exit 1
  }
}
puts "clock_arrival: $level $mode PASS, every clock pin reached[expr { $level eq "flat" && $mode eq "func" ? ", lanes within $::env(CHECK_OFFSET_NS) ns at slow" : "" }]"
