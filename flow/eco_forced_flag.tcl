# LOAD
# The routed top of release 2.0 with both corners, its flow constraints (scan enable free, so that
# shift paths are timed as well) and the tree as built.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(HST_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/kit_vias.tcl
source $::env(FLOW_DIR)/eco_procs.tcl

set block [ord::get_db_block]
set ::eco_block $block
set ::eco_cells {}
set ::eco_touched {}
set ::eco_removed {}
set ::eco_reconnected {}
set ::eco_flops {}
set ::eco_new_nets {}
set out $::env(ECO_OUT)
file mkdir $out

# SPARES LEFT OUT
# The top's SDCs take a spare flop as the reference register of core_clk (spare_07 in the
# functional mode, spare_04 in shift), and both stay as they are. A Metal2 wire of u_dwell/_01382_
# runs over the pins of spare_13_mux2_2_0, and a route to them moves that net.
set ::eco_spares_kept {spare_07_sdfrbpq_1_0 spare_04_sdfrbpq_1_0 spare_13_mux2_2_0}
# A select farther than this from its flop is built from the gates of a nearer cluster.
set ::eco_select_reach 250000

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# NETS OF RELEASE 2.0
# Each is read from a pin of a named gate or register whose master is checked, so that another
# netlist stops the stage here rather than being edited wrongly. Each enable is the net that
# selects hold or load for a 2.0 register of the same stage; the equivalence of the ECO netlist
# with the patched RTL proves that every net taken carries its signal.
set release_now [eco_pin_net {u_dwell/decision_release$_DFF_PP0_} D]
eco_expect_driver $release_now sg13g2_nor2_1
set release_now_n [eco_pin_net u_dwell/_08951_ Y sg13g2_inv_2]
eco_expect_inputs u_dwell/_08951_ {A} [list $release_now]
# enough_lanes enters the release term as A2 of the OR beside reach_max
eco_expect_master u_dwell/_08949_ sg13g2_o21ai_1
eco_expect_inputs u_dwell/_08949_ {A1} [list [eco_pin_net {u_dwell/reach_max$_DFF_PP0_} Q]]
set enough_lanes [eco_pin_net u_dwell/_08949_ A2]
eco_expect_driver $enough_lanes sg13g2_nand2_1

set release_valid [eco_pin_net {u_dwell/release_valid$_DFF_PP0_} Q]
# transfer loads capture_point, capture_valid scaled_point, and scaled_valid (the D of
# product_valid) product_point. pending_hold is ~pending_load, the hold select of pending_word.
set transfer [eco_pin_net u_point_path/rebuffer5152 Y sg13g2_inv_2]
set capture_valid [eco_pin_net rebuffer3650 X sg13g2_buf_1]
set scaled_valid [eco_pin_net {u_point_path/product_valid$_DFF_PP0_} D]
eco_expect_driver $scaled_valid sg13g2_inv_1
set product_valid [eco_pin_net {u_point_path/product_valid$_DFF_PP0_} Q]
set pending_hold [eco_pin_net u_point_path/_2441_ Y sg13g2_inv_1]

set read_data [eco_pin_net u_point_queue/u_queue/u_macro {A_DOUT[62]}]
set captured_valid [eco_pin_net {u_point_queue/captured_valid$_DFF_PP0_} Q]
set next_valid [eco_pin_net {u_point_queue/next_valid$_DFFE_PP0P_} Q]
# head_load is the load select of head_word.
set head_load [eco_pin_net u_point_queue/_0518_ X sg13g2_a21o_2]

# CONTROLLER
# The deciding shot had too few confident lanes: release_now and not enough_lanes, registered
# beside decision_release and carried beside release_valid.
set decision_flop [eco_spare_flop u_dwell/decision_forced {u_dwell/decision_release$_DFF_PP0_} \
  {u_dwell/decision_release$_DFF_PP0_}]
# enough_lanes and ~release_now lie on the path to the shot counter, which the nand2_1 behind
# enough_lanes drives slowly; a spare buf_4 beside it carries the signal to the gate, which sits by
# the inverter of release_now.
set enough_copy [eco_spare_gate buf_4 "u_dwell enough_lanes copy" [[eco_inst u_dwell/_08906_] getLocation] \
  {X eco_enough_lanes} [list A $enough_lanes]]
set forced_now [eco_spare_gate nor2_2 "u_dwell forced decision" [[eco_inst u_dwell/_08951_] getLocation] \
  {Y eco_forced_now} [list A $release_now_n B $enough_copy]]
eco_spare_connect $decision_flop D $forced_now
set decision_forced [eco_pin_net [$decision_flop getName] Q]

