// Histogram subsystem with four lanes under the shared top strip.
module hst_top
  import hst_pkg::*;
(
  input  logic                core_clk,
  // verilator lint_off SYNCASYNCNET
  input  logic                core_rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic                ring_clk,
  input  logic                ring_rst_n,
  input  logic                ring_en,
  input  logic                ring_sdi,
  output logic                ring_sdo,
  input  logic                scan_en,
  input  logic                test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0]         scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0]         scan_out,
  input  logic                tdc0_valid,
  input  logic [BIN_BITS-1:0] tdc0_bin,
  input  logic                tdc0_shot_end,
  input  logic                tdc1_valid,
  input  logic [BIN_BITS-1:0] tdc1_bin,
  input  logic                tdc1_shot_end,
  input  logic                tdc2_valid,
  input  logic [BIN_BITS-1:0] tdc2_bin,
  input  logic                tdc2_shot_end,
  input  logic                tdc3_valid,
  input  logic [BIN_BITS-1:0] tdc3_bin,
  input  logic                tdc3_shot_end,
  input  logic [AZ_BITS-1:0]  mir_az,
  input  logic [EL_BITS-1:0]  mir_el,
  input  logic                mir_settled,
  output logic                mir_cmd_valid,
  output logic                mir_cmd_step,
  output logic                pt_tvalid,
  output logic [63:0]         pt_tdata,
  output logic                pt_tlast,
  input  logic                pt_tready
);

  // TOP SEGMENT FIELDS
  localparam int ENABLE_BIT = 0;
  localparam int LANES_NEEDED_LSB = 1;
  localparam int TIMEOUT_LSB = 4;
  localparam int CLEAR_STATUS_BIT = 12;
  localparam int MAP_CMD_LSB = 13;
  localparam int MAP_ADDRESS_LSB = 15;
  localparam int MAP_DATA_LSB = 24;
  localparam int CONTENTION_LSB = 88;

  localparam logic [TOP_SEGMENT_BITS-1:0] SEGMENT_RESET =
    (TOP_SEGMENT_BITS'(4) << LANES_NEEDED_LSB) | (TOP_SEGMENT_BITS'(64) << TIMEOUT_LSB);
  localparam logic [TOP_SEGMENT_BITS-1:0] SEGMENT_UPDATE = (TOP_SEGMENT_BITS'(1) << CONTENTION_LSB) - 1;
  localparam logic [TOP_SEGMENT_BITS-1:0] SEGMENT_ACTION = TOP_SEGMENT_BITS'(7) << CLEAR_STATUS_BIT;
  localparam logic [TOP_SEGMENT_BITS-1:0] SEGMENT_STATUS = ~((TOP_SEGMENT_BITS'(1) << MAP_DATA_LSB) - 1);

  // RESETS
  // The map's port registers take a reset that is synchronized at assertion
  // too, so its macro inputs never change inside the hold window.
  // verilator lint_off SYNCASYNCNET
  logic core_rst_n_sync;                               // also disables the assertions
  // verilator lint_on SYNCASYNCNET
  logic map_rst_n;

  hst_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n_sync)
  );

  hst_sync u_map_reset_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (map_rst_n)
  );

  // The map's read data is cleared only while both resets are asserted, as at power-up.
  logic map_ring_rst_n;
  logic map_data_rst_n;

  hst_sync u_map_ring_reset_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (ring_rst_n),
    .q     (map_ring_rst_n)
  );

  assign map_data_rst_n = map_rst_n | map_ring_rst_n;

  // REGISTER RING
  logic [LANES:0]                ring_chain;
  logic [TOP_SEGMENT_BITS-1:0]   segment_config;
  logic [TOP_SEGMENT_BITS-1:0]   segment_action;
  logic                          segment_action_valid;
  logic [TOP_SEGMENT_BITS-1:0]   segment_status;
  logic [15:0]                   contention;
  logic [LANES-1:0]              lane_timeout;
  logic [63:0]                   map_read_data;

  assign segment_status = {lane_timeout, contention, map_read_data, MAP_DATA_LSB'(0)};

  hst_ring_segment #(
    .BITS        (TOP_SEGMENT_BITS),
    .RESET_VALUE (SEGMENT_RESET),
    .UPDATE_MASK (SEGMENT_UPDATE),
    .ACTION_MASK (SEGMENT_ACTION),
    .STATUS_MASK (SEGMENT_STATUS)
  ) u_segment (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_rst_n_sync (core_rst_n_sync),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .ring_en         (ring_en),
    .ring_sdi        (ring_sdi),
    .ring_sdo        (ring_chain[0]),
    .config_core     (segment_config),
    .action_core     (segment_action),
    .action_valid    (segment_action_valid),
    .status_core     (segment_status)
  );

  assign ring_sdo = ring_chain[LANES];

  // LANES
  logic [LANES-1:0]                    lane_conf_valid;
  logic [LANES-1:0][COUNT_BITS-1:0]    lane_conf_peak1;
  // The peaks' bins are not used by the controller.
  // verilator lint_off UNUSEDSIGNAL
  logic [LANES-1:0][BIN_BITS-1:0]      lane_conf_bin1;
  logic [LANES-1:0][COUNT_BITS-1:0]    lane_conf_peak2;
  logic [LANES-1:0][BIN_BITS-1:0]      lane_conf_bin2;
  // verilator lint_on UNUSEDSIGNAL
  logic [LANES-1:0][TOTAL_BITS-1:0]    lane_conf_total;
  logic [LANES-1:0][SHOT_TAG_BITS-1:0] lane_conf_tag;
  logic [LANES-1:0]                    lane_release_req;
  logic [LANES-1:0][1:0]               lane_release_shot;
  logic [LANES-1:0]                    lane_sweep_busy;
  logic [LANES-1:0]                    ret_valid;
  logic [LANES-1:0]                    ret_ready;
  logic [LANES-1:0][BIN_BITS-1:0]      ret_bin;
  logic [LANES-1:0][FRAC_BITS-1:0]     ret_frac;
  logic [LANES-1:0][AMP_BITS-1:0]      ret_amp;
  logic [LANES-1:0][TOTAL_BITS-1:0]    ret_total;
  logic [LANES-1:0][1:0]               ret_index;
  logic [LANES-1:0]                    ret_last;
  logic [LANES-1:0]                    ret_none;

  hst_lane u_lane0 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_en      (ring_en),
    .ring_sdi     (ring_chain[0]),
    .ring_sdo     (ring_chain[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .tdc_valid    (tdc0_valid),
    .tdc_bin      (tdc0_bin),
    .tdc_shot_end (tdc0_shot_end),
    .conf_valid   (lane_conf_valid[0]),
    .conf_peak1   (lane_conf_peak1[0]),
    .conf_bin1    (lane_conf_bin1[0]),
    .conf_peak2   (lane_conf_peak2[0]),
    .conf_bin2    (lane_conf_bin2[0]),
    .conf_total   (lane_conf_total[0]),
    .conf_tag     (lane_conf_tag[0]),
    .release_req  (lane_release_req[0]),
    .release_shot (lane_release_shot[0]),
    .sweep_busy   (lane_sweep_busy[0]),
    .ret_valid    (ret_valid[0]),
    .ret_ready    (ret_ready[0]),
    .ret_bin      (ret_bin[0]),
    .ret_frac     (ret_frac[0]),
    .ret_amp      (ret_amp[0]),
    .ret_total    (ret_total[0]),
    .ret_index    (ret_index[0]),
    .ret_last     (ret_last[0]),
    .ret_none     (ret_none[0])
  );

  hst_lane u_lane1 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_en      (ring_en),
    .ring_sdi     (ring_chain[1]),
    .ring_sdo     (ring_chain[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .tdc_valid    (tdc1_valid),
    .tdc_bin      (tdc1_bin),
    .tdc_shot_end (tdc1_shot_end),
    .conf_valid   (lane_conf_valid[1]),
    .conf_peak1   (lane_conf_peak1[1]),
    .conf_bin1    (lane_conf_bin1[1]),
    .conf_peak2   (lane_conf_peak2[1]),
    .conf_bin2    (lane_conf_bin2[1]),
    .conf_total   (lane_conf_total[1]),
    .conf_tag     (lane_conf_tag[1]),
    .release_req  (lane_release_req[1]),
    .release_shot (lane_release_shot[1]),
    .sweep_busy   (lane_sweep_busy[1]),
    .ret_valid    (ret_valid[1]),
    .ret_ready    (ret_ready[1]),
    .ret_bin      (ret_bin[1]),
    .ret_frac     (ret_frac[1]),
    .ret_amp      (ret_amp[1]),
    .ret_total    (ret_total[1]),
    .ret_index    (ret_index[1]),
    .ret_last     (ret_last[1]),
    .ret_none     (ret_none[1])
  );

  hst_lane u_lane2 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_en      (ring_en),
    .ring_sdi     (ring_chain[2]),
    .ring_sdo     (ring_chain[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .tdc_valid    (tdc2_valid),
    .tdc_bin      (tdc2_bin),
    .tdc_shot_end (tdc2_shot_end),
    .conf_valid   (lane_conf_valid[2]),
    .conf_peak1   (lane_conf_peak1[2]),
    .conf_bin1    (lane_conf_bin1[2]),
    .conf_peak2   (lane_conf_peak2[2]),
    .conf_bin2    (lane_conf_bin2[2]),
    .conf_total   (lane_conf_total[2]),
    .conf_tag     (lane_conf_tag[2]),
    .release_req  (lane_release_req[2]),
    .release_shot (lane_release_shot[2]),
    .sweep_busy   (lane_sweep_busy[2]),
    .ret_valid    (ret_valid[2]),
    .ret_ready    (ret_ready[2]),
    .ret_bin      (ret_bin[2]),
    .ret_frac     (ret_frac[2]),
    .ret_amp      (ret_amp[2]),
    .ret_total    (ret_total[2]),
    .ret_index    (ret_index[2]),
    .ret_last     (ret_last[2]),
    .ret_none     (ret_none[2])
  );

  hst_lane u_lane3 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_en      (ring_en),
    .ring_sdi     (ring_chain[3]),
    .ring_sdo     (ring_chain[4]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16]),
    .tdc_valid    (tdc3_valid),
    .tdc_bin      (tdc3_bin),
    .tdc_shot_end (tdc3_shot_end),
    .conf_valid   (lane_conf_valid[3]),
    .conf_peak1   (lane_conf_peak1[3]),
    .conf_bin1    (lane_conf_bin1[3]),
    .conf_peak2   (lane_conf_peak2[3]),
    .conf_bin2    (lane_conf_bin2[3]),
    .conf_total   (lane_conf_total[3]),
    .conf_tag     (lane_conf_tag[3]),
    .release_req  (lane_release_req[3]),
    .release_shot (lane_release_shot[3]),
    .sweep_busy   (lane_sweep_busy[3]),
    .ret_valid    (ret_valid[3]),
    .ret_ready    (ret_ready[3]),
    .ret_bin      (ret_bin[3]),
    .ret_frac     (ret_frac[3]),
    .ret_amp      (ret_amp[3]),
    .ret_total    (ret_total[3]),
    .ret_index    (ret_index[3]),
    .ret_last     (ret_last[3]),
    .ret_none     (ret_none[3])
  );

  // The top's own four chains are stitched after placement.
  assign scan_out[3:0] = '0;

  // STRIP HOPS
  logic [LANES-1:0]                    hop_conf_valid;
  logic [LANES-1:0][SHOT_TAG_BITS-1:0] hop_conf_tag;
  logic [LANES-1:0][COUNT_BITS-1:0]    hop_conf_peak1;
  logic [LANES-1:0][COUNT_BITS-1:0]    hop_conf_peak2;
  logic [LANES-1:0][TOTAL_BITS-1:0]    hop_conf_total;
  logic [LANES-1:0]                    hop_sweep_busy;
  logic                                release_valid;
  logic [1:0]                          release_shot;
  logic                                release_forced;

  hst_lane_hop u_hop0 (
    .clk               (core_clk),
    .rst_n             (core_rst_n_sync),
    .lane_conf_valid   (lane_conf_valid[0]),
    .lane_conf_tag     (lane_conf_tag[0]),
    .lane_conf_peak1   (lane_conf_peak1[0]),
    .lane_conf_peak2   (lane_conf_peak2[0]),
    .lane_conf_total   (lane_conf_total[0]),
    .lane_sweep_busy   (lane_sweep_busy[0]),
    .conf_valid        (hop_conf_valid[0]),
    .conf_tag          (hop_conf_tag[0]),
    .conf_peak1        (hop_conf_peak1[0]),
    .conf_peak2        (hop_conf_peak2[0]),
    .conf_total        (hop_conf_total[0]),
    .sweep_busy        (hop_sweep_busy[0]),
    .release_valid     (release_valid),
    .release_shot      (release_shot),
    .lane_release_req  (lane_release_req[0]),
    .lane_release_shot (lane_release_shot[0])
  );

  hst_lane_hop u_hop1 (
    .clk               (core_clk),
    .rst_n             (core_rst_n_sync),
    .lane_conf_valid   (lane_conf_valid[1]),
    .lane_conf_tag     (lane_conf_tag[1]),
    .lane_conf_peak1   (lane_conf_peak1[1]),
    .lane_conf_peak2   (lane_conf_peak2[1]),
    .lane_conf_total   (lane_conf_total[1]),
    .lane_sweep_busy   (lane_sweep_busy[1]),
    .conf_valid        (hop_conf_valid[1]),
    .conf_tag          (hop_conf_tag[1]),
    .conf_peak1        (hop_conf_peak1[1]),
    .conf_peak2        (hop_conf_peak2[1]),
    .conf_total        (hop_conf_total[1]),
    .sweep_busy        (hop_sweep_busy[1]),
    .release_valid     (release_valid),
    .release_shot      (release_shot),
    .lane_release_req  (lane_release_req[1]),
    .lane_release_shot (lane_release_shot[1])
  );

  hst_lane_hop u_hop2 (
    .clk               (core_clk),
    .rst_n             (core_rst_n_sync),
    .lane_conf_valid   (lane_conf_valid[2]),
    .lane_conf_tag     (lane_conf_tag[2]),
    .lane_conf_peak1   (lane_conf_peak1[2]),
    .lane_conf_peak2   (lane_conf_peak2[2]),
    .lane_conf_total   (lane_conf_total[2]),
    .lane_sweep_busy   (lane_sweep_busy[2]),
    .conf_valid        (hop_conf_valid[2]),
    .conf_tag          (hop_conf_tag[2]),
    .conf_peak1        (hop_conf_peak1[2]),
    .conf_peak2        (hop_conf_peak2[2]),
    .conf_total        (hop_conf_total[2]),
    .sweep_busy        (hop_sweep_busy[2]),
    .release_valid     (release_valid),
    .release_shot      (release_shot),
    .lane_release_req  (lane_release_req[2]),
    .lane_release_shot (lane_release_shot[2])
  );

  hst_lane_hop u_hop3 (
    .clk               (core_clk),
    .rst_n             (core_rst_n_sync),
    .lane_conf_valid   (lane_conf_valid[3]),
    .lane_conf_tag     (lane_conf_tag[3]),
    .lane_conf_peak1   (lane_conf_peak1[3]),
    .lane_conf_peak2   (lane_conf_peak2[3]),
    .lane_conf_total   (lane_conf_total[3]),
    .lane_sweep_busy   (lane_sweep_busy[3]),
    .conf_valid        (hop_conf_valid[3]),
    .conf_tag          (hop_conf_tag[3]),
    .conf_peak1        (hop_conf_peak1[3]),
    .conf_peak2        (hop_conf_peak2[3]),
    .conf_total        (hop_conf_total[3]),
    .sweep_busy        (hop_sweep_busy[3]),
    .release_valid     (release_valid),
    .release_shot      (release_shot),
    .lane_release_req  (lane_release_req[3]),
    .lane_release_shot (lane_release_shot[3])
  );

  // A release is allowed only after a full sweep time, so no lane is still
  // sweeping when a release without contention reaches it.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_release_check
    release_meets_idle_lane : assert property (
      @(posedge core_clk) disable iff (!core_rst_n)
      lane_release_req[lane] |-> !lane_sweep_busy[lane]
    );
  end

  // REGION MAP
  logic [AZ_BITS-1:0] position_az;
  logic [EL_BITS-1:0] position_el;
  logic               entry_busy;
  logic               entry_ok;
  logic [15:0]        min_shots;
  logic [15:0]        max_shots;
  logic [15:0]        snr_thr;
  logic [17:0]        snr_thr_triple;
  logic [15:0]        sep_thr;

  hst_region_map u_region_map (
    .clk            (core_clk),
    .rst_n          (map_rst_n),
    .data_rst_n     (map_data_rst_n),
    .scan_en        (scan_en),
    .mir_az         (mir_az),
    .mir_el         (mir_el),
    .mir_settled    (mir_settled),
    .access_valid   (segment_action_valid),
    .access_cmd     (segment_action[MAP_CMD_LSB +: 2]),
    .access_address (segment_config[MAP_ADDRESS_LSB +: REGION_BITS]),
    .access_data    (segment_config[MAP_DATA_LSB +: 64]),
    .read_data      (map_read_data),
    .position_az    (position_az),
    .position_el    (position_el),
    .entry_busy     (entry_busy),
    .entry_ok       (entry_ok),
    .min_shots      (min_shots),
    .max_shots      (max_shots),
    .snr_thr        (snr_thr),
    .snr_thr_triple (snr_thr_triple),
    .sep_thr        (sep_thr)
  );

  // DWELL CONTROLLER
  // The checks in the controller and the queue also take the raw reset, as in the lanes, since
  // a synchronizer that starts high in simulation is cleared only by the first clock edge.
  hst_dwell u_dwell (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .rst_n_raw      (core_rst_n),
    .conf_valid     (hop_conf_valid),
    .conf_tag       (hop_conf_tag),
    .conf_peak1     (hop_conf_peak1),
    .conf_peak2     (hop_conf_peak2),
    .conf_total     (hop_conf_total),
    .sweep_busy     (hop_sweep_busy),
    .entry_busy     (entry_busy),
    .entry_ok       (entry_ok),
    .min_shots      (min_shots),
    .max_shots      (max_shots),
    .snr_thr        (snr_thr),
    .snr_thr_triple (snr_thr_triple),
    .sep_thr        (sep_thr),
    .enable         (segment_config[ENABLE_BIT]),
    .lanes_needed   (segment_config[LANES_NEEDED_LSB +: 3]),
    .timeout        (segment_config[TIMEOUT_LSB +: TIMEOUT_BITS]),
    .clear_status   (segment_action_valid & segment_action[CLEAR_STATUS_BIT]),
    .mir_cmd_valid  (mir_cmd_valid),
    .mir_cmd_step   (mir_cmd_step),
    .release_valid  (release_valid),
    .release_shot   (release_shot),
    .release_forced (release_forced),
    .contention     (contention),
    .lane_timeout   (lane_timeout)
  );

  // POINTS
  logic        push_valid;
  logic [62:0] push_word;
  logic        push_last;
  logic        queue_read;

  hst_point_path u_point_path (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .ret_valid      (ret_valid),
    .ret_ready      (ret_ready),
    .ret_bin        (ret_bin),
    .ret_frac       (ret_frac),
    .ret_amp        (ret_amp),
    .ret_total      (ret_total),
    .ret_index      (ret_index),
    .ret_last       (ret_last),
    .ret_none       (ret_none),
    .release_latch  (release_valid),
    .release_forced (release_forced),
    .position_az    (position_az),
    .position_el    (position_el),
    .push_valid     (push_valid),
    .push_word      (push_word),
    .push_last      (push_last),
    .queue_read     (queue_read)
  );

  hst_point_queue u_point_queue (
    .clk        (core_clk),
    .rst_n      (core_rst_n_sync),
    .rst_n_raw  (core_rst_n),
    .scan_en    (scan_en),
    .push_valid (push_valid),
    .push_word  (push_word),
    .push_last  (push_last),
    .queue_read (queue_read),
    .pt_tvalid  (pt_tvalid),
    .pt_tdata   (pt_tdata),
    .pt_tlast   (pt_tlast),
    .pt_tready  (pt_tready)
  );

endmodule
