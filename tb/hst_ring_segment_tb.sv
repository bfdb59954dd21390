// Testbench of the ring segment with ring resets at every phase against the core's load of an update.
`timescale 1ns/1ps

module hst_ring_segment_tb;
  import hst_pkg::*;

  // TOP AND LANE SEGMENTS, AS IN THE RING
  localparam int TOP_BITS = TOP_SEGMENT_BITS;
  localparam int LANE_BITS = LANE_SEGMENT_BITS;
  localparam int FRAME_BITS = TOP_BITS + LANE_BITS;
  localparam logic [TOP_BITS-1:0] TOP_RESET = (TOP_BITS'(4) << 1) | (TOP_BITS'(64) << 4);
  localparam logic [TOP_BITS-1:0] TOP_UPDATE = (TOP_BITS'(1) << 88) - 1;
  localparam logic [TOP_BITS-1:0] TOP_ACTION = TOP_BITS'(7) << 12;
  localparam logic [TOP_BITS-1:0] TOP_STATUS = ~((TOP_BITS'(1) << 24) - 1);
  localparam logic [TOP_BITS-1:0] TOP_CONFIG = TOP_UPDATE & ~TOP_ACTION;
  localparam logic [LANE_BITS-1:0] LANE_RESET = 25'd4096;

  localparam real CORE_NS = 7.692;
  localparam real RING_NS = 50.0;
  localparam real STEP_NS = 0.5;               // phase step of the ring reset
  localparam real FIRST_NS = -100.0;           // from the update edge
  localparam real LAST_NS = 80.0;
  localparam real LONG_NS = 175.0;             // ring reset widths
  localparam real SHORT_NS = 20.0;
  localparam real SLIP_NS = 2.9;               // ring clock slip between cases
  localparam int MAX_ERRORS = 20;

  // DUT PORTS
  logic core_clk;
  logic core_rst_n;
  logic core_rst_n_sync;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_en;
  logic ring_sdi;
  wire ring_link;
  wire ring_sdo;
  wire [TOP_BITS-1:0] top_config;
  wire [TOP_BITS-1:0] top_action;
  wire top_action_valid;
  wire [LANE_BITS-1:0] lane_config;
  logic [TOP_BITS-1:0] top_status;

  hst_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (1'b0),
    .rst_n_sync (core_rst_n_sync)
  );

  hst_ring_segment #(
    .BITS        (TOP_BITS),
    .RESET_VALUE (TOP_RESET),
    .UPDATE_MASK (TOP_UPDATE),
    .ACTION_MASK (TOP_ACTION),
    .STATUS_MASK (TOP_STATUS)
  ) u_top (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_rst_n_sync (core_rst_n_sync),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .ring_en         (ring_en),
    .ring_sdi        (ring_sdi),
    .ring_sdo        (ring_link),
    .config_core     (top_config),
    .action_core     (top_action),
    .action_valid    (top_action_valid),
    .status_core     (top_status)
  );

  hst_ring_segment #(
    .BITS        (LANE_BITS),
    .RESET_VALUE (LANE_RESET)
  ) u_lane (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_rst_n_sync (core_rst_n_sync),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .ring_en         (ring_en),
    .ring_sdi        (ring_link),
    .ring_sdo        (ring_sdo),
    .config_core     (lane_config),
    .action_core     (),
    .action_valid    (),
    .status_core     ('0)
  );

  // CLOCKS
  // The ring clock's low phase stretches by ring_slip once, between cases, so that updates meet
  // the core clock at ever new phases.
  real ring_slip;

  initial begin
    core_clk = 1'b0;
    forever #(CORE_NS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    ring_slip = 0.0;
    #3.3;
    forever begin
      #(RING_NS / 2.0 + ring_slip);
      ring_slip = 0.0;
      ring_clk = 1'b1;
      #(RING_NS / 2.0);
      ring_clk = 1'b0;
    end
  end

  // ERRORS
  int errors;

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= MAX_ERRORS) $display("BENCH ERROR at %0.3f ns: %s", $realtime, text);
  endtask

  // GUARD AT THE LAST CORE EDGE
  // guard_last holds core_ready as each core edge registered it, before any asynchronous change;
  // guard_before holds the edge before that.
  logic guard_last [2];
  logic guard_before [2];
  realtime guard_edge;
  realtime guard_edge_before;

  always @(posedge core_clk) begin
    #0.001;
    guard_before = guard_last;
    guard_edge_before = guard_edge;
    guard_last[0] = u_top.core_ready;
    guard_last[1] = u_lane.core_ready;
    guard_edge = $realtime - 0.001;
  end

  // RING SIDE CHANGES
  // The bench applies no core reset after power-up, so a change of the shadow, config_is_update
  // or config_toggle outside an update is the ring reset's, and the core's guard must have been
  // low at the last core edge before it.
  logic armed;
  realtime update_at;            // the last update edge
  logic [TOP_BITS-1:0] top_sent;
  logic [LANE_BITS-1:0] lane_sent;
  int ring_changes;

  task automatic ring_change(input int k, input realtime t, input logic by_update, input string what);
    logic guard;
    realtime edge_time;
    if (!armed || by_update) return;
    ring_changes++;
    guard = (guard_edge < t) ? guard_last[k] : guard_before[k];
    edge_time = (guard_edge < t) ? guard_edge : guard_edge_before;
    if (guard)
      fail($sformatf("%s of the %s segment changed at %0.3f ns by the ring reset while core_ready was high at the core edge at %0.3f ns",
                     what, k == 0 ? "top" : "lane", t, edge_time));
  endtask

  function automatic string changed(input logic shadow, input logic is_update, input logic toggle);
    string text;
    text = "";
    if (shadow) text = "shadow";
    if (is_update) text = {text, text == "" ? "" : ", ", "config_is_update"};
    if (toggle) text = {text, text == "" ? "" : ", ", "config_toggle"};
    return text;
  endfunction

  logic [TOP_BITS-1:0] top_shadow_was;
  logic top_is_update_was;
  logic top_toggle_was;
  logic [LANE_BITS-1:0] lane_shadow_was;
  logic lane_is_update_was;
  logic lane_toggle_was;

  // Each block looks a picosecond after a change, when every register of the edge has settled.
  always @(u_top.shadow or u_top.config_is_update or u_top.config_toggle) begin
    realtime t;
    t = $realtime;
    #0.001;
    ring_change(0, t, t == update_at && u_top.shadow === (top_sent & TOP_UPDATE) && u_top.config_is_update === 1'b1,
                changed(u_top.shadow !== top_shadow_was, u_top.config_is_update !== top_is_update_was,
                        u_top.config_toggle !== top_toggle_was));
    top_shadow_was = u_top.shadow;
    top_is_update_was = u_top.config_is_update;
    top_toggle_was = u_top.config_toggle;
  end

  always @(u_lane.shadow or u_lane.config_is_update or u_lane.config_toggle) begin
    realtime t;
    t = $realtime;
    #0.001;
    ring_change(1, t, t == update_at && u_lane.shadow === lane_sent && u_lane.config_is_update === 1'b1,
                changed(u_lane.shadow !== lane_shadow_was, u_lane.config_is_update !== lane_is_update_was,
                        u_lane.config_toggle !== lane_toggle_was));
    lane_shadow_was = u_lane.shadow;
    lane_is_update_was = u_lane.config_is_update;
    lane_toggle_was = u_lane.config_toggle;
  end

  // CORE SIDE: actions and loads
  int actions;
  logic [TOP_BITS-1:0] action_seen;
  logic [TOP_BITS-1:0] action_config;
  realtime top_load_at;

  always @(posedge core_clk) begin
    #0.001;
    if (top_action_valid === 1'b1) begin
      actions++;
      action_seen = top_action;
      action_config = top_config;
    end else if (top_action_valid !== 1'b0) begin
      fail("action_valid is unknown");
    end
  end

  always @(top_config) top_load_at = $realtime;

  // RING FRAMES
  logic [31:0] rng;

  function automatic logic [31:0] next_random();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  // The update edge follows the capture edge by FRAME_BITS + 1 ring cycles, with no slip inside a
  // frame, so a ring reset can be placed against it before it comes.
  task automatic frame_start(output realtime update_edge);
    @(negedge ring_clk);
    ring_en = 1'b1;
    update_edge = $realtime + RING_NS / 2.0 + (FRAME_BITS + 1) * RING_NS;
  endtask

  task automatic frame_rest(input logic [TOP_BITS-1:0] top, input logic [LANE_BITS-1:0] lane);
    logic [FRAME_BITS-1:0] bits;
    bits = {top, lane};
    for (int i = 0; i < FRAME_BITS; i++) begin
      @(negedge ring_clk);
      ring_sdi = bits[i];
    end
    @(negedge ring_clk);
    ring_en = 1'b0;
    ring_sdi = 1'b0;
    @(posedge ring_clk);
    update_at = $realtime;
  endtask

  // The first frame is drawn, and each later one differs from the core's configuration in every
  // writable bit, so the configurations alternate and neither is the reset values. Every frame
  // carries an action.
  task automatic next_frame(input logic drawn, output logic [TOP_BITS-1:0] top, output logic [LANE_BITS-1:0] lane);
    logic [2:0] action;
    logic [TOP_BITS-1:0] config_bits;
    action = 3'(1 + next_random() % 7);
    if (drawn) begin
      config_bits = TOP_BITS'({next_random(), next_random(), next_random(), next_random()});
      lane = LANE_BITS'(next_random());
    end else begin
      config_bits = ~top_config;
      lane = ~lane_config;
    end
    config_bits = config_bits & TOP_CONFIG;
    if (config_bits == (TOP_RESET & TOP_CONFIG) || config_bits == (~TOP_RESET & TOP_CONFIG) ||
        lane == LANE_RESET || lane == ~LANE_RESET)
      fail("bench: a frame's configuration or its complement is the reset values");
    top = config_bits | (TOP_BITS'(action) << 12);
  endtask

  // CASES
  // A case falls before the update, after it but before the core cycle of the load, in that cycle,
  // or after the load, and keeps the old configuration or loads the new one.
  localparam int PLACES = 4;
  int cases;
  int kept [PLACES];
  int loaded [PLACES];
  real load_min;
  real load_max;

  // The core loads an update at its third edge after the update edge.
  function automatic realtime load_edge(input realtime update_edge);
    realtime first;
    first = CORE_NS / 2.0 + $floor((update_edge - CORE_NS / 2.0) / CORE_NS) * CORE_NS;
    while (first <= update_edge) first += CORE_NS;
    return first + 2.0 * CORE_NS;
  endfunction

  // A frame alone must be loaded whole, with its action once, within 3 ring cycles and 8 core
  // cycles of its update.
  task automatic clean_frame(input logic drawn);
    logic [TOP_BITS-1:0] top;
    logic [LANE_BITS-1:0] lane;
    realtime update_edge;
    real load;
    next_frame(drawn, top, lane);
    top_sent = top;
    lane_sent = lane;
    actions = 0;
    frame_start(update_edge);
    frame_rest(top, lane);
    #(3 * RING_NS + 8 * CORE_NS);
    if (top_config !== (top & TOP_CONFIG) || lane_config !== lane || actions != 1 || action_seen !== (top & TOP_ACTION))
      fail($sformatf("frame alone: config %h lane %h, %0d actions (last %h), expected config %h lane %h and one action %h",
                     top_config, lane_config, actions, action_seen, top & TOP_CONFIG, lane, top & TOP_ACTION));
    load = (top_load_at - update_at) / CORE_NS;
    if (load < load_min) load_min = load;
    if (load > load_max) load_max = load;
    repeat (4) @(negedge ring_clk);
  endtask

  // A frame with a ring reset of the given width asserted offset ns from its update edge. Afterwards
  // each segment holds its old or its new configuration whole, and the top's action came once with
  // the new one or not at all.
  task automatic reset_case(input real offset, input real width);
    logic [TOP_BITS-1:0] top;
    logic [LANE_BITS-1:0] lane;
    logic [TOP_BITS-1:0] top_old;
    logic [LANE_BITS-1:0] lane_old;
    realtime update_edge;
    realtime reset_at;
    realtime load_at;
    int place;
    logic top_new;
    top_old = top_config;
    lane_old = lane_config;
    next_frame(1'b0, top, lane);
    top_sent = top;
    lane_sent = lane;
    actions = 0;
    top_load_at = 0;
    frame_start(update_edge);
    reset_at = update_edge + offset;
    fork
      frame_rest(top, lane);
      begin
        #(reset_at - $realtime);
        ring_rst_n = 1'b0;
        #(width);
        ring_rst_n = 1'b1;
      end
    join
    wait (ring_rst_n === 1'b1);
    repeat (10) @(negedge ring_clk);

    cases++;
    top_new = top_config === (top & TOP_CONFIG);
    if (!top_new && top_config !== top_old)
      fail($sformatf("ring reset %0.1f ns from the update, %0.0f ns long: the top's config %h is neither the old %h nor the new %h",
                     offset, width, top_config, top_old, top & TOP_CONFIG));
    if (lane_config !== lane && lane_config !== lane_old)
      fail($sformatf("ring reset %0.1f ns from the update, %0.0f ns long: the lane's config %h is neither the old %h nor the new %h",
                     offset, width, lane_config, lane_old, lane));
    if (top_new && (actions != 1 || action_seen !== (top & TOP_ACTION) || action_config !== (top & TOP_CONFIG)))
      fail($sformatf("ring reset %0.1f ns from the update, %0.0f ns long: new config with %0d actions, the last %h with config %h",
                     offset, width, actions, action_seen, action_config));
    if (!top_new && actions != 0)
      fail($sformatf("ring reset %0.1f ns from the update, %0.0f ns long: old config kept, but %0d actions (the last %h)",
                     offset, width, actions, action_seen));

    // where the reset fell against the core's load
    load_at = load_edge(update_edge);
    if (top_new && (top_load_at < load_at - 0.01 || top_load_at > load_at + 0.01))
      fail($sformatf("the new configuration was loaded at %0.3f ns, not at the core's third edge after the update, %0.3f ns",
                     top_load_at, load_at));
    place = (reset_at < update_edge) ? 0 : (reset_at < load_at - CORE_NS) ? 1 : (reset_at < load_at) ? 2 : 3;
    if (top_new) loaded[place]++;
    else kept[place]++;

    // the next case's update meets the core clock at another phase
    @(negedge ring_clk);
    ring_slip = SLIP_NS * (cases % 8);
  endtask

  // WATCHDOG
  initial begin
    #40ms;
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog");
  end

  // SEQUENCE
  initial begin
    errors = 0;
    armed = 1'b0;
    update_at = -1.0;
    top_sent = '0;
    lane_sent = '0;
    ring_changes = 0;
    actions = 0;
    action_seen = '0;
    action_config = '0;
    top_load_at = 0;
    cases = 0;
    for (int p = 0; p < PLACES; p++) begin
      kept[p] = 0;
      loaded[p] = 0;
    end
    load_min = 100.0;
    load_max = 0.0;
    rng = 32'h2545F491;
    for (int k = 0; k < 2; k++) begin
      guard_last[k] = 1'b0;
      guard_before[k] = 1'b0;
    end
    guard_edge = 0;
    guard_edge_before = 0;
    top_status = TOP_BITS'(128'h5A5A_0F0F_3C3C_9696_A5A5_0000_0000) & TOP_STATUS;
    ring_en = 1'b0;
    ring_sdi = 1'b0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // power-up: both resets, then the reload
    #1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #200;
    ring_rst_n = 1'b1;
    #100;
    core_rst_n = 1'b1;
    #2000;
    if (top_config !== (TOP_RESET & TOP_CONFIG) || lane_config !== LANE_RESET)
      fail($sformatf("after power-up the core reads config %h lane %h, not the reset values", top_config, lane_config));
    top_shadow_was = u_top.shadow;
    top_is_update_was = u_top.config_is_update;
    top_toggle_was = u_top.config_toggle;
    lane_shadow_was = u_lane.shadow;
    lane_is_update_was = u_lane.config_is_update;
    lane_toggle_was = u_lane.config_toggle;
    armed = 1'b1;
    clean_frame(1'b1);

    for (int w = 0; w < 2; w++) begin
      for (int i = 0; i <= int'((LAST_NS - FIRST_NS) / STEP_NS); i++) begin
        reset_case(FIRST_NS + i * STEP_NS, w == 0 ? LONG_NS : SHORT_NS);
        clean_frame(1'b0);
      end
    end

    $display("CHECKED %0d ring resets from %0.0f to %0.0f ns about the update edge in %0.1f ns steps, %0.0f and %0.0f ns long",
             cases, FIRST_NS, LAST_NS, STEP_NS, LONG_NS, SHORT_NS);
    $display("CHECKED %0d changes of the shadow, config_is_update or config_toggle outside an update against core_ready at the core edge before",
             ring_changes);
    $display("CHECKED resets before the update: %0d kept the old configuration, %0d loaded the new one", kept[0], loaded[0]);
    $display("CHECKED resets after the update, before the core cycle of the load: %0d old, %0d new", kept[1], loaded[1]);
    $display("CHECKED resets in the core cycle of the load: %0d old, %0d new", kept[2], loaded[2]);
    $display("CHECKED resets after the load: %0d old, %0d new", kept[3], loaded[3]);
    $display("CHECKED load %0.2f to %0.2f core cycles after the update edge in frames alone", load_min, load_max);
    if (ring_changes == 0) fail("no ring reset changed the ring side");
    for (int p = 0; p < PLACES; p++) if (kept[p] + loaded[p] == 0) fail("a place of the reset against the load was never reached");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "bench failed");
    end
    $finish;
  end

endmodule
