set views $::env(HANDOFF_DIR)
set out $::env(CHECK_OUT)
set design $::env(CHECK_DESIGN)
set block $::env(CHECK_BLOCK)
set mode $::env(CHECK_MODE)
set corners $::env(CHECK_CORNERS)
set wrapper [expr {$design eq "wrapper"}]
set tag [expr {$wrapper ? "${block}_abstract" : "${design}_$mode"}]
set failures {}

proc fail {text} {
  global failures tag
  lappend failures $text
  puts "handoff check $tag: FAIL $text"
}

proc note {text} {
  global tag
  puts "handoff check $tag: $text"
}

proc read_text {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# A command's messages go to a file, and lines that match the pattern are failures.
proc quiet {name script pattern} {
  global out
  set log [file join $out $name.log]
  sta::redirect_file_begin $log
  set status [catch {uplevel 1 $script} message]
  sta::redirect_file_end
  if {$status} {
    fail "$name stopped: $message"
  }
  set missing {}
  if {$pattern ne ""} {
    set missing [lsearch -all -inline -regexp [split [read_text $log] "\n"] $pattern]
  }
  if {[llength $missing]} {
    fail "$name: [llength $missing] lines such as '[lindex $missing 0]'"
  }
  return [read_text $log]
}

# The signal pins that a LEF's text declares, in case the reader stops short of them.
proc lef_signal_pins {path} {
  set pins {}
  set pin ""
  foreach line [split [read_text $path] "\n"] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      lappend pins $pin
      set pin ""
    }
  }
  return [lsort $pins]
}

proc liberty_bits {cell} {
  set bits {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} {
      continue
    }
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend bits [[$members next] name]
      }
      $members finish
    } else {
      lappend bits [$port name]
    }
  }
  $ports finish
  return [lsort $bits]
}

proc compare {what expected found} {
  set lost [lmap name $expected { expr {$name in $found ? [continue] : $name} }]
  set extra [lmap name $found { expr {$name in $expected ? [continue] : $name} }]
  if {[llength $lost] || [llength $extra]} {
    fail "$what: [llength $lost] missing ([lrange $lost 0 4]), [llength $extra] extra ([lrange $extra 0 4])"
  }
}

# FILES
# A missing view stops the check at once.
set files {}
if {$block ne ""} {
  lappend files $views/$block.lef
  foreach corner $corners {
    lappend files $views/${block}_$corner.lib
  }
}
if {!$wrapper} {
  lappend files $views/$design.v $views/$design.lef $views/$design.$mode.sdc
  foreach corner $corners {
    lappend files $views/${design}_$corner.spef
  }
}
foreach path $files {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$path is missing or empty"
  }
}
if {[llength $failures]} {
  exit 1
}

# ABSTRACT
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
if {$block ne ""} {
  set lef_file $views/$block.lef
  if {![regexp "\nEND $block\\s*\nEND LIBRARY\\s*$" [read_text $lef_file]]} {
    fail "$lef_file does not end with END $block and END LIBRARY"
  }
  quiet ${tag}_read_lef { read_lef $lef_file } {ERROR|Error|error}
  set master [[ord::get_db] findMaster $block]
  if {$master eq "NULL"} {
    fail "$lef_file holds no macro $block"
    exit 1
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  note "$block [$master getType] $width x $height um"
  if {[$master getType] ne "BLOCK"} {
    fail "$block is of class [$master getType], not BLOCK"
  }

  # Pins by edge and layer; a pin shape that touches no edge counts as inside.
  set sides {}
  set supplies {}
  set signal_pins {}
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {$type in {POWER GROUND}} {
          dict lappend supplies [$mterm getName] $layer
          continue
        }
        set side inside
        if {[$box yMax] >= [$master getHeight]} { set side north }
        if {[$box yMin] <= 0} { set side south }
        if {[$box xMax] >= [$master getWidth]} { set side east }
        if {[$box xMin] <= 0} { set side west }
        dict incr sides "$side $layer"
      }
    }
    if {$type ni {POWER GROUND}} {
      lappend signal_pins [$mterm getName]
    }
  }
  set signal_pins [lsort $signal_pins]
  note "[llength $signal_pins] signal pins; shapes by edge and layer: $sides"
  if {[llength [dict filter $sides key "inside *"]]} {
    fail "pin shapes away from every edge"
  }
  compare "$block signal pins in the LEF's text against the reader's" [lef_signal_pins $lef_file] $signal_pins

  set supply_layer $::env(CHECK_SUPPLY_LAYER)
  foreach net {VDD VSS} {
    if {![dict exists $supplies $net]} {
      fail "no supply pin $net"
      continue
    }
    set layers [lsort -unique [dict get $supplies $net]]
    note "$net: [llength [dict get $supplies $net]] shapes on $layers"
    if {$layers ne $supply_layer} {
      fail "$net on $layers, not $supply_layer"
    }
  }

  set blocked {}
  foreach box [$master getObstructions] {
    dict incr blocked [[$box getTechLayer] getName]
  }
  note "obstructions by layer: $blocked"
  if {![dict size $blocked]} {
    fail "no obstructions"
  }
}

