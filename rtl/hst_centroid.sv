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

  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    LOAD,
    DIVIDE,
    OFFER
  } state_t;

  state_t                     state;
  logic [1:0]                 index;
  logic                       none;
  logic                       negative;
  logic [SUM_BITS-1:0]        divisor;
  logic [SUM_BITS-1:0]        remainder;
  logic [QUOTIENT_BITS-1:0]   quotient;
  logic [2:0]                 cycle;

  logic [BIN_BITS-1:0]        bin;
  logic [AMP_BITS-1:0]        left;
  logic [AMP_BITS-1:0]        amplitude;
  logic [AMP_BITS-1:0]        right;
  logic [SUM_BITS:0]          doubled;
  logic                       fits;
  logic                       last;
  logic [RETURNS:0]           valid_above;

  // ENTRY OF THIS INDEX
  assign valid_above = {1'b0, kept_valid};
  assign last = ~valid_above[index + 2'd1];

  // RESTORING DIVISION, ONE QUOTIENT BIT A CYCLE
  assign doubled = {remainder[SUM_BITS-1:0], 1'b0};
  assign fits = doubled >= {1'b0, divisor};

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
          state <= LOAD;
        end
        LOAD: begin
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

  // The entry is registered first, so the index select and the sums fall in separate cycles.
  always_ff @(posedge clk) begin
    case (state)
      SELECT: begin
        bin <= kept_bin[index];
        left <= kept_left[index];
        amplitude <= kept_amplitude[index];
        right <= kept_right[index];
      end
      LOAD: begin
        divisor <= SUM_BITS'(left) + SUM_BITS'(amplitude) + SUM_BITS'(right);
        negative <= right < left;
        remainder <= (right < left) ? SUM_BITS'(left - right) : SUM_BITS'(right - left);
        quotient <= '0;
      end
      DIVIDE: begin
        remainder <= fits ? SUM_BITS'(doubled - {1'b0, divisor}) : SUM_BITS'(doubled);
        quotient <= {quotient[QUOTIENT_BITS-2:0], fits};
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
  assign record_fraction = none ? '0 : (negative ? -FRAC_BITS'(quotient) : FRAC_BITS'(quotient));

endmodule
