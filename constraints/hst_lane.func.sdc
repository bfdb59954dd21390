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
# Timing views are written with HST_SDC_VIEWS set, since a driver on the clock ports would count into every arc.
if {![info exists ::env(HST_SDC_VIEWS)] || !$::env(HST_SDC_VIEWS)} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]                         ;# pF

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ring_edge [at_mean_arrival ring_clk]

# TDC STREAM
# The top's 3.1 ns and its port buffer in the band under the lane. An sg13g2_buf_4 with 60 um of
# wire and a lane pin takes 0.15 ns at slow, taken here as 0.2 ns.
set tdc_ports [get_ports {tdc_valid tdc_bin* tdc_shot_end}]
set_input_delay {*}$core_edge -max 3.3 $tdc_ports
set_input_delay {*}$core_edge -min 0.0 $tdc_ports

# CONFIDENCE, RETURNS AND DWELL
# Half the core period each way at the north pins. The top's hop and port registers stand at most 1.2 mm
# from these pins (a third of lane 0's run to the controller), about 1.0 ns of repeated wire at slow, and
# the lane drives and samples them from registers beside the pins.
set north_budget [expr {0.5 * $core_period}]
set north_inputs [get_ports {release_req release_shot* ret_ready}]
set north_outputs [get_ports {conf_* sweep_busy ret_valid ret_bin* ret_frac* ret_amp* ret_total* ret_index* ret_last ret_none}]
set_input_delay {*}$core_edge -max $north_budget $north_inputs
set_input_delay {*}$core_edge -min 0.0 $north_inputs
set_output_delay {*}$core_edge -max $north_budget $north_outputs
set_output_delay {*}$core_edge -min 0.0 $north_outputs

# REGISTER RING
# 45% of the ring period in and out, the top's figure at its west edge, since the segments chain on one ring clock.
set ring_budget [expr {0.45 * $ring_period}]
set_input_delay {*}$ring_edge -max $ring_budget [get_ports {ring_en ring_sdi}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {ring_en ring_sdi}]
set_output_delay {*}$ring_edge -max $ring_budget [get_ports ring_sdo]
set_output_delay {*}$ring_edge -min 0.0 [get_ports ring_sdo]

# SCAN
# Scan ports take 45% of the period of the clock that times them, the ring's rule for a serial port.
# In functional operation scan_out still carries the last register of each chain.
set scan_budget [expr {0.45 * $core_period}]
set_input_delay {*}$core_edge -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out*]

# The top's scan_en pin counts from 0 ns. Its wire across the strip to the farthest lane is up to 4.2 mm,
# about 3.5 ns with an sg13g2_buf_4 every 300 um at slow (0.83 ns/mm), taken here as 4.0 ns.
set_input_delay {*}$core_edge -max 4.0 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_en]

# RESETS
# The raw resets reach the lane 4.0 ns after the top's pins, as scan_en does, and are bounded below.
set_input_delay -clock core_clk -max 4.0 [get_ports {core_rst_n ring_rst_n}]
set_input_delay -clock core_clk -min 0.0 [get_ports {core_rst_n ring_rst_n}]
# Raw resets clear only the two-flop reset synchronizers of each domain, which resolve the release. One core
# period from the top's pins to every synchronizer keeps the partitions' releases within one core cycle.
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
