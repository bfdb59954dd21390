# NETLIST OF A PLACED OR ROUTED LEVEL
# A placed DEF carries the stitched chains and the repair buffers that the synthesized netlist lacks.
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
write_verilog $::env(CHECK_NETLIST)
