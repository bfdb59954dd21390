lassign $argv level rtl_dir out_dir lane_lib
if {$level ni {hst_lane hst_top} || $out_dir eq ""} {
  error "usage: gatesyn tools/synth.tcl hst_lane|hst_top RTL_DIR OUT_DIR \[LANE_LIB\]"
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count 8

# LIBRARIES AT SLOW
# The cells come first, since the first library sets the units. The SRAMs are the release's set in build/macros.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_libs [lsort [glob build/macros/lib/*_slow_1p08V_125C.lib]]
foreach lib $macro_libs {
  read_liberty $lib
}

# The top times its paths into the lanes by the lane's slow view once layout has written one, else by a guess.
if {$level eq "hst_top" && $lane_lib ne ""} {
  read_liberty $lane_lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
flow_source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# CELLS
# Scan flops are swapped in after the floorplan. Pads belong to the chip's ring, and their library is not read here.
set_dont_use -quiet {sg13g2_IOPad* sg13g2_sdf* sg13g2_sighold}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS AND HIERARCHY
# Registers keep their names and are not joined, so that the netlist pairs with the RTL register by register.
# Units stay as modules so that area and placement regions can be taken by unit.
set_register_policy keep
set_keep_registers
set_reset_inputs {core_rst_n ring_rst_n}
set_keep_hierarchy -all -across

# SOURCES
# A file that models a kit macro is for simulation only: the macro is the Liberty cell.
set sources [list $rtl_dir/hst_pkg.sv]
foreach file [lsort [glob $rtl_dir/*.sv]] {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {$file in $sources || [regexp -line {^\s*module\s+RM_IHPSG13_} $text]} {
    continue
  }
  lappend sources $file
}
if {$level eq "hst_top"} {
  read_rtl -top hst_top -blackbox hst_lane $sources
} else {
  read_rtl -top hst_lane $sources
}
link_design

# Clock gates and clock multiplexers stand in the clock network as their wrappers instantiate them.
set clock_wrappers [get_cells -hierarchical -filter {ref_name == hst_clock_gate || ref_name == hst_clock_mux}]
if {[llength $clock_wrappers]} {
  set_dont_touch $clock_wrappers
}
puts "clock wrappers kept: [llength $clock_wrappers]"

read_sdc -read_dir /opt/signoff constraints/$level.func.sdc
file mkdir $out_dir
synthesize -stages $out_dir/stages

# REPORTS
report_results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 40 -digits 3 > $out_dir/timing.txt
report_checks -path_count 3000 -format end -digits 3 > $out_dir/endpoints.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
write_netlist $out_dir/synth.v
