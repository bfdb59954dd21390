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
  input  logic [AZ_BITS-1:0]                  position_az,
  input  logic [EL_BITS-1:0]                  position_el,

  // point queue
  output logic                                push_valid,
  output logic [60:0]                         push_word,
  output logic                                push_last,
  input  logic                                queue_read
);

  localparam int RESERVED_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int RADIUS_BITS = BIN_BITS + 8 + 1;       // 256 bin + f, signed
  localparam int FLOOR_PRODUCT_BITS = TOTAL_BITS + 9;
  localparam int HIGH_BITS = RADIUS_BITS + 7;
  localparam int LOW_BITS = RADIUS_BITS + 4;
  localparam int RANGE_PRODUCT_BITS = RADIUS_BITS + 16;

  // RELEASED POSITION
  logic [AZ_BITS-1:0] released_az;
  logic [EL_BITS-1:0] released_el;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released_az <= '0;
      released_el <= '0;
    end else if (release_latch) begin
      released_az <= position_az;
      released_el <= position_el;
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

  assign transfer = ret_valid[turn] & ret_ready[turn];
  assign transfer_point = transfer & ~ret_none[turn];
  assign turn_next = (transfer && ret_last[turn]) ? turn + 1'b1 : turn;
  assign reserved_next = reserved + RESERVED_BITS'(transfer_point) - RESERVED_BITS'(queue_read);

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
      end
    end
  end

  // RADIUS AND FLOOR
  // A radius of zero or less gives range 0, so it is clamped here.
  // floor = (total x 494) >> 11 with 494 = 512 - 16 - 2
  logic signed [RADIUS_BITS-1:0]  radius;
  logic [RADIUS_BITS-2:0]         radius_positive;
  // verilator lint_off UNUSEDSIGNAL
  logic [FLOOR_PRODUCT_BITS-1:0]  floor_product;
  // verilator lint_on UNUSEDSIGNAL
  logic                           scaled_valid;
  logic                           scaled_point;
  logic                           scaled_final;
  logic [1:0]                     scaled_lane;
  logic [1:0]                     scaled_index;
  logic [RADIUS_BITS-2:0]         scaled_radius;
  logic [AMP_BITS-1:0]            scaled_amp;
  logic [AMP_BITS-1:0]            scaled_floor;
  logic [AZ_BITS-1:0]             scaled_az;
  logic [EL_BITS-1:0]             scaled_el;

  assign radius = $signed({1'b0, capture_bin, 8'b0}) + RADIUS_BITS'($signed(capture_frac));
  assign radius_positive = (radius > 0) ? radius[RADIUS_BITS-2:0] : '0;
  assign floor_product = (FLOOR_PRODUCT_BITS'(capture_total) << 9)
                       - (FLOOR_PRODUCT_BITS'(capture_total) << 4)
                       - (FLOOR_PRODUCT_BITS'(capture_total) << 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
      scaled_point <= 1'b0;
      scaled_final <= 1'b0;
      scaled_lane <= '0;
      scaled_index <= '0;
      scaled_radius <= '0;
      scaled_amp <= '0;
      scaled_floor <= '0;
      scaled_az <= '0;
      scaled_el <= '0;
    end else begin
      scaled_valid <= capture_valid;
      if (capture_valid) begin
        scaled_point <= capture_point;
        scaled_final <= capture_final;
        scaled_lane <= capture_lane;
        scaled_index <= capture_index;
        scaled_radius <= radius_positive;
        scaled_amp <= capture_amp;
        scaled_floor <= floor_product[11 +: AMP_BITS];
        scaled_az <= capture_az;
        scaled_el <= capture_el;
      end
    end
  end

  // RANGE AND INTENSITY
  // r x 19,187 = ((r x 75) << 8) - r x 13, each factor by shift and add.
  logic [HIGH_BITS-1:0]           radius_high;
  logic [LOW_BITS-1:0]            radius_low;
  logic signed [AMP_BITS:0]       intensity_difference;
  logic                           product_valid;
  logic                           product_point;
  logic                           product_final;
  logic [HIGH_BITS-1:0]           product_high;
  logic [LOW_BITS-1:0]            product_low;
  logic signed [AMP_BITS:0]       product_difference;
  logic [AZ_BITS-1:0]             product_az;
  logic [EL_BITS-1:0]             product_el;
  logic [1:0]                     product_lane;
  logic [1:0]                     product_index;

  assign radius_high = (HIGH_BITS'(scaled_radius) << 6)
                     + (HIGH_BITS'(scaled_radius) << 3)
                     + (HIGH_BITS'(scaled_radius) << 1)
                     + HIGH_BITS'(scaled_radius);
  assign radius_low = (LOW_BITS'(scaled_radius) << 3)
                    + (LOW_BITS'(scaled_radius) << 2)
                    + LOW_BITS'(scaled_radius);
  assign intensity_difference = $signed({1'b0, scaled_amp}) - $signed({1'b0, scaled_floor});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_point <= 1'b0;
      product_final <= 1'b0;
      product_high <= '0;
      product_low <= '0;
      product_difference <= '0;
      product_az <= '0;
      product_el <= '0;
      product_lane <= '0;
      product_index <= '0;
    end else begin
      product_valid <= scaled_valid;
      if (scaled_valid) begin
        product_point <= scaled_point;
        product_final <= scaled_final;
        product_high <= radius_high;
        product_low <= radius_low;
        product_difference <= intensity_difference;
        product_az <= scaled_az;
        product_el <= scaled_el;
        product_lane <= scaled_lane;
        product_index <= scaled_index;
      end
    end
  end

  // POINT WORD
  // verilator lint_off UNUSEDSIGNAL
  logic [RANGE_PRODUCT_BITS-1:0] range_product;
  // verilator lint_on UNUSEDSIGNAL
  logic [INTENSITY_BITS-1:0]     intensity;
  logic [60:0]                   point_word;

  assign range_product = (RANGE_PRODUCT_BITS'(product_high) << 8) - RANGE_PRODUCT_BITS'(product_low);
  assign intensity = product_difference[AMP_BITS] ? '0 : product_difference[INTENSITY_BITS-1:0];
  assign point_word = {product_index, product_lane, product_el, product_az,
                       intensity, range_product[16 +: RANGE_BITS]};

  // LAST POINT OF A RELEASE
  // A point is held until the next transfer shows whether it is the
  // release's last one.
  logic        pending_valid;
  logic        pending_final;
  logic [60:0] pending_word;
  logic        flush;

  assign flush = pending_valid && (pending_final || (product_valid && (product_point || product_final)));

  assign push_valid = flush;
  assign push_word = pending_word;
  assign push_last = pending_final || (product_valid && !product_point && product_final);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_final <= 1'b0;
      pending_word <= '0;
    end else if (product_valid && product_point) begin
      pending_valid <= 1'b1;
      pending_final <= product_final;
      pending_word <= point_word;
    end else if (flush) begin
      pending_valid <= 1'b0;
      pending_final <= 1'b0;
    end
  end

endmodule
