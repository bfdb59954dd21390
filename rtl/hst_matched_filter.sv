// Sixteen-tap matched filter of the laser template, SWEEP_BINS outputs a cycle, multiplierless.
module hst_matched_filter
  import hst_pkg::*;
(
  input  logic                              clk,           // gated outside a sweep
  input  logic                              rst_n,

  input  logic                              in_valid,
  input  logic [SWEEP_BINS*COUNT_BITS-1:0]  in_data,       // x[n] in bits n*16 of the block

  output logic                              out_valid,
  output logic [SWEEP_BINS*AMP_BITS-1:0]    out_amplitude  // y[n] in bits n*25 of the block
);

  localparam int W = SWEEP_BINS;
  localparam int LEAD = FILTER_LEAD;
  localparam int POSITIONS = LEAD * W + W + TAP_PEAK;      // outputs touched by one input block
  localparam int STORED = POSITIONS - W;                   // outputs carried to the next block

  // Template h = 2, 9, 24, 45, 64, 72, 68, 58, 46, 35, 26, 18, 12, 8, 5, 2. Every product is
  // built from the shared multiples x, 3x, 5x and 9x by shifts, and the remaining taps from a
  // neighbouring coefficient and one power-of-two difference (64 to 68 and 58, 24 to 26, 48 to
  // 46), following the differential coefficient method of Muhammad and Roy (section III).
  function automatic logic [AMP_BITS-1:0] product(
    input int                   tap,
    input logic [AMP_BITS-1:0]  times1,
    input logic [AMP_BITS-1:0]  times3,
    input logic [AMP_BITS-1:0]  times5,
    input logic [AMP_BITS-1:0]  times9
  );
    case (tap)
      0: product = times1 << 1;
      1: product = times9;
      2: product = times3 << 3;
      3: product = (times9 << 2) + times9;
      4: product = times1 << 6;
      5: product = times9 << 3;
      6: product = (times1 << 6) + (times1 << 2);
      7: product = (times1 << 6) - (times3 << 1);
      8: product = (times3 << 4) - (times1 << 1);
      9: product = (times1 << 5) + times3;
      10: product = (times3 << 3) + (times1 << 1);
      11: product = times9 << 1;
      12: product = times3 << 2;
      13: product = times1 << 3;
      14: product = times5;
      15: product = times1 << 1;
      default: product = '0;
    endcase
  endfunction

  // SAMPLE MULTIPLES (S1)
  logic                 sample_valid;
  logic                 sample_valid_before;
  logic [AMP_BITS-1:0]  times1 [W];
  logic [AMP_BITS-1:0]  times3 [W];
  logic [AMP_BITS-1:0]  times5 [W];
  logic [AMP_BITS-1:0]  times9 [W];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_valid_before <= 1'b0;
    end else begin
      sample_valid <= in_valid;
      sample_valid_before <= sample_valid;
    end
  end

  for (genvar s = 0; s < W; s++) begin : g_multiple
    logic [COUNT_BITS-1:0] x;

    assign x = in_data[s*COUNT_BITS +: COUNT_BITS];

    always_ff @(posedge clk) begin
      times1[s] <= AMP_BITS'(x);
      times3[s] <= AMP_BITS'(x) + (AMP_BITS'(x) << 1);
      times5[s] <= AMP_BITS'(x) + (AMP_BITS'(x) << 2);
      times9[s] <= AMP_BITS'(x) + (AMP_BITS'(x) << 3);
    end
  end

  // TRANSPOSED ACCUMULATION
  // Position a holds the partial sum of output n = (i - LEAD) * W + a while block i is added.
  // The first W positions are complete and leave as the output block.
  logic [AMP_BITS-1:0]  carried [STORED];
  logic [AMP_BITS-1:0]  next_sum [POSITIONS];

  for (genvar a = 0; a < POSITIONS; a++) begin : g_position
    logic [AMP_BITS-1:0] base;
    logic [AMP_BITS-1:0] term [W];

    if (a < STORED) begin : g_carried
      assign base = carried[a];
    end else begin : g_fresh
      assign base = '0;
    end

    for (genvar s = 0; s < W; s++) begin : g_sample
      localparam int TAP = s + LEAD * W - a + TAP_PEAK;

      if (TAP >= 0 && TAP < TAPS) begin : g_tap
        assign term[s] = product(TAP, times1[s], times3[s], times5[s], times9[s]);
      end else begin : g_none
        assign term[s] = '0;
      end
    end

    if (W == 4) begin : g_four
      assign next_sum[a] = base + term[0] + term[1] + term[2] + term[3];
    end else begin : g_two
      assign next_sum[a] = base + term[0] + term[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < STORED; b++) begin
      carried[b] <= next_sum[b + W];
    end
    for (int q = 0; q < W; q++) begin
      out_amplitude[q*AMP_BITS +: AMP_BITS] <= next_sum[q];
    end
  end

  // OUTPUT VALID, LEAD BLOCKS BEHIND THE SAMPLES
  logic [LEAD-1:0] valid_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
      out_valid <= 1'b0;
    end else begin
      valid_delay <= {valid_delay[LEAD-2:0], sample_valid};
      out_valid <= valid_delay[LEAD-1];
    end
  end

  // CHECKS
  // Zero samples flow through between sweeps and during the post-reset clear, so a sweep
  // starts with every carried sum at zero.
  logic carried_clear;

  always_comb begin
    carried_clear = 1'b1;
    for (int b = 0; b < STORED; b++) begin
      carried_clear = carried_clear & (carried[b] == '0);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(sample_valid && !sample_valid_before && !carried_clear));

endmodule
