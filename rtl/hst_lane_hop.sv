// Strip hop registers between one lane and the dwell controller.
module hst_lane_hop
  import hst_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // confidence word from the lane
  input  logic                     lane_conf_valid,
  input  logic [SHOT_TAG_BITS-1:0] lane_conf_tag,
  input  logic [COUNT_BITS-1:0]    lane_conf_peak1,
  input  logic [COUNT_BITS-1:0]    lane_conf_peak2,
  input  logic [TOTAL_BITS-1:0]    lane_conf_total,
  input  logic                     lane_sweep_busy,

  // first hop towards the controller (E8)
  output logic                     conf_valid,
  output logic [SHOT_TAG_BITS-1:0] conf_tag,
  output logic [COUNT_BITS-1:0]    conf_peak1,
  output logic [COUNT_BITS-1:0]    conf_peak2,
  output logic [TOTAL_BITS-1:0]    conf_total,
  output logic                     sweep_busy,

  // release from the controller, second hop towards the lane
  input  logic                     release_valid,
  input  logic [1:0]               release_shot,
  output logic                     lane_release_req,
  output logic [1:0]               lane_release_shot
);

  // CONFIDENCE HOP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      conf_valid <= 1'b0;
      conf_tag <= '0;
      conf_peak1 <= '0;
      conf_peak2 <= '0;
      conf_total <= '0;
    end else begin
      conf_valid <= lane_conf_valid;
      conf_tag <= lane_conf_tag;
      conf_peak1 <= lane_conf_peak1;
      conf_peak2 <= lane_conf_peak2;
      conf_total <= lane_conf_total;
    end
  end

  // BUSY HOP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_busy <= 1'b0;
    end else begin
      sweep_busy <= lane_sweep_busy;
    end
  end

  // RELEASE HOP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_release_req <= 1'b0;
      lane_release_shot <= '0;
    end else begin
      lane_release_req <= release_valid;
      lane_release_shot <= release_shot;
    end
  end

endmodule
