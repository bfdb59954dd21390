// Sequencing of the post-reset clear and of the sweep of a released buffer.
module hst_sweep_ctrl
  import hst_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                swap_accept,
  input  logic                buffer,                // accumulating buffer before the swap
  input  logic                return_done,           // last return of the sweep was taken

  output logic                sweep_busy,
  output logic                clearing,
  output logic                sweep_start,           // peak list and counters restart

  // OPERATIONS TO THE CHANNELS (I1)
  output logic [1:0]          operation_valid,       // one a channel
  output logic [ROW_BITS-1:0] operation_row,
  output logic [1:0]          operation_banks,
  output logic                operation_deliver
);

  localparam int STEP_BITS = $clog2(SWEEP_STEPS);
  localparam int ROW_LAST = ROWS - 1;
  localparam int STEP_LAST = SWEEP_STEPS - 1;
  localparam int CLEAR_DRAIN = 4;                      // last zero write done before stamps count
  localparam int READ_DELAY = 2;                       // first operation register after t+1

  typedef enum logic [2:0] {
    CLEAR,
    CLEAR_DRAIN_WAIT,
    IDLE,
    READ_WAIT,
    READ,
    FINISH
  } state_t;

  state_t               state;
  logic [STEP_BITS-1:0] step;
  logic [ROW_BITS-1:0]  step_row;
  logic [1:0]           step_banks;
  logic                 swept_buffer;

  // SWEEP ORDER
  generate
    if (SWEEP_WORDS == 2) begin : g_two_words
      assign step_row = step;
      assign step_banks = 2'b11;
    end else begin : g_one_word
      assign step_row = step[STEP_BITS-1:1];
      assign step_banks = {step[0], ~step[0]};
    end
  endgenerate

  // STATE
  // The first read sits in I2 at t+5 and samples at t+6, after the swap marker has left M.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CLEAR;
      step <= '0;
      sweep_busy <= 1'b1;
      clearing <= 1'b1;
      swept_buffer <= 1'b0;
    end else begin
      case (state)
        CLEAR: begin
          step <= step + 1'b1;
          if (step == STEP_BITS'(ROW_LAST)) begin
            state <= CLEAR_DRAIN_WAIT;
            step <= '0;
          end
        end
        CLEAR_DRAIN_WAIT: begin
          step <= step + 1'b1;
          if (step == STEP_BITS'(CLEAR_DRAIN - 1)) begin
            state <= IDLE;
            step <= '0;
            sweep_busy <= 1'b0;
            clearing <= 1'b0;
          end
        end
        IDLE: begin
          if (swap_accept) begin
            state <= READ_WAIT;
            sweep_busy <= 1'b1;
            swept_buffer <= buffer;
          end
        end
        READ_WAIT: begin
          step <= step + 1'b1;
          if (step == STEP_BITS'(READ_DELAY - 1)) begin
            state <= READ;
            step <= '0;
          end
        end
        READ: begin
          step <= step + 1'b1;
          if (step == STEP_BITS'(STEP_LAST)) begin
            state <= FINISH;
            step <= '0;
          end
        end
        FINISH: begin
          if (return_done) begin
            state <= IDLE;
            sweep_busy <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign sweep_start = state == READ_WAIT;

  // OPERATION REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operation_valid <= 2'b00;
      operation_deliver <= 1'b0;
      operation_banks <= 2'b00;
      operation_row <= '0;
    end else begin
      operation_valid[0] <= (state == CLEAR) | ((state == READ) & ~swept_buffer);
      operation_valid[1] <= (state == CLEAR) | ((state == READ) & swept_buffer);
      operation_deliver <= state == READ;
      operation_banks <= (state == CLEAR) ? 2'b11 : step_banks;
      operation_row <= (state == CLEAR) ? step[ROW_BITS-1:0] : step_row;
    end
  end

endmodule
