// Sixteen-tap matched filter of the laser template, SWEEP_BINS outputs a cycle, multiplierless.
module hst_matched_filter
  import hst_pkg::*;
(
  input  logic                              clk,           // gated outside a sweep
  input  logic                              rst_n,
  input  logic                              rst_n_raw,     // raw, for the checks only

  input  logic                              in_valid,
  input  logic [SWEEP_BINS*COUNT_BITS-1:0]  in_data,       // x[n] in bits n*16 of the block

  output logic                              out_valid,
  output logic [SWEEP_BINS*AMP_BITS-1:0]    out_amplitude  // y[n] in bits n*25 of the block
);

  localparam int W = SWEEP_BINS;
  localparam int LEAD = FILTER_LEAD;
  localparam int POSITIONS = LEAD * W + W + TAP_PEAK;      // outputs touched by one input block
  localparam int STORED = POSITIONS - W;                   // outputs carried to the next block
  localparam int MULTIPLES = 4;                            // x, 3x, 5x, 9x
  localparam int MULTIPLE_BITS = COUNT_BITS + 4;           // width of 9x
  localparam int CHUNKS = 4;

  // Template h = 2, 9, 24, 45, 64, 72, 68, 58, 46, 35, 26, 18, 12, 8, 5, 2. Every product is one
  // or two shifted copies of the shared multiples x, 3x, 5x and 9x. Neighbouring taps reuse a
  // term and add a small difference (64 to 68, 24 to 26, and 40 for 45, 46 and 58), following
  // the differential coefficient method of Muhammad and Roy (section III). Every term is added,
  // none subtracted, so the sums stay in carry-save form without correction constants.
  function automatic int term_count(input int tap);
    case (tap)
      3, 6, 7, 8, 9, 10: return 2;
      default: return 1;
    endcase
  endfunction

  function automatic int term_multiple(input int tap, input int term);  // 0 to 3: x, 3x, 5x, 9x
    case (tap)
      1: return 3;
      2: return 1;
      3: return 2;
      5: return 3;
      7: return (term == 0) ? 2 : 3;
      8: return (term == 0) ? 2 : 1;
      9: return (term == 0) ? 0 : 1;
      10: return (term == 0) ? 1 : 0;
      11: return 3;
      12: return 1;
      14: return 2;
      default: return 0;
    endcase
  endfunction

  function automatic int term_shift(input int tap, input int term);
    case (tap)
      0: return 1;
      2: return 3;
      3: return (term == 0) ? 3 : 0;
      4: return 6;
      5: return 3;
      6: return (term == 0) ? 6 : 2;
      7: return (term == 0) ? 3 : 1;
      8: return (term == 0) ? 3 : 1;
      9: return (term == 0) ? 5 : 0;
      10: return (term == 0) ? 3 : 1;
      11: return 1;
      12: return 2;
      13: return 3;
      15: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic int tap_of(input int position, input int sample);
    return sample + LEAD * W - position + TAP_PEAK;
  endfunction

  // 3x, 5x and 9x are each added in two parts, split at these bits. The splits differ so that
  // their held carries mostly fall in different columns.
  function automatic int multiple_split(input int kind);
    case (kind)
      1: return 10;
      2: return 9;
      default: return 8;
    endcase
  endfunction

  // Sums are kept as chunks, each with the carry out of the chunk below held apart.
  function automatic int chunk_low(input int chunk);
    case (chunk)
      0: return 0;
      1: return 7;
      2: return 14;
      default: return 19;
    endcase
  endfunction

  function automatic int chunk_high(input int chunk);
    return (chunk == CHUNKS - 1) ? AMP_BITS - 1 : chunk_low(chunk + 1) - 1;
  endfunction

  // A position's rows are its carried sum and each term's multiple, then as few rows as hold the
  // single held carries (of its chunks and of the multiples) with at most one in a column.
  function automatic int full_rows(input int position);
    int rows;
    rows = (position < STORED) ? 1 : 0;
    for (int sample = 0; sample < W; sample++) begin
      if (tap_of(position, sample) >= 0 && tap_of(position, sample) < TAPS) begin
        rows = rows + term_count(tap_of(position, sample));
      end
    end
    return rows;
  endfunction

  function automatic int carry_rows(input int position);
    int used [AMP_BITS];
    int rows;
    int column;
    for (int bit_index = 0; bit_index < AMP_BITS; bit_index++) begin
      used[bit_index] = 0;
    end
    if (position < STORED) begin
      for (int chunk = 1; chunk < CHUNKS; chunk++) begin
        used[chunk_low(chunk)] = used[chunk_low(chunk)] + 1;
      end
    end
    for (int sample = 0; sample < W; sample++) begin
      if (tap_of(position, sample) >= 0 && tap_of(position, sample) < TAPS) begin
        for (int term = 0; term < term_count(tap_of(position, sample)); term++) begin
          if (term_multiple(tap_of(position, sample), term) != 0) begin
            column = multiple_split(term_multiple(tap_of(position, sample), term))
                   + term_shift(tap_of(position, sample), term);
            used[column] = used[column] + 1;
          end
        end
      end
    end
    rows = 0;
    for (int bit_index = 0; bit_index < AMP_BITS; bit_index++) begin
      rows = (used[bit_index] > rows) ? used[bit_index] : rows;
    end
    return rows;
  endfunction

  function automatic int rows_after(input int rows);
    return (rows / 3) * 2 + rows % 3;
  endfunction

  function automatic int rows_at(input int rows, input int level);
    int count;
    count = rows;
    for (int step = 0; step < level; step++) begin
      count = rows_after(count);
    end
    return count;
  endfunction

  function automatic int tree_levels(input int rows);
    int levels;
    int count;
    levels = 0;
    count = rows;
    while (count > 2) begin
      count = rows_after(count);
      levels++;
    end
    return levels;
  endfunction

  function automatic logic [AMP_BITS-1:0] chunk_carries(input logic [CHUNKS-1:1] carries);
    logic [AMP_BITS-1:0] row;
    row = '0;
    for (int chunk = 1; chunk < CHUNKS; chunk++) begin
      row[chunk_low(chunk)] = carries[chunk];
    end
    return row;
  endfunction

  // SAMPLE MULTIPLES (S1)
  logic                      sample_valid;
  logic                      sample_valid_before;
  logic [MULTIPLE_BITS-1:0]  multiple [W][MULTIPLES];
  logic                      multiple_carry [W][MULTIPLES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_valid_before <= 1'b0;
    end else begin
      sample_valid <= in_valid;
      sample_valid_before <= sample_valid;
    end
  end

  for (genvar s = 0; s < W; s++) begin : g_sample
    logic [COUNT_BITS-1:0] x;
    logic [COUNT_BITS-1:0] times1;

    assign x = in_data[s*COUNT_BITS +: COUNT_BITS];

    always_ff @(posedge clk) begin
      times1 <= x;
    end

    assign multiple[s][0] = MULTIPLE_BITS'(times1);
    assign multiple_carry[s][0] = 1'b0;

    // (2^k + 1) x for k = 1, 2, 3
    for (genvar kind = 1; kind < MULTIPLES; kind++) begin : g_kind
      localparam int BITS = COUNT_BITS + kind + 1;
      localparam int SPLIT = multiple_split(kind);
      logic [BITS-1:0]       shifted;
      logic [SPLIT:0]        low;
      logic [BITS-1:0]       times;
      logic                  carry;

      assign shifted = BITS'(x) << kind;
      assign low = {1'b0, x[SPLIT-1:0]} + {1'b0, shifted[SPLIT-1:0]};

      always_ff @(posedge clk) begin
        times <= {(BITS - SPLIT)'(x[COUNT_BITS-1:SPLIT]) + shifted[BITS-1:SPLIT], low[SPLIT-1:0]};
        carry <= low[SPLIT];
      end

      assign multiple[s][kind] = MULTIPLE_BITS'(times);
      assign multiple_carry[s][kind] = carry;
    end
  end

  // TRANSPOSED ACCUMULATION
  // Position a holds the partial sum of output n = (i - LEAD) * W + a while block i is added.
  // The first W positions are complete and leave as the output block. Each position's rows are
  // compressed to two, which are added in chunks, so the carried sums keep their chunk carries
  // and no carry runs more than a chunk in this loop.
  logic [AMP_BITS-1:0]  carried [STORED];
  logic [CHUNKS-1:1]    carried_carry [STORED];
  logic [AMP_BITS-1:0]  next_sum [POSITIONS];
  logic [CHUNKS-1:1]    next_carry [POSITIONS];

  for (genvar a = 0; a < POSITIONS; a++) begin : g_position
    localparam int FULL = full_rows(a);
    localparam int POSITION_ROWS = FULL + carry_rows(a);
    localparam int LEVELS = tree_levels(POSITION_ROWS);
    logic [AMP_BITS-1:0] rows [POSITION_ROWS];
    logic [AMP_BITS-1:0] base;
    logic [CHUNKS-1:1]   base_carry;
    logic [AMP_BITS-1:0] sum_row;
    logic [AMP_BITS-1:0] carry_row;

    if (a < STORED) begin : g_carried
      assign base = carried[a];
      assign base_carry = carried_carry[a];
    end else begin : g_fresh
      assign base = '0;
      assign base_carry = '0;
    end

    always_comb begin
      int row;
      int tap;
      int kind;
      int column;
      int used [AMP_BITS];
      for (int r = 0; r < POSITION_ROWS; r++) begin
        rows[r] = '0;
      end
      for (int bit_index = 0; bit_index < AMP_BITS; bit_index++) begin
        used[bit_index] = 0;
      end
      row = 0;
      if (a < STORED) begin
        rows[0] = base;
        row = 1;
      end
      for (int s = 0; s < W; s++) begin
        tap = tap_of(a, s);
        if (tap >= 0 && tap < TAPS) begin
          for (int term = 0; term < term_count(tap); term++) begin
            kind = term_multiple(tap, term);
            rows[row] = AMP_BITS'(multiple[s][kind]) << term_shift(tap, term);
            row = row + 1;
          end
        end
      end
      if (a < STORED) begin
        for (int chunk = 1; chunk < CHUNKS; chunk++) begin
          column = chunk_low(chunk);
          rows[FULL + used[column]][column] = base_carry[chunk];
          used[column] = used[column] + 1;
        end
      end
      for (int s = 0; s < W; s++) begin
        tap = tap_of(a, s);
        if (tap >= 0 && tap < TAPS) begin
          for (int term = 0; term < term_count(tap); term++) begin
            kind = term_multiple(tap, term);
            if (kind != 0) begin
              column = multiple_split(kind) + term_shift(tap, term);
              rows[FULL + used[column]][column] = multiple_carry[s][kind];
              used[column] = used[column] + 1;
            end
          end
        end
      end
    end

    // 3:2 compression, a level at a time
    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
      localparam int LEVEL_ROWS = rows_at(POSITION_ROWS, level);
      logic [AMP_BITS-1:0] level_rows [LEVEL_ROWS];

      if (level == 0) begin : g_first
        assign level_rows = rows;
      end else begin : g_compress
        localparam int ROWS_IN = rows_at(POSITION_ROWS, level - 1);
        localparam int GROUPS = ROWS_IN / 3;

        for (genvar group = 0; group < GROUPS; group++) begin : g_group
          logic [AMP_BITS-1:0] first;
          logic [AMP_BITS-1:0] second;
          logic [AMP_BITS-1:0] third;

          assign first = g_level[level-1].level_rows[3*group];
          assign second = g_level[level-1].level_rows[3*group+1];
          assign third = g_level[level-1].level_rows[3*group+2];
          assign level_rows[2*group] = first ^ second ^ third;
          assign level_rows[2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
        end

        for (genvar rest = 0; rest < ROWS_IN % 3; rest++) begin : g_rest
          assign level_rows[2*GROUPS+rest] = g_level[level-1].level_rows[3*GROUPS+rest];
        end
      end
    end

    if (rows_at(POSITION_ROWS, LEVELS) == 2) begin : g_two
      assign sum_row = g_level[LEVELS].level_rows[0];
      assign carry_row = g_level[LEVELS].level_rows[1];
    end else begin : g_one
      assign sum_row = g_level[LEVELS].level_rows[0];
      assign carry_row = '0;
    end

    // chunked add of the two rows
    for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : g_chunk
      localparam int LOW = chunk_low(chunk);
      localparam int HIGH = chunk_high(chunk);
      logic [HIGH-LOW+1:0] total;

      assign total = {1'b0, sum_row[HIGH:LOW]} + {1'b0, carry_row[HIGH:LOW]};
      assign next_sum[a][HIGH:LOW] = total[HIGH-LOW:0];

      if (chunk < CHUNKS - 1) begin : g_carry
        assign next_carry[a][chunk+1] = total[HIGH-LOW+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < STORED; b++) begin
      carried[b] <= next_sum[b + W];
      carried_carry[b] <= next_carry[b + W];
    end
  end

  // OUTPUT BLOCK
  // The complete positions still hold their chunk carries, which are added a cycle later.
  logic [AMP_BITS-1:0]  finished_sum [W];
  logic [CHUNKS-1:1]    finished_carry [W];

  always_ff @(posedge clk) begin
    for (int q = 0; q < W; q++) begin
      finished_sum[q] <= next_sum[q];
      finished_carry[q] <= next_carry[q];
      out_amplitude[q*AMP_BITS +: AMP_BITS] <= finished_sum[q] + chunk_carries(finished_carry[q]);
    end
  end

  // OUTPUT VALID, LEAD BLOCKS AND THE CARRY STAGE BEHIND THE SAMPLES
  logic [LEAD:0] valid_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
      out_valid <= 1'b0;
    end else begin
      valid_delay <= {valid_delay[LEAD-1:0], sample_valid};
      out_valid <= valid_delay[LEAD];
    end
  end

  // CHECKS
  // Zero samples flow through between sweeps and during the post-reset clear, so a sweep
  // starts with every carried sum at zero.
  logic carried_clear;

  always_comb begin
    carried_clear = 1'b1;
    for (int b = 0; b < STORED; b++) begin
      carried_clear = carried_clear & (carried[b] == '0) & (carried_carry[b] == '0);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !rst_n_raw)
    !(sample_valid && !sample_valid_before && !carried_clear));

endmodule
