module hst_lane (core_clk,
    core_rst_n,
    ring_clk,
    ring_rst_n,
    ring_en,
    ring_sdi,
    scan_en,
    test_mode,
    tdc_valid,
    tdc_shot_end,
    release_req,
    ret_ready,
    ring_sdo,
    conf_valid,
    sweep_busy,
    ret_valid,
    ret_last,
    ret_none,
    scan_in,
    tdc_bin,
    release_shot,
    scan_out,
    conf_bin1,
    conf_bin2,
    conf_peak1,
    conf_peak2,
    conf_tag,
    conf_total,
    ret_amp,
    ret_bin,
    ret_frac,
    ret_index,
    ret_total);
 input core_clk;
 input core_rst_n;
 input ring_clk;
 input ring_rst_n;
 input ring_en;
 input ring_sdi;
 input scan_en;
 input test_mode;
 input tdc_valid;
 input tdc_shot_end;
 input release_req;
 input ret_ready;
 output ring_sdo;
 output conf_valid;
 output sweep_busy;
 output ret_valid;
 output ret_last;
 output ret_none;
 input [3:0] scan_in;
 input [10:0] tdc_bin;
 input [1:0] release_shot;
 output [3:0] scan_out;
 output [10:0] conf_bin1;
 output [10:0] conf_bin2;
 output [15:0] conf_peak1;
 output [15:0] conf_peak2;
 output [2:0] conf_tag;
 output [26:0] conf_total;
 output [24:0] ret_amp;
 output [10:0] ret_bin;
 output [8:0] ret_frac;
 output [1:0] ret_index;
 output [26:0] ret_total;

 wire tie_low;
 wire chain0_0;
 wire chain0_1;
 wire chain1_0;
 wire chain1_1;
 wire chain2_0;
 wire chain2_1;
 wire chain3_0;
 wire chain3_1;

 sg13g2_tielo tie (.L_LO(tie_low));
 sg13g2_sdfrbpq_1 flop0_0 (.CLK(core_clk),
    .D(tie_low),
    .RESET_B(core_rst_n),
    .SCD(scan_in[0]),
    .SCE(scan_en),
    .Q(chain0_0));
 sg13g2_sdfrbpq_1 flop0_1 (.CLK(core_clk),
    .D(tie_low),
    .RESET_B(core_rst_n),
    .SCD(chain0_0),
    .SCE(scan_en),
    .Q(chain0_1));
 sg13g2_sdfrbpq_1 flop0_2 (.CLK(core_clk),
    .D(tie_low),
    .RESET_B(core_rst_n),
    .SCD(chain0_1),
    .SCE(scan_en),
    .Q(scan_out[0]));
 sg13g2_sdfrbpq_1 flop1_0 (.CLK(core_clk),
    .D(tie_low),
    .RESET_B(core_rst_n),
    .SCD(scan_in[1]),
    .SCE(scan_en),
    .Q(chain1_0));
 sg13g2_sdfrbpq_1 flop1_1 (.CLK(core_clk),
    .D(tie_low),
    .RESET_B(core_rst_n),
    .SCD(chain1_0),
    .SCE(scan_en),
    .Q(chain1_1));
 sg13g2_sdfrbpq_1 flop1_2 (.CLK(core_clk),
    .D(tie_low),
    .RESET_B(core_rst_n),
    .SCD(chain1_1),
    .SCE(scan_en),
    .Q(scan_out[1]));
 sg13g2_sdfrbpq_1 flop2_0 (.CLK(core_clk),
    .D(tie_low),
    .RESET_B(core_rst_n),
    .SCD(scan_in[2]),
    .SCE(scan_en),
    .Q(chain2_0));
 sg13g2_sdfrbpq_1 flop2_1 (.CLK(core_clk),
    .D(tie_low),
    .RESET_B(core_rst_n),
    .SCD(chain2_0),
    .SCE(tie_low),
    .Q(chain2_1));
 sg13g2_sdfrbpq_1 flop2_2 (.CLK(core_clk),
    .D(tie_low),
    .RESET_B(core_rst_n),
    .SCD(chain2_1),
    .SCE(scan_en),
    .Q(scan_out[2]));
 sg13g2_sdfrbpq_1 flop3_0 (.CLK(core_clk),
    .D(tie_low),
    .RESET_B(core_rst_n),
    .SCD(scan_in[3]),
    .SCE(scan_en),
    .Q(chain3_0));
 sg13g2_sdfrbpq_1 flop3_1 (.CLK(core_clk),
    .D(tie_low),
    .RESET_B(core_rst_n),
    .SCD(chain3_0),
    .SCE(scan_en),
    .Q(chain3_1));
 sg13g2_sdfrbpq_1 flop3_2 (.CLK(core_clk),
    .D(tie_low),
    .RESET_B(core_rst_n),
    .SCD(chain3_1),
    .SCE(scan_en),
    .Q(scan_out[3]));
endmodule
