source [file join [file dirname [info script]] timing_load.tcl]

set mode $::env(CHECK_MODE)
set report_file $::env(CHECK_REPORT)
set report [open $report_file w]
set failures {}

# Worst slack, negative sum and failing endpoints of one side at one corner, from every endpoint.
proc endpoint_slacks { side corner } {
  set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst ""
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } { set worst $slack }
    if { $slack < 0 } {
      set total [expr { $total + $slack }]
      incr failing
    }
  }
  return [list $worst $total $failing [llength $paths]]
}

# PARASITICS
if { [llength $check_spefs] } {
  with_output_to_variable annotation { report_parasitic_annotation }
  puts $report $annotation
  if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count] ||
       ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count] } {
    lappend failures "parasitic annotation report not read"
  } elseif { $unannotated_count + $partial_count != 0 } {
    # An output pin whose net has no load (an SRAM's unused read port, a spare gate's output, a tie
    # that an ECO freed) has nothing to annotate. Each unannotated driver is looked up, and only
    # those with a load, or that can't be found, count.
    with_output_to_variable unannotated { report_parasitic_annotation -report_unannotated }
    set open 0
    set loaded 0
    set listed 0
    foreach line [split $unannotated "\n"] {
      if { ![regexp {^\s+(\S+)\s*$} $line -> name] } {
        continue
      }
      incr listed
      set pin [get_pins -quiet [string map {\[ \\[ \] \\]} $name]]
      if { [llength $pin] == 1 } {
        set net [get_nets -quiet -of_objects $pin]
        if { ![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0 } {
          incr open
          continue
        }
      }
      incr loaded
    }
    if { $listed != $unannotated_count + $partial_count } {
      lappend failures "the annotation report lists $listed drivers of $unannotated_count unannotated and $partial_count partially unannotated"
    }
    puts $report "unannotated drivers: $unannotated_count, partially: $partial_count, outputs that drive nothing: $open"
    if { $loaded != 0 } {
      puts $report $unannotated
      lappend failures "$loaded drivers without parasitics"
    }
  }
} else {
  puts "flat_timing: $mode no parasitics read, wires are not counted"
}

# LANE BOUNDARY
# Paths that cross a lane's pins, into and out of the lanes, clock pins aside.
set into_lanes {}
set out_of_lanes {}
foreach pin [get_pins u_lane*/*] {
  if { [string match *_clk [get_name $pin]] } { continue }
  if { [get_property $pin direction] eq "input" } {
    lappend into_lanes $pin
  } else {
    lappend out_of_lanes $pin
  }
}
if { ![llength $into_lanes] || ![llength $out_of_lanes] } {
  error "no lane pins found: the top is not linked to the lane netlist"
}

# SLACK BY CORNER
foreach corner $::env(CHECK_CORNERS) {
  foreach side {max min} {
    set check [expr { $side eq "max" ? "setup" : "hold" }]
    lassign [endpoint_slacks $side $corner] worst total failing count
    if { $worst eq "" } {
      lappend failures "$check at $corner: no timed endpoint"
      continue
    }
    set crossing {}
    foreach {direction pins} [list into $into_lanes out_of $out_of_lanes] {
      set paths [find_timing_paths -path_delay $side -scenes $corner -through $pins -sort_by_slack \
        -group_path_count 3 -endpoint_path_count 1]
      if { ![llength $paths] } {
        lappend crossing "$direction -"
        continue
      }
      set path [lindex $paths 0]
      lappend crossing [format "%s %.3f" $direction [get_property $path slack]]
      puts $report "\n# $mode $corner $check, worst paths ${direction} the lanes"
      with_output_to_variable text { report_checks -path_delay $side -scenes $corner -through $pins \
        -sort_by_slack -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded -digits 3 }
      puts $report $text
    }
    puts [format "flat_timing: %-5s %-4s %-5s wns %7.3f tns %9.3f failing %5d of %6d endpoints, lane boundary %s" \
      $mode $corner $check $worst $total $failing $count [join $crossing ", "]]
    if { $worst < 0 } {
      lappend failures [format "%s at %s: worst slack %.3f ns, %d endpoints" $check $corner $worst $failing]
      # Every failing endpoint's worst path, for the fix.
      puts $report "\n# $mode $corner $check, failing endpoints"
      with_output_to_variable text { report_checks -path_delay $side -scenes $corner -slack_max 0 \
        -group_path_count $failing -endpoint_path_count 1 -format full_clock_expanded -digits 3 \
        -fields {fanout cap slew} }
      puts $report $text
    }
  }
}
close $report

foreach failure $failures {
  puts "flat_timing: FAIL $mode $failure"
}
puts "flat_timing: $mode [expr { [llength $failures] ? "FAIL" : "PASS" }], report $report_file"
if { [llength $failures] } {
  exit 1
}
