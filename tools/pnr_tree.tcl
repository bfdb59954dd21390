# TREE SPREAD
# The router reports a pin's arrival by report_arrival. Registers and the macros' clock pins of
# the core clock are told apart by their masters, and each macro pin is given against the
# registers' mean at the same corner.
foreach scene {slow fast} {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock_pins] {
    with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
    if { ![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late] } { continue }
    set latency [expr { ($early + $late) / 2 }]
    if { [[[ord::get_db] findMaster [get_property [$pin instance] ref_name]] isBlock] } {
      lappend macros $latency
    } else {
      lappend registers $latency
    }
  }
  set mean [expr { [tcl::mathop::+ {*}$registers] / [llength $registers] }]
  lappend tree [format "core_clk %s: %d registers, %.3f to %.3f ns, mean %.3f, spread %.3f" $scene \
    [llength $registers] [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] $mean \
    [expr { [tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers] }]]
  if { [llength $macros] } {
    lappend tree [format "core_clk %s: %d macro clock pins, %.3f to %.3f ns, %.3f to %.3f ns from the registers' mean" \
      $scene [llength $macros] [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros] \
      [expr { [tcl::mathfunc::min {*}$macros] - $mean }] [expr { [tcl::mathfunc::max {*}$macros] - $mean }]]
  }
}
