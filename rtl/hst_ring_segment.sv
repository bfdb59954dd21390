// One segment of the register ring with its ring-to-core and core-to-ring crossings.
module hst_ring_segment #(
  parameter int BITS = 25,
  parameter logic [BITS-1:0] RESET_VALUE = '0,
  parameter logic [BITS-1:0] UPDATE_MASK = '1,
  parameter logic [BITS-1:0] ACTION_MASK = '0,
  parameter logic [BITS-1:0] STATUS_MASK = '0
) (
  input  logic            ring_clk,
  input  logic            ring_rst_n,
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            core_rst_n_sync,
  input  logic            test_mode,
  input  logic            scan_en,
  input  logic            ring_en,
  input  logic            ring_sdi,
  output logic            ring_sdo,
  output logic [BITS-1:0] config_core,
  output logic [BITS-1:0] action_core,
  output logic            action_valid,
  input  logic [BITS-1:0] status_core
);

  localparam logic [BITS-1:0] CONFIG_MASK = UPDATE_MASK & ~ACTION_MASK;
  localparam logic [BITS-1:0] CAPTURE_MASK = CONFIG_MASK & ~STATUS_MASK;
  localparam int SETTLE_CYCLES = 4;
  localparam int STATUS_PERIOD_BITS = 5;

  // RING CLOCK AND RESETS
  logic ring_clk_muxed;
  logic ring_rst_n_sync;
  logic core_rst_n_ring;
  logic ring_pair_rst_n;

  hst_clock_mux u_ring_clock_mux (
    .clk_func    (ring_clk),
    .clk_test    (core_clk),
    .select_test (test_mode),
    .clk         (ring_clk_muxed)
  );

  hst_reset_sync u_ring_reset_sync (
    .clk        (ring_clk_muxed),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (ring_rst_n_sync)
  );

  hst_reset_sync u_core_reset_ring_sync (
    .clk        (ring_clk_muxed),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n_ring)
  );

  assign ring_pair_rst_n = ring_rst_n_sync & core_rst_n_ring;

  // RING RESET AS SEEN BY THE CORE
  // The ring side changes what the core loads only at the ring edge after ring_live falls, which
  // is a ring cycle after the core has seen ring_live low and closed its guard at a core edge.
  // A ring reset therefore never meets a load in the core.
  logic ring_live;
  logic ring_live_core;

  always_ff @(posedge ring_clk_muxed) begin
    ring_live <= ring_rst_n_sync;
  end

  hst_sync u_ring_live_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (ring_live),
    .q     (ring_live_core)
  );

  // FRAME DECODE
  logic ring_en_last;
  logic capture;
  logic shift;
  logic update;

  always_ff @(posedge ring_clk_muxed or negedge ring_rst_n_sync) begin
    if (!ring_rst_n_sync) begin
      ring_en_last <= 1'b0;
    end else begin
      ring_en_last <= ring_en;
    end
  end

  assign capture = ring_en & ~ring_en_last;
  assign shift = ring_en & ring_en_last;
  assign update = ~ring_en & ring_en_last;

  // SHIFT REGISTER
  logic [BITS-1:0] shift_bits;
  logic [BITS-1:0] status_ring;
  logic [BITS-1:0] shadow;

  always_ff @(posedge ring_clk_muxed or negedge ring_rst_n_sync) begin
    if (!ring_rst_n_sync) begin
      shift_bits <= '0;
    end else if (capture) begin
      shift_bits <= (shadow & CAPTURE_MASK) | (status_ring & STATUS_MASK);
    end else if (shift) begin
      shift_bits <= {ring_sdi, shift_bits[BITS-1:1]};
    end
  end

  assign ring_sdo = shift_bits[0];

  // SHADOW
  logic shadow_clk;

  hst_clock_gate u_shadow_gate (
    .clk         (ring_clk_muxed),
    .enable      (update | ~ring_live),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!ring_live) begin
      shadow <= RESET_VALUE & UPDATE_MASK;
    end else begin
      shadow <= shift_bits & UPDATE_MASK;
    end
  end

  // RING SIDE RECEIVE
  // Changes of the core's toggle are only tracked until both resets have been
  // released for a few cycles, so that a reset on either side never acts.
  logic                    status_toggle_core;
  logic                    status_toggle_sync;
  logic                    status_toggle_seen;
  logic [SETTLE_CYCLES-1:0] ring_settle;
  logic                    ring_ready;
  logic                    status_take;
  logic [BITS-1:0]         status_hold;
  logic                    reload_hold;
  logic                    reload_answer;

  hst_sync u_status_toggle_sync (
    .clk   (ring_clk_muxed),
    .rst_n (ring_rst_n_sync),
    .d     (status_toggle_core),
    .q     (status_toggle_sync)
  );

  always_ff @(posedge ring_clk_muxed or negedge ring_pair_rst_n) begin
    if (!ring_pair_rst_n) begin
      ring_settle <= '0;
    end else begin
      ring_settle <= {ring_settle[SETTLE_CYCLES-2:0], 1'b1};
    end
  end

  assign ring_ready = ring_settle[SETTLE_CYCLES-1];

  always_ff @(posedge ring_clk_muxed or negedge ring_rst_n_sync) begin
    if (!ring_rst_n_sync) begin
      status_toggle_seen <= 1'b0;
    end else begin
      status_toggle_seen <= status_toggle_sync;
    end
  end

  assign status_take = ring_ready & (status_toggle_sync != status_toggle_seen);
  assign reload_answer = status_take & reload_hold;

  always_ff @(posedge ring_clk_muxed or negedge ring_rst_n_sync) begin
    if (!ring_rst_n_sync) begin
      status_ring <= RESET_VALUE & STATUS_MASK;
    end else if (status_take) begin
      status_ring <= status_hold & STATUS_MASK;
    end
  end

  // RING SIDE SEND
  logic config_toggle;
  logic config_is_update;

  always_ff @(posedge ring_clk_muxed) begin
    if (!ring_live) begin
      config_toggle <= 1'b0;
      config_is_update <= 1'b0;
    end else if (update || reload_answer) begin
      config_toggle <= ~config_toggle;
      config_is_update <= update;
    end
  end

  // CORE SIDE RECEIVE
  logic                    config_toggle_sync;
  logic                    config_toggle_seen;
  logic [SETTLE_CYCLES-1:0] core_settle;
  logic                    core_ready;
  logic                    config_take;
  logic                    reload_pending;

  hst_sync u_config_toggle_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n_sync),
    .d     (config_toggle),
    .q     (config_toggle_sync)
  );

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      core_settle <= '0;
    end else if (!ring_live_core) begin
      core_settle <= '0;
    end else begin
      core_settle <= {core_settle[SETTLE_CYCLES-2:0], 1'b1};
    end
  end

  assign core_ready = core_settle[SETTLE_CYCLES-1];

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      config_toggle_seen <= 1'b0;
    end else begin
      config_toggle_seen <= config_toggle_sync;
    end
  end

  assign config_take = core_ready & (config_toggle_sync != config_toggle_seen);

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      config_core <= RESET_VALUE & CONFIG_MASK;
    end else if (config_take) begin
      config_core <= shadow & CONFIG_MASK;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      action_valid <= 1'b0;
      action_core <= '0;
    end else begin
      action_valid <= config_take & config_is_update;
      if (config_take) begin
        action_core <= shadow & ACTION_MASK;
      end
    end
  end

  // Any transfer from the ring answers the reload request of a core reset.
  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      reload_pending <= 1'b1;
    end else if (config_take) begin
      reload_pending <= 1'b0;
    end
  end

  // CORE SIDE SEND
  // A new status word is sent only after the ring side has taken the last one,
  // so the held word is stable whenever the ring side loads it. The held word and its toggle keep
  // their values through a core reset, so the ring side never sees one change with it, and clear
  // only while the ring side is in reset.
  logic                          status_ack_sync;
  logic [STATUS_PERIOD_BITS-1:0] status_timer;
  logic                          status_send;

  hst_sync u_status_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n_sync),
    .d     (status_toggle_seen),
    .q     (status_ack_sync)
  );

  assign status_send = (&status_timer) & (status_ack_sync == status_toggle_core);

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      status_timer <= '0;
    end else if (status_send) begin
      status_timer <= '0;
    end else if (!(&status_timer)) begin
      status_timer <= status_timer + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!ring_live_core) begin
      status_toggle_core <= 1'b0;
      status_hold <= RESET_VALUE & STATUS_MASK;
      reload_hold <= 1'b0;
    end else if (status_send) begin
      status_toggle_core <= ~status_toggle_core;
      status_hold <= status_core & STATUS_MASK;
      reload_hold <= reload_pending;
    end
  end

endmodule
