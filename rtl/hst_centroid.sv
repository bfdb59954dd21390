// Sub-bin fraction of each kept peak through one shared sequential divider.
module hst_centroid
  import hst_pkg::*;
(
  input  logic                  clk,                    // gated outside a sweep
  input  logic                  rst_n,

  // KEPT PEAKS
  input  logic                  done,
  input  logic [RETURNS-1:0]    kept_valid,
  input  logic [BIN_BITS-1:0]   kept_bin [RETURNS],
  input  logic [AMP_BITS-1:0]   kept_left [RETURNS],
  input  logic [AMP_BITS-1:0]   kept_amplitude [RETURNS],
  input  logic [AMP_BITS-1:0]   kept_right [RETURNS],

  // RETURN RECORDS
  output logic                  record_valid,
  input  logic                  record_ready,
  output logic [BIN_BITS-1:0]   record_bin,
  output logic [FRAC_BITS-1:0]  record_fraction,
  output logic [AMP_BITS-1:0]   record_amplitude,
  output logic [1:0]            record_index,
  output logic                  record_last,
  output logic                  record_none
);

  localparam int QUOTIENT_BITS = FRAC_BITS - 1;         // 256 |d| / sum stays within 128
  localparam int SUM_SPLIT = 14;
  localparam int DIFFERENCE_SPLIT = 13;
  localparam int TRIAL_BITS = SUM_BITS + 2;             // 4 x remainder and 3 x divisor
  localparam int TRIAL_SPLIT = 15;

  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    SUM_LOW,
    SUM_HIGH,
    DIVIDE,
    OFFER
  } state_t;

  state_t                     state;
  logic [1:0]                 index;
  logic                       none;
  logic                       negative;
  logic [SUM_BITS-1:0]        divisor;
  logic [TRIAL_BITS-1:0]      triple;
  logic [SUM_BITS-1:0]        remainder;
  logic [FRAC_BITS-1:0]       quotient;
  logic [FRAC_BITS-1:0]       quotient_less;             // quotient - 1, so -quotient is its inverse
  logic [2:0]                 cycle;

  logic [BIN_BITS-1:0]        bin;
  logic [AMP_BITS-1:0]        left;
  logic [AMP_BITS-1:0]        amplitude;
  logic [AMP_BITS-1:0]        right;
  logic                       last;
  logic [RETURNS:0]           valid_above;

  // ENTRY OF THIS INDEX
  assign valid_above = {1'b0, kept_valid};
  assign last = ~valid_above[index + 2'd1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      index <= '0;
      none <= 1'b0;
      cycle <= '0;
    end else begin
      case (state)
        IDLE: begin
          index <= '0;
          if (done) begin
            none <= ~kept_valid[0];
            state <= kept_valid[0] ? SELECT : OFFER;
          end
        end
        SELECT: begin
          state <= SUM_LOW;
        end
        SUM_LOW: begin
          state <= SUM_HIGH;
        end
        SUM_HIGH: begin
          cycle <= '0;
          state <= DIVIDE;
        end
        DIVIDE: begin
          cycle <= cycle + 1'b1;
          if (cycle == 3'(QUOTIENT_BITS - 1)) begin
            state <= OFFER;
          end
        end
        OFFER: begin
          if (record_ready) begin
            index <= index + 1'b1;
            state <= (none | last) ? IDLE : SELECT;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // SUM AND DIFFERENCE OVER TWO CYCLES
  // The three amplitudes are compressed to two rows, and the sum and both differences are added
  // low part first, with the carry or borrow held for the high part. The sign of right - left is
  // taken in the first cycle, so the second forms only the high part of |right - left|.
  logic [SUM_BITS-1:0]          sum_row;
  logic [SUM_BITS-1:0]          carry_row;
  logic [SUM_SPLIT:0]           sum_low;
  logic [SUM_BITS-SUM_SPLIT-1:0] sum_high;
  logic [DIFFERENCE_SPLIT:0]    rising_low;                  // right - left
  logic [DIFFERENCE_SPLIT:0]    falling_low;                 // left - right
  logic [AMP_BITS-DIFFERENCE_SPLIT-1:0] larger_high;
  logic [AMP_BITS-DIFFERENCE_SPLIT-1:0] smaller_high;
  logic                         low_borrow;
  logic [AMP_BITS-DIFFERENCE_SPLIT-1:0] difference_high;
  logic [SUM_SPLIT:0]           held_sum_low;
  logic [DIFFERENCE_SPLIT:0]    held_rising_low;
  logic [DIFFERENCE_SPLIT:0]    held_falling_low;

  assign sum_row = SUM_BITS'(left) ^ SUM_BITS'(amplitude) ^ SUM_BITS'(right);
  assign carry_row = ((SUM_BITS'(left) & SUM_BITS'(amplitude))
                     | (SUM_BITS'(left) & SUM_BITS'(right))
                     | (SUM_BITS'(amplitude) & SUM_BITS'(right))) << 1;
  assign sum_low = {1'b0, sum_row[SUM_SPLIT-1:0]} + {1'b0, carry_row[SUM_SPLIT-1:0]};
  assign sum_high = sum_row[SUM_BITS-1:SUM_SPLIT] + carry_row[SUM_BITS-1:SUM_SPLIT]
                  + (SUM_BITS-SUM_SPLIT)'(held_sum_low[SUM_SPLIT]);
  assign rising_low = {1'b0, right[DIFFERENCE_SPLIT-1:0]} - {1'b0, left[DIFFERENCE_SPLIT-1:0]};
  assign falling_low = {1'b0, left[DIFFERENCE_SPLIT-1:0]} - {1'b0, right[DIFFERENCE_SPLIT-1:0]};
  assign larger_high = negative ? left[AMP_BITS-1:DIFFERENCE_SPLIT] : right[AMP_BITS-1:DIFFERENCE_SPLIT];
  assign smaller_high = negative ? right[AMP_BITS-1:DIFFERENCE_SPLIT] : left[AMP_BITS-1:DIFFERENCE_SPLIT];
  assign low_borrow = negative ? held_falling_low[DIFFERENCE_SPLIT] : held_rising_low[DIFFERENCE_SPLIT];
  assign difference_high = larger_high - smaller_high - (AMP_BITS-DIFFERENCE_SPLIT)'(low_borrow);

  // RADIX-4 RESTORING DIVISION, TWO CYCLES A DIGIT
  // Each step takes the largest k of 0 to 3 with k x divisor <= 4 x remainder. The first cycle
  // forms the three trial differences in a low and a high part, the high part both without and
  // with the low part's borrow; the second picks them, the digit and the new remainder, with no
  // carry left to run. The first digit is at most 2, because |d| <= sum / 2 for a peak, so the
  // triple of the divisor is built during the first step.
  logic                         phase_high;
  logic                         first_step;
  logic [TRIAL_BITS-1:0]        four_remainder;
  logic [TRIAL_BITS-1:0]        multiple [3];
  logic [TRIAL_SPLIT:0]         trial_low [3];
  logic [TRIAL_BITS-TRIAL_SPLIT:0] trial_high [3];
  logic [TRIAL_BITS-TRIAL_SPLIT:0] trial_high_borrowed [3];
  logic [TRIAL_BITS-TRIAL_SPLIT:0] picked_high [3];
  logic [2:0]                   fits;
  logic [1:0]                   digit;
  logic [TRIAL_SPLIT:0]         triple_low;
  logic [TRIAL_BITS-TRIAL_SPLIT-1:0] triple_high;
  logic [TRIAL_SPLIT:0]         held_trial_low [3];
  logic [TRIAL_BITS-TRIAL_SPLIT:0] held_trial_high [3];
  logic [TRIAL_BITS-TRIAL_SPLIT:0] held_trial_high_borrowed [3];
  logic                         held_triple_carry;

  assign phase_high = cycle[0];
  assign first_step = cycle[2:1] == 2'd0;
  assign four_remainder = TRIAL_BITS'(remainder) << 2;
  assign multiple[0] = TRIAL_BITS'(divisor);
  assign multiple[1] = TRIAL_BITS'(divisor) << 1;
  assign multiple[2] = triple;

  for (genvar k = 0; k < 3; k++) begin : g_trial
    assign trial_low[k] = {1'b0, four_remainder[TRIAL_SPLIT-1:0]} - {1'b0, multiple[k][TRIAL_SPLIT-1:0]};
    assign trial_high[k] = {1'b0, four_remainder[TRIAL_BITS-1:TRIAL_SPLIT]}
                         - {1'b0, multiple[k][TRIAL_BITS-1:TRIAL_SPLIT]};
    assign trial_high_borrowed[k] = {1'b0, four_remainder[TRIAL_BITS-1:TRIAL_SPLIT]}
                                  - {1'b0, multiple[k][TRIAL_BITS-1:TRIAL_SPLIT]}
                                  - (TRIAL_BITS-TRIAL_SPLIT+1)'(1);
    assign picked_high[k] = held_trial_low[k][TRIAL_SPLIT] ? held_trial_high_borrowed[k] : held_trial_high[k];
    assign fits[k] = ~picked_high[k][TRIAL_BITS-TRIAL_SPLIT];
  end

  always_comb begin
    if (fits[2] && !first_step) begin
      digit = 2'd3;
    end else if (fits[1]) begin
      digit = 2'd2;
    end else if (fits[0]) begin
      digit = 2'd1;
    end else begin
      digit = 2'd0;
    end
  end

  assign triple_low = {1'b0, multiple[0][TRIAL_SPLIT-1:0]} + {1'b0, multiple[1][TRIAL_SPLIT-1:0]};
  assign triple_high = multiple[0][TRIAL_BITS-1:TRIAL_SPLIT] + multiple[1][TRIAL_BITS-1:TRIAL_SPLIT]
                     + (TRIAL_BITS-TRIAL_SPLIT)'(held_triple_carry);

  // The entry is registered first, so the index select and the sums fall in separate cycles.
  always_ff @(posedge clk) begin
    case (state)
      SELECT: begin
        bin <= kept_bin[index];
        left <= kept_left[index];
        amplitude <= kept_amplitude[index];
        right <= kept_right[index];
      end
      SUM_LOW: begin
        held_sum_low <= sum_low;
        held_rising_low <= rising_low;
        held_falling_low <= falling_low;
        negative <= right < left;
      end
      SUM_HIGH: begin
        divisor <= {sum_high, held_sum_low[SUM_SPLIT-1:0]};
        remainder <= SUM_BITS'({difference_high, negative ? held_falling_low[DIFFERENCE_SPLIT-1:0]
                                                          : held_rising_low[DIFFERENCE_SPLIT-1:0]});
        quotient <= '0;
        quotient_less <= '1;
      end
      DIVIDE: begin
        if (!phase_high) begin
          for (int k = 0; k < 3; k++) begin
            held_trial_low[k] <= trial_low[k];
            held_trial_high[k] <= trial_high[k];
            held_trial_high_borrowed[k] <= trial_high_borrowed[k];
          end
          if (first_step) begin
            triple[TRIAL_SPLIT-1:0] <= triple_low[TRIAL_SPLIT-1:0];
            held_triple_carry <= triple_low[TRIAL_SPLIT];
          end
        end else begin
          case (digit)
            2'd3: remainder <= SUM_BITS'({picked_high[2], held_trial_low[2][TRIAL_SPLIT-1:0]});
            2'd2: remainder <= SUM_BITS'({picked_high[1], held_trial_low[1][TRIAL_SPLIT-1:0]});
            2'd1: remainder <= SUM_BITS'({picked_high[0], held_trial_low[0][TRIAL_SPLIT-1:0]});
            default: remainder <= SUM_BITS'(four_remainder);
          endcase
          quotient <= {quotient[FRAC_BITS-3:0], digit};
          if (digit == 2'd0) begin
            quotient_less <= {quotient_less[FRAC_BITS-3:0], 2'd3};
          end else begin
            quotient_less <= {quotient[FRAC_BITS-3:0], digit - 2'd1};
          end
          if (first_step) begin
            triple[TRIAL_BITS-1:TRIAL_SPLIT] <= triple_high;
          end
        end
      end
      default: begin
      end
    endcase
  end

  // RECORD
  assign record_valid = state == OFFER;
  assign record_none = none;
  assign record_last = none | last;
  assign record_index = index;
  assign record_bin = none ? '0 : bin;
  assign record_amplitude = none ? '0 : amplitude;
  assign record_fraction = none ? '0 : (negative ? ~quotient_less : quotient);

endmodule
