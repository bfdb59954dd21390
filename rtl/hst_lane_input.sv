// Stamp input stage with buffer swap, settling-shot discard and shot tags.
module hst_lane_input
  import hst_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // TDC STREAM (south pins)
  input  logic                     tdc_valid,
  input  logic [BIN_BITS-1:0]      tdc_bin,
  input  logic                     tdc_shot_end,

  // RELEASE AND SHOT NUMBER (north pins)
  input  logic                     release_req,
  input  logic [1:0]               release_shot,     // the controller's next shot number

  input  logic                     clearing,         // post-reset clear, stamps dropped
  input  logic                     sweep_busy,

  // SWAP TO THE SWEEP
  output logic                     swap_accept,      // release taken, in the cycle after edge t
  output logic                     buffer,           // accumulating buffer

  // STAMP (I1)
  output logic                     stamp_valid,
  output logic [BIN_BITS-1:0]      stamp_bin,
  output logic                     stamp_buffer,

  // MARKERS AT M
  output logic                     slot_word,        // shot end that gives a confidence word
  output logic [SHOT_TAG_BITS-1:0] slot_tag,
  output logic                     slot_swap
);

  localparam int MARKER_STAGES = 5;                    // I1, I2, R, D, M

  // TDC AND RELEASE REGISTERS (I0)
  logic                     pin_valid;
  logic [BIN_BITS-1:0]      pin_bin;
  logic                     pin_shot_end;
  logic                     pin_release;
  logic [1:0]               pin_release_shot;
  logic [1:0]               number_seen;

  // SHOT STATE
  logic [1:0]               shot;
  logic                     discard;
  logic                     skip_two;                  // the deciding shot's own marker is still to come
  logic                     ended;                     // a word given since the last decision

  logic                     counted;
  logic                     word;
  logic                     ended_now;
  logic                     hold_seen;
  logic [1:0]               shot_after;

  // MARKER PIPELINE
  logic                     marker_word [MARKER_STAGES];
  logic [SHOT_TAG_BITS-1:0] marker_tag [MARKER_STAGES];
  logic                     marker_swap [MARKER_STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_shot_end <= 1'b0;
      pin_release <= 1'b0;
      pin_release_shot <= 2'd0;
      number_seen <= 2'd0;
    end else begin
      pin_valid <= tdc_valid & ~clearing;
      pin_shot_end <= tdc_shot_end;
      pin_release <= release_req;
      pin_release_shot <= release_shot;
      number_seen <= pin_release_shot;
    end
  end

  always_ff @(posedge clk) begin
    pin_bin <= tdc_bin;
  end

  // SLOT ORDER: STAMP, MARKER, SWAP
  // A release is taken only while no sweep or clear runs, which the controller's minimum
  // dwell and busy check already ensure.
  assign swap_accept = pin_release & ~sweep_busy;
  assign counted = pin_valid & ~discard;
  assign word = pin_shot_end & ~discard;
  assign ended_now = ended | word;
  assign shot_after = word ? shot + 2'd1 : shot;

  // A hold shows as a new shot number without a release. A lane that has given no word since the
  // last decision takes the decided shot's number, so that a late marker of that shot is dropped
  // by its tag, and any other lane takes the controller's next number.
  assign hold_seen = (pin_release_shot != number_seen) & ~pin_release;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer <= 1'b0;
      shot <= 2'd0;
      discard <= 1'b0;
      skip_two <= 1'b0;
      ended <= 1'b0;
    end else if (swap_accept) begin
      buffer <= ~buffer;
      discard <= 1'b1;
      skip_two <= ~ended_now;
      ended <= 1'b0;
      shot <= shot_after;
    end else if (discard & pin_shot_end) begin
      skip_two <= 1'b0;
      discard <= skip_two;
      shot <= 2'd0;
    end else if (hold_seen) begin
      ended <= 1'b0;
      shot <= ended_now ? pin_release_shot : pin_release_shot - 2'd1;
    end else begin
      ended <= ended_now;
      shot <= shot_after;
    end
  end

  // STAMP (I1)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_valid <= 1'b0;
    end else begin
      stamp_valid <= counted;
    end
  end

  always_ff @(posedge clk) begin
    stamp_bin <= pin_bin;
    stamp_buffer <= buffer;
  end

  // MARKERS FOLLOW THE STAMPS TO M
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < MARKER_STAGES; stage++) begin
        marker_word[stage] <= 1'b0;
        marker_tag[stage] <= '0;
        marker_swap[stage] <= 1'b0;
      end
    end else begin
      marker_word[0] <= word;
      marker_tag[0] <= {buffer, shot};
      marker_swap[0] <= swap_accept;
      for (int stage = 1; stage < MARKER_STAGES; stage++) begin
        marker_word[stage] <= marker_word[stage-1];
        marker_tag[stage] <= marker_tag[stage-1];
        marker_swap[stage] <= marker_swap[stage-1];
      end
    end
  end

  assign slot_word = marker_word[MARKER_STAGES-1];
  assign slot_tag = marker_tag[MARKER_STAGES-1];
  assign slot_swap = marker_swap[MARKER_STAGES-1];

endmodule