set release_flop [eco_spare_flop u_dwell/release_forced {u_dwell/release_valid$_DFF_PP0_} \
  {u_dwell/release_valid$_DFF_PP0_}]
eco_spare_connect $release_flop D $decision_forced
set release_forced [eco_pin_net [$release_flop getName] Q]

# POINT PATH
# Each stage holds its own flag with that stage's enable, loaded from the stage before. A select
# given with its hold value at 1 swaps the data inputs.
proc eco_stage { partner anchor reset previous select hold_value } {
  set flop [eco_spare_flop $partner $anchor $reset]
  set own [eco_pin_net [$flop getName] Q]
  if { $hold_value } {
    set connections [dict create A0 $previous A1 $own S $select]
  } else {
    set connections [dict create A0 $own A1 $previous S $select]
  }
  set next [eco_select $partner [$flop getLocation] {*}[dict values $connections] "eco_[string map {/ _} $partner]_next" \
    $::eco_select_reach]
  eco_spare_connect $flop D $next
  return $own
}

set released_forced [eco_stage u_point_path/released_forced {u_point_path/released_az[0]$_DFFE_PP0P_} \
  {u_point_path/released_az[0]$_DFFE_PP0P_} $release_forced $release_valid 0]
set capture_forced [eco_stage u_point_path/capture_forced {u_point_path/capture_point$_DFFE_PP0P_} \
  {u_point_path/capture_point$_DFFE_PP0P_} $released_forced $transfer 0]
set scaled_forced [eco_stage u_point_path/scaled_forced {u_point_path/scaled_point$_DFFE_PP0P_} \
  {u_point_path/scaled_point$_DFFE_PP0P_} $capture_forced $capture_valid 0]
set product_forced [eco_stage u_point_path/product_forced {u_point_path/product_point$_DFFE_PP0P_} \
  {u_point_path/product_point$_DFFE_PP0P_} $scaled_forced $scaled_valid 0]
set resolved_forced [eco_stage u_point_path/resolved_forced {u_point_path/resolved_point$_DFFE_PP0P_} \
  {u_point_path/resolved_point$_DFFE_PP0P_} $product_forced $product_valid 0]
set pending_forced [eco_stage u_point_path/pending_forced {u_point_path/pending_empty$_DFFE_PP0P_} \
  {u_point_path/pending_empty$_DFFE_PP0P_} $resolved_forced $pending_hold 1]

# QUEUE
# The port register of stored bit 62 was tied low in 2.0 and now takes the flag. The read
# capture, the second entry and the head each gain a bit; pt_tdata[62] takes the head's bit
# through its 2.0 port buffer.
eco_rewire_tied {u_point_queue/port_data[62]$_DFF_PP0_} D $pending_forced

set capture_flop [eco_spare_flop u_point_queue/captured_data[62] {u_point_queue/captured_data[61]$_DFF_P_} ""]
eco_spare_connect $capture_flop D $read_data
set captured_forced [eco_pin_net [$capture_flop getName] Q]

set next_forced [eco_stage u_point_queue/next_forced {u_point_queue/next_word[62]$_DFFE_PP0P_} \
  {u_point_queue/next_word[62]$_DFFE_PP0P_} $captured_forced $captured_valid 0]

set head_flop [eco_spare_flop u_point_queue/head_forced {u_point_queue/head_word[62]$_DFFE_PP0P_} \
  {u_point_queue/head_word[62]$_DFFE_PP0P_}]
set head_forced [eco_pin_net [$head_flop getName] Q]
set head_choice [eco_select "u_point_queue/head_forced choice" [$head_flop getLocation] $captured_forced \
  $next_forced $next_valid eco_head_forced_choice $::eco_select_reach]
set head_next [eco_select u_point_queue/head_forced [$head_flop getLocation] $head_forced $head_choice \
  $head_load eco_head_forced_next $::eco_select_reach]
eco_spare_connect $head_flop D $head_next

eco_rewire_tied port_buffer_0 A $head_forced
eco_expect_loads [eco_pin_net port_buffer_0 X] {}

eco_check_fanout

# TIMING BEFORE ROUTING
# Placement estimates for the new wires; a flop input under the hold margin takes a spare delay cell.
eco_find_endpoints
estimate_parasitics -placement
eco_report_endpoints "connected, estimated"
foreach round {1 2 3} {
  if { [eco_spare_hold_round $::env(HOLD_SLACK_MARGIN)] == 0 } {
    break
  }
  eco_find_endpoints
  estimate_parasitics -placement
}
eco_report_endpoints "connected, after hold"
eco_check_fanout

# ROUTE
eco_route_changed

# CHECKS AND OUTPUTS
# Nothing is written unless the route is clean and complete and the change meets timing.
eco_final_checks 0.03
eco_write_spares $out
eco_write $out
