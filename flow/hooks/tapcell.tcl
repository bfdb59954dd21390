source $::env(PLAN_TCL)

# ROWS AND KEEP-OUTS
cut_rows -halo_width_x $plan_row_halo -halo_width_y $plan_row_halo
foreach keepout $plan_keepouts {
  create_blockage -region $keepout
}
source $::env(FLOW_DIR)/hooks/spare_cells.tcl
if { [info exists plan_trunk_cells] } {
  source $::env(FLOW_DIR)/hooks/clock_trunk.tcl
}
