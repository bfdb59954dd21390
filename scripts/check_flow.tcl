# Gate on the layout of one level: constraints, placement, supplies, routing, router DRC and slack.
# Every finding fails the check unless signoff/pending lists it under the key the finding prints.
set level $::env(FLOW_LEVEL)
set routed [expr {[info exists ::env(FLOW_ROUTED)] && $::env(FLOW_ROUTED)}]
set findings {}

# Both corners read one extraction, so a finding on its names is kept once.
proc finding {key text} {
  global findings
  if {[list $key $text] ni $findings} {
    lappend findings [list $key $text]
  }
}

# PENDING ROWS
set pending {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(\S+)} $line -> key] && ![string match "#*" $key]} {
      lappend pending $key
    }
  }
  close $file
}

# DESIGN
# Setup and hold are judged at both corners, each with its own cells, SRAMs and lane views
# (FLOW_LIBS_slow, FLOW_LIBS_fast).
set corners {slow fast}
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(FLOW_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_def $::env(FLOW_DEF)

# FLAT NAMES
# The DEF writes the netlist's flat names (u_tracker/_0818_) with a bare divider, and OpenDB keeps
# them so, where the netlist reader keeps them escaped (u_tracker\/_0818_). The SPEF reader then looks
# for an instance u_tracker and leaves such nets without parasitics, so every name is escaped first.
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[string first / $name] >= 0} {
    $object rename [regsub -all {\\?/} $name {\\/}]
  }
}

# CONSTRAINTS
# A pattern that matches nothing is only a warning while the SDC is read, so the warnings are counted.
# After the tree the port delays count from the registers' mean clock arrival, as in the flow.
if {$routed} {
  source $::env(FLOW_RC)
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
}
set sdc_log [file join $::env(FLOW_OUT) sdc.log]
sta::redirect_file_begin $sdc_log
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
sta::redirect_file_end
set file [open $sdc_log]
foreach line [split [read $file] "\n"] {
  if {[regexp {not found|matches nothing|no objects|unknown (pin|port|net|instance|clock)} $line]} {
    finding ${level}_flow_sdc "constraint that matches nothing: $line"
  }
}
close $file

# ENDPOINTS
set setup_report [file join $::env(FLOW_OUT) check_setup.rpt]
sta::redirect_file_begin $setup_report
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
sta::redirect_file_end
set file [open $setup_report]
set text [read $file]
close $file
if {[regexp -nocase {unconstrained|no clock|combinational loop} $text]} {
  finding ${level}_flow_constrained "check_setup reports: [string range [string trim $text] 0 400]"
}

# MACROS AND PLACEMENT
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    finding ${level}_flow_macro "[$inst getName] placed $orient, not R0 or MX"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    finding ${level}_flow_macro "[$inst getName] is not fixed ([$inst getPlacementStatus])"
  }
}
set placement_report [file join $::env(FLOW_OUT) check_placement.rpt]
if {[catch {check_placement -verbose -report_file_name $placement_report} message]} {
  finding ${level}_flow_placement "check_placement: $message"
}

# SUPPLIES
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    finding ${level}_flow_supply "$net: $message"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      finding ${level}_flow_supply "[$inst getName]/[$mterm getName] is on no supply net"
    }
  }
}

