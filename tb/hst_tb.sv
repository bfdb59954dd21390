// Self-checking testbench of hst_top, driven by the programs in tests/cases.
`timescale 1ns/1ps

module hst_tb;
  import hst_pkg::*;

  // SIZES OF THE CASE FILES
  localparam int PROG_WORDS = 8192;
  localparam int MAX_COMMANDS = 4096;
  localparam int MAX_POINTS = 4096;
  localparam int MAX_RELEASES = 1024;
  localparam int MAX_NOTES = 64;
  localparam int MAX_ERRORS = 20;
  localparam int TEST_RESET_CYCLES = 4;      // ring reset inside a test mode shift

  // OPCODES
  localparam logic [7:0] OP_IDLE = 8'h01;
  localparam logic [7:0] OP_SHOT = 8'h02;
  localparam logic [7:0] OP_CYCLE = 8'h03;
  localparam logic [7:0] OP_PROFILE = 8'h04;
  localparam logic [7:0] OP_SEED = 8'h05;
  localparam logic [7:0] OP_MIRROR_SET = 8'h06;
  localparam logic [7:0] OP_MIRROR_PUSH = 8'h07;
  localparam logic [7:0] OP_MIRROR_TIMING = 8'h08;
  localparam logic [7:0] OP_TREADY = 8'h09;
  localparam logic [7:0] OP_RUN = 8'h0A;
  localparam logic [7:0] OP_RING = 8'h10;
  localparam logic [7:0] OP_CORE_RESET = 8'h12;
  localparam logic [7:0] OP_RING_SYNC = 8'h13;
  localparam logic [7:0] OP_TEST_SHIFT = 8'h14;
  localparam logic [7:0] OP_CORE_RESET_TIMED = 8'h15;
  localparam logic [7:0] OP_MEASURE = 8'h20;
  localparam logic [7:0] OP_NOTE_SAME_BIN = 8'h21;
  localparam logic [7:0] OP_PROBE = 8'h22;
  localparam logic [7:0] OP_FREE = 8'h23;
  localparam logic [7:0] OP_END = 8'h30;

  // DUT PORTS
  logic core_clk;
  logic core_rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_en;
  logic ring_sdi;
  wire ring_sdo;
  logic scan_en;
  logic test_mode;
  logic [19:0] scan_in;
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

  // ring driven from the core side in test mode
  logic test_shift_on;
  logic test_shift_en;
  logic test_shift_sdi;
  logic test_shift_rst_n;
  logic [511:0] test_shift_bits;
  longint test_shift_from;       // edge that first samples test_mode high
  int test_shift_checked;
  int test_shift_reset_at;       // op cycle of a ring reset in the shift, 0 for none
  int test_shift_seen;

  hst_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(test_shift_on ? test_shift_rst_n : ring_rst_n),
    .ring_en(test_shift_on ? test_shift_en : ring_en),
    .ring_sdi(test_shift_on ? test_shift_sdi : ring_sdi),
    .ring_sdo(ring_sdo),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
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

  // CASE DATA
  logic [63:0] prog [PROG_WORDS];
  logic [63:0] cmds [MAX_COMMANDS + 1];
  logic [63:0] points [2 * MAX_POINTS + 1];
  logic [63:0] rels [MAX_RELEASES + 2];
  string test_name;
  real period_ns;
  int prog_len;
  int n_cmds;
  int n_points;
  int n_rels;
  longint model_meas_cycles;

  // RUN STATE
  longint edge_no;               // core edges so far; outputs sampled at edge X were registered at X-1
  longint ring_edge_no;
  int errors;
  int pc;                        // next program word
  int op_left;                   // cycles left in the current op
  int cur_op;                    // word index of the current cycle op, -1 for none
  longint op_cycle;              // cycles of the current op done
  logic ended;
  longint end_at;
  logic finished;

  // stimulus generators
  logic [31:0] lane_rng [4];
  int density [4];
  int sig [4];
  int w0 [4];
  int w1 [4];
  int wbits [4];
  int target0 [4];
  int target1 [4];
  int target2 [4];
  int tready_mode;
  int tready_duty;
  logic [31:0] tready_rng;

  // mirror
  logic [13:0] mirror_list [64];
  int mirror_count;
  int mirror_index;
  int mirror_delay [3];
  longint mirror_at [3];

  // core reset
  longint core_reset_from;
  longint core_reset_until;      // last edge that samples core_rst_n low
  logic core_quiet;              // outputs are judged from the first acting edge

  // core resets placed in windows of a release
  logic probe_armed;             // the next release is watched
  int probe_release;
  longint probe_launch;          // its release command
  longint probe_point;           // the edge that first samples its first point
  int releases_seen;
  longint last_release_launch;
  longint timed_reset_at;
  longint timed_reset_until;
  longint window_first;
  longint window_last;
  string window_first_side;
  string window_last_side;
  longint point_due;
  int reset_shift;               // +reset_shift=N moves every timed reset by N cycles
  int timed_resets;
  int resets_in_window;

  // checks
  int cmd_idx;
  int pt_idx;
  int cmds_matched;
  int points_matched;
  int frames_checked;
  int frame_bits_checked;
  int loop_max;
  int loop_count;
  logic rel_ok [MAX_RELEASES];
  int rel_seen [MAX_RELEASES];
  logic prev_stall;
  logic [63:0] prev_data;
  logic prev_last;
  int empty_points;
  int forced_points;
  int forced_releases;
  int forced_mismatches;
  int free_points;

  // stamps_per_cycle
  logic measure;
  longint meas_cycles;
  logic settling [4];
  longint settle_from;
  int note_spacing [MAX_NOTES];
  int note_release [MAX_NOTES];
  int n_notes;

  // ring requests from the core side
  logic ring_req;
  int ring_req_pc;
  logic ring_busy;
  longint ring_last_event;       // core edge of the last update or reset release

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.692;
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever #25.0 ring_clk = ~ring_clk;
  end

  // PRNG
  function automatic logic [31:0] xorshift32(input logic [31:0] x);
    logic [31:0] y;
    y = x ^ (x << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  // ERRORS
  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= MAX_ERRORS) $display("BENCH ERROR at core edge %0d: %s", edge_no, text);
  endtask

  function automatic string point_text(input logic [63:0] p);
    string kind;
    kind = {p[62] ? "forced, " : "", p[61] ? "empty point, " : ""};
    return $sformatf("%srange %0d intensity %0d az %0d el %0d lane %0d index %0d", kind,
                     p[17:0], p[42:18], p[50:43], p[56:51], p[58:57], p[60:59]);
  endfunction

  // An edge of a timed reset's window: bit 15 counts it back from the point's due edge, else on
  // from the release command. Bit 14 marks the edge of a lane's transfer.
  function automatic longint window_edge(input logic [15:0] term);
    return term[15] ? point_due - longint'(term[13:0]) : last_release_launch + longint'(term[13:0]);
  endfunction

  function automatic string edge_side(input logic [15:0] term);
    return term[14] ? "a lane's transfer" : "the queue's side";
  endfunction

  // The bench's own path, less tb/hst_tb.sv, with tests/cases after it.
  function automatic string cases_beside_bench();
    string here;
    string tail;
    here = `__FILE__;
    tail = "tb/hst_tb.sv";
    if (here.len() < tail.len() || here.substr(here.len() - tail.len(), here.len() - 1) != tail) begin
      $display("BENCH FAIL: the bench at %s is not tb/hst_tb.sv of a source copy; give +cases=FOLDER", here);
      $fatal(1, "no cases");
    end
    return {here.substr(0, here.len() - tail.len() - 1), "tests/cases"};
  endfunction

  // START: port values, case files, and the inputs of the first edge
  initial begin
    string cases;
    string base;
    errors = 0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_en = 1'b0;
    ring_sdi = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    for (int n = 0; n < 4; n++) begin
      tdc_valid[n] = 1'b0;
      tdc_bin[n] = '0;
      tdc_shot_end[n] = 1'b0;
      lane_rng[n] = 32'd1;
      density[n] = 0;
      sig[n] = 0;
      w0[n] = 256;
      w1[n] = 0;
      wbits[n] = 0;
      target0[n] = 0;
      target1[n] = 0;
      target2[n] = 0;
      settling[n] = 1'b0;
    end
    mir_az = '0;
    mir_el = '0;
    mir_settled = 1'b0;
    pt_tready = 1'b1;
    tready_mode = 1;
    tready_duty = 0;
    tready_rng = 32'd1;
    mirror_count = 0;
    mirror_index = 0;
    mirror_delay[0] = 1;
    mirror_delay[1] = 2;
    mirror_delay[2] = 20;
    for (int i = 0; i < 3; i++) mirror_at[i] = -1;
    for (int i = 0; i < 64; i++) mirror_list[i] = '0;
    edge_no = 0;
    ring_edge_no = 0;
    pc = 2;
    op_left = 0;
    cur_op = -1;
    op_cycle = 0;
    ended = 1'b0;
    end_at = 0;
    finished = 1'b0;
    core_reset_from = 1;
    core_reset_until = 1 << 30;
    core_quiet = 1'b1;
    probe_armed = 1'b0;
    probe_release = -1;
    probe_launch = -1;
    probe_point = -1;
    releases_seen = 0;
    last_release_launch = -1;
    timed_reset_at = -1;
    timed_reset_until = -1;
    window_first = -1;
    window_last = -1;
    point_due = -1;
    timed_resets = 0;
    resets_in_window = 0;
    if (!$value$plusargs("reset_shift=%d", reset_shift)) reset_shift = 0;
    empty_points = 0;
    forced_points = 0;
    forced_releases = 0;
    forced_mismatches = 0;
    free_points = 0;
    cmd_idx = 0;
    pt_idx = 0;
    cmds_matched = 0;
    points_matched = 0;
    frames_checked = 0;
    frame_bits_checked = 0;
    loop_max = -1;
    loop_count = 0;
    for (int i = 0; i < MAX_RELEASES; i++) begin
      rel_ok[i] = 1'b1;
      rel_seen[i] = 0;
    end
    prev_stall = 1'b0;
    prev_data = '0;
    prev_last = 1'b0;
    measure = 1'b0;
    meas_cycles = 0;
    settle_from = 0;
    n_notes = 0;
    ring_req = 1'b0;
    ring_req_pc = 0;
    ring_busy = 1'b0;
    ring_last_event = 0;
    test_shift_on = 1'b0;
    test_shift_en = 1'b0;
    test_shift_sdi = 1'b0;
    test_shift_rst_n = 1'b1;
    test_shift_reset_at = 0;
    test_shift_bits = '0;
    test_shift_from = -1;
    test_shift_checked = 0;
    test_shift_seen = 0;
    for (int i = 0; i < PROG_WORDS; i++) prog[i] = '0;
    for (int i = 0; i <= MAX_COMMANDS; i++) cmds[i] = '0;
    for (int i = 0; i <= 2 * MAX_POINTS; i++) points[i] = '0;
    for (int i = 0; i <= MAX_RELEASES + 1; i++) rels[i] = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME given");
      $fatal(1, "no test");
    end
    // The cases lie beside the bench, in the patched copy that make eco-sources writes.
    if (!$value$plusargs("cases=%s", cases)) cases = cases_beside_bench();
    base = {cases, "/", test_name};
    $readmemh({base, ".prog.hex"}, prog);
    $readmemh({base, ".cmd.hex"}, cmds);
    $readmemh({base, ".pt.hex"}, points);
    $readmemh({base, ".rel.hex"}, rels);
    if (prog[0][63:40] != 24'h485354) begin
      $display("BENCH FAIL: %s.prog.hex is missing or not a program", base);
      $fatal(1, "no program");
    end
    if (prog[0][39:32] != 8'd5) begin
      $display("BENCH FAIL: %s.prog.hex has format %0d, not 5 (points with bits not judged)", base, prog[0][39:32]);
      $fatal(1, "old cases");
    end
    if (prog[0][31:16] != 16'(MIN_DWELL) || prog[0][15:0] != 16'(SWEEP_BINS)) begin
      $display("BENCH FAIL: cases made for MIN_DWELL %0d, SWEEP_BINS %0d; the package has %0d, %0d",
               prog[0][31:16], prog[0][15:0], MIN_DWELL, SWEEP_BINS);
      $fatal(1, "stale cases");
    end
    if (cmds[0][63:40] != 24'h434D44 || points[0][63:40] != 24'h505453 || rels[0][63:40] != 24'h52454C) begin
      $display("BENCH FAIL: %s.cmd.hex, .pt.hex or .rel.hex is missing or damaged", base);
      $fatal(1, "no expected outputs");
    end
    prog_len = int'(prog[1]);
    n_cmds = int'(cmds[0][31:0]);
    n_points = int'(points[0][31:0]);
    n_rels = int'(rels[0][31:0]);
    model_meas_cycles = longint'(rels[1]);
    $display("RUN %s: %0d program words, %0d commands, %0d points, %0d releases expected",
             test_name, prog_len, n_cmds, n_points, n_rels);
    prepare_cycle(1);
  end

  // Both resets fall shortly after time 0, before any clock edge, so that every
  // asynchronous reset sees an edge even where its clock is gated off.
  initial begin
    #1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  // WATCHDOG
  initial begin
    #10ms;
    $display("BENCH FAIL: watchdog, simulation time ran out at core edge %0d", edge_no);
    $fatal(1, "watchdog");
  end

  // CORE SIDE: check what was registered at the last edge, then drive the next cycle
  always @(posedge core_clk) begin
    if (!finished) begin
      edge_no = edge_no + 1;
      check_outputs();
      prepare_cycle(edge_no + 1);
    end
  end

  // OUTPUT CHECKS AT EDGE edge_no
  task automatic check_outputs();
    longint launch;
    longint exp_c;
    logic exp_step;
    logic exp_loop;
    longint exp_e0;
    int rel;
    launch = edge_no - 1;

    // TEST MODE SHIFT
    // Shift s is made at edge test_shift_from + 1 + s, and after it ring_sdo shows the bit shifted in 208 shifts earlier.
    if (test_shift_from >= 0) begin
      longint s;
      s = edge_no - test_shift_from - 2;
      if (s >= 208 && s < 208 + test_shift_checked) begin
        test_shift_seen = test_shift_seen + 1;
        if (ring_sdo !== test_shift_bits[s - 208])
          fail($sformatf("test mode: after shift %0d ring_sdo is %b, expected bit %0d shifted in, %b",
                         s, ring_sdo, s - 208, test_shift_bits[s - 208]));
      end
    end

    // nothing is judged before the first core reset has acted
    core_quiet = (edge_no >= core_reset_from + 1) && (edge_no <= core_reset_until + 2);
    if (edge_no >= 2 && core_quiet) begin
      if (mir_cmd_valid !== 1'b0) fail("mir_cmd_valid is not low while the core is in reset");
      if (pt_tvalid !== 1'b0) fail("pt_tvalid is not low while the core is in reset");
      prev_stall = 1'b0;
      return;
    end
    if (edge_no <= core_reset_until + 2) return;

    // MIRROR COMMANDS
    if (cmd_idx < n_cmds) begin
      exp_c = longint'(cmds[cmd_idx + 1][29:0]);
      exp_step = cmds[cmd_idx + 1][63];
      exp_loop = cmds[cmd_idx + 1][62];
      exp_e0 = longint'(cmds[cmd_idx + 1][61:32]);
    end else begin
      exp_c = -100;
      exp_step = 1'b0;
      exp_loop = 1'b0;
      exp_e0 = 0;
    end
    if (mir_cmd_valid === 1'b1) begin
      if (cmd_idx < n_cmds && launch >= exp_c - 4 && launch <= exp_c + 4) begin
        if (launch != exp_c)
          fail($sformatf("command %0d launched at edge %0d, expected at %0d (last marker sampled at %0d)",
                         cmd_idx, launch, exp_c, exp_e0));
        else if (mir_cmd_step !== exp_step)
          fail($sformatf("command %0d at edge %0d has mir_cmd_step %b, expected %b",
                         cmd_idx, launch, mir_cmd_step, exp_step));
        else
          cmds_matched = cmds_matched + 1;
        if (exp_loop && mir_cmd_step === exp_step) begin
          loop_count = loop_count + 1;
          if (int'(launch - exp_e0) > loop_max) loop_max = int'(launch - exp_e0);
        end
        cmd_idx = cmd_idx + 1;
      end else begin
        fail($sformatf("unexpected command (step %b) launched at edge %0d; next expected at %0d",
                       mir_cmd_step, launch, exp_c));
      end
      if (mir_cmd_step === 1'b1) begin
        last_release_launch = launch;
        releases_seen = releases_seen + 1;
        if (probe_armed && probe_launch < 0) begin
          probe_launch = launch;
          probe_release = releases_seen - 1;
        end
        for (int i = 0; i < 3; i++) mirror_at[i] = edge_no + mirror_delay[i];
        for (int n = 0; n < 4; n++) settling[n] = 1'b1;
        settle_from = edge_no + 2;
      end
    end else if (mir_cmd_valid !== 1'b0) begin
      fail("mir_cmd_valid is unknown");
    end else if (cmd_idx < n_cmds && launch > exp_c + 4) begin
      fail($sformatf("missing command %0d (step %b) expected at edge %0d", cmd_idx, exp_step, exp_c));
      cmd_idx = cmd_idx + 1;
    end

    // POINT STREAM
    if (probe_armed && probe_launch >= 0 && pt_tvalid === 1'b1) begin
      probe_point = edge_no;
      probe_armed = 1'b0;
      if (pt_idx < n_points && int'(points[2 * pt_idx + 2][47:32]) != probe_release)
        fail($sformatf("the point sampled at edge %0d after the probe's command belongs to release %0d, not %0d",
                       edge_no, points[2 * pt_idx + 2][47:32], probe_release));
      $display("PROBE release %0d: command at edge %0d, first point sampled at edge %0d, %0d cycles on",
               probe_release, probe_launch, probe_point, probe_point - probe_launch);
    end
    if (prev_stall) begin
      assert (pt_tvalid === 1'b1 && pt_tdata === prev_data && pt_tlast === prev_last)
      else fail("AXI4-Stream: pt_tvalid dropped or pt_tdata/pt_tlast changed before pt_tready");
    end
    if (pt_tvalid === 1'b1 && pt_tready === 1'b1) begin
      if (pt_tdata[63] !== 1'b0) fail($sformatf("point %h has bit 63 set", pt_tdata));
      if (pt_tdata[62] === 1'b1) forced_points = forced_points + 1;
      if (pt_tdata[61] === 1'b1) begin
        empty_points = empty_points + 1;
        if (pt_tdata[17:0] !== '0 || pt_tdata[42:18] !== '0 || pt_tdata[60:57] !== '0 || pt_tlast !== 1'b1)
          fail($sformatf("empty point %h last %b (%s): range, intensity, lane and index must be zero and pt_tlast high",
                         pt_tdata, pt_tlast, point_text(pt_tdata)));
      end
      if (pt_idx < n_points) begin
        logic [63:0] judged;
        rel = int'(points[2 * pt_idx + 2][47:32]);
        rel_seen[rel] = rel_seen[rel] + 1;
        // bit 62 of the second word frees the forced flag, bit 61 the position
        judged = '1;
        if (points[2 * pt_idx + 2][62]) judged[62] = 1'b0;
        if (points[2 * pt_idx + 2][61]) judged[56:43] = '0;
        if (judged != '1) begin
          string free;
          free = judged[62] ? "position" : (judged[43] ? "flag" : "flag and position");
          free_points = free_points + 1;
          $display("FREE point %0d of release %0d: forced flag %b, az %0d el %0d (%s not judged)",
                   pt_idx, rel, pt_tdata[62], pt_tdata[50:43], pt_tdata[56:51], free);
        end
        if (judged[62] && pt_tdata[62] !== rels[rel + 2][45]) begin
          forced_mismatches = forced_mismatches + 1;
          fail($sformatf("point %0d of release %0d: forced flag %b, the release's is %b",
                         pt_idx, rel, pt_tdata[62], rels[rel + 2][45]));
        end
        if ((pt_tdata & judged) !== (points[2 * pt_idx + 1] & judged) || pt_tlast !== points[2 * pt_idx + 2][63]) begin
          fail($sformatf("point %0d of release %0d: got %h last %b (%s), expected %h last %b (%s)",
                         pt_idx, rel, pt_tdata, pt_tlast, point_text(pt_tdata),
                         points[2 * pt_idx + 1], points[2 * pt_idx + 2][63],
                         point_text(points[2 * pt_idx + 1])));
          rel_ok[rel] = 1'b0;
        end else begin
          points_matched = points_matched + 1;
        end
      end else begin
        fail($sformatf("unexpected point %h (%s)", pt_tdata, point_text(pt_tdata)));
      end
      pt_idx = pt_idx + 1;
    end else if (pt_tvalid !== 1'b0 && pt_tvalid !== 1'b1) begin
      fail("pt_tvalid is unknown");
    end
    prev_stall = (pt_tvalid === 1'b1) && (pt_tready !== 1'b1);
    prev_data = pt_tdata;
    prev_last = pt_tlast;
  endtask

  // PROGRAM: STIMULUS SAMPLED AT EDGE p
  task automatic prepare_cycle(input longint p);
    logic v [4];
    logic e [4];
    logic [10:0] b [4];
    logic [63:0] w;
    logic [31:0] r;
    logic [31:0] r2;
    int tgt;
    int sel;
    int k;
    logic [15:0] mark;
    for (int n = 0; n < 4; n++) begin
      v[n] = 1'b0;
      e[n] = 1'b0;
      b[n] = '0;
    end

    // core reset release
    if (p == core_reset_until + 1) core_rst_n <= 1'b1;

    // mirror events from a seen release
    if (p == mirror_at[0]) mir_settled <= 1'b0;
    if (p == mirror_at[1] && mirror_index < mirror_count) begin
      mir_az <= mirror_list[mirror_index][7:0];
      mir_el <= mirror_list[mirror_index][13:8];
      mirror_index = mirror_index + 1;
    end
    if (p == mirror_at[2]) mir_settled <= 1'b1;

    // zero-duration ops, then one cycle of the current op
    while (op_left == 0 && !ended) begin
      if (pc >= prog_len + 2) begin
        fail("program ran out without an end");
        ended = 1'b1;
        end_at = p;
        break;
      end
      w = prog[pc];
      case (w[63:56])
        OP_IDLE, OP_SHOT, OP_CYCLE: begin
          cur_op = pc;
          op_left = (w[63:56] == OP_CYCLE) ? 1 : (w[63:56] == OP_SHOT ? int'(w[15:0]) : int'(w[31:0]));
          op_cycle = 0;
          pc = pc + ((w[63:56] == OP_SHOT) ? 2 : 1);
        end
        OP_RUN: begin
          cur_op = pc;
          op_left = int'(w[31:0]);
          op_cycle = 0;
          pc = pc + 2;
        end
        OP_PROFILE: begin
          for (int n = 0; n < 4; n++) begin
            if (w[52 + n]) begin
              density[n] = int'(w[48:40]);
              w0[n] = int'(w[39:31]);
              w1[n] = int'(w[30:22]);
              sig[n] = int'(w[21:13]);
              wbits[n] = int'(w[3:0]);
              target0[n] = int'(prog[pc + 1][10:0]);
              target1[n] = int'(prog[pc + 1][26:16]);
              target2[n] = int'(prog[pc + 1][42:32]);
            end
          end
          pc = pc + 2;
        end
        OP_SEED: begin
          for (int n = 0; n < 4; n++) if (w[52 + n]) lane_rng[n] = w[31:0];
          pc = pc + 1;
        end
        OP_MIRROR_SET: begin
          mir_az <= w[7:0];
          mir_el <= w[13:8];
          mir_settled <= w[16];
          pc = pc + 1;
        end
        OP_MIRROR_PUSH: begin
          if (mirror_count < 64) mirror_list[mirror_count] = w[13:0];
          mirror_count = mirror_count + 1;
          pc = pc + 1;
        end
        OP_MIRROR_TIMING: begin
          mirror_delay[0] = int'(w[7:0]);
          mirror_delay[1] = int'(w[15:8]);
          mirror_delay[2] = int'(w[31:16]);
          pc = pc + 1;
        end
        OP_TREADY: begin
          tready_mode = int'(w[1:0]);
          tready_duty = int'(w[15:8]);
          tready_rng = w[47:16];
          pc = pc + 1;
        end
        OP_RING: begin
          if (ring_req || ring_busy) fail("program starts a ring op while the ring is busy");
          ring_req_pc = pc;
          ring_req = 1'b1;
          pc = pc + 13;
        end
        OP_CORE_RESET: begin
          core_rst_n <= 1'b0;
          core_reset_from = p;
          core_reset_until = p + longint'(w[15:0]) - 1;
          prev_stall = 1'b0;
          pc = pc + 1;
        end
        OP_CORE_RESET_TIMED: begin
          // The window's edges count from the last release's command and back from the edge
          // that would first sample its point, which is that command plus the probe's latency.
          cur_op = pc;
          op_left = int'(w[15:0]);
          op_cycle = 0;
          timed_reset_until = p + longint'(w[15:0]) - 1;
          timed_reset_at = -1;
          if (probe_point < 0 || probe_release != releases_seen - 2) begin
            fail("timed core reset without a probe of the release before it");
          end else begin
            longint place;
            point_due = last_release_launch + probe_point - probe_launch;
            window_first = window_edge(prog[pc + 1][15:0]);
            window_last = window_edge(prog[pc + 1][31:16]);
            window_first_side = edge_side(prog[pc + 1][15:0]);
            window_last_side = edge_side(prog[pc + 1][31:16]);
            place = w[31] ? window_last - longint'(w[30:16]) : window_first + longint'(w[30:16]);
            place = place + longint'(reset_shift);
            if (place >= window_first && place <= window_last)
              resets_in_window = resets_in_window + 1;
            else
              fail($sformatf("timed core reset at edge %0d does not land in its window, edges %0d to %0d, %s the %s edge at %s (release %0d, command at %0d, point due at %0d)",
                             place, window_first, window_last, place < window_first ? "before" : "after",
                             place < window_first ? "first" : "last",
                             edge_side(place < window_first ? prog[pc + 1][15:0] : prog[pc + 1][31:16]),
                             releases_seen - 1, last_release_launch, point_due));
            if (place < p || place > timed_reset_until - 1)
              fail($sformatf("timed core reset at edge %0d falls outside its op (edges %0d to %0d)",
                             place, p, timed_reset_until));
            else
              timed_reset_at = place;
          end
          probe_point = -1;
          pc = pc + 2;
        end
        OP_PROBE: begin
          if (probe_armed) fail("probe armed twice");
          probe_armed = 1'b1;
          probe_launch = -1;
          probe_point = -1;
          pc = pc + 1;
        end
        OP_RING_SYNC: begin
          if (ring_req || ring_busy || p < ring_last_event + longint'(w[31:0]))
            fail($sformatf("ring schedule: at edge %0d the ring is %s, last event at %0d",
                           p, (ring_req || ring_busy) ? "busy" : "idle", ring_last_event));
          pc = pc + 1;
        end
        OP_TEST_SHIFT: begin
          cur_op = pc;
          test_shift_checked = int'(w[47:40]);
          test_shift_reset_at = int'(w[7:0]);
          op_left = 2 + 208 + test_shift_checked + 1;
          if (test_shift_reset_at != 0) op_left = op_left + test_shift_reset_at + TEST_RESET_CYCLES - 1;
          op_cycle = 0;
          r = w[39:8];
          for (int i = 0; i < 512; i++) begin
            r = xorshift32(r);
            test_shift_bits[i] = r[0];
          end
          pc = pc + 1;
        end
        OP_MEASURE: begin
          measure = w[0];
          pc = pc + 1;
        end
        // The model marks the next release's bits that it leaves free in the expected points.
        OP_FREE: begin
          pc = pc + 1;
        end
        OP_NOTE_SAME_BIN: begin
          if (n_notes < MAX_NOTES) begin
            note_spacing[n_notes] = int'(w[15:0]);
            note_release[n_notes] = int'(w[47:16]);
            n_notes = n_notes + 1;
          end
          pc = pc + 1;
        end
        OP_END: begin
          ended = 1'b1;
          end_at = p + longint'(w[31:0]);
          cur_op = -1;
          pc = pc + 1;
        end
        default: begin
          fail($sformatf("unknown opcode %h at program word %0d", w[63:56], pc));
          ended = 1'b1;
          end_at = p;
        end
      endcase
    end

    if (ended && p > end_at) begin
      finish_run();
      return;
    end

    if (p == timed_reset_at) begin
      core_rst_n <= 1'b0;
      core_reset_from = p;
      core_reset_until = timed_reset_until;
      prev_stall = 1'b0;
      timed_resets = timed_resets + 1;
      $display("TIMED core reset of release %0d sampled from edge %0d to %0d, window %0d to %0d (%s to %s), point due at %0d",
               releases_seen - 1, p, timed_reset_until, window_first, window_last, window_first_side,
               window_last_side, point_due);
    end

    if (cur_op >= 0 && op_left > 0) begin
      w = prog[cur_op];
      if (w[63:56] == OP_SHOT) begin
        for (int n = 0; n < 4; n++) begin
          mark = prog[cur_op + 1][16 * n +: 16];
          if (mark != 16'hFFFF && longint'(mark) == op_cycle) e[n] = 1'b1;
          if (w[52 + n]) begin
            r = xorshift32(lane_rng[n]);
            lane_rng[n] = r;
            if (int'(r[7:0]) < density[n]) begin
              v[n] = 1'b1;
              r2 = xorshift32(lane_rng[n]);
              lane_rng[n] = r2;
              if (int'(r2[7:0]) < sig[n]) begin
                sel = int'(r2[15:8]);
                if (sel < w0[n]) tgt = target0[n];
                else if (sel < w0[n] + w1[n]) tgt = target1[n];
                else tgt = target2[n];
                k = int'(r2[31:16]) & ((1 << wbits[n]) - 1);
                b[n] = 11'(tgt + k);
              end else begin
                b[n] = r2[30:20];
              end
            end
          end
        end
      end else if (w[63:56] == OP_RUN) begin
        for (int n = 0; n < 4; n++) begin
          mark = prog[cur_op + 1][16 * n +: 16];
          v[n] = mark[15];
          b[n] = 11'(longint'(mark[10:0]) + longint'(mark[14:11]) * op_cycle);
          e[n] = w[48 + n] && (op_left == 1);
        end
      end else if (w[63:56] == OP_CYCLE) begin
        for (int n = 0; n < 4; n++) begin
          v[n] = w[13 * n + 12];
          e[n] = w[13 * n + 11];
          b[n] = w[13 * n +: 11];
        end
      end else if (w[63:56] == OP_TEST_SHIFT) begin
        // Test mode, a capture and then a shift every cycle. ring_en stays high to the end, so no update follows.
        // A ring reset, where the op has one, holds ring_en low, and the shift starts again on the
        // first edge after the release. The synchronizers are bypassed, so a late start fails the check.
        int shift_cycle;
        shift_cycle = op_cycle;
        if (test_shift_reset_at != 0 && op_cycle >= test_shift_reset_at)
          shift_cycle = op_cycle - test_shift_reset_at - TEST_RESET_CYCLES + 1;
        if (op_cycle == 0) begin
          test_mode <= 1'b1;
          test_shift_on <= 1'b1;
          test_shift_en <= 1'b0;
          test_shift_from = p;
        end else if (shift_cycle <= 0) begin
          test_shift_rst_n <= 1'b0;
          test_shift_en <= 1'b0;
        end else begin
          if (shift_cycle == 1 && op_cycle != 1) begin
            test_shift_rst_n <= 1'b1;
            test_shift_from = p - 1;
          end
          test_shift_en <= 1'b1;
          if (shift_cycle >= 2) test_shift_sdi <= test_shift_bits[shift_cycle - 2];
        end
      end
      op_cycle = op_cycle + 1;
      op_left = op_left - 1;
    end

    if (tready_mode == 2) begin
      tready_rng = xorshift32(tready_rng);
      pt_tready <= (int'(tready_rng[7:0]) < tready_duty);
    end else begin
      pt_tready <= (tready_mode == 1);
    end

    // measured cycles: every lane offered a stamp, none in its settling shot
    if (measure && v[0] && v[1] && v[2] && v[3]) begin
      logic any_settling;
      any_settling = 1'b0;
      for (int n = 0; n < 4; n++) if (settling[n] && p >= settle_from) any_settling = 1'b1;
      if (!any_settling) meas_cycles = meas_cycles + 1;
    end
    for (int n = 0; n < 4; n++) if (settling[n] && p >= settle_from && e[n]) settling[n] = 1'b0;

    for (int n = 0; n < 4; n++) begin
      tdc_valid[n] <= v[n];
      tdc_bin[n] <= b[n];
      tdc_shot_end[n] <= e[n];
    end
  endtask

  // RING SIDE
  typedef enum logic [2:0] {R_IDLE, R_RESET, R_RELEASE, R_ARM, R_SHIFT, R_UPDATE, R_GAP} ring_state_t;
  ring_state_t ring_state;
  int ring_count;
  int ring_pc;
  logic [207:0] frame_in;
  logic [207:0] frame_expect;
  logic [207:0] frame_mask;
  logic [207:0] frame_seen;
  logic ring_in_reset;
  logic frame_held;              // ring_sdo holds the frame's bit 0 from the update to the next capture

  initial begin
    ring_state = R_IDLE;
    ring_count = 0;
    ring_pc = 0;
    frame_in = '0;
    frame_expect = '0;
    frame_mask = '0;
    frame_seen = '0;
    ring_in_reset = 1'b1;
    frame_held = 1'b0;
  end

  function automatic logic [207:0] frame_words(input int at);
    logic [255:0] f;
    f = {prog[at + 3], prog[at + 2], prog[at + 1], prog[at]};
    return f[207:0];
  endfunction

  function automatic string frame_text(input logic [207:0] f);
    string top;
    top = $sformatf("enable %0d lanes_needed %0d timeout %0d map_addr %0d map_data %h",
                    f[100], f[103:101], f[111:104], f[123:115], f[187:124]);
    return $sformatf("%s contention %0d lane_timeout %b peak_thr %0d %0d %0d %0d",
                     top, f[203:188], f[207:204], f[99:75], f[74:50], f[49:25], f[24:0]);
  endfunction

  task automatic check_frame();
    logic [207:0] diff;
    diff = (frame_seen ^ frame_expect) & frame_mask;
    frames_checked = frames_checked + 1;
    for (int i = 0; i < 208; i++) if (frame_mask[i]) frame_bits_checked = frame_bits_checked + 1;
    if ((frame_seen & frame_mask) !== (frame_expect & frame_mask)) begin
      fail($sformatf("ring frame %0d captured {%s}, expected {%s} (differing frame bits %h)",
                     prog[ring_pc][31:0], frame_text(frame_seen), frame_text(frame_expect), diff));
    end
  endtask

  always @(posedge ring_clk) begin
    ring_edge_no = ring_edge_no + 1;
    // ring_sdo is low while the ring logic is in reset
    if (ring_in_reset && ring_edge_no >= 2 && ring_sdo !== 1'b0)
      fail("ring_sdo is not low while the ring is in reset");
    if (frame_held && ring_sdo !== frame_in[0])
      fail($sformatf("ring_sdo is %b after the update, expected frame bit 0, %b", ring_sdo, frame_in[0]));
    case (ring_state)
      R_IDLE: begin
        ring_en <= 1'b0;
        if (ring_req) begin
          ring_req = 1'b0;
          ring_busy = 1'b1;
          ring_pc = ring_req_pc;
          frame_in = frame_words(ring_pc + 1);
          frame_expect = frame_words(ring_pc + 5);
          frame_mask = prog[ring_pc][49] ? frame_words(ring_pc + 9) : '0;
          if (prog[ring_pc][48]) begin
            ring_rst_n <= 1'b0;
            ring_in_reset = 1'b1;
            ring_count = int'(prog[ring_pc][47:40]);
            ring_state = R_RESET;
          end else begin
            ring_en <= 1'b1;
            ring_state = R_ARM;
          end
        end
      end
      R_RESET: begin
        // frames are ignored while the ring is in reset: try one early in the reset
        ring_en <= (ring_count >= 3);
        ring_sdi <= 1'b1;
        ring_count = ring_count - 1;
        if (ring_count == 0) begin
          ring_rst_n <= 1'b1;
          ring_en <= prog[ring_pc][51];
          ring_state = R_RELEASE;
        end
      end
      R_RELEASE: begin
        // the ring acts from the third edge that samples ring_rst_n high
        // A capture and an update offered on the first two edges must be ignored.
        ring_count = ring_count + 1;
        ring_en <= 1'b0;
        if (ring_count == 2) begin
          if (prog[ring_pc][50]) begin
            ring_state = R_GAP;
            ring_count = 16;
            ring_last_event = edge_no;
          end else begin
            ring_en <= 1'b1;
            ring_state = R_ARM;
          end
        end
      end
      R_ARM: begin
        // this edge captured: ring_sdo now shows frame bit 0
        ring_in_reset = 1'b0;
        ring_sdi <= frame_in[0];
        ring_count = 1;
        ring_state = R_SHIFT;
      end
      R_SHIFT: begin
        // this edge made shift ring_count; before it ring_sdo showed bit ring_count-1
        frame_seen[ring_count - 1] = ring_sdo;
        if (ring_count == 208) begin
          ring_en <= 1'b0;
          ring_state = R_UPDATE;
        end else begin
          ring_sdi <= frame_in[ring_count];
          ring_count = ring_count + 1;
        end
      end
      R_UPDATE: begin
        frame_held = 1'b1;
        if (ring_sdo !== frame_in[0])
          fail($sformatf("ring_sdo is %b at the update, expected frame bit 0, %b", ring_sdo, frame_in[0]));
        ring_last_event = edge_no;
        if (prog[ring_pc][49]) check_frame();
        ring_state = R_GAP;
        ring_count = 16;
      end
      R_GAP: begin
        ring_in_reset = 1'b0;
        ring_count = ring_count - 1;
        if (ring_count == 0) begin
          ring_state = R_IDLE;
          ring_busy = 1'b0;
          frame_held = 1'b0;
        end
      end
      default: ring_state = R_IDLE;
    endcase
  end

  // END OF RUN
  task automatic finish_run();
    longint counted;
    int rel_npts;
    int best_spacing;
    int pass_rel;
    finished = 1'b1;
    if (ring_req || ring_busy) fail("ring op still running at the end");
    if (cmd_idx != n_cmds) fail($sformatf("%0d of %0d commands seen", cmd_idx, n_cmds));
    if (pt_idx != n_points) fail($sformatf("%0d of %0d points seen", pt_idx, n_points));
    // releases whose points all matched show that their stamps were counted; an empty point
    // shows none
    counted = 0;
    pass_rel = 0;
    for (int r = 0; r < n_rels; r++) begin
      rel_npts = int'(rels[r + 2][63:48]);
      if (rel_ok[r] && rel_seen[r] == rel_npts && rel_npts > 0) begin
        if (!rels[r + 2][46]) counted = counted + longint'(rels[r + 2][31:0]);
        pass_rel = pass_rel + 1;
      end
    end
    $display("CHECKED commands %0d/%0d, points %0d/%0d, releases with every point right %0d/%0d",
             cmds_matched, n_cmds, points_matched, n_points, pass_rel, n_rels);
    $display("CHECKED ring frames %0d (%0d captured bits compared)", frames_checked, frame_bits_checked);
    $display("CHECKED empty points %0d", empty_points);
    for (int r = 0; r < n_rels; r++)
      if (rels[r + 2][45] && !rels[r + 2][47] && !rels[r + 2][44]) forced_releases = forced_releases + 1;
    $display("CHECKED %0d forced points from %0d forced releases, %0d points with the wrong flag",
             forced_points, forced_releases, forced_mismatches);
    if (free_points > 0) $display("CHECKED %0d points with their flag or position not judged", free_points);
    if (probe_armed) fail("a probe release brought no point");
    if (timed_resets > 0)
      $display("CHECKED %0d of %0d timed core resets inside their windows", resets_in_window, timed_resets);
    if (meas_cycles > 0 || model_meas_cycles > 0) begin
      if (meas_cycles != model_meas_cycles)
        fail($sformatf("bench counted %0d measured cycles, the model %0d", meas_cycles, model_meas_cycles));
      $display("CHECKED %0d stamps in %0d measured cycles shown counted by their points", counted, meas_cycles);
      $display("FIGURE stamps_per_cycle %0.3f", real'(counted) / real'(meas_cycles));
    end
    if (n_notes > 0) begin
      best_spacing = 0;
      for (int i = 0; i < n_notes; i++) begin
        rel_npts = int'(rels[note_release[i] + 2][63:48]);
        if (rel_ok[note_release[i]] && rel_seen[note_release[i]] == rel_npts && rel_npts > 0 &&
            !rels[note_release[i] + 2][46])
          if (best_spacing == 0 || note_spacing[i] < best_spacing) best_spacing = note_spacing[i];
      end
      if (best_spacing > 0) $display("FIGURE same_bin_cycles %0d", best_spacing);
      else fail("no same-bin probe was seen counted");
    end
    if (test_shift_from >= 0) begin
      if (test_shift_seen != test_shift_checked)
        fail($sformatf("test mode: %0d of %0d shifted bits seen", test_shift_seen, test_shift_checked));
      $display("CHECKED test mode shift, %0d bits through the ring", test_shift_seen);
    end
    if (test_name == "dwell") begin
      if (loop_count > 0) begin
        $display("CHECKED dwell loop over %0d uncontended shots", loop_count);
        $display("FIGURE dwell_loop_cycles %0d", loop_max);
      end
      else fail("no uncontended dwell decision was seen");
    end
    errors = errors + hst_point_depths_pkg::report(test_name);
    $display("FIGURE cycles %0d", edge_no);
    if (errors > 0) begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  endtask

endmodule
