// Local maxima of the filter output above the threshold, keeping the three largest.
module hst_peak_finder
  import hst_pkg::*;
(
  input  logic                            clk,            // gated outside a sweep
  input  logic                            rst_n,

  input  logic                            start,
  input  logic [AMP_BITS-1:0]             threshold,

  input  logic                            in_valid,
  input  logic [SWEEP_BINS*AMP_BITS-1:0]  in_amplitude,

  // KEPT PEAKS, RANK ORDER
  output logic                            done,           // the list is final
  output logic [RETURNS-1:0]              kept_valid,
  output logic [BIN_BITS-1:0]             kept_bin [RETURNS],
  output logic [AMP_BITS-1:0]             kept_left [RETURNS],
  output logic [AMP_BITS-1:0]             kept_amplitude [RETURNS],
  output logic [AMP_BITS-1:0]             kept_right [RETURNS]
);

  localparam int W = SWEEP_BINS;
  localparam int PAIRS = W / 2;                           // two neighbours are never both peaks
  localparam int ENTRIES = RETURNS + PAIRS;
  localparam int BLOCK_BITS = $clog2(SWEEP_STEPS);
  localparam int BLOCK_LAST = SWEEP_STEPS - 1;

  // CURRENT BLOCK
  logic                  current_valid;
  logic                  current_last;
  logic [BIN_BITS-1:0]   current_base;
  logic [AMP_BITS-1:0]   current [W];
  logic [AMP_BITS-1:0]   tail;                            // y of the bin below the block
  logic [BLOCK_BITS-1:0] block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_last <= 1'b0;
      block <= '0;
    end else if (start) begin
      current_valid <= 1'b0;
      current_last <= 1'b0;
      block <= '0;
    end else begin
      current_valid <= in_valid;
      current_last <= in_valid & (block == BLOCK_BITS'(BLOCK_LAST));
      if (in_valid) begin
        block <= block + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      current_base <= BIN_BITS'(block) * BIN_BITS'(W);
      tail <= current_valid ? current[W-1] : '0;
      for (int q = 0; q < W; q++) begin
        current[q] <= in_amplitude[q*AMP_BITS +: AMP_BITS];
      end
    end
  end

  // PEAK TEST
  logic [AMP_BITS-1:0] head;                              // y of the bin above the block
  logic [W-1:0]        peak;

  assign head = current_last ? '0 : in_amplitude[AMP_BITS-1:0];

  for (genvar q = 0; q < W; q++) begin : g_test
    logic [AMP_BITS-1:0] left;
    logic [AMP_BITS-1:0] right;

    if (q == 0) begin : g_first
      assign left = tail;
    end else begin : g_inner_left
      assign left = current[q-1];
    end

    if (q == W - 1) begin : g_last
      assign right = head;
    end else begin : g_inner_right
      assign right = current[q+1];
    end

    assign peak[q] = current_valid & (current[q] > threshold) & (current[q] > left) & (current[q] >= right);
  end

  // CANDIDATES, ONE A PAIR OF BINS
  logic                 candidate_valid [PAIRS];
  logic                 candidate_last;
  logic [BIN_BITS-1:0]  candidate_bin [PAIRS];
  logic [AMP_BITS-1:0]  candidate_left [PAIRS];
  logic [AMP_BITS-1:0]  candidate_amplitude [PAIRS];
  logic [AMP_BITS-1:0]  candidate_right [PAIRS];
  logic [AMP_BITS-1:0]  extended [W+2];                   // tail, block, head

  assign extended[0] = tail;
  assign extended[W+1] = head;
  for (genvar q = 0; q < W; q++) begin : g_extended
    assign extended[q+1] = current[q];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_last <= 1'b0;
      for (int c = 0; c < PAIRS; c++) begin
        candidate_valid[c] <= 1'b0;
      end
    end else if (start) begin
      candidate_last <= 1'b0;
      for (int c = 0; c < PAIRS; c++) begin
        candidate_valid[c] <= 1'b0;
      end
    end else begin
      candidate_last <= current_valid & current_last;
      for (int c = 0; c < PAIRS; c++) begin
        candidate_valid[c] <= peak[2*c] | peak[2*c+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < PAIRS; c++) begin
      if (peak[2*c]) begin
        candidate_bin[c] <= current_base + BIN_BITS'(2 * c);
        candidate_left[c] <= extended[2*c];
        candidate_amplitude[c] <= extended[2*c+1];
        candidate_right[c] <= extended[2*c+2];
      end else begin
        candidate_bin[c] <= current_base + BIN_BITS'(2 * c + 1);
        candidate_left[c] <= extended[2*c+1];
        candidate_amplitude[c] <= extended[2*c+2];
        candidate_right[c] <= extended[2*c+3];
      end
    end
  end

  // INSERTION
  // Entries are the kept peaks in rank order, then the candidates in bin order, so on equal
  // amplitude the lower index ranks first. The new slot p takes the valid entry that exactly
  // p valid entries rank above.
  logic                 entry_valid [ENTRIES];
  logic [BIN_BITS-1:0]  entry_bin [ENTRIES];
  logic [AMP_BITS-1:0]  entry_left [ENTRIES];
  logic [AMP_BITS-1:0]  entry_amplitude [ENTRIES];
  logic [AMP_BITS-1:0]  entry_right [ENTRIES];
  logic                 above [ENTRIES][ENTRIES];         // above[e][f]: e ranks above f
  logic [2:0]           rank [ENTRIES];
  logic                 select [RETURNS][ENTRIES];
  logic [RETURNS-1:0]   filled;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    if (e < RETURNS) begin : g_kept
      assign entry_valid[e] = kept_valid[e];
      assign entry_bin[e] = kept_bin[e];
      assign entry_left[e] = kept_left[e];
      assign entry_amplitude[e] = kept_amplitude[e];
      assign entry_right[e] = kept_right[e];
    end else begin : g_candidate
      assign entry_valid[e] = candidate_valid[e-RETURNS];
      assign entry_bin[e] = candidate_bin[e-RETURNS];
      assign entry_left[e] = candidate_left[e-RETURNS];
      assign entry_amplitude[e] = candidate_amplitude[e-RETURNS];
      assign entry_right[e] = candidate_right[e-RETURNS];
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_row
    for (genvar f = 0; f < ENTRIES; f++) begin : g_column
      if (e == f) begin : g_self
        assign above[e][f] = 1'b0;
      end else if (e < RETURNS && f < RETURNS) begin : g_both_kept
        assign above[e][f] = (e < f) & entry_valid[e] & entry_valid[f];
      end else if (e < f) begin : g_lower_index
        assign above[e][f] = entry_valid[e] & entry_valid[f] & ~(entry_amplitude[f] > entry_amplitude[e]);
      end else begin : g_higher_index
        assign above[e][f] = entry_valid[e] & entry_valid[f] & (entry_amplitude[e] > entry_amplitude[f]);
      end
    end
  end

  always_comb begin
    for (int f = 0; f < ENTRIES; f++) begin
      rank[f] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        rank[f] = rank[f] + 3'(above[e][f]);
      end
    end
    for (int p = 0; p < RETURNS; p++) begin
      filled[p] = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        select[p][e] = entry_valid[e] & (rank[e] == 3'(p));
        filled[p] = filled[p] | select[p][e];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_valid <= '0;
      done <= 1'b0;
    end else if (start) begin
      kept_valid <= '0;
      done <= 1'b0;
    end else begin
      done <= candidate_last;
      kept_valid <= filled;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < RETURNS; p++) begin
      kept_bin[p] <= '0;
      kept_left[p] <= '0;
      kept_amplitude[p] <= '0;
      kept_right[p] <= '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (select[p][e]) begin
          kept_bin[p] <= entry_bin[e];
          kept_left[p] <= entry_left[e];
          kept_amplitude[p] <= entry_amplitude[e];
          kept_right[p] <= entry_right[e];
        end
      end
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(current_valid && !current_last && !in_valid));

endmodule
