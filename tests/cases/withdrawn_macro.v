// Histogram bank on the withdrawn two-port macro, which the release check must refuse.
module bank_old (
  input  wire        clk,
  input  wire [9:0]  read_row,
  input  wire [9:0]  write_row,
  input  wire [31:0] write_data,
  input  wire        write,
  output wire [31:0] read_data
);

  RM_IHPSG13_2P_1024x32_c2_bm_bist u_bank (
    .A_CLK       (clk),
    .A_MEN       (1'b1),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (read_row),
    .A_DIN       (32'b0),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (32'b0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'b0),
    .A_BIST_DIN  (32'b0),
    .A_BIST_BM   (32'b0),
    .B_CLK       (clk),
    .B_MEN       (write),
    .B_WEN       (write),
    .B_REN       (1'b0),
    .B_ADDR      (write_row),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        (32'hffffffff),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (10'b0),
    .B_BIST_DIN  (32'b0),
    .B_BIST_BM   (32'b0)
  );

endmodule
