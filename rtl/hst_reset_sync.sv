// Reset synchronizer with asynchronous assertion and synchronous release.
module hst_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= '0;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // The raw reset is passed in test mode so that scan controls every reset pin.
  assign rst_n_sync = test_mode ? rst_n : stages[1];

endmodule