# LIBERTY
define_corners {*}$corners
foreach corner $corners {
  foreach lib [set ::env(CHECK_LIBS_$corner)] {
    read_liberty -corner $corner $lib
  }
  if {$block eq ""} {
    continue
  }
  set lib_file $views/${block}_$corner.lib
  quiet ${tag}_read_liberty_$corner { read_liberty -corner $corner $lib_file } {ERROR|Error|error}
  set cell [get_lib_cells -quiet ${block}_$corner/$block]
  if {![llength $cell]} {
    fail "$lib_file holds no cell ${block}_$corner/$block"
    continue
  }
  compare "$block pins in the $corner Liberty against the LEF" $signal_pins [liberty_bits $cell]
}
if {[llength $failures]} {
  exit 1
}

# NETLIST
# The abstract's check links a wrapper of one instance, with the ports of the block's own netlist.
if {$wrapper} {
  set netlist_bits {}
  set lines {}
  set connections {}
  set names {}
  foreach {match direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^\s;]+);} [read_text $views/$block.v]] {
    lappend lines "  $direction $range $name;"
    lappend connections ".$name\($name\)"
    lappend names $name
    if {$range eq ""} {
      lappend netlist_bits $name
    } else {
      regexp {\[(\d+):(\d+)\]} $range -> msb lsb
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        lappend netlist_bits "$name\[$bit\]"
      }
    }
  }
  compare "$block ports in its netlist against the LEF" $signal_pins [lsort $netlist_bits]
  set wrapper_file [file join $out ${block}_wrapper.v]
  set stream [open $wrapper_file w]
  puts $stream "module ${block}_wrapper ([join $names {, }]);"
  puts $stream [join $lines "\n"]
  puts $stream "  $block u_block ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper_file
  quiet ${tag}_link { link_design ${block}_wrapper } {not found|ERROR|Error}
} else {
  quiet ${tag}_read_verilog { read_verilog $views/$design.v } {ERROR|Error}
  quiet ${tag}_link { link_design $design } {not found|ERROR|Error}
  set ports [lmap bterm [[ord::get_db_block] getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
  }]
  compare "$design ports in its netlist against its LEF" [lef_signal_pins $views/$design.lef] [lsort $ports]
}

# Every copy of the block must take its timing from the Liberty view.
if {$block ne ""} {
  set copies [get_cells -quiet -hierarchical -filter "ref_name == $block"]
  note "[llength $copies] instances of $block"
  if {![llength $copies]} {
    fail "no instance of $block"
  }
  foreach copy $copies {
    if {[catch {get_lib_cells -of_objects $copy} libcell] || ![llength $libcell]} {
      fail "[get_full_name $copy] has no Liberty cell"
    }
  }
}

# CONSTRAINTS AND PARASITICS
# The wrapper takes the block's functional SDC without the register pins that its port delays count
# from, which the abstract hides. Its delays then count from the ideal clock at the ports, so the
# tree's insertion delay inside the model counts against each budget.
if {$wrapper} {
  set text [string map [list "\\\n" " "] [read_text $views/$block.func.sdc]]
  set kept {}
  foreach line [split $text "\n"] {
    regsub -all {\s-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $line "" line
    if {![regexp {get_pins|get_cells|get_nets} $line]} {
      lappend kept $line
    }
  }
  set sdc_file [file join $out ${block}_wrapper.sdc]
  set stream [open $sdc_file w]
  puts $stream [join $kept "\n"]
  close $stream
  quiet ${tag}_read_sdc { read_sdc $sdc_file } {not found|matches nothing|no objects|unknown|ERROR|Error}
} else {
  quiet ${tag}_read_sdc { read_sdc $views/$design.$mode.sdc } {not found|matches nothing|no objects|unknown|ERROR|Error}
  foreach corner $corners {
    quiet ${tag}_read_spef_$corner { read_spef -corner $corner $views/${design}_$corner.spef } {not found|ERROR|Error}
  }
  set annotation [quiet ${tag}_annotation { report_parasitic_annotation -report_unannotated } ""]
  if {[regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    note "$unannotated drivers without parasitics"
  } else {
    fail "no count of unannotated drivers in the annotation report"
  }
}

# TIMING
foreach corner $corners {
  set scene [sta::find_scene $corner]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  note "$corner setup [format %.3f $setup] ns, hold [format %.3f $hold] ns"
  if {abs($setup) > 1e6 || abs($hold) > 1e6} {
    fail "$corner has no constrained path"
  }
  report_checks -corner $corner -path_delay min_max -group_path_count 3 > [file join $out ${tag}_$corner.rpt]
}

if {[llength $failures]} {
  puts "handoff check $tag: [llength $failures] failures"
  exit 1
}
puts "handoff check $tag: PASS"
