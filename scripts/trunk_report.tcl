# LIBRARIES AND LAYOUT
foreach lef $::env(TRUNK_LEFS) {
  read_lef $lef
}
foreach library $::env(TRUNK_LIBS) {
  read_liberty $library
}
read_def $::env(TRUNK_DEF)

# CONSTRAINTS AND PARASITICS
# The SDC places its port budgets at the mean arrival of a built tree. The SPEF is read after it.
set ::clock_tree_built 1
read_sdc $::env(TRUNK_SDC)
set_propagated_clock [all_clocks]
if { ![file exists $::env(TRUNK_SPEF)] } {
  error "no parasitics $::env(TRUNK_SPEF)"
}
read_spef $::env(TRUNK_SPEF)

# UNANNOTATED DRIVERS
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated [dict create]
foreach line [split $text "\n"] {
  set name [string trim $line]
  if { [llength [get_pins -quiet $name]] || [llength [get_ports -quiet $name]] } {
    dict set unannotated $name 1
  }
}

# SLEW AND ARRIVAL
# The slew is the worse of rise and fall at slow. The arrival is the latest of core_clk's rising
# edge, which a pin behind an odd number of inverters carries as a fall.
set results [open $::env(TRUNK_TIMING) w]
set stream [open $::env(TRUNK_PINS) r]
while { [gets $stream line] >= 0 } {
  set fields [split $line " "]
  if { [lindex $fields 0] eq "net" } {
    set driver [lindex $fields 2]
    if { [dict exists $unannotated $driver] } {
      puts $results "unannotated $driver"
    }
    continue
  }
  lassign $fields kind sense name
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    puts "trunk_timing: no pin $name"
    puts $results "pin $name - -"
    continue
  }
  set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
  set arrival [get_property $pin arrival_max_$sense]
  # An unreached pin has no arrival, or one of infinite size.
  if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
    set arrival -
  }
  puts $results [format "pin %s %.6f %s" $name $slew $arrival]
}
close $stream
puts $results done
close $results
puts "trunk_timing: done"
