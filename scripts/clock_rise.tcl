# CLOCK ARRIVAL FROM THE TREE'S ESTIMATE TO THE EXTRACTION
# Reads a routed top from the layout database and times its clock tree with the placement estimate
# of wire parasitics, as the tree stage saw it (RISE_PARASITICS=estimate), or with the sign-off's
# extraction at slow (extracted), each in a session of its own, and writes the arrival at every load
# pin of the clock's tree nets, for scripts/clock_rise.py.
# RISE_ODB: layout database, RISE_SPEF: slow SPEF of the same layout, RISE_LIBS: slow Liberty files,
# RISE_SDC: functional SDC, RISE_RC: the platform's wire RC script, RISE_CLOCK: clock name,
# RISE_OUT: output file prefix.
set clock $::env(RISE_CLOCK)
read_db $::env(RISE_ODB)
foreach library $::env(RISE_LIBS) {
  read_liberty $library
}
set ::clock_tree_built 1
read_sdc $::env(RISE_SDC)
set_propagated_clock [all_clocks]
source $::env(RISE_RC)

# The arrival of the clock's rising edge at a pin, the midpoint of early and late as in the clock
# arrival check, whichever edge the pin sees.
proc rise_arrival {pin} {
  global clock
  with_output_to_variable text { report_arrival -digits 6 $pin }
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
    error "clock_rise: no arrival of $clock at [get_full_name $pin]"
  }
  if {$rise_late ne "---"} {
    return [expr {($rise_early + $rise_late) / 2.0}]
  }
  if {$fall_late ne "---"} {
    return [expr {($fall_early + $fall_late) / 2.0}]
  }
  error "clock_rise: no arrival of $clock at [get_full_name $pin]"
}

# TREE NETS
# Traced from the clock port through buffers, inverters and delay cells, so that the tree builder's
# nets and the top's placed trunk, taps and leaf stages are all read. A register, an SRAM, a lane,
# a clock gate or a mux ends a branch.
proc tree_nets {} {
  global clock
  set nets {}
  set queue [list [get_nets -of_objects [get_ports $clock]]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {![regexp {^sg13g2_(buf|inv|dlygate|clkbuf)} [get_property $cell ref_name]]} {
        continue
      }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend queue [get_nets -of_objects $output]
      }
    }
  }
  if {[llength $nets] < 2} {
    error "clock_rise: no tree nets of $clock"
  }
  return $nets
}

# One line a load pin of a tree net: net, driving cell, load pin, load cell, load master, arrival.
proc rise_edges {tag nets} {
  set stream [open $::env(RISE_OUT).$tag.txt w]
  set count 0
  foreach net $nets {
    set driver ""
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        set driver [get_full_name [get_cells -of_objects $pin]]
      }
    }
    if {$driver eq ""} {
      set driver [get_full_name [get_ports -of_objects $net]]
    }
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      puts $stream [join [list [get_full_name $net] $driver [get_full_name $pin] [get_full_name $cell] \
        [get_property $cell ref_name] [rise_arrival $pin]] |]
      incr count
    }
  }
  close $stream
  puts "clock_rise: $tag [llength $nets] tree nets, $count load pins"
}

set nets [tree_nets]
set drivers [dict create]
foreach net $nets {
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      dict set drivers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}

if {$::env(RISE_PARASITICS) eq "estimate"} {
  estimate_parasitics -placement
} elseif {$::env(RISE_PARASITICS) eq "extracted"} {
  # Every tree net must take its parasitics from the SPEF.
  read_spef $::env(RISE_SPEF)
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)/\S+} $line -> cell] && [dict exists $drivers $cell]} {
      error "clock_rise: tree cell $cell drives a net without parasitics"
    }
  }
} else {
  error "clock_rise: RISE_PARASITICS is neither estimate nor extracted"
}
rise_edges $::env(RISE_PARASITICS) $nets
