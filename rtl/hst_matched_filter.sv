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
  // the differential coefficient method of Muhammad and Roy, "A Graph Theoretic Approach for
  // Synthesizing Very Low-Complexity High-Speed Digital Filters", section III. Every term is
  // added, none subtracted, so the sums stay in carry-save form without correction constants.
  localparam int TERM_COUNT [TAPS] = '{1, 1, 1, 2, 1, 1, 2, 2, 2, 2, 2, 1, 1, 1, 1, 1};

  // multiple of each term, 0 to 3: x, 3x, 5x, 9x
  localparam int FIRST_MULTIPLE [TAPS] = '{0, 3, 1, 2, 0, 3, 0, 2, 2, 0, 1, 3, 1, 0, 2, 0};
  localparam int SECOND_MULTIPLE [TAPS] = '{0, 0, 0, 2, 0, 0, 0, 3, 1, 1, 0, 0, 0, 0, 0, 0};

  // left shift of each term
  localparam int FIRST_SHIFT [TAPS] = '{1, 0, 3, 3, 6, 3, 6, 3, 3, 5, 3, 1, 2, 3, 0, 1};
  localparam int SECOND_SHIFT [TAPS] = '{0, 0, 0, 0, 0, 0, 2, 1, 1, 0, 1, 0, 0, 0, 0, 0};

  function automatic int term_multiple(input int tap, input int term);
    return (term == 0) ? FIRST_MULTIPLE[tap] : SECOND_MULTIPLE[tap];
  endfunction

  function automatic int term_shift(input int tap, input int term);
    return (term == 0) ? FIRST_SHIFT[tap] : SECOND_SHIFT[tap];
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
        rows = rows + TERM_COUNT[tap_of(position, sample)];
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
        for (int term = 0; term < TERM_COUNT[tap_of(position, sample)]; term++) begin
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

  // first row of a sample's terms at a position, after the carried sum and earlier samples
  function automatic int term_row(input int position, input int sample);
    int row;
    row = (position < STORED) ? 1 : 0;
    for (int earlier = 0; earlier < sample; earlier++) begin
      if (tap_of(position, earlier) >= 0 && tap_of(position, earlier) < TAPS) begin
        row = row + TERM_COUNT[tap_of(position, earlier)];
      end
    end
    return row;
  endfunction

  // Held carry in one column of a position's carry rows: -1 for none, 1 to CHUNKS-1 for a
  // chunk carry, or CHUNKS + sample * MULTIPLES + kind for a multiple's carry. The carries
  // fill the rows in the order chunks, then samples and terms.
  function automatic int carry_source(input int position, input int row, input int column);
    int used;
    int tap;
    int kind;
    used = 0;
    if (position < STORED) begin
      for (int chunk = 1; chunk < CHUNKS; chunk++) begin
        if (chunk_low(chunk) == column) begin
          if (used == row) begin
            return chunk;
          end
          used++;
        end
      end
    end
    for (int sample = 0; sample < W; sample++) begin
      tap = tap_of(position, sample);
      if (tap >= 0 && tap < TAPS) begin
        for (int term = 0; term < TERM_COUNT[tap]; term++) begin
          kind = term_multiple(tap, term);
          if (kind != 0 && multiple_split(kind) + term_shift(tap, term) == column) begin
            if (used == row) begin
              return CHUNKS + sample * MULTIPLES + kind;
            end
            used++;
          end
        end
      end
    end
    return -1;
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
    logic [AMP_BITS-1:0] sum_row;
    logic [AMP_BITS-1:0] carry_row;

    // Rows are placed by generate loops, not by a procedural block, because the synthesis
    // front end took minutes to unroll that block for every position.
    if (a < STORED) begin : g_carried
      assign rows[0] = carried[a];
    end

    for (genvar s = 0; s < W; s++) begin : g_sample_terms
      localparam int TAP = tap_of(a, s);

      if (TAP >= 0 && TAP < TAPS) begin : g_tap
        for (genvar term = 0; term < TERM_COUNT[TAP]; term++) begin : g_term
          localparam int KIND = term_multiple(TAP, term);
          localparam int SHIFT = term_shift(TAP, term);

          assign rows[term_row(a, s) + term] = AMP_BITS'(multiple[s][KIND]) << SHIFT;
        end
      end
    end

    // held carries, at most one a column in each row
    for (genvar r = FULL; r < POSITION_ROWS; r++) begin : g_carry_row
      for (genvar column = 0; column < AMP_BITS; column++) begin : g_column
        localparam int SOURCE = carry_source(a, r - FULL, column);

        if (SOURCE < 0) begin : g_none
          assign rows[r][column] = 1'b0;
        end else if (SOURCE < CHUNKS) begin : g_chunk
          assign rows[r][column] = carried_carry[a][SOURCE];
        end else begin : g_multiple
          localparam int SAMPLE = (SOURCE - CHUNKS) / MULTIPLES;
          localparam int KIND = (SOURCE - CHUNKS) % MULTIPLES;

          assign rows[r][column] = multiple_carry[SAMPLE][KIND];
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