# ROUTING
if {$routed} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  if {$unrouted > 0} {
    finding ${level}_flow_routing "$unrouted signal nets have no wires"
  }

  # Router DRC
  # The router rewrites its report at each iteration that it reports and at the end of the route, so
  # an empty report is a clean route. It writes at most 20,000 markers, each as a type line, a
  # sources line and a box line. Any other line fails the check, because a report that was cut short
  # or is of another format can't be counted.
  set drc_report [expr {[info exists ::env(FLOW_DRC_REPORT)] ? $::env(FLOW_DRC_REPORT) : ""}]
  if {$drc_report eq ""} {
    finding ${level}_flow_drc "routed layout without a router DRC report (FLOW_DRC_REPORT unset)"
  } elseif {![file isfile $drc_report]} {
    finding ${level}_flow_drc "router DRC report $drc_report is missing"
  } elseif {[catch {open $drc_report} file]} {
    finding ${level}_flow_drc "router DRC report $drc_report can't be read: $file"
  } else {
    set lines [split [read $file] "\n"]
    close $file
    set markers 0
    set unread {}
    foreach line $lines {
      if {[regexp {^violation type: \S} $line]} {
        incr markers
      } elseif {![regexp {^\s+srcs:|^\s+bbox = .* on Layer \S+$|^\s*$} $line]} {
        lappend unread $line
      }
    }
    if {[llength $unread]} {
      finding ${level}_flow_drc "$drc_report: [llength $unread] lines not read, such as '[lindex $unread 0]'"
    }
    if {$markers > 0} {
      set floor [expr {$markers >= 20000 ? "at least " : ""}]
      finding ${level}_flow_drc "$floor$markers router DRC markers in $drc_report"
    }
    puts "check_flow: $level router DRC report $drc_report: $markers markers, [llength $unread] lines not read"
  }
}

# PARASITICS
# Before the tree: ideal clocks and the platform's wire values. After routing: propagated clocks and
# the flow's own extraction, which holds the rules' one nominal RC model. Each corner reads it at its
# own RC, as the sign-off times the corners and as the lane's views are written: maximum RC at slow
# and minimum at fast, a capacitance unit of 1.12 and 0.88 pF.
source $::env(FLOW_RC)
if {$routed} {
  set_propagated_clock [all_clocks]
}
if {!$routed} {
  estimate_parasitics -placement
} elseif {![info exists ::env(FLOW_SPEF)] || ![file isfile $::env(FLOW_SPEF)]} {
  set spef [expr {[info exists ::env(FLOW_SPEF)] ? $::env(FLOW_SPEF) : "(FLOW_SPEF unset)"}]
  finding ${level}_flow_parasitics "routed layout without its SPEF $spef, slack below from placement estimates"
  estimate_parasitics -placement
} else {
  set file [open $::env(FLOW_SPEF)]
  set spef_text [read $file]
  close $file
  set capacitance_units {slow 1.12 fast 0.88}
  foreach corner $corners {
    set corner_spef [file join $::env(FLOW_OUT) final_$corner.spef]
    set unit [dict get $capacitance_units $corner]
    if {[regsub -line {^\*C_UNIT 1 PF$} $spef_text "*C_UNIT $unit PF" corner_text] != 1} {
      finding ${level}_flow_parasitics "$::env(FLOW_SPEF) has no '*C_UNIT 1 PF' line to scale for $corner"
    }
    set file [open $corner_spef w]
    puts -nonewline $file $corner_text
    close $file
    unset corner_text

    set spef_log [file join $::env(FLOW_OUT) read_spef_$corner.log]
    sta::redirect_file_begin $spef_log
    set status [catch {read_spef -corner $corner $corner_spef} message]
    sta::redirect_file_end
    file delete $corner_spef
    if {$status} {
      finding ${level}_flow_parasitics "read_spef stopped: $message"
    }
    set file [open $spef_log]
    set warnings [lsearch -all -inline -regexp [split [read $file] "\n"] {WARNING|ERROR}]
    close $file

    # Names not found
    # The reader stops each message after 1000 lines, so a capped count is given as a floor.
    set capped [expr {[llength [lsearch -all $warnings "*message limit*"]] ? "at least " : ""}]
    set missing [lsearch -all -inline $warnings "* not found*"]
    if {[llength $missing]} {
      set names [lmap line [lrange $missing 0 4] {regsub {^.*line \d+, (.*) not found.*$} $line {\1}}]
      finding ${level}_flow_parasitics "read_spef: $capped[llength $missing] names not found, such as [join $names {, }]"
    }
    set others [lsearch -all -inline -not -regexp $warnings {not found|message limit}]
    if {[llength $others]} {
      finding ${level}_flow_parasitics "read_spef: [llength $others] other warnings, such as [lindex $others 0]"
    }

    # Unannotated nets
    # A driver without a load, such as an unused SRAM output, has no wire and nothing to annotate.
    set annotation_report [file join $::env(FLOW_OUT) parasitic_annotation_$corner.rpt]
    sta::redirect_file_begin $annotation_report
    report_parasitic_annotation -name $corner -report_unannotated
    sta::redirect_file_end
    set file [open $annotation_report]
    set lines [split [read $file] "\n"]
    close $file
    set counts {}
    set unannotated {}
    set unloaded 0
    set kind ""
    foreach line $lines {
      if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
        dict set counts $kind $count
        continue
      }
      if {![regexp {^ (\S+)$} $line -> pin]} {
        continue
      }
      set net NULL
      set open 0
      if {[regexp {^(.*[^\\])/([^/]+)$} $pin -> inst_name term_name]} {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [set iterm [$inst findITerm $term_name]] ne "NULL"} {
          set net [$iterm getNet]
          set open [expr {$net eq "NULL"}]
        }
      } elseif {[set bterm [$block findBTerm $pin]] ne "NULL"} {
        set net [$bterm getNet]
      }
      # An output pin on no net at all, such as a spare gate's, drives nothing.
      if {$open && $kind eq "unannotated"} {
        incr unloaded
      } elseif {$net eq "NULL"} {
        lappend unannotated $pin
      } elseif {$kind eq "unannotated" && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        incr unloaded
      } else {
        lappend unannotated [$net getName]
      }
    }
    set listed [expr {[llength $unannotated] + $unloaded}]
    if {[dict size $counts] != 2} {
      finding ${level}_flow_parasitics "no driver counts in $annotation_report"
    } elseif {$listed != [tcl::mathop::+ {*}[dict values $counts]]} {
      finding ${level}_flow_parasitics "$annotation_report lists $listed drivers against its counts $counts"
    }
    if {[llength $unannotated]} {
      finding ${level}_flow_parasitics \
        "[llength $unannotated] nets with a load lack parasitics, such as [join [lrange $unannotated 0 4] {, }]"
    }
    puts "check_flow: $level $corner parasitics from $::env(FLOW_SPEF) at $unit pF: [llength $unannotated] nets\
      with a load unannotated, $unloaded drivers without a load"
  }
  unset spef_text
}

