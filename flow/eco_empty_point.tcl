# LOAD
# The routed top of release 1.0.
set session_db $::env(ECO_START)
source $::env(FLOW_DIR)/eco_session.tcl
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

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# NETS OF THE 1.0 POINT PATH
# Each is read from a pin of a named gate or register, and the gate's master and inputs are checked
# against what the function needs, so that a different netlist stops the stage here.
set transfer [eco_pin_net u_point_path/_4262_ Y sg13g2_a21oi_2]
set turn_three [eco_pin_net u_point_path/_4255_ Y sg13g2_nor2b_1]
eco_expect_inputs u_point_path/_4255_ {A B_N} [list [eco_pin_net u_point_path/_4251_ Y sg13g2_inv_1] \
  [eco_pin_net {u_point_path/turn[0]$_DFF_PP0_} Q]]
eco_expect_inputs u_point_path/_4251_ {A} [list [eco_pin_net {u_point_path/turn[1]$_DFF_PP0_} Q]]
set lane3_last [eco_pin_net u_lane3 ret_last]
set lane3_none [eco_pin_net u_lane3 ret_none]
set no_point [eco_pin_net u_point_path/_4715_ Y sg13g2_nand3_1]
eco_expect_loads $no_point {{u_point_path/_4716_ B}}
eco_expect_master u_point_path/_4716_ sg13g2_xor2_1

set resolved_valid [eco_pin_net {u_point_path/resolved_valid$_DFF_PP0_} Q]
set resolved_point [eco_pin_net {u_point_path/resolved_point$_DFFE_PP0P_} Q]
set resolved_final [eco_pin_net {u_point_path/resolved_final$_DFFE_PP0P_} Q]
set pending_valid [eco_pin_net {u_point_path/pending_valid$_DFFE_PP0P_} Q]
set pending_invalid [eco_pin_net _1416_ Y sg13g2_inv_1]
eco_expect_inputs _1416_ {A} [list $pending_valid]
eco_expect_master u_point_path/_2414_ sg13g2_nand2_1
eco_expect_inputs u_point_path/_2414_ {A B} [list $resolved_valid $resolved_point]
set pending_load [eco_pin_net u_point_path/_2418_ Y sg13g2_inv_1]
eco_expect_inputs u_point_path/_2418_ {A} [list [eco_pin_net u_point_path/_2414_ Y]]
set resolved_no_point [eco_pin_net _1413_ Y sg13g2_nor2b_1]
eco_expect_inputs _1413_ {A B_N} [list $resolved_point $resolved_valid]

# TRANSFER STAGE
# release_has_point is set by a transfer with a point and cleared by lane 3's final transfer, which
# then reserves a queue slot for the empty point if the flag is clear. Transfer arrives late, so
# the reservation enters the counter's increment through one NAND and one AND beside the 1.0 gates;
# the rest is decoded from the turn, lane 3's flags and the register beforehand.
set has_point [eco_new_net u_point_path/release_has_point]
set lane3_last [eco_buffered $lane3_last]
set lane3_none [eco_buffered $lane3_none]
set lane3_final [eco_add_cell u_point_path/eco_lane3_final sg13g2_and2_1 \
  [list A $turn_three B $lane3_last] X u_point_path/lane3_final {}]
set lane3_none_final [eco_add_cell u_point_path/eco_lane3_none_final sg13g2_and3_1 \
  [list A $turn_three B $lane3_last C $lane3_none] X u_point_path/lane3_none_final u_point_path/_4715_]
set empty_due [eco_add_cell u_point_path/eco_empty_due sg13g2_nor2b_1 \
  [list A $has_point B_N $lane3_none_final] Y u_point_path/empty_due u_point_path/_4715_]
set no_reserve [eco_add_cell u_point_path/eco_no_reserve sg13g2_nand2_1 \
  [list A $transfer B $empty_due] Y u_point_path/no_reserve_n u_point_path/_4715_]
set increment [eco_add_cell u_point_path/eco_increment sg13g2_and2_1 \
  [list A $no_point B $no_reserve] X u_point_path/increment_n u_point_path/_4716_]
eco_move_pin u_point_path/_4716_ B $increment
set keep [eco_add_cell u_point_path/eco_has_point_keep sg13g2_nor2b_1 \
  [list A $has_point B_N $no_point] Y u_point_path/has_point_keep_n {}]
set has_point_next [eco_add_cell u_point_path/eco_has_point_next sg13g2_a21oi_1 \
  [list A1 [eco_buffered $transfer] A2 $lane3_final B1 $keep] Y u_point_path/has_point_next {}]
eco_add_flop {u_point_path/release_has_point$_DFF_PP0_} $has_point_next $has_point \
  {u_point_path/resolved_final$_DFFE_PP0P_} reset

# LAST-POINT STAGE
# A final transfer without a point loads the pending register when no point is held, with lane and
# index forced to zero and pending_empty set.
set load_select [eco_add_cell u_point_path/eco_load_select sg13g2_a21o_1 \
  [list A1 $resolved_final A2 $pending_invalid B1 $resolved_point] X u_point_path/load_select \
  u_point_path/_2414_]
