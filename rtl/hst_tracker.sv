// Two highest bins and stamp total of the accumulating buffer, and the confidence word.
module hst_tracker
  import hst_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     rst_n_raw,        // raw, for the checks only

  // NEW COUNTS FROM BOTH CHANNELS (M)
  input  logic                     count_valid0,
  input  logic [COUNT_BITS-1:0]    count0,
  input  logic [BIN_BITS-1:0]      count_bin0,
  input  logic                     count_valid1,
  input  logic [COUNT_BITS-1:0]    count1,
  input  logic [BIN_BITS-1:0]      count_bin1,

  // MARKERS (M)
  input  logic                     slot_word,
  input  logic [SHOT_TAG_BITS-1:0] slot_tag,
  input  logic                     slot_swap,

  // CONFIDENCE WORD (C, north pins)
  output logic                     conf_valid,
  output logic [COUNT_BITS-1:0]    conf_peak1,
  output logic [BIN_BITS-1:0]      conf_bin1,
  output logic [COUNT_BITS-1:0]    conf_peak2,
  output logic [BIN_BITS-1:0]      conf_bin2,
  output logic [TOTAL_BITS-1:0]    conf_total,
  output logic [SHOT_TAG_BITS-1:0] conf_tag,

  output logic [TOTAL_BITS-1:0]    released_total    // stamp total of the buffer last released
);

  logic                     stamp;
  logic [COUNT_BITS-1:0]    new_count;
  logic [BIN_BITS-1:0]      new_bin;

  logic [COUNT_BITS-1:0]    peak1;
  logic [BIN_BITS-1:0]      bin1;
  logic [COUNT_BITS-1:0]    peak2;
  logic [BIN_BITS-1:0]      bin2;
  logic [TOTAL_BITS-1:0]    total;

  logic                     held_word;
  logic [SHOT_TAG_BITS-1:0] held_tag;
  logic                     held_swap;

  logic                     same_first;
  logic                     same_second;
  logic                     above_first;
  logic                     above_second;

  // CHANNEL SELECT
  assign stamp = count_valid0 | count_valid1;
  assign new_count = ({COUNT_BITS{count_valid0}} & count0) | ({COUNT_BITS{count_valid1}} & count1);
  assign new_bin = ({BIN_BITS{count_valid0}} & count_bin0) | ({BIN_BITS{count_valid1}} & count_bin1);

  assign same_first = new_bin == bin1;
  assign same_second = new_bin == bin2;
  assign above_first = new_count > peak1;
  assign above_second = new_count > peak2;

  // TRACKER (T)
  // The swap marker clears the tracker as it leaves T. Stamps behind it belong to the
  // settling shot and are already dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak1 <= '0;
      bin1 <= '0;
      peak2 <= '0;
      bin2 <= '0;
      total <= '0;
    end else if (held_swap) begin
      peak1 <= '0;
      bin1 <= '0;
      peak2 <= '0;
      bin2 <= '0;
      total <= '0;
    end else if (stamp) begin
      if (total != TOTAL_BITS'(TOTAL_MAX)) begin
        total <= total + 1'b1;
      end
      if (same_first) begin
        peak1 <= new_count;
      end else if (same_second) begin
        if (above_first) begin
          peak1 <= new_count;
          bin1 <= new_bin;
          peak2 <= peak1;
          bin2 <= bin1;
        end else begin
          peak2 <= new_count;
        end
      end else if (above_first) begin
        peak1 <= new_count;
        bin1 <= new_bin;
        peak2 <= peak1;
        bin2 <= bin1;
      end else if (above_second) begin
        peak2 <= new_count;
        bin2 <= new_bin;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_word <= 1'b0;
      held_tag <= '0;
      held_swap <= 1'b0;
    end else begin
      held_word <= slot_word;
      held_tag <= slot_tag;
      held_swap <= slot_swap;
    end
  end

  // CONFIDENCE WORD (C)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      conf_valid <= 1'b0;
      conf_peak1 <= '0;
      conf_bin1 <= '0;
      conf_peak2 <= '0;
      conf_bin2 <= '0;
      conf_total <= '0;
      conf_tag <= '0;
    end else begin
      conf_valid <= held_word;
      if (held_word) begin
        conf_peak1 <= peak1;
        conf_bin1 <= bin1;
        conf_peak2 <= peak2;
        conf_bin2 <= bin2;
        conf_total <= total;
        conf_tag <= held_tag;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released_total <= '0;
    end else if (held_swap) begin
      released_total <= total;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n || !rst_n_raw) !(count_valid0 && count_valid1));
  assert property (@(posedge clk) disable iff (!rst_n || !rst_n_raw) !(held_swap && stamp));

endmodule
