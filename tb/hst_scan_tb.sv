// Scan shift check of a level's netlist: each chain delivers its pattern after exactly its length.
`timescale 1ns/1ps

module hst_scan_tb;

  `include "chains.svh"

  localparam real SHIFT_PERIOD = 50.0;
  localparam int TAIL = 128;                           // bits checked past the longest chain
  localparam int REPORT_LIMIT = 4;

  function automatic int longest();
    int result = 0;
    for (int k = 0; k < CHAINS; k++) begin
      result = CHAIN_LENGTH[k] > result ? CHAIN_LENGTH[k] : result;
    end
    return result;
  endfunction

  localparam int SHIFTS = longest() + TAIL;

  logic              core_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic              sent [CHAINS][SHIFTS + 1];
  int                checked [CHAINS];
  int                mismatches [CHAINS];
  int                errors = 0;

  // SHIFT MODE
  // Test mode puts the ring registers on core_clk, scan enable opens every clock gate, and both
  // resets are held inactive. Functional inputs are held low.
`ifdef SCAN_TOP
  hst_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .ring_clk      (1'b0),
    .ring_rst_n    (1'b1),
    .ring_en       (1'b0),
    .ring_sdi      (1'b0),
    .ring_sdo      (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tdc0_valid    (1'b0),
    .tdc0_bin      (11'd0),
    .tdc0_shot_end (1'b0),
    .tdc1_valid    (1'b0),
    .tdc1_bin      (11'd0),
    .tdc1_shot_end (1'b0),
    .tdc2_valid    (1'b0),
    .tdc2_bin      (11'd0),
    .tdc2_shot_end (1'b0),
    .tdc3_valid    (1'b0),
    .tdc3_bin      (11'd0),
    .tdc3_shot_end (1'b0),
    .mir_az        (8'd0),
    .mir_el        (6'd0),
    .mir_settled   (1'b0),
    .mir_cmd_valid (),
    .mir_cmd_step  (),
    .pt_tvalid     (),
    .pt_tdata      (),
    .pt_tlast      (),
    .pt_tready     (1'b0)
  );
`else
  hst_lane dut (
    .core_clk     (core_clk),
    .core_rst_n   (1'b1),
    .ring_clk     (1'b0),
    .ring_rst_n   (1'b1),
    .ring_en      (1'b0),
    .ring_sdi     (1'b0),
    .ring_sdo     (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .tdc_valid    (1'b0),
    .tdc_bin      (11'd0),
    .tdc_shot_end (1'b0),
    .release_req  (1'b0),
    .release_shot (2'd0),
    .ret_ready    (1'b0)
  );
`endif

  // PATTERN AND CHECK
  // After shift n the last flop of a chain of length L holds the bit taken at shift n - L + 1.
  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      checked[k] = 0;
      mismatches[k] = 0;
      for (int n = 1; n <= SHIFTS; n++) begin
        sent[k][n] = 1'($urandom);
      end
      scan_in[k] = sent[k][1];
    end
    for (int n = 1; n <= SHIFTS; n++) begin
      #(SHIFT_PERIOD / 2.0) core_clk = 1'b1;
      #(SHIFT_PERIOD / 2.0) core_clk = 1'b0;
      for (int k = 0; k < CHAINS; k++) begin
        if (n - CHAIN_LENGTH[k] + 1 >= 1) begin
          checked[k]++;
          if (scan_out[k] !== sent[k][n - CHAIN_LENGTH[k] + 1]) begin
            if (mismatches[k] < REPORT_LIMIT) begin
              $display("SCAN FAIL chain %0d shift %0d: scan_out %b, bit %0d was %b", k, n, scan_out[k],
                       n - CHAIN_LENGTH[k] + 1, sent[k][n - CHAIN_LENGTH[k] + 1]);
            end
            mismatches[k]++;
          end
        end
        if (n < SHIFTS) begin
          scan_in[k] = sent[k][n + 1];
        end
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      if (CHAIN_LENGTH[k] < 1 || checked[k] < TAIL || mismatches[k] != 0) begin
        $display("SCAN FAIL chain %0d length %0d: %0d of %0d bits wrong", k, CHAIN_LENGTH[k], mismatches[k], checked[k]);
        errors++;
      end else begin
        $display("SCAN chain %0d length %0d: %0d bits arrive after exactly %0d shifts", k, CHAIN_LENGTH[k],
                 checked[k], CHAIN_LENGTH[k]);
      end
    end
    if (errors == 0) begin
      $display("SCAN PASS %0d chains, %0d shifts", CHAINS, SHIFTS);
    end else begin
      $error("SCAN FAIL %0d of %0d chains", errors, CHAINS);
    end
    $finish;
  end

endmodule
