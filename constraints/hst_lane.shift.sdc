# CLOCKS
set shift_period 50.0
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 0.23 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# SHIFT MODE
# Scan shift holds test_mode and scan_en high, so every chain, the ring's included, shifts on core_clk through the test clock mux.
set_case_analysis 1 [get_ports {test_mode scan_en}]
# The ring clock stands still in shift, since the test clock mux has put core_clk in its place.
set_case_analysis 0 [get_ports ring_clk]
# Both resets are held inactive while the chains shift, and test_mode passes them straight to every register.
set_case_analysis 1 [get_ports {core_rst_n ring_rst_n}]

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
set core_edge [at_mean_arrival core_clk]

# PORTS
# The tester drives and samples every pin on the 20 MHz shift clock, so every port takes 45% of the
# shift period in and out, the rule of the ring's master at the west edge.
set shift_budget [expr {0.45 * $shift_period}]
set inputs [get_ports {tdc_valid tdc_bin* tdc_shot_end release_req release_shot* ret_ready ring_en ring_sdi scan_in*}]
set outputs [get_ports {conf_* sweep_busy ret_valid ret_bin* ret_frac* ret_amp* ret_total* ret_index* ret_last ret_none ring_sdo scan_out*}]
set_input_delay {*}$core_edge -max $shift_budget $inputs
set_input_delay {*}$core_edge -min 0.0 $inputs
set_output_delay {*}$core_edge -max $shift_budget $outputs
set_output_delay {*}$core_edge -min 0.0 $outputs
