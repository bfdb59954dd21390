// Histogram bank macro with a read port A and a masked write port B.
module hst_sram_2p512x32 (
  input  logic        clk,
  input  logic        scan_en,

  // PORT A, READ
  input  logic        read_enable,
  input  logic [8:0]  read_row,
  output logic [31:0] read_word,

  // PORT B, WRITE
  input  logic        write_enable,
  input  logic [8:0]  write_row,
  input  logic [31:0] write_word,
  input  logic [31:0] write_mask
);

  logic read_select;
  logic write_select;

  // Memory enables are held low during scan shift, so shifting never touches the array.
  assign read_select = read_enable & ~scan_en;
  assign write_select = write_enable & ~scan_en;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_select),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (read_row),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (read_word),
    .A_BM        (32'd0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (write_select),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (write_row),
    .B_DIN       (write_word),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        (write_mask),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
