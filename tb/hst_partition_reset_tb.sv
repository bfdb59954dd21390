// Testbench of hst_top whose lanes leave a core reset on different edges, checked at the top's ports.
`timescale 1ns/1ps

module hst_partition_reset_tb;
  import hst_pkg::*;

  localparam int SHOT_CYCLES = 150;
  localparam int SHOTS = 36;
  localparam int TIMEOUT = 64;
  localparam int STATED_TIMEOUTS = 2;       // shots closed at the timeout after the reset
  localparam int CHECKED_SHOTS = 20;        // after the clear_status frame
  localparam int CLEAR_CYCLES = 560;        // from R to the first stamp counted after the bank clear
  localparam int MAX_ERRORS = 20;
  localparam logic [7:0] AZ = 8'h5C;
  localparam logic [5:0] EL = 6'h2A;
  localparam logic [8:0] REGION = {EL[5:3], AZ[7:2]};
  localparam logic [63:0] ENTRY = {16'd0, 16'd0, 16'd40, 16'd0};   // sep_thr, snr_thr, max_shots, min_shots

  // DUT PORTS
  logic core_clk;
  logic core_rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_en;
  logic ring_sdi;
  wire ring_sdo;
  wire [19:0] scan_out;
  logic tdc_valid [4];
  logic [10:0] tdc_bin [4];
  logic tdc_shot_end [4];
  logic [7:0] mir_az;
  logic [5:0] mir_el;
  logic mir_settled;
  wire mir_cmd_valid;
  wire mir_cmd_step;
  wire pt_tvalid;
  wire [63:0] pt_tdata;
  wire pt_tlast;
  logic pt_tready;

  hst_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_en(ring_en),
    .ring_sdi(ring_sdi),
    .ring_sdo(ring_sdo),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out),
    .tdc0_valid(tdc_valid[0]),
    .tdc0_bin(tdc_bin[0]),
    .tdc0_shot_end(tdc_shot_end[0]),
    .tdc1_valid(tdc_valid[1]),
    .tdc1_bin(tdc_bin[1]),
    .tdc1_shot_end(tdc_shot_end[1]),
    .tdc2_valid(tdc_valid[2]),
    .tdc2_bin(tdc_bin[2]),
    .tdc2_shot_end(tdc_shot_end[2]),
    .tdc3_valid(tdc_valid[3]),
    .tdc3_bin(tdc_bin[3]),
    .tdc3_shot_end(tdc_shot_end[3]),
    .mir_az(mir_az),
    .mir_el(mir_el),
    .mir_settled(mir_settled),
    .mir_cmd_valid(mir_cmd_valid),
    .mir_cmd_step(mir_cmd_step),
    .pt_tvalid(pt_tvalid),
    .pt_tdata(pt_tdata),
    .pt_tlast(pt_tlast),
    .pt_tready(pt_tready)
  );

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    forever #3.846 core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever #25.0 ring_clk = ~ring_clk;
  end

  // ERRORS
  int errors;
  longint edge_no;

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= MAX_ERRORS) $display("BENCH ERROR at core edge %0d: %s", edge_no, text);
  endtask

  // PARTITION RESET
  // One lane's synchronized core reset is held an edge past the others' or let go an edge before
  // them. The force sits on the lane's own synchronizer output, because its core_rst_n input shares
  // one net with the top's pin and the other lanes.
  int skew_lane;
  logic skew_late;

  task automatic force_lane(input logic high);
    if (high) begin
      case (skew_lane)
        0: force dut.u_lane0.core_reset_n = 1'b1;
        1: force dut.u_lane1.core_reset_n = 1'b1;
        2: force dut.u_lane2.core_reset_n = 1'b1;
        default: force dut.u_lane3.core_reset_n = 1'b1;
      endcase
    end else begin
      case (skew_lane)
        0: force dut.u_lane0.core_reset_n = 1'b0;
        1: force dut.u_lane1.core_reset_n = 1'b0;
        2: force dut.u_lane2.core_reset_n = 1'b0;
        default: force dut.u_lane3.core_reset_n = 1'b0;
      endcase
    end
  endtask

  task automatic release_lane();
    case (skew_lane)
      0: release dut.u_lane0.core_reset_n;
      1: release dut.u_lane1.core_reset_n;
      2: release dut.u_lane2.core_reset_n;
      default: release dut.u_lane3.core_reset_n;
    endcase
  endtask

  // RING FRAMES
  // Frame bits 0 to 99 are the lanes' peak_thr, lane 3 first, and 100 to 207 the top's segment.
  logic [207:0] frame_seen;

  function automatic logic [207:0] frame_bits(input logic clear_status, input logic [1:0] map_cmd);
    logic [107:0] top;
    top = '0;
    top[0] = 1'b1;
    top[3:1] = 3'd4;
    top[11:4] = 8'(TIMEOUT);
    top[12] = clear_status;
    top[14:13] = map_cmd;
    top[23:15] = REGION;
    top[87:24] = ENTRY;
    return {top, {4{25'd4096}}};
  endfunction

  // returns at the update edge
  task automatic ring_frame(input logic [207:0] bits);
    @(negedge ring_clk);
    ring_en = 1'b1;
    for (int i = 0; i < 208; i++) begin
      @(negedge ring_clk);
      frame_seen[i] = ring_sdo;
      ring_sdi = bits[i];
    end
    @(negedge ring_clk);
    ring_en = 1'b0;
    ring_sdi = 1'b0;
    @(posedge ring_clk);
  endtask

  // SHOTS
  // Every lane marks at edge marker_edge(k) and has one stamp 20 edges before.
  longint first_marker;          // R, or R - 1 when a lane leaves reset early
  longint reset_acting;          // R: the first edge at which the top and the other lanes act
  logic shots_on;

  function automatic longint marker_edge(input int k);
    return first_marker + longint'(k) * SHOT_CYCLES;
  endfunction

  always @(negedge core_clk) begin
    longint p;
    p = edge_no + 1;
    for (int n = 0; n < 4; n++) begin
      tdc_valid[n] = 1'b0;
      tdc_shot_end[n] = 1'b0;
      tdc_bin[n] = '0;
    end
    if (shots_on && p >= first_marker - 20) begin
      for (int n = 0; n < 4; n++) begin
        if ((p - first_marker + 20) % SHOT_CYCLES == 0) begin
          tdc_valid[n] = 1'b1;
          tdc_bin[n] = 11'(300 + 40 * n + int'((p - first_marker) / SHOT_CYCLES) % 8);
        end
        if (p >= first_marker && (p - first_marker) % SHOT_CYCLES == 0 && (p - first_marker) / SHOT_CYCLES < SHOTS)
          tdc_shot_end[n] = 1'b1;
      end
    end
  end

  // EXPECTED COMMANDS
  // The first STATED_TIMEOUTS shots after the reset close at the timeout (command at E76 of their
  // markers), every later one with all four words (E12), and the shot after each release settles
  // without a command. A shot is released when its four lanes are confident, which needs a stamp
  // counted after the bank clear, and MIN_DWELL has passed since the last release decision.
  longint cmd_launch [SHOTS];
  logic cmd_step [SHOTS];
  int cmd_shot [SHOTS];
  int cmds_expected;
  int cmd_next;
  int releases;

  task automatic plan_commands();
    longint last_release;
    logic settle;
    longint launch;
    logic release_it;
    last_release = -1;
    settle = 1'b0;
    cmds_expected = 0;
    releases = 0;
    for (int k = 0; k < SHOTS; k++) begin
      if (settle) begin
        settle = 1'b0;
      end else begin
        launch = marker_edge(k) + (k < STATED_TIMEOUTS ? 10 + TIMEOUT + 2 : 12);
        release_it = k >= STATED_TIMEOUTS && marker_edge(k) - 20 >= reset_acting + CLEAR_CYCLES &&
                     (last_release < 0 || launch - 1 - last_release >= MIN_DWELL);
        if (release_it) begin
          last_release = launch - 1;
          settle = 1'b1;
          releases++;
        end
        cmd_launch[cmds_expected] = launch;
        cmd_step[cmds_expected] = release_it;
        cmd_shot[cmds_expected] = k;
        cmds_expected++;
      end
    end
  endtask

  // PORT CHECKS: values registered at the edge before this one
  logic checking;
  int cmds_matched;
  int points;
  int in_step_shots;

  always @(posedge core_clk) begin
    longint launch;
    edge_no = edge_no + 1;
    launch = edge_no - 1;
    if (checking) begin
      if (mir_cmd_valid === 1'b1) begin
        if (cmd_next < cmds_expected && launch == cmd_launch[cmd_next]) begin
          if (mir_cmd_step !== cmd_step[cmd_next])
            fail($sformatf("shot %0d: command at edge %0d has mir_cmd_step %b, expected %b",
                           cmd_shot[cmd_next], launch, mir_cmd_step, cmd_step[cmd_next]));
          else
            cmds_matched++;
          if (cmd_shot[cmd_next] >= STATED_TIMEOUTS) in_step_shots++;
          cmd_next++;
        end else if (cmd_next < cmds_expected && launch == cmd_launch[cmd_next] - 12 + 10 + TIMEOUT + 2) begin
          fail($sformatf("shot %0d (marker at edge %0d): command at edge %0d, at the timeout, not at E12 with all four words",
                         cmd_shot[cmd_next], marker_edge(cmd_shot[cmd_next]), launch));
          cmd_next++;
        end else begin
          fail($sformatf("unexpected command (step %b) at edge %0d; next expected for shot %0d at edge %0d",
                         mir_cmd_step, launch, cmd_next < cmds_expected ? cmd_shot[cmd_next] : -1,
                         cmd_next < cmds_expected ? cmd_launch[cmd_next] : -1));
        end
      end else if (mir_cmd_valid !== 1'b0) begin
        fail("mir_cmd_valid is unknown");
      end else if (cmd_next < cmds_expected && launch > cmd_launch[cmd_next] + 80) begin
        fail($sformatf("no command for shot %0d, expected at edge %0d", cmd_shot[cmd_next], cmd_launch[cmd_next]));
        cmd_next++;
      end

      // every release gives one empty point, not forced, at the cell's position
      if (pt_tvalid === 1'b1 && pt_tready === 1'b1) begin
        points++;
        if (pt_tdata !== {1'b0, 1'b0, 1'b1, 4'd0, EL, AZ, 25'd0, 18'd0} || pt_tlast !== 1'b1)
          fail($sformatf("point %h last %b, expected the unforced empty point at az %0d el %0d", pt_tdata, pt_tlast, AZ, EL));
      end else if (pt_tvalid !== 1'b0 && pt_tvalid !== 1'b1) begin
        fail("pt_tvalid is unknown");
      end
    end
  end

  // WATCHDOG
  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog at core edge %0d", edge_no);
    $fatal(1, "watchdog");
  end

  // SEQUENCE
  initial begin
    string skew;
    errors = 0;
    edge_no = 0;
    checking = 1'b0;
    shots_on = 1'b0;
    cmd_next = 0;
    cmds_matched = 0;
    points = 0;
    in_step_shots = 0;
    first_marker = 0;
    reset_acting = 0;
    if (!$value$plusargs("lane=%d", skew_lane)) skew_lane = 1;
    if (!$value$plusargs("skew=%s", skew)) skew = "late";
    skew_late = skew != "early";
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_en = 1'b0;
    ring_sdi = 1'b0;
    mir_az = AZ;
    mir_el = EL;
    mir_settled = 1'b1;
    pt_tready = 1'b1;

    // power-up, and a frame that writes the region's entry
    #1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #200;
    ring_rst_n = 1'b1;
    #100;
    core_rst_n = 1'b1;
    repeat (20) @(negedge ring_clk);
    ring_frame(frame_bits(1'b0, 2'd1));
    repeat (200) @(negedge core_clk);

    // A core reset sampled low at three edges. R, the third edge that samples it high, is the
    // first at which the top and the three other lanes act, and the skewed lane acts at R + 1 or
    // R - 1. The first marker falls on the edge where they differ.
    @(negedge core_clk);
    core_rst_n = 1'b0;
    if (skew_late) force_lane(1'b0);
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;
    reset_acting = edge_no + 3;
    first_marker = skew_late ? reset_acting : reset_acting - 1;
    plan_commands();
    shots_on = 1'b1;
    checking = 1'b1;
    @(negedge core_clk);
    if (!skew_late) force_lane(1'b1);
    @(negedge core_clk);
    if (!skew_late) release_lane();
    @(negedge core_clk);
    if (skew_late) release_lane();
    $display("core reset: R at edge %0d, lane %0d acts from edge %0d, first marker at edge %0d",
             reset_acting, skew_lane, skew_late ? reset_acting + 1 : reset_acting - 1, first_marker);

    // a clear_status frame once the stated timeouts have passed, then a capture of the status
    // after CHECKED_SHOTS more shots
    wait (edge_no > marker_edge(STATED_TIMEOUTS - 1) + 10 + TIMEOUT + 4);
    ring_frame(frame_bits(1'b1, 2'd0));
    $display("clear_status frame updated at core edge %0d", edge_no);
    for (int k = 0; k < SHOTS; k++) begin
      if (marker_edge(k) > edge_no) begin
        if (k + CHECKED_SHOTS >= SHOTS) fail("fewer shots than checked after the clear_status frame");
        wait (edge_no > marker_edge(k + CHECKED_SHOTS - 1) + 10 + TIMEOUT + 4);
        break;
      end
    end
    ring_frame(frame_bits(1'b0, 2'd0));
    $display("status captured: contention %0d, lane_timeout %b", frame_seen[203:188], frame_seen[207:204]);
    if (frame_seen[207:204] !== 4'b0000) fail($sformatf("lane_timeout is %b after the clear_status frame, expected 0", frame_seen[207:204]));
    if (frame_seen[203:188] !== 16'd0) fail($sformatf("contention is %0d, expected 0", frame_seen[203:188]));

    // the last sweep's point
    wait (edge_no > marker_edge(SHOTS - 1) + 800);
    checking = 1'b0;
    if (cmd_next != cmds_expected) fail($sformatf("%0d of %0d commands seen", cmd_next, cmds_expected));
    if (points != releases) fail($sformatf("%0d points for %0d releases", points, releases));
    $display("CHECKED lane %0d leaving reset an edge %s: commands %0d/%0d, %0d shots after the first %0d with all four words at E12",
             skew_lane, skew_late ? "late" : "early", cmds_matched, cmds_expected, in_step_shots, STATED_TIMEOUTS);
    $display("CHECKED %0d unforced empty points for %0d releases", points, releases);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "bench failed");
    end
    $finish;
  end

endmodule