# SLACK
# Setup and hold at each corner, hold only once the tree is built. A corner without a timed path
# gives no figure and fails.
foreach corner $corners {
  set figures {}
  foreach {check side} {setup max hold min} {
    if {$check eq "hold" && !$routed} {
      continue
    }
    set slack [sta::worst_slack -$side -scene $corner]
    if {$slack > 1e20} {
      finding ${level}_flow_${check}_$corner "no timed path for $check at $corner"
      lappend figures "$check (no path)"
      continue
    }
    lappend figures [format "%s %.3f ns" $check $slack]
    if {$slack < 0} {
      finding ${level}_flow_${check}_$corner [format "worst %s slack at %s %.3f ns" $check $corner $slack]
      sta::redirect_file_begin [file join $::env(FLOW_OUT) ${check}_$corner.rpt]
      report_checks -path_delay $side -scenes $corner -slack_max 0 -group_path_count 5 \
        -format full_clock_expanded -digits 3
      sta::redirect_file_end
    }
  }
  puts "check_flow: $level $corner worst [join $figures {, worst }]"
}

# VERDICT
set failed 0
foreach item $findings {
  lassign $item key text
  if {$key in $pending} {
    puts "check_flow: pending $key: $text"
  } else {
    puts "check_flow: FAIL $key: $text"
    incr failed
  }
}
if {$failed} {
  puts "check_flow: FAIL $level, $failed findings not in signoff/pending"
  exit 1
}
puts "check_flow: PASS $level"
exit 0