eco_move_pin u_point_path/_2414_ B $load_select
# The resolved register's output drives five loads already, so lane and index are cleared by
# ~resolved_no_point, which equals resolved_point whenever the pending register loads.
foreach bit {57 58 59 60} {
  set gate [eco_word_gate u_point_path "pending_word\[$bit\]"]
  set data [eco_pin_net $gate B1]
  set forced [eco_add_cell u_point_path/eco_word_$bit sg13g2_nor2b_1 \
    [list A $resolved_no_point B_N $data] Y u_point_path/word_$bit $gate]
  eco_move_pin $gate B1 $forced
}
set pending_empty [eco_new_net u_point_path/pending_empty]
set empty_next [eco_add_cell u_point_path/eco_pending_empty_next sg13g2_mux2_1 \
  [list A0 $pending_empty A1 $resolved_no_point S $pending_load] X u_point_path/pending_empty_next {}]
eco_add_flop {u_point_path/pending_empty$_DFFE_PP0P_} $empty_next $pending_empty \
  {u_point_path/pending_final$_DFFE_PP0P_} reset

# QUEUE: STORED BIT 61
# The port register of bit 61 exists in 1.0 with its data tied low; it now takes pending_empty.
set port_flop {u_point_queue/port_data[61]$_DFF_PP0_}
eco_remove_tie [eco_pin_net $port_flop D] sg13g2_tielo
eco_move_pin $port_flop D $pending_empty

# QUEUE: CAPTURE, SECOND ENTRY AND HEAD
# The SRAM's outputs drive at most 64 fF, and the free sites next to the capture flops lie far from
# the pins, so the read bit gets a buffer at the pin.
set macro_pin [eco_pin_net u_point_queue/u_queue/u_macro {A_DOUT[61]}]
set macro_bit [eco_add_cell u_point_queue/u_queue/eco_read_61 sg13g2_buf_2 [list A $macro_pin] X \
  {u_point_queue/u_queue/read_61} {u_point_queue/u_queue/u_macro {A_DOUT[61]}}]
set captured [eco_new_net {u_point_queue/captured_data\[61\]}]
set no_reset [eco_pin_net {u_point_queue/captured_data[60]$_DFF_P_} RESET_B]
eco_expect_driver $no_reset sg13g2_tiehi
eco_add_flop {u_point_queue/captured_data\[61\]$_DFF_P_} $macro_bit $captured \
  {u_point_queue/captured_data[60]$_DFF_P_} $no_reset

set next_gate u_point_queue/_0885_
eco_expect_master $next_gate sg13g2_a22oi_1
eco_expect_inputs $next_gate {A2 B1} [list [eco_pin_net {u_point_queue/captured_data[63]$_DFF_P_} Q] \
  [eco_pin_net {u_point_queue/next_word[61]$_DFFE_PP0P_} Q]]
set captured_valid [eco_pin_net {u_point_queue/captured_valid$_DFF_PP0_} Q]
set next_word [eco_new_net {u_point_queue/next_word\[62\]}]
set next_d [eco_add_cell u_point_queue/eco_next_data sg13g2_mux2_1 \
  [list A0 $next_word A1 $captured S $captured_valid] X u_point_queue/next_data {}]
eco_add_flop {u_point_queue/next_word\[62\]$_DFFE_PP0P_} $next_d $next_word \
  {u_point_queue/next_word[61]$_DFFE_PP0P_} reset

# The head's new bit copies the select of bit 61: next entry, hold or capture.
set head_gate u_point_queue/_0741_
set head_capture u_point_queue/_0742_
eco_expect_master $head_gate sg13g2_a22oi_1
eco_expect_master $head_capture sg13g2_nand2_1
eco_expect_inputs $head_gate {A1 B1} [list [eco_pin_net {u_point_queue/next_word[61]$_DFFE_PP0P_} Q] \
  [eco_pin_net {u_point_queue/head_word[61]$_DFFE_PP0P_} Q]]
eco_expect_inputs $head_capture {A} [list [eco_pin_net {u_point_queue/captured_data[63]$_DFF_P_} Q]]
set head_word [eco_new_net {u_point_queue/head_word\[62\]}]
set head_hold [eco_add_cell u_point_queue/eco_head_select sg13g2_a22oi_1 \
  [list A1 $next_word A2 [eco_pin_net $head_gate A2] B1 $head_word B2 [eco_pin_net $head_gate B2]] \
  Y u_point_queue/head_select_n {}]
set head_load [eco_add_cell u_point_queue/eco_head_capture sg13g2_nand2_1 \
  [list A $captured B [eco_pin_net $head_capture B]] Y u_point_queue/head_capture_n {}]
set head_d [eco_add_cell u_point_queue/eco_head_data sg13g2_nand2_1 [list A $head_hold B $head_load] \
  Y u_point_queue/head_data {}]
eco_add_flop {u_point_queue/head_word\[62\]$_DFFE_PP0P_} $head_d $head_word \
  {u_point_queue/head_word[61]$_DFFE_PP0P_} reset

# PORT
# pt_tdata[61] keeps its port buffer, which now takes the head's new bit.
set port_net [eco_pin_net port_buffer_0 A sg13g2_buf_2]
eco_expect_loads [eco_pin_net port_buffer_0 X] {}
eco_remove_tie $port_net sg13g2_tielo
eco_move_pin port_buffer_0 A $head_word

# PLACEMENT, CLOCK AND SCAN
eco_place_cells
eco_hang_flops
eco_check_fanout

# TIMING REPAIR
# Hold and setup are repaired on every endpoint that a new or reconnected pin reaches, with the
# flow's margins, by delay cells in front of the endpoint and by larger new cells.
eco_find_endpoints
eco_repair $::env(HOLD_SLACK_MARGIN) $::env(SETUP_SLACK_MARGIN)

# ROUTE
eco_route
eco_repair_routed 0.03

# FILL AND CHECK
filler_placement $::env(FILL_CELLS)
global_connect
eco_final_checks 0

# WRITE
eco_write $out
