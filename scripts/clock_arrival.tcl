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
puts "clock_arrival: $level $mode PASS, every clock pin reached"
