// Histogram lane of one SPAD macro-pixel: accumulate, confidence words, sweep and returns.
module hst_lane
  import hst_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,

  // REGISTER RING
  input  logic                     ring_en,
  input  logic                     ring_sdi,
  output logic                     ring_sdo,

  // TEST
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [3:0]               scan_in,
  output logic [3:0]               scan_out,

  // TDC STREAM
  input  logic                     tdc_valid,
  input  logic [BIN_BITS-1:0]      tdc_bin,
  input  logic                     tdc_shot_end,

  // CONFIDENCE
  output logic                     conf_valid,
  output logic [COUNT_BITS-1:0]    conf_peak1,
  output logic [BIN_BITS-1:0]      conf_bin1,
  output logic [COUNT_BITS-1:0]    conf_peak2,
  output logic [BIN_BITS-1:0]      conf_bin2,
  output logic [TOTAL_BITS-1:0]    conf_total,
  output logic [SHOT_TAG_BITS-1:0] conf_tag,

  // DWELL
  input  logic                     release_req,
  input  logic [1:0]               release_shot,
  output logic                     sweep_busy,

  // RETURNS
  output logic                     ret_valid,
  input  logic                     ret_ready,
  output logic [BIN_BITS-1:0]      ret_bin,
  output logic [FRAC_BITS-1:0]     ret_frac,
  output logic [AMP_BITS-1:0]      ret_amp,
  output logic [TOTAL_BITS-1:0]    ret_total,
  output logic [1:0]               ret_index,
  output logic                     ret_last,
  output logic                     ret_none
);

  // Scan chains are stitched after placement.
  assign scan_out = 4'b0000;

  // RESET AND CONFIGURATION
  // The units' checks also take the raw reset. A synchronizer that starts high in simulation is
  // cleared only by the first clock edge, and a check at that edge can still read it high.
  logic                  core_reset_n;
  logic [AMP_BITS-1:0]   peak_threshold;

  hst_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_reset_n)
  );

  hst_ring_segment #(
    .BITS        (LANE_SEGMENT_BITS),
    .RESET_VALUE (25'd4096)
  ) u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_rst_n_sync (core_reset_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .ring_en         (ring_en),
    .ring_sdi        (ring_sdi),
    .ring_sdo        (ring_sdo),
    .config_core     (peak_threshold),
    .action_core     (),
    .action_valid    (),
    .status_core     ('0)
  );

  // INPUT STAGE
  logic                     clearing;
  logic                     swap_accept;
  logic                     buffer;
  logic                     stamp_valid;
  logic [BIN_BITS-1:0]      stamp_bin;
  logic                     stamp_buffer;
  logic                     slot_word;
  logic [SHOT_TAG_BITS-1:0] slot_tag;
  logic                     slot_swap;

  hst_lane_input u_input (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .tdc_valid    (tdc_valid),
    .tdc_bin      (tdc_bin),
    .tdc_shot_end (tdc_shot_end),
    .release_req  (release_req),
    .release_shot (release_shot),
    .clearing     (clearing),
    .sweep_busy   (sweep_busy),
    .swap_accept  (swap_accept),
    .buffer       (buffer),
    .stamp_valid  (stamp_valid),
    .stamp_bin    (stamp_bin),
    .stamp_buffer (stamp_buffer),
    .slot_word    (slot_word),
    .slot_tag     (slot_tag),
    .slot_swap    (slot_swap)
  );

  // SWEEP SEQUENCING
  logic                  return_done;
  logic                  sweep_start;
  logic [1:0]            operation_valid;
  logic [ROW_BITS-1:0]   operation_row;
  logic [1:0]            operation_banks;
  logic                  operation_deliver;

  hst_sweep_ctrl u_sweep (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .swap_accept       (swap_accept),
    .buffer            (buffer),
    .return_done       (return_done),
    .sweep_busy        (sweep_busy),
    .clearing          (clearing),
    .sweep_start       (sweep_start),
    .operation_valid   (operation_valid),
    .operation_row     (operation_row),
    .operation_banks   (operation_banks),
    .operation_deliver (operation_deliver)
  );

  // BUFFER CHANNELS
  // A channel's clock runs while its buffer accumulates and during every sweep or clear, which
  // covers the drain of the released buffer's last increments. Gates stay open in reset, so
  // that a reset already low at the start of a simulation still clears the gated registers.
  logic                              channel_clk [2];
  logic                              count_valid [2];
  logic [COUNT_BITS-1:0]             count [2];
  logic [BIN_BITS-1:0]               count_bin [2];
  logic                              sweep_valid [2];
  logic [SWEEP_BINS*COUNT_BITS-1:0]  sweep_data [2];
  logic [1:0]                        read_enable [2];
  logic [ROW_BITS-1:0]               read_row [2];
  logic [31:0]                       read_word0 [2];
  logic [31:0]                       read_word1 [2];
  logic [1:0]                        write_enable [2];
  logic [ROW_BITS-1:0]               write_row [2];
  logic [31:0]                       write_word [2];
  logic [31:0]                       write_mask [2];

  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic channel_enable;

    assign channel_enable = (buffer == 1'(c)) | sweep_busy | ~core_reset_n;

    hst_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (channel_enable),
      .test_enable (scan_en),
      .gated_clk   (channel_clk[c])
    );

    hst_bank_ctrl u_channel (
      .clk               (channel_clk[c]),
      .rst_n             (core_reset_n),
      .rst_n_raw         (core_rst_n),
      .stamp_valid       (stamp_valid & (stamp_buffer == 1'(c))),
      .stamp_bin         (stamp_bin),
      .operation_valid   (operation_valid[c]),
      .operation_row     (operation_row),
      .operation_banks   (operation_banks),
      .operation_deliver (operation_deliver),
      .read_enable       (read_enable[c]),
      .read_row          (read_row[c]),
      .read_word0        (read_word0[c]),
      .read_word1        (read_word1[c]),
      .write_enable      (write_enable[c]),
      .write_row         (write_row[c]),
      .write_word        (write_word[c]),
      .write_mask        (write_mask[c]),
      .count_valid       (count_valid[c]),
      .count             (count[c]),
      .count_bin         (count_bin[c]),
      .sweep_valid       (sweep_valid[c]),
      .sweep_data        (sweep_data[c])
    );

    hst_sram_2p512x32 u_bank0 (
      .clk          (channel_clk[c]),
      .scan_en      (scan_en),
      .read_enable  (read_enable[c][0]),
      .read_row     (read_row[c]),
      .read_word    (read_word0[c]),
      .write_enable (write_enable[c][0]),
      .write_row    (write_row[c]),
      .write_word   (write_word[c]),
      .write_mask   (write_mask[c])
    );

    hst_sram_2p512x32 u_bank1 (
      .clk          (channel_clk[c]),
      .scan_en      (scan_en),
      .read_enable  (read_enable[c][1]),
      .read_row     (read_row[c]),
      .read_word    (read_word1[c]),
      .write_enable (write_enable[c][1]),
      .write_row    (write_row[c]),
      .write_word   (write_word[c]),
      .write_mask   (write_mask[c])
    );
  end

  // TRACKER AND CONFIDENCE WORD
  logic [TOTAL_BITS-1:0] released_total;

  hst_tracker u_tracker (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .rst_n_raw      (core_rst_n),
    .count_valid0   (count_valid[0]),
    .count0         (count[0]),
    .count_bin0     (count_bin[0]),
    .count_valid1   (count_valid[1]),
    .count1         (count[1]),
    .count_bin1     (count_bin[1]),
    .slot_word      (slot_word),
    .slot_tag       (slot_tag),
    .slot_swap      (slot_swap),
    .conf_valid     (conf_valid),
    .conf_peak1     (conf_peak1),
    .conf_bin1      (conf_bin1),
    .conf_peak2     (conf_peak2),
    .conf_bin2      (conf_bin2),
    .conf_total     (conf_total),
    .conf_tag       (conf_tag),
    .released_total (released_total)
  );

  // SWEEP PATH, GATED OUTSIDE A SWEEP OR CLEAR
  logic                            sweep_clk;
  logic                            filter_valid;
  logic [SWEEP_BINS*AMP_BITS-1:0]  filter_amplitude;
  logic                            peaks_done;
  logic [RETURNS-1:0]              kept_valid;
  logic [BIN_BITS-1:0]             kept_bin [RETURNS];
  logic [AMP_BITS-1:0]             kept_left [RETURNS];
  logic [AMP_BITS-1:0]             kept_amplitude [RETURNS];
  logic [AMP_BITS-1:0]             kept_right [RETURNS];

  hst_clock_gate u_gate_sweep (
    .clk         (core_clk),
    .enable      (sweep_busy | ~core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  hst_matched_filter u_filter (
    .clk           (sweep_clk),
    .rst_n         (core_reset_n),
    .rst_n_raw     (core_rst_n),
    .in_valid      (sweep_valid[0] | sweep_valid[1]),
    .in_data       (sweep_data[0] | sweep_data[1]),
    .out_valid     (filter_valid),
    .out_amplitude (filter_amplitude)
  );

  hst_peak_finder u_peaks (
    .clk            (sweep_clk),
    .rst_n          (core_reset_n),
    .rst_n_raw      (core_rst_n),
    .start          (sweep_start),
    .threshold      (peak_threshold),
    .in_valid       (filter_valid),
    .in_amplitude   (filter_amplitude),
    .done           (peaks_done),
    .kept_valid     (kept_valid),
    .kept_bin       (kept_bin),
    .kept_left      (kept_left),
    .kept_amplitude (kept_amplitude),
    .kept_right     (kept_right)
  );

  // CENTROIDS AND RETURNS
  logic                  record_valid;
  logic                  record_ready;
  logic [BIN_BITS-1:0]   record_bin;
  logic [FRAC_BITS-1:0]  record_fraction;
  logic [AMP_BITS-1:0]   record_amplitude;
  logic [1:0]            record_index;
  logic                  record_last;
  logic                  record_none;

  hst_centroid u_centroid (
    .clk              (sweep_clk),
    .rst_n            (core_reset_n),
    .done             (peaks_done),
    .kept_valid       (kept_valid),
    .kept_bin         (kept_bin),
    .kept_left        (kept_left),
    .kept_amplitude   (kept_amplitude),
    .kept_right       (kept_right),
    .record_valid     (record_valid),
    .record_ready     (record_ready),
    .record_bin       (record_bin),
    .record_fraction  (record_fraction),
    .record_amplitude (record_amplitude),
    .record_index     (record_index),
    .record_last      (record_last),
    .record_none      (record_none)
  );

  hst_return_port u_returns (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .rst_n_raw        (core_rst_n),
    .record_valid     (record_valid),
    .record_ready     (record_ready),
    .record_bin       (record_bin),
    .record_fraction  (record_fraction),
    .record_amplitude (record_amplitude),
    .record_index     (record_index),
    .record_last      (record_last),
    .record_none      (record_none),
    .released_total   (released_total),
    .return_done      (return_done),
    .ret_valid        (ret_valid),
    .ret_ready        (ret_ready),
    .ret_bin          (ret_bin),
    .ret_frac         (ret_frac),
    .ret_amp          (ret_amp),
    .ret_total        (ret_total),
    .ret_index        (ret_index),
    .ret_last         (ret_last),
    .ret_none         (ret_none)
  );

endmodule
