// Dwell controller that gathers each shot's four confidence words and holds or releases the cell.
module hst_dwell
  import hst_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   rst_n_raw,  // raw, for the checks only

  // words after the first strip hop (E8)
  input  logic [LANES-1:0]                       conf_valid,
  input  logic [LANES-1:0][SHOT_TAG_BITS-1:0]    conf_tag,
  input  logic [LANES-1:0][COUNT_BITS-1:0]       conf_peak1,
  input  logic [LANES-1:0][COUNT_BITS-1:0]       conf_peak2,
  input  logic [LANES-1:0][TOTAL_BITS-1:0]       conf_total,
  input  logic [LANES-1:0]                       sweep_busy,

  // region entry in force, changed only while entry_busy is low
  output logic                                   entry_busy,
  input  logic                                   entry_ok,
  input  logic [SHOT_COUNT_BITS-1:0]             min_shots,
  input  logic [SHOT_COUNT_BITS-1:0]             max_shots,
  input  logic [COUNT_BITS-1:0]                  snr_thr,
  input  logic [COUNT_BITS+1:0]                  snr_thr_triple,
  input  logic [COUNT_BITS-1:0]                  sep_thr,

  // configuration
  input  logic                                   enable,
  input  logic [2:0]                             lanes_needed,
  input  logic [TIMEOUT_BITS-1:0]                timeout,
  input  logic                                   clear_status,

  // steering command at the east pins (E12)
  output logic                                   mir_cmd_valid,
  output logic                                   mir_cmd_step,

  // release and the next shot number, first hop towards the lanes (D+1)
  output logic                                   release_valid,
  output logic [1:0]                             release_shot,
  output logic                                   release_forced,  // released with too few confident lanes

  // status
  output logic [15:0]                            contention,
  output logic [LANES-1:0]                       lane_timeout
);

  localparam int PRODUCT_BITS = COUNT_BITS + TOTAL_BITS + 1;
  localparam int DWELL_BITS = $clog2(MIN_DWELL);
  localparam logic [DWELL_BITS-1:0] DWELL_LAST = DWELL_BITS'(MIN_DWELL - 1);

  // SECOND HOP AND THRESHOLD PRODUCTS (E9)
  // snr_thr x total is reduced to carry-save form here, so that E10 holds
  // only the final add and the compare.
  logic [LANES-1:0]                    word_valid;
  logic [LANES-1:0][SHOT_TAG_BITS-1:0] word_tag;
  logic [LANES-1:0][COUNT_BITS-1:0]    word_peak1;
  logic [LANES-1:0][COUNT_BITS-1:0]    word_peak2;
  logic [LANES-1:0][PRODUCT_BITS-1:0]  product_sum;
  logic [LANES-1:0][PRODUCT_BITS-1:0]  product_carry;
  logic [LANES-1:0][PRODUCT_BITS-1:0]  word_sum;
  logic [LANES-1:0][PRODUCT_BITS-1:0]  word_carry;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_product
    hst_threshold_product #(
      .WIDTH (PRODUCT_BITS)
    ) u_product (
      .threshold        (snr_thr),
      .threshold_triple (snr_thr_triple),
      .total            (conf_total[lane]),
      .sum              (product_sum[lane]),
      .carry            (product_carry[lane])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= '0;
      word_tag <= '0;
      word_peak1 <= '0;
      word_peak2 <= '0;
      word_sum <= '0;
      word_carry <= '0;
    end else begin
      word_valid <= conf_valid;
      word_tag <= conf_tag;
      word_peak1 <= conf_peak1;
      word_peak2 <= conf_peak2;
      word_sum <= product_sum;
      word_carry <= product_carry;
    end
  end

  // LANE TESTS (E10)
  // The SNR test is peak1 x 2^15 - floor_product - 1 >= 0. Its three terms are compressed to two
  // rows, and the sign of their sum plus 1 is the top bits with the carry into bit 43. That carry
  // is taken in three chunks, registered at E10 as a generate and a propagate bit a chunk, and
  // joined at E11, so that no carry runs the whole width in one cycle.
  localparam int LOW_BITS = 15;
  localparam int MIDDLE_BITS = 14;
  localparam int HIGH_BITS = PRODUCT_BITS - 1 - LOW_BITS - MIDDLE_BITS;

  logic [SHOT_TAG_BITS-1:0]               expected_tag;
  logic                                   buffer;
  logic [1:0]                             shot_number;
  logic [LANES-1:0][PRODUCT_BITS-1:0]     peak_scaled;
  logic [LANES-1:0][PRODUCT_BITS-1:0]     test_sum;
  logic [LANES-1:0][PRODUCT_BITS-1:0]     test_carry;
  logic [LANES-1:0][LOW_BITS:0]           low_total;
  logic [LANES-1:0][MIDDLE_BITS:0]        middle_total;
  logic [LANES-1:0][HIGH_BITS:0]          high_total;
  logic [LANES-1:0]                       separation_pass;
  logic [LANES-1:0]                       take;

  assign expected_tag = {buffer, shot_number};

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      peak_scaled[lane] = PRODUCT_BITS'(word_peak1[lane]) << 15;
      test_sum[lane] = peak_scaled[lane] ^ ~word_sum[lane] ^ ~word_carry[lane];
      test_carry[lane] = ((peak_scaled[lane] & ~word_sum[lane])
                         | (peak_scaled[lane] & ~word_carry[lane])
                         | (~word_sum[lane] & ~word_carry[lane])) << 1;
      low_total[lane] = {1'b0, test_sum[lane][LOW_BITS-1:0]}
                      + {1'b0, test_carry[lane][LOW_BITS-1:0]}
                      + (LOW_BITS + 1)'(1);
      middle_total[lane] = {1'b0, test_sum[lane][LOW_BITS +: MIDDLE_BITS]}
                         + {1'b0, test_carry[lane][LOW_BITS +: MIDDLE_BITS]};
      high_total[lane] = {1'b0, test_sum[lane][LOW_BITS+MIDDLE_BITS +: HIGH_BITS]}
                       + {1'b0, test_carry[lane][LOW_BITS+MIDDLE_BITS +: HIGH_BITS]};
      separation_pass[lane] = {1'b0, word_peak1[lane]} >= {1'b0, word_peak2[lane]} + {1'b0, sep_thr};
      take[lane] = word_valid[lane] & (word_tag[lane] == expected_tag);
    end
  end

  // SNR TEST JOINED (E11)
  logic [LANES-1:0] tested_take;
  logic [LANES-1:0] tested_separation;
  logic [LANES-1:0] tested_top;
  logic [LANES-1:0] tested_low_carry;
  logic [LANES-1:0] tested_middle_generate;
  logic [LANES-1:0] tested_middle_propagate;
  logic [LANES-1:0] tested_high_generate;
  logic [LANES-1:0] tested_high_propagate;
  logic [LANES-1:0] top_carry;
  logic [LANES-1:0] snr_pass;

  assign top_carry = tested_high_generate
                   | (tested_high_propagate & tested_middle_generate)
                   | (tested_high_propagate & tested_middle_propagate & tested_low_carry);
  assign snr_pass = ~(tested_top ^ top_carry);

  // SHOT GATHERING
  logic                    shot_open;
  logic [TIMEOUT_BITS-1:0] shot_age;
  logic [LANES-1:0]        taken;
  logic [LANES-1:0]        confident;
  logic [LANES-1:0]        confident_now;
  logic                    all_taken;
  logic                    timed_out;
  logic                    close;

  assign all_taken = &taken;
  assign timed_out = shot_open & (shot_age == timeout);
  assign close = shot_open & (all_taken | timed_out);

  // The word tested at E10 joins the shot's confident lanes at E11.
  assign confident_now = confident | (tested_take & tested_separation & snr_pass);

  // A word that arrives at the closing edge belongs to the closing shot and is dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shot_open <= 1'b0;
      shot_age <= '0;
      taken <= '0;
      confident <= '0;
      tested_take <= '0;
    end else if (close) begin
      shot_open <= 1'b0;
      shot_age <= '0;
      taken <= '0;
      confident <= '0;
      tested_take <= '0;
    end else begin
      taken <= taken | take;
      confident <= confident_now;
      tested_take <= take;
      if (!shot_open && (|take)) begin
        shot_open <= 1'b1;
        shot_age <= '0;
      end else if (shot_open) begin
        shot_age <= shot_age + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tested_separation <= '0;
      tested_top <= '0;
      tested_low_carry <= '0;
      tested_middle_generate <= '0;
      tested_middle_propagate <= '0;
      tested_high_generate <= '0;
      tested_high_propagate <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        tested_separation[lane] <= separation_pass[lane];
        tested_top[lane] <= test_sum[lane][PRODUCT_BITS-1] ^ test_carry[lane][PRODUCT_BITS-1];
        tested_low_carry[lane] <= low_total[lane][LOW_BITS];
        tested_middle_generate[lane] <= middle_total[lane][MIDDLE_BITS];
        tested_middle_propagate[lane] <= &middle_total[lane][MIDDLE_BITS-1:0];
        tested_high_generate[lane] <= high_total[lane][HIGH_BITS];
        tested_high_propagate[lane] <= &high_total[lane][HIGH_BITS-1:0];
      end
    end
  end

  // ENTRY IN USE
  // A word in the hop, the product stage or an open shot keeps the entry, so the lane tests and the
  // decision of one shot see one entry.
  assign entry_busy = (|conf_valid) | (|word_valid) | shot_open;

  // SHOT COUNT AGAINST THE ENTRY
  logic [SHOT_COUNT_BITS-1:0] shot_count;
  logic [SHOT_COUNT_BITS-1:0] shot_count_next;
  logic                       reach_min;
  logic                       reach_max;

  assign shot_count_next = (&shot_count) ? shot_count : shot_count + 1'b1;

  // The count changes only at decisions, which are a shot apart, so the
  // comparisons are taken a cycle ahead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reach_min <= 1'b0;
      reach_max <= 1'b0;
    end else begin
      reach_min <= shot_count_next >= min_shots;
      reach_max <= shot_count_next >= max_shots;
    end
  end

  // DECISION (E11)
  logic [2:0]            confident_lanes;
  logic                  enough_lanes;
  logic                  wanted;
  logic                  allowed;
  logic                  busy;
  logic                  release_now;
  logic                  contend;
  logic [DWELL_BITS-1:0] dwell_count;
  logic [1:0]            busy_late;

  always_comb begin
    confident_lanes = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      confident_lanes = confident_lanes + 3'(confident_now[lane]);
    end
  end

  assign enough_lanes = confident_lanes >= lanes_needed;
  assign wanted = enable & entry_ok & reach_min & (enough_lanes | reach_max);
  assign allowed = dwell_count == DWELL_LAST;
  assign busy = busy_late[1];
  assign release_now = close & wanted & allowed & ~busy;
  assign contend = close & wanted & allowed & busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_late <= '0;
    end else begin
      busy_late <= {busy_late[0], |sweep_busy};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer <= 1'b0;
      shot_number <= '0;
      shot_count <= '0;
    end else if (release_now) begin
      buffer <= ~buffer;
      shot_number <= '0;
      shot_count <= '0;
    end else if (close) begin
      shot_number <= shot_number + 1'b1;
      shot_count <= shot_count_next;
    end
  end

  // No release since reset counts as a full dwell.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_count <= DWELL_LAST;
    end else if (release_now) begin
      dwell_count <= '0;
    end else if (!allowed) begin
      dwell_count <= dwell_count + 1'b1;
    end
  end

  logic       decision_valid;
  logic       decision_release;
  logic       decision_forced;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      decision_release <= 1'b0;
      decision_forced <= 1'b0;
    end else begin
      decision_valid <= close;
      decision_release <= release_now;
      decision_forced <= release_now & ~enough_lanes;
    end
  end

  // COMMAND AND RELEASE (E12, D+1)
  // The lanes see the shot number change at every decision, and bring their own into step.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mir_cmd_valid <= 1'b0;
      mir_cmd_step <= 1'b0;
      release_valid <= 1'b0;
      release_shot <= '0;
      release_forced <= 1'b0;
    end else begin
      mir_cmd_valid <= decision_valid;
      mir_cmd_step <= decision_release;
      release_valid <= decision_release;
      release_shot <= shot_number;
      release_forced <= decision_forced;
    end
  end

  step_only_with_command : assert property (
    @(posedge clk) disable iff (!rst_n || !rst_n_raw)
    mir_cmd_step |-> mir_cmd_valid
  );

  // STATUS
  // Contention is counted a cycle after the decision, so the count stays off the decision's path.
  // A contention at a clear is dropped, as the clear would have removed it.
  logic contend_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      contend_late <= 1'b0;
    end else begin
      contend_late <= contend & ~clear_status;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      contention <= '0;
      lane_timeout <= '0;
    end else if (clear_status) begin
      contention <= '0;
      lane_timeout <= '0;
    end else begin
      if (contend_late && !(&contention)) begin
        contention <= contention + 1'b1;
      end
      if (close && !all_taken) begin
        lane_timeout <= lane_timeout | ~taken;
      end
    end
  end

endmodule
