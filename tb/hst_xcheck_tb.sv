// Four-state check that no control output of hst_top is unknown once reset has acted.
`timescale 1ns/1ps

module hst_xcheck_tb;

  localparam real CORE_PERIOD = 7.692;
  localparam real RING_PERIOD = 50.0;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 4;
  localparam int CHECK_CYCLES = 700;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_en = 1'b0;
  logic        ring_sdi = 1'b0;
  logic        ring_sdo;
  logic [19:0] scan_out;
  logic [3:0]  tdc_valid = '0;
  logic [10:0] tdc_bin [4];
  logic [3:0]  tdc_shot_end = '0;
  logic        mir_cmd_valid;
  logic        mir_cmd_step;
  logic        pt_tvalid;
  logic [63:0] pt_tdata;
  logic        pt_tlast;
  int          errors = 0;
  int          cycle = 0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  hst_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_en       (ring_en),
    .ring_sdi      (ring_sdi),
    .ring_sdo      (ring_sdo),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out),
    .tdc0_valid    (tdc_valid[0]),
    .tdc0_bin      (tdc_bin[0]),
    .tdc0_shot_end (tdc_shot_end[0]),
    .tdc1_valid    (tdc_valid[1]),
    .tdc1_bin      (tdc_bin[1]),
    .tdc1_shot_end (tdc_shot_end[1]),
    .tdc2_valid    (tdc_valid[2]),
    .tdc2_bin      (tdc_bin[2]),
    .tdc2_shot_end (tdc_shot_end[2]),
    .tdc3_valid    (tdc_valid[3]),
    .tdc3_bin      (tdc_bin[3]),
    .tdc3_shot_end (tdc_shot_end[3]),
    .mir_az        (8'd17),
    .mir_el        (6'd9),
    .mir_settled   (1'b1),
    .mir_cmd_valid (mir_cmd_valid),
    .mir_cmd_step  (mir_cmd_step),
    .pt_tvalid     (pt_tvalid),
    .pt_tdata      (pt_tdata),
    .pt_tlast      (pt_tlast),
    .pt_tready     (1'b1)
  );

  // STIMULUS
  // Stamps and markers run from the start, through the reset and the bank clear.
  always @(negedge core_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      tdc_valid[lane] <= 1'b1;
      tdc_bin[lane] <= 11'((cycle * 7 + lane * 301) % 2048);
      tdc_shot_end[lane] <= (cycle % 97) == 96;
    end
  end

  // CONTROL OUTPUTS
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle >= RESET_CYCLES + SETTLE_CYCLES) begin
      if ($isunknown({mir_cmd_valid, pt_tvalid, ring_sdo, scan_out})) begin
        $display("XCHECK FAIL cycle %0d: mir_cmd_valid=%b pt_tvalid=%b ring_sdo=%b scan_out=%b",
                 cycle, mir_cmd_valid, pt_tvalid, ring_sdo, scan_out);
        errors++;
      end
      if (mir_cmd_valid === 1'b1 && $isunknown(mir_cmd_step)) begin
        $display("XCHECK FAIL cycle %0d: mir_cmd_step unknown with mir_cmd_valid", cycle);
        errors++;
      end
      if (pt_tvalid === 1'b1 && $isunknown({pt_tdata, pt_tlast})) begin
        $display("XCHECK FAIL cycle %0d: point word unknown with pt_tvalid", cycle);
        errors++;
      end
    end
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    #1 core_rst_n = 1'b1;
    @(posedge ring_clk);
    #1 ring_rst_n = 1'b1;
    repeat (CHECK_CYCLES) @(posedge core_clk);
    if (errors == 0) begin
      $display("XCHECK PASS %0d cycles after reset", CHECK_CYCLES);
    end else begin
      $error("XCHECK FAIL %0d unknown control outputs", errors);
    end
    $finish;
  end

endmodule
