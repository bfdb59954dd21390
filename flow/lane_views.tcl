# THE LANE'S TIMING VIEWS
# One corner a session, started by view_session.tcl; the SPEF is first read at the rules' nominal RC,
# at which the top's tree is built, for the port registers' clock arrival.
source $::env(FLOW_DIR)/view_session.tcl
read_spef $spef_file

# CLOCK ARRIVAL AT THE PORT REGISTERS
# Core-clock registers that the lane's data ports reach or that drive them, and the mean of their
# clock arrivals at the rules' own capacitance, which the top's tree is built with.
proc core_clock_arrivals { pins } {
  set arrivals {}
  foreach pin $pins {
    with_output_to_variable text { report_arrival -digits 6 $pin }
    if { [regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late] } {
      lappend arrivals [expr { ($early + $late) / 2 }]
    }
  }
  return $arrivals
}

set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set quiet_ports {core_clk ring_clk core_rst_n ring_rst_n scan_en test_mode}
set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] { get_full_name $port }] "^([join $quiet_ports |])$"]
set port_cells [concat \
  [get_fanout -from [get_ports $data_inputs] -endpoints_only -only_cells] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
set port_registers [lsort -unique [lmap cell $port_cells {
  set name [get_full_name $cell]
  if { ![dict exists $registers $name] } { continue }
  set name
}]]
set port_arrivals [core_clock_arrivals [get_pins -of_objects [get_cells $port_registers] -filter "is_clock"]]
set port_mean [expr { [tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals] }]
set tree_file [open $::env(PNR_VIEWS)/hst_lane_tree_$corner.txt w]
puts $tree_file [format "%.4f" $port_mean]
close $tree_file


# RC CORNER OF EACH VIEW
source $::env(FLOW_DIR)/corner_spef.tcl

# The views keep the tree's insertion delay, which the top's tree balances; the source latency
# of the lane's clock ports is the top's.
set_clock_latency -source 0 [all_clocks]
set latest [tcl::mathfunc::max {*}[core_clock_arrivals [get_pins -of_objects [all_registers -cells] -filter "is_clock"]]]
write_timing_model -corner $corner -library_name hst_lane_$corner $::env(PNR_VIEWS)/hst_lane_$corner.lib

# CLOCK-TREE PATH OF THE VIEW
# The writer gives the core clock's tree path to the latest register, and the top's tree balances
# its own registers against it, which left the lanes' port registers 0.45 ns early in flat timing.
# Both tree paths are set to the port registers' mean arrival instead; the timing arcs keep every
# register's own arrival.
set shift [expr { $latest - $port_mean }]
puts [format "lane views: %s core_clk %d port registers, mean %.3f ns at the rules' capacitance; latest register %.3f ns; tree path moved by %.3f ns" \
  $corner [llength $port_arrivals] $port_mean $latest [expr { -$shift }]]
set lib_file $::env(PNR_VIEWS)/hst_lane_$corner.lib
set in [open $lib_file r]
set text [read $in]
close $in
set start [string first {pin("core_clk")} $text]
set end [string first {pin(} $text [expr { $start + 1 }]]
set block [string range $text $start [expr { $end - 1 }]]
if { ![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([^"]*)"\);\s*\}\s*cell_fall\([^)]*\) \{\s*values\("([^"]*)"\);} $block -> rise fall] } {
  error "lane views: no max_clock_tree_path on core_clk in $lib_file"
}
set moved {}
foreach table [list $rise $fall] {
  lappend moved [join [lmap value [split $table ,] { format %.5f [expr { $value - $shift }] }] ,]
}
set paths 0
set table ""
set lines {}
foreach line [split $block "\n"] {
  if { [regexp {timing_type : (min|max)_clock_tree_path;} $line] } {
    incr paths
    set table rise
  } elseif { $table ne "" && [regexp {^(\s*values\(")[^"]*("\);.*)$} $line -> head tail] } {
    set line "$head[lindex $moved [expr { $table eq "rise" ? 0 : 1 }]]$tail"
    set table [expr { $table eq "rise" ? "fall" : "" }]
  }
  lappend lines $line
}
set block [join $lines "\n"]
if { $paths != 2 } {
  error "lane views: $paths of 2 clock-tree paths on core_clk moved in $lib_file"
}
set out [open $lib_file w]
puts -nonewline $out "[string range $text 0 [expr { $start - 1 }]]$block[string range $text $end end]"
close $out
if { $::env(PNR_VIEW_LEF) } {
  write_abstract_lef -bloat_occupied_layers $::env(PNR_VIEWS)/hst_lane.lef
}
