// Return output register toward the top, valid and ready.
module hst_return_port
  import hst_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_n_raw,              // raw, for the checks only

  // RECORDS FROM THE CENTROID UNIT
  input  logic                  record_valid,
  output logic                  record_ready,
  input  logic [BIN_BITS-1:0]   record_bin,
  input  logic [FRAC_BITS-1:0]  record_fraction,
  input  logic [AMP_BITS-1:0]   record_amplitude,
  input  logic [1:0]            record_index,
  input  logic                  record_last,
  input  logic                  record_none,
  input  logic [TOTAL_BITS-1:0] released_total,

  output logic                  return_done,            // the sweep's last return was taken

  // RETURN PORT (north pins)
  output logic                  ret_valid,
  input  logic                  ret_ready,
  output logic [BIN_BITS-1:0]   ret_bin,
  output logic [FRAC_BITS-1:0]  ret_frac,
  output logic [AMP_BITS-1:0]   ret_amp,
  output logic [TOTAL_BITS-1:0] ret_total,
  output logic [1:0]            ret_index,
  output logic                  ret_last,
  output logic                  ret_none
);

  logic load;

  // The released total is held for the whole sweep, and it changes only at a swap, when no return
  // is waiting, so it is followed every cycle and stays off the load enable.

  assign record_ready = ~ret_valid | ret_ready;
  assign load = record_valid & record_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
      ret_bin <= '0;
      ret_frac <= '0;
      ret_amp <= '0;
      ret_total <= '0;
      ret_index <= '0;
      ret_last <= 1'b0;
      ret_none <= 1'b0;
      return_done <= 1'b0;
    end else begin
      return_done <= ret_valid & ret_ready & ret_last;
      ret_total <= released_total;
      if (load) begin
        ret_valid <= 1'b1;
        ret_bin <= record_bin;
        ret_frac <= record_fraction;
        ret_amp <= record_amplitude;
        ret_index <= record_index;
        ret_last <= record_last;
        ret_none <= record_none;
      end else if (ret_ready) begin
        ret_valid <= 1'b0;
      end
    end
  end

  // CHECKS
  // A held return is never overwritten.
  assert property (@(posedge clk) disable iff (!rst_n || !rst_n_raw) !(ret_valid && !ret_ready && load));

endmodule
