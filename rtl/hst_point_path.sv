// Point path that takes the lanes' returns in turn and turns them into point words.
module hst_point_path
  import hst_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // returns from the lanes
  input  logic [LANES-1:0]                    ret_valid,
  output logic [LANES-1:0]                    ret_ready,
  input  logic [LANES-1:0][BIN_BITS-1:0]      ret_bin,
  input  logic [LANES-1:0][FRAC_BITS-1:0]     ret_frac,
  input  logic [LANES-1:0][AMP_BITS-1:0]      ret_amp,
  input  logic [LANES-1:0][TOTAL_BITS-1:0]    ret_total,
  input  logic [LANES-1:0][1:0]               ret_index,
  input  logic [LANES-1:0]                    ret_last,
  input  logic [LANES-1:0]                    ret_none,

  // position of the released cell
  input  logic                                release_latch,
  input  logic                                release_forced,
  input  logic [AZ_BITS-1:0]                  position_az,
  input  logic [EL_BITS-1:0]                  position_el,

  // point queue
  output logic                                push_valid,
  output logic [62:0]                         push_word,     // bit 62: forced release, bit 61: empty point
  output logic                                push_last,
  input  logic                                queue_read
);

  localparam int RESERVED_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int RADIUS_BITS = BIN_BITS + 8;           // 256 bin + f, clamped at zero
  localparam int FLOOR_BITS = TOTAL_BITS + 10;         // total x 494, one bit of headroom
  localparam int DIFFERENCE_BITS = AMP_BITS + 1;
  localparam int DIFFERENCE_SPLIT = 13;
  localparam int RANGE_PRODUCT_BITS = RADIUS_BITS + 15;
  localparam int RANGE_SPLIT = 25;                     // range bits 33:16 are taken as 24:16 and 33:25
  localparam int TERM_BITS = FLOOR_BITS;

  // Adders are kept to short chunks. Sums of more than two terms are first reduced to two rows by
  // 3:2 compression, and a carry between chunks is registered and added in the next stage.
  function automatic logic [TERM_BITS-1:0] partial_sum(
    input logic [TERM_BITS-1:0] first,
    input logic [TERM_BITS-1:0] second,
    input logic [TERM_BITS-1:0] third
  );
    return first ^ second ^ third;
  endfunction

  function automatic logic [TERM_BITS-1:0] partial_carry(
    input logic [TERM_BITS-1:0] first,
    input logic [TERM_BITS-1:0] second,
    input logic [TERM_BITS-1:0] third
  );
    return ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // RELEASED POSITION
  // The forced flag travels with the position through every stage, each stage with a bit of its
  // own. The next release latches 7 cycles after lane 3's last transfer of the one before, and
  // the last point of that release is pushed into the queue 5 cycles after the same transfer, so
  // no point of an earlier release is still in these stages when the flag is latched again.
  logic [AZ_BITS-1:0] released_az;
  logic [EL_BITS-1:0] released_el;
  logic               released_forced;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released_az <= '0;
      released_el <= '0;
      released_forced <= 1'b0;
    end else if (release_latch) begin
      released_az <= position_az;
      released_el <= position_el;
      released_forced <= release_forced;
    end
  end

  // LANE TURN AND READY
  // Ready is registered, so it is computed for the next cycle with room for
  // one more point beyond every point already accepted.
  logic [1:0]               turn;
  logic [1:0]               turn_next;
  logic                     transfer;
  logic                     transfer_point;
  logic [RESERVED_BITS-1:0] reserved;
  logic [RESERVED_BITS-1:0] reserved_next;

  // A release whose sweeps all end with ret_none gives one empty point. Lane 3's final transfer
  // reserves its queue slot when no transfer of the release carried a point.
  logic                     transfer_final;
  logic                     transfer_empty;
  logic                     release_has_point;

  assign transfer = ret_valid[turn] & ret_ready[turn];
  assign transfer_point = transfer & ~ret_none[turn];
  assign transfer_final = transfer & ret_last[turn] & (turn == 2'(LANES - 1));
  assign transfer_empty = transfer_final & ret_none[turn] & ~release_has_point;
  assign turn_next = (transfer && ret_last[turn]) ? turn + 1'b1 : turn;
  assign reserved_next = reserved + RESERVED_BITS'(transfer_point | transfer_empty) - RESERVED_BITS'(queue_read);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_has_point <= 1'b0;
    end else begin
      release_has_point <= ~transfer_final & (release_has_point | transfer_point);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= '0;
      reserved <= '0;
      ret_ready <= '0;
    end else begin
      turn <= turn_next;
      reserved <= reserved_next;
      for (int lane = 0; lane < LANES; lane++) begin
        ret_ready[lane] <= (turn_next == 2'(lane)) && (reserved_next < RESERVED_BITS'(QUEUE_DEPTH));
      end
    end
  end

  // RETURN CAPTURE
  logic                  capture_valid;
  logic                  capture_point;
  logic                  capture_final;
  logic [1:0]            capture_lane;
  logic [1:0]            capture_index;
  logic [BIN_BITS-1:0]   capture_bin;
  logic [FRAC_BITS-1:0]  capture_frac;
  logic [AMP_BITS-1:0]   capture_amp;
  logic [TOTAL_BITS-1:0] capture_total;
  logic [AZ_BITS-1:0]    capture_az;
  logic [EL_BITS-1:0]    capture_el;
  logic                  capture_forced;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_point <= 1'b0;
      capture_final <= 1'b0;
      capture_lane <= '0;
      capture_index <= '0;
      capture_bin <= '0;
      capture_frac <= '0;
      capture_amp <= '0;
      capture_total <= '0;
      capture_az <= '0;
      capture_el <= '0;
      capture_forced <= 1'b0;
    end else begin
      capture_valid <= transfer;
      if (transfer) begin
        capture_point <= ~ret_none[turn];
        capture_final <= ret_last[turn] && turn == 2'(LANES - 1);
        capture_lane <= turn;
        capture_index <= ret_index[turn];
        capture_bin <= ret_bin[turn];
        capture_frac <= ret_frac[turn];
        capture_amp <= ret_amp[turn];
        capture_total <= ret_total[turn];
        capture_az <= released_az;
        capture_el <= released_el;
        capture_forced <= released_forced;
      end
    end
  end

  // RADIUS AND INTENSITY DIFFERENCE
  // A radius of zero or less gives range 0, so it is clamped here. With f in -128 to 128 the
  // radius is bin - f[8] above the low byte f[7:0].
  // floor = (total x 494) >> 11 with 494 = 512 - 16 - 2. The two negated terms add 2, one in the
  // free low bit of the carry row and one as the carry into the low 11 bits. Only the carry out of
  // those bits reaches the floor, and the difference y - floor is left as two rows.
  logic                           positive;
  logic [TERM_BITS-1:0]            floor_sum;
  logic [TERM_BITS-1:0]            floor_carry;
  logic [DIFFERENCE_BITS-1:0]     floor_high_sum;
  logic [DIFFERENCE_BITS-1:0]     floor_high_carry;
  // verilator lint_off UNUSEDSIGNAL
  logic [11:0]                    floor_low;
  logic [TERM_BITS-1:0]            difference_sum;
  logic [TERM_BITS-1:0]            difference_carry;
  // verilator lint_on UNUSEDSIGNAL
  logic                           scaled_valid;
  logic                           scaled_point;
  logic                           scaled_final;
  logic [1:0]                     scaled_lane;
  logic [1:0]                     scaled_index;
  logic [RADIUS_BITS-1:0]         scaled_radius;
  logic [DIFFERENCE_BITS-1:0]     scaled_difference_sum;
  logic [DIFFERENCE_BITS-1:0]     scaled_difference_carry;
  logic                           scaled_difference_in;
  logic [AZ_BITS-1:0]             scaled_az;
  logic [EL_BITS-1:0]             scaled_el;
  logic                           scaled_forced;

  assign positive = (capture_bin != '0) | (~capture_frac[8] & (capture_frac[7:0] != '0));

  assign floor_sum = partial_sum(TERM_BITS'(capture_total) << 9,
                                 ~(TERM_BITS'(capture_total) << 4),
                                 ~(TERM_BITS'(capture_total) << 1));
  assign floor_carry = partial_carry(TERM_BITS'(capture_total) << 9,
                                     ~(TERM_BITS'(capture_total) << 4),
                                     ~(TERM_BITS'(capture_total) << 1)) | TERM_BITS'(1);
  assign floor_low = {1'b0, floor_sum[10:0]} + {1'b0, floor_carry[10:0]} + 12'd1;
  assign floor_high_sum = floor_sum[11 +: DIFFERENCE_BITS];
  assign floor_high_carry = floor_carry[11 +: DIFFERENCE_BITS];

  // y - floor = y + ~floor + 1, where the floor is its two rows and the carry out of its low bits
  assign difference_sum = partial_sum(TERM_BITS'(capture_amp),
                                      TERM_BITS'(~floor_high_sum),
                                      TERM_BITS'(~floor_high_carry));
  assign difference_carry = partial_carry(TERM_BITS'(capture_amp),
                                          TERM_BITS'(~floor_high_sum),
                                          TERM_BITS'(~floor_high_carry)) | TERM_BITS'(1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
      scaled_point <= 1'b0;
      scaled_final <= 1'b0;
      scaled_lane <= '0;
      scaled_index <= '0;
      scaled_radius <= '0;
      scaled_difference_sum <= '0;
      scaled_difference_carry <= '0;
      scaled_difference_in <= 1'b0;
      scaled_az <= '0;
      scaled_el <= '0;
      scaled_forced <= 1'b0;
    end else begin
      scaled_valid <= capture_valid;
      if (capture_valid) begin
        scaled_point <= capture_point;
        scaled_final <= capture_final;
        scaled_lane <= capture_lane;
        scaled_index <= capture_index;
        scaled_radius <= positive ? {capture_bin - BIN_BITS'(capture_frac[8]), capture_frac[7:0]} : '0;
        scaled_difference_sum <= difference_sum[DIFFERENCE_BITS-1:0];
        scaled_difference_carry <= difference_carry[DIFFERENCE_BITS-1:0];
        scaled_difference_in <= ~floor_low[11];
        scaled_az <= capture_az;
        scaled_el <= capture_el;
        scaled_forced <= capture_forced;
      end
    end
  end

  // RANGE ROWS AND DIFFERENCE CHUNKS
  // r x 19,187 with 19,187 = 2^14 + 2^11 + 2^9 + 2^7 + 2^6 + 2^5 + 2^4 + 2^1 + 2^0
  logic [TERM_BITS-1:0]            term [9];
  logic [TERM_BITS-1:0]            level1_sum [3];
  logic [TERM_BITS-1:0]            level1_carry [3];
  logic [TERM_BITS-1:0]            level2_sum [2];
  logic [TERM_BITS-1:0]            level2_carry [2];
  logic [TERM_BITS-1:0]            level3_sum;
  logic [TERM_BITS-1:0]            level3_carry;
  // verilator lint_off UNUSEDSIGNAL
  logic [TERM_BITS-1:0]            range_sum;
  logic [TERM_BITS-1:0]            range_carry;
  // verilator lint_on UNUSEDSIGNAL
  logic [DIFFERENCE_SPLIT:0]      difference_low;
  logic [DIFFERENCE_BITS-DIFFERENCE_SPLIT-1:0] difference_high;
  logic                           product_valid;
  logic                           product_point;
  logic                           product_final;
  logic [1:0]                     product_lane;
  logic [1:0]                     product_index;
  logic [RANGE_PRODUCT_BITS-1:0]  product_range_sum;
  logic [RANGE_PRODUCT_BITS-1:0]  product_range_carry;
  logic [DIFFERENCE_SPLIT:0]      product_difference_low;
  logic [DIFFERENCE_BITS-DIFFERENCE_SPLIT-1:0] product_difference_high;
  logic [AZ_BITS-1:0]             product_az;
  logic [EL_BITS-1:0]             product_el;
  logic                           product_forced;

  assign term[0] = TERM_BITS'(scaled_radius) << 14;
  assign term[1] = TERM_BITS'(scaled_radius) << 11;
  assign term[2] = TERM_BITS'(scaled_radius) << 9;
  assign term[3] = TERM_BITS'(scaled_radius) << 7;
  assign term[4] = TERM_BITS'(scaled_radius) << 6;
  assign term[5] = TERM_BITS'(scaled_radius) << 5;
  assign term[6] = TERM_BITS'(scaled_radius) << 4;
  assign term[7] = TERM_BITS'(scaled_radius) << 1;
  assign term[8] = TERM_BITS'(scaled_radius);

  for (genvar group = 0; group < 3; group++) begin : g_level1
    assign level1_sum[group] = partial_sum(term[3*group], term[3*group+1], term[3*group+2]);
    assign level1_carry[group] = partial_carry(term[3*group], term[3*group+1], term[3*group+2]);
  end

  assign level2_sum[0] = partial_sum(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign level2_carry[0] = partial_carry(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign level2_sum[1] = partial_sum(level1_carry[1], level1_sum[2], level1_carry[2]);
  assign level2_carry[1] = partial_carry(level1_carry[1], level1_sum[2], level1_carry[2]);
  assign level3_sum = partial_sum(level2_sum[0], level2_carry[0], level2_sum[1]);
  assign level3_carry = partial_carry(level2_sum[0], level2_carry[0], level2_sum[1]);
  assign range_sum = partial_sum(level3_sum, level3_carry, level2_carry[1]);
  assign range_carry = partial_carry(level3_sum, level3_carry, level2_carry[1]);

  assign difference_low = {1'b0, scaled_difference_sum[DIFFERENCE_SPLIT-1:0]}
                        + {1'b0, scaled_difference_carry[DIFFERENCE_SPLIT-1:0]}
                        + (DIFFERENCE_SPLIT + 1)'(scaled_difference_in);
  assign difference_high = scaled_difference_sum[DIFFERENCE_BITS-1:DIFFERENCE_SPLIT]
                         + scaled_difference_carry[DIFFERENCE_BITS-1:DIFFERENCE_SPLIT];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_point <= 1'b0;
      product_final <= 1'b0;
      product_lane <= '0;
      product_index <= '0;
      product_range_sum <= '0;
      product_range_carry <= '0;
      product_difference_low <= '0;
      product_difference_high <= '0;
      product_az <= '0;
      product_el <= '0;
      product_forced <= 1'b0;
    end else begin
      product_valid <= scaled_valid;
      if (scaled_valid) begin
        product_point <= scaled_point;
        product_final <= scaled_final;
        product_lane <= scaled_lane;
        product_index <= scaled_index;
        product_range_sum <= range_sum[RANGE_PRODUCT_BITS-1:0];
        product_range_carry <= range_carry[RANGE_PRODUCT_BITS-1:0];
        product_difference_low <= difference_low;
        product_difference_high <= difference_high;
        product_az <= scaled_az;
        product_el <= scaled_el;
        product_forced <= scaled_forced;
      end
    end
  end

  // RANGE CHUNKS AND INTENSITY
  // Only the carry into bit 16 is needed from the low range bits.
  // verilator lint_off UNUSEDSIGNAL
  logic [16:0]                    range_low;
  // verilator lint_on UNUSEDSIGNAL
  logic [9:0]                     range_middle;
  logic [8:0]                     range_high;
  logic [DIFFERENCE_BITS-1:0]     difference;
  logic                           resolved_valid;
  logic                           resolved_point;
  logic                           resolved_final;
  logic [1:0]                     resolved_lane;
  logic [1:0]                     resolved_index;
  logic                           resolved_range_in;
  logic [9:0]                     resolved_range_middle;
  logic [8:0]                     resolved_range_high;
  logic [INTENSITY_BITS-1:0]      resolved_intensity;
  logic [AZ_BITS-1:0]             resolved_az;
  logic [EL_BITS-1:0]             resolved_el;
  logic                           resolved_forced;

  assign range_low = {1'b0, product_range_sum[15:0]} + {1'b0, product_range_carry[15:0]};
  assign range_middle = {1'b0, product_range_sum[RANGE_SPLIT-1:16]}
                      + {1'b0, product_range_carry[RANGE_SPLIT-1:16]};
  assign range_high = product_range_sum[RANGE_PRODUCT_BITS-1:RANGE_SPLIT]
                    + product_range_carry[RANGE_PRODUCT_BITS-1:RANGE_SPLIT];
  assign difference = {product_difference_high
                       + (DIFFERENCE_BITS-DIFFERENCE_SPLIT)'(product_difference_low[DIFFERENCE_SPLIT]),
                       product_difference_low[DIFFERENCE_SPLIT-1:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resolved_valid <= 1'b0;
      resolved_point <= 1'b0;
      resolved_final <= 1'b0;
      resolved_lane <= '0;
      resolved_index <= '0;
      resolved_range_in <= 1'b0;
      resolved_range_middle <= '0;
      resolved_range_high <= '0;
      resolved_intensity <= '0;
      resolved_az <= '0;
      resolved_el <= '0;
      resolved_forced <= 1'b0;
    end else begin
      resolved_valid <= product_valid;
      if (product_valid) begin
        resolved_point <= product_point;
        resolved_final <= product_final;
        resolved_lane <= product_lane;
        resolved_index <= product_index;
        resolved_range_in <= range_low[16];
        resolved_range_middle <= range_middle;
        resolved_range_high <= range_high;
        resolved_intensity <= difference[DIFFERENCE_BITS-1] ? '0 : difference[INTENSITY_BITS-1:0];
        resolved_az <= product_az;
        resolved_el <= product_el;
        resolved_forced <= product_forced;
      end
    end
  end

  // POINT WORD
  logic [9:0]                     range_middle_total;
  logic [RANGE_BITS-1:0]          range;
  logic [60:0]                    point_word;

  assign range_middle_total = {1'b0, resolved_range_middle[8:0]} + 10'(resolved_range_in);
  assign range = {resolved_range_high + 9'(resolved_range_middle[9] | range_middle_total[9]),
                  range_middle_total[8:0]};
  assign point_word = {resolved_index, resolved_lane, resolved_el, resolved_az,
                       resolved_intensity, range};

  // LAST POINT OF A RELEASE
  // A point is held until the next transfer shows whether it is the
  // release's last one. A final ret_none transfer that finds no point held
  // loads the empty point, with lane and index zero, and is pushed next cycle.
  logic        pending_valid;
  logic        pending_final;
  logic        pending_empty;
  logic        pending_forced;
  logic [60:0] pending_word;
  logic        pending_load;
  logic        flush;

  assign pending_load = resolved_valid && (resolved_point || (resolved_final && !pending_valid));
  assign flush = pending_valid && (pending_final || (resolved_valid && (resolved_point || resolved_final)));

  assign push_valid = flush;
  assign push_word = {pending_forced, pending_empty, pending_word};
  assign push_last = pending_final || (resolved_valid && !resolved_point && resolved_final);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_final <= 1'b0;
      pending_empty <= 1'b0;
      pending_forced <= 1'b0;
      pending_word <= '0;
    end else if (pending_load) begin
      pending_valid <= 1'b1;
      pending_final <= resolved_final;
      pending_empty <= ~resolved_point;
      pending_forced <= resolved_forced;
      pending_word <= {point_word[60:57] & {4{resolved_point}}, point_word[56:0]};
    end else if (flush) begin
      pending_valid <= 1'b0;
      pending_final <= 1'b0;
    end
  end

endmodule
