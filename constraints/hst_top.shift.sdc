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

# PORTS
# The tester drives and samples every pin on the 20 MHz shift clock, so every port takes 45% of the
# shift period in and out, the rule of the ring's master at the west edge.
set shift_budget [expr {0.45 * $shift_period}]
set inputs [get_ports {tdc0_* tdc1_* tdc2_* tdc3_* mir_az* mir_el* mir_settled pt_tready ring_en ring_sdi scan_in*}]
set outputs [get_ports {mir_cmd_valid mir_cmd_step pt_tvalid pt_tdata* pt_tlast ring_sdo scan_out*}]
set_input_delay {*}$core_edge -max $shift_budget $inputs
set_input_delay {*}$core_edge -min 0.0 $inputs
set_output_delay {*}$core_edge -max $shift_budget $outputs
set_output_delay {*}$core_edge -min 0.0 $outputs
