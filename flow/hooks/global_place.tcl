source $::env(FLOW_DIR)/hooks/scan_stitch.tcl

# Tie cells are shared where the router's own command serves.
if { [info exists ::env(PNR_TIE_TCL)] } {
  source $::env(PNR_TIE_TCL)
}

source $::env(FLOW_DIR)/hooks/scan_enable.tcl
