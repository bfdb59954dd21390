# CLOCKS
set core_period 7.692
set ring_period 50.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.23 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk ring_clk}]

# FUNCTIONAL MODE
# Test mode is off in functional operation, so the ring registers run on ring_clk and the reset synchronizers act.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::env(HST_SDC_SCAN_EN_FREE)] || !$::env(HST_SDC_SCAN_EN_FREE)} {
  # Scan enable is low in functional operation, so clock gates follow their enables and SRAM selects are free.
  set_case_analysis 0 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
if {![info exists ::env(HST_SDC_VIEWS)] || !$::env(HST_SDC_VIEWS)} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]                         ;# pF

source /opt/signoff/sdc.tcl
# Port budgets count from the register nearest the mean clock arrival of the top's own registers. A
# flat session, with the lanes' netlists linked in, would count the lanes' registers too: it names
# the top's reference clock pins, found in a session with the lanes as views, in a file of clock
# and pin pairs, HST_SDC_REFERENCES. HST_SDC_PRINT_REFERENCE prints the pins chosen.
set hst_references {}
if {[info exists ::env(HST_SDC_REFERENCES)]} {
  set hst_stream [open $::env(HST_SDC_REFERENCES) r]
  set hst_references [read $hst_stream]
  close $hst_stream
}
if {[dict exists $hst_references core_clk]} {
  set core_edge [list -clock core_clk -reference_pin [get_pins -quiet [dict get $hst_references core_clk]]]
  if {[llength [lindex $core_edge 3]] != 1} { error "hst_sdc: no pin [dict get $hst_references core_clk]" }
} else {
  set core_edge [at_mean_arrival core_clk]
}
if {[info exists ::env(HST_SDC_PRINT_REFERENCE)] && [llength $core_edge] == 4} {
  puts "hst_sdc: reference core_clk [get_full_name [lindex $core_edge 3]]"
}
if {[dict exists $hst_references ring_clk]} {
  set ring_edge [list -clock ring_clk -reference_pin [get_pins -quiet [dict get $hst_references ring_clk]]]
  if {[llength [lindex $ring_edge 3]] != 1} { error "hst_sdc: no pin [dict get $hst_references ring_clk]" }
} else {
  set ring_edge [at_mean_arrival ring_clk]
}
if {[info exists ::env(HST_SDC_PRINT_REFERENCE)] && [llength $ring_edge] == 4} {
  puts "hst_sdc: reference ring_clk [get_full_name [lindex $ring_edge 3]]"
}

# TDC STREAMS, SOUTH EDGE
set tdc_ports [get_ports {tdc0_* tdc1_* tdc2_* tdc3_*}]
set_input_delay {*}$core_edge -max 3.1 $tdc_ports
set_input_delay {*}$core_edge -min 0.0 $tdc_ports

# MIRROR, EAST EDGE
set mirror_inputs [get_ports {mir_az* mir_el* mir_settled}]
set mirror_outputs [get_ports {mir_cmd_valid mir_cmd_step}]
set_input_delay {*}$core_edge -max 5.0 $mirror_inputs
set_input_delay {*}$core_edge -min 0.0 $mirror_inputs
set_output_delay {*}$core_edge -max 5.0 $mirror_outputs
set_output_delay {*}$core_edge -min 0.0 $mirror_outputs

# POINT STREAM, NORTH EDGE
set point_outputs [get_ports {pt_tvalid pt_tdata* pt_tlast}]
set_input_delay {*}$core_edge -max 3.85 [get_ports pt_tready]
set_input_delay {*}$core_edge -min 0.0 [get_ports pt_tready]
set_output_delay {*}$core_edge -max 3.85 $point_outputs
set_output_delay {*}$core_edge -min 0.0 $point_outputs

# REGISTER RING, WEST EDGE
set ring_budget [expr {0.45 * $ring_period}]
set_input_delay {*}$ring_edge -max $ring_budget [get_ports {ring_en ring_sdi}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {ring_en ring_sdi}]
set_output_delay {*}$ring_edge -max $ring_budget [get_ports ring_sdo]
set_output_delay {*}$ring_edge -min 0.0 [get_ports ring_sdo]

# SCAN, WEST EDGE
# Scan ports take 45% of the period of the clock that times them, the ring's rule for a serial port at this edge.
# In functional operation scan_out still carries the last register of each chain.
set scan_budget [expr {0.45 * $core_period}]
set_input_delay {*}$core_edge -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out*]

# Scan enable switches only between shift and capture, with the clocks at the shift period. Where it is left
# free, it counts from the pin, so that its tree reaches the far lane inside the core period.
set_input_delay {*}$core_edge -max 0.0 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_en]

# RESETS
# The raw resets are asynchronous, so no share of the bound below lies outside the pins.
set_input_delay -clock core_clk -max 0.0 [get_ports {core_rst_n ring_rst_n}]
set_input_delay -clock core_clk -min 0.0 [get_ports {core_rst_n ring_rst_n}]
# Raw resets clear only the two-flop reset synchronizers of each domain, which resolve the release. One core
# period from the pins to every synchronizer, the lanes' included, keeps the partitions' releases within one core cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# A synchronizer takes the release at any time, so the raw resets have no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# CORE AND RING CROSSINGS
# Configuration and status cross only as a toggle through a two-flop synchronizer that loads registers held
# stable since the toggle. One core period from launch to capture keeps every held word ahead of its toggle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The two clocks are asynchronous and the receiving synchronizer resolves each crossing, so no hold check applies.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
