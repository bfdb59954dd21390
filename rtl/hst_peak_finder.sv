// Local maxima of the filter output above the threshold, keeping the three largest.
module hst_peak_finder
  import hst_pkg::*;
(
  input  logic                            clk,            // gated outside a sweep
  input  logic                            rst_n,
  input  logic                            rst_n_raw,      // raw, for the checks only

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

  // The peak conditions inside the block are taken as the block is loaded. Only the last bin's
  // compare with the first bin of the next block is left for the test. A peak of a pair of bins
  // is the larger of the two, so that amplitude is kept for the insertion compares.
  logic [AMP_BITS-1:0] loaded [W];
  logic [AMP_BITS-1:0] loaded_tail;
  logic [W-1:0]        loaded_peak;
  logic [W-1:0]        inner_peak;
  logic [AMP_BITS-1:0] pair_maximum [PAIRS];

  assign loaded_tail = current_valid ? current[W-1] : '0;

  for (genvar q = 0; q < W; q++) begin : g_loaded
    logic [AMP_BITS-1:0] left;

    assign loaded[q] = in_amplitude[q*AMP_BITS +: AMP_BITS];

    if (q == 0) begin : g_first
      assign left = loaded_tail;
    end else begin : g_inner_left
      assign left = loaded[q-1];
    end

    if (q == W - 1) begin : g_last
      assign loaded_peak[q] = (loaded[q] > threshold) & (loaded[q] > left);
    end else begin : g_inner
      assign loaded_peak[q] = (loaded[q] > threshold) & (loaded[q] > left) & (loaded[q] >= loaded[q+1]);
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      current_base <= BIN_BITS'(block) * BIN_BITS'(W);
      tail <= loaded_tail;
      inner_peak <= loaded_peak;
      for (int c = 0; c < PAIRS; c++) begin
        pair_maximum[c] <= (loaded[2*c] >= loaded[2*c+1]) ? loaded[2*c] : loaded[2*c+1];
      end
      for (int q = 0; q < W; q++) begin
        current[q] <= loaded[q];
      end
    end
  end

  // PEAK TEST
  logic [AMP_BITS-1:0] head;                              // y of the bin above the block
  logic [W-1:0]        peak;

  assign head = current_last ? '0 : in_amplitude[AMP_BITS-1:0];

  for (genvar q = 0; q < W; q++) begin : g_test
    if (q == W - 1) begin : g_last
      assign peak[q] = current_valid & inner_peak[q] & (current[q] >= head);
    end else begin : g_inner
      assign peak[q] = current_valid & inner_peak[q];
    end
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

  // Two neighbours are never both peaks, so the lower bin's loaded condition picks the data.
  always_ff @(posedge clk) begin
    for (int c = 0; c < PAIRS; c++) begin
      if (inner_peak[2*c]) begin
        candidate_bin[c] <= current_base + BIN_BITS'(2 * c);
        candidate_left[c] <= extended[2*c];
        candidate_right[c] <= extended[2*c+2];
      end else begin
        candidate_bin[c] <= current_base + BIN_BITS'(2 * c + 1);
        candidate_left[c] <= extended[2*c+1];
        candidate_right[c] <= extended[2*c+3];
      end
      candidate_amplitude[c] <= pair_maximum[c];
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

  // Insertion compares, one cycle ahead. The next candidates are compared with every entry of
  // this cycle, and a kept slot is one of those entries, so its compare is picked by the select
  // of the edge that kept it. No compare is left in the insertion's loop.
  logic [AMP_BITS-1:0]  next_amplitude [PAIRS];
  logic                 next_greater [PAIRS][ENTRIES];    // next candidate c above entry e
  logic                 next_candidate_greater [PAIRS][PAIRS];
  logic                 greater [PAIRS][ENTRIES];
  logic                 candidate_greater [PAIRS][PAIRS]; // candidate c above candidate d
  logic                 selected [RETURNS][ENTRIES];      // select of the last edge
  logic                 over_kept [PAIRS][RETURNS];       // candidate c above kept slot p

  for (genvar c = 0; c < PAIRS; c++) begin : g_next
    assign next_amplitude[c] = pair_maximum[c];

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry_compare
      assign next_greater[c][e] = next_amplitude[c] > entry_amplitude[e];
    end

    for (genvar d = 0; d < PAIRS; d++) begin : g_candidate_compare
      if (d < c) begin : g_below
        assign next_candidate_greater[c][d] = next_amplitude[c] > next_amplitude[d];
      end else begin : g_none
        assign next_candidate_greater[c][d] = 1'b0;
      end
    end

    for (genvar p = 0; p < RETURNS; p++) begin : g_over_kept
      always_comb begin
        over_kept[c][p] = 1'b0;
        for (int e = 0; e < ENTRIES; e++) begin
          over_kept[c][p] = over_kept[c][p] | (selected[p][e] & greater[c][e]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    greater <= next_greater;
    candidate_greater <= next_candidate_greater;
    selected <= select;
  end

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
      end else if (e < RETURNS) begin : g_kept_first
        assign above[e][f] = entry_valid[e] & entry_valid[f] & ~over_kept[f-RETURNS][e];
      end else if (f < RETURNS) begin : g_candidate_first
        assign above[e][f] = entry_valid[e] & entry_valid[f] & over_kept[e-RETURNS][f];
      end else if (e < f) begin : g_lower_candidate
        assign above[e][f] = entry_valid[e] & entry_valid[f] & ~candidate_greater[f-RETURNS][e-RETURNS];
      end else begin : g_higher_candidate
        assign above[e][f] = entry_valid[e] & entry_valid[f] & candidate_greater[e-RETURNS][f-RETURNS];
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
  assert property (@(posedge clk) disable iff (!rst_n || !rst_n_raw)
    !(current_valid && !current_last && !in_valid));

endmodule
