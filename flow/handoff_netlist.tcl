source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The flow's own netlist leaves out the antenna diodes, whose pins the SPEF names. Only cells
# without a signal pin (fill) are left out here.
set no_signal {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set types [lmap mterm [$master getMTerms] { $mterm getSigType }]
    if {"SIGNAL" ni $types} {
      lappend no_signal [$master getName]
    }
  }
}
write_verilog -remove_cells $no_signal $::env(PNR_VIEWS)/$::env(DESIGN_NAME).v
puts "handoff netlist: $::env(DESIGN_NAME) without [llength $no_signal] masters that have no signal pin"
