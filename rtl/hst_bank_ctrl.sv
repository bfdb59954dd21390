// Read, increment and write channel of one histogram buffer and its two banks.
module hst_bank_ctrl
  import hst_pkg::*;
(
  input  logic                              clk,            // channel clock, gated while the buffer idles
  input  logic                              rst_n,
  input  logic                              rst_n_raw,      // raw, for the checks only

  // STAMPS (I1)
  input  logic                              stamp_valid,
  input  logic [BIN_BITS-1:0]               stamp_bin,

  // SWEEP AND CLEAR OPERATIONS
  input  logic                              operation_valid,
  input  logic [ROW_BITS-1:0]               operation_row,
  input  logic [1:0]                        operation_banks, // banks zeroed, and read when delivering
  input  logic                              operation_deliver,

  // PORT A OF BOTH BANKS
  output logic [1:0]                        read_enable,
  output logic [ROW_BITS-1:0]               read_row,
  input  logic [31:0]                       read_word0,
  input  logic [31:0]                       read_word1,

  // PORT B OF BOTH BANKS
  output logic [1:0]                        write_enable,
  output logic [ROW_BITS-1:0]               write_row,
  output logic [31:0]                       write_word,
  output logic [31:0]                       write_mask,

  // NEW COUNT (M)
  output logic                              count_valid,
  output logic [COUNT_BITS-1:0]             count,
  output logic [BIN_BITS-1:0]               count_bin,

  // SWEPT WORDS AT THE EAST END
  output logic                              sweep_valid,
  output logic [SWEEP_BINS*COUNT_BITS-1:0]  sweep_data
);

  // REQUEST (I2)
  logic                  request_stamp;
  logic [1:0]            request_read;
  logic [1:0]            request_zero;
  logic                  request_deliver;
  logic [ROW_BITS-1:0]   request_row;
  logic                  request_bank;
  logic                  request_half;

  // READ SAMPLED (R)
  logic                  sampled_stamp;
  logic [1:0]            sampled_zero;
  logic                  sampled_deliver;
  logic [ROW_BITS-1:0]   sampled_row;
  logic                  sampled_bank;
  logic                  sampled_half;
  logic [1:0]            sampled_collision;              // checks only

  // CAPTURE (D)
  logic [31:0]           capture_word0;
  logic [31:0]           capture_word1;
  logic                  capture_stamp;
  logic                  capture_zero;
  logic [1:0]            capture_write;
  logic [ROW_BITS-1:0]   capture_row;
  logic                  capture_bank;
  logic                  capture_half;
  logic                  capture_mask_low;
  logic                  capture_mask_high;
  logic                  capture_deliver;
  logic                  capture_deliver_bank;
  logic [3:0]            capture_pick_low;               // word0, word1, newest, older
  logic [3:0]            capture_pick_high;
  logic [1:0]            capture_unsafe;                 // checks only

  // WRITE HISTORY
  logic [1:0]            newest_banks;
  logic [ROW_BITS-1:0]   newest_row;
  logic [31:0]           newest_word;
  logic [31:0]           older_word;

  // COMBINATIONAL
  logic                  match_newest;
  logic                  match_older;
  logic                  use_read;
  logic [3:0]            pick;
  logic [1:0]            stale;
  logic [1:0]            collision;
  logic [COUNT_BITS-1:0] chosen_count;
  logic [COUNT_BITS-1:0] other_count;
  logic [COUNT_BITS-1:0] next_count;
  logic [31:0]           merged_word;
  logic [SWEEP_BINS*COUNT_BITS-1:0] east_data;

  // REQUEST REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_stamp <= 1'b0;
      request_read <= 2'b00;
      request_zero <= 2'b00;
      request_deliver <= 1'b0;
    end else begin
      request_stamp <= stamp_valid & ~operation_valid;
      request_read <= operation_valid ? (operation_banks & {2{operation_deliver}}) : {stamp_valid & stamp_bin[1], stamp_valid & ~stamp_bin[1]};
      request_zero <= operation_valid ? operation_banks : 2'b00;
      request_deliver <= operation_valid & operation_deliver;
    end
  end

  always_ff @(posedge clk) begin
    request_row <= operation_valid ? operation_row : stamp_bin[BIN_BITS-1:2];
    request_bank <= operation_valid ? operation_banks[1] : stamp_bin[1];
    request_half <= stamp_bin[0];
  end

  assign read_enable = request_read;
  assign read_row = request_row;

  // A read meets the write that port B samples at the same edge.
  assign collision = request_read & capture_write & {2{capture_row == request_row}};

  // READ STAGE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sampled_stamp <= 1'b0;
      sampled_zero <= 2'b00;
      sampled_deliver <= 1'b0;
      sampled_collision <= 2'b00;
    end else begin
      sampled_stamp <= request_stamp;
      sampled_zero <= request_zero;
      sampled_deliver <= request_deliver;
      sampled_collision <= collision;
    end
  end

  always_ff @(posedge clk) begin
    sampled_row <= request_row;
    sampled_bank <= request_bank;
    sampled_half <= request_half;
  end

  // FORWARD MATCH, ONE CYCLE EARLY
  // The read missed the write at its own edge (slot two back, now the newest history entry)
  // and the write at the next edge (slot one back, now in capture). Whole words are compared
  // on row and bank, the newer one wins.
  assign match_newest = sampled_stamp & capture_write[sampled_bank] & (capture_row == sampled_row);
  assign match_older = sampled_stamp & newest_banks[sampled_bank] & (newest_row == sampled_row);
  assign use_read = sampled_stamp & ~match_newest & ~match_older;
  assign pick[0] = use_read & ~sampled_bank;
  assign pick[1] = use_read & sampled_bank;
  assign pick[2] = match_newest;
  assign pick[3] = ~match_newest & match_older;
  assign stale = capture_write & {2{capture_row == sampled_row}};

  // CAPTURE AT THE DOUT PINS
  always_ff @(posedge clk) begin
    capture_word0 <= read_word0;
    capture_word1 <= read_word1;
    capture_row <= sampled_row;
    capture_bank <= sampled_bank;
    capture_half <= sampled_half;
    capture_deliver_bank <= sampled_bank;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_stamp <= 1'b0;
      capture_zero <= 1'b0;
      capture_write <= 2'b00;
      capture_mask_low <= 1'b0;
      capture_mask_high <= 1'b0;
      capture_deliver <= 1'b0;
      capture_pick_low <= 4'b0000;
      capture_pick_high <= 4'b0000;
      capture_unsafe <= 2'b00;
    end else begin
      capture_stamp <= sampled_stamp;
      capture_zero <= |sampled_zero;
      capture_write <= sampled_zero | {sampled_stamp & sampled_bank, sampled_stamp & ~sampled_bank};
      capture_mask_low <= (|sampled_zero) | (sampled_stamp & ~sampled_half);
      capture_mask_high <= (|sampled_zero) | (sampled_stamp & sampled_half);
      capture_deliver <= sampled_deliver;
      capture_pick_low <= pick & {4{~sampled_half}};
      capture_pick_high <= pick & {4{sampled_half}};
      capture_unsafe <= sampled_collision | stale;
    end
  end

  // INCREMENT (M)
  assign chosen_count = ({COUNT_BITS{capture_pick_low[0]}} & capture_word0[15:0])
                      | ({COUNT_BITS{capture_pick_high[0]}} & capture_word0[31:16])
                      | ({COUNT_BITS{capture_pick_low[1]}} & capture_word1[15:0])
                      | ({COUNT_BITS{capture_pick_high[1]}} & capture_word1[31:16])
                      | ({COUNT_BITS{capture_pick_low[2]}} & newest_word[15:0])
                      | ({COUNT_BITS{capture_pick_high[2]}} & newest_word[31:16])
                      | ({COUNT_BITS{capture_pick_low[3]}} & older_word[15:0])
                      | ({COUNT_BITS{capture_pick_high[3]}} & older_word[31:16]);

  assign other_count = ({COUNT_BITS{capture_pick_low[0]}} & capture_word0[31:16])
                     | ({COUNT_BITS{capture_pick_high[0]}} & capture_word0[15:0])
                     | ({COUNT_BITS{capture_pick_low[1]}} & capture_word1[31:16])
                     | ({COUNT_BITS{capture_pick_high[1]}} & capture_word1[15:0])
                     | ({COUNT_BITS{capture_pick_low[2]}} & newest_word[31:16])
                     | ({COUNT_BITS{capture_pick_high[2]}} & newest_word[15:0])
                     | ({COUNT_BITS{capture_pick_low[3]}} & older_word[31:16])
                     | ({COUNT_BITS{capture_pick_high[3]}} & older_word[15:0]);

  assign next_count = (&chosen_count) ? chosen_count : chosen_count + 16'd1;

  // Both halves carry the count, the mask picks one. Zeroing writes the whole word.
  assign write_enable = capture_write;
  assign write_row = capture_row;
  assign write_word = capture_zero ? 32'd0 : {next_count, next_count};
  assign write_mask = {{16{capture_mask_high}}, {16{capture_mask_low}}};
  assign merged_word = capture_zero ? 32'd0 : (capture_half ? {next_count, other_count} : {other_count, next_count});

  // WRITE HISTORY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_banks <= 2'b00;
    end else begin
      newest_banks <= capture_write;
    end
  end

  always_ff @(posedge clk) begin
    newest_row <= capture_row;
    newest_word <= merged_word;
    older_word <= newest_word;
  end

  // COUNT TO THE TRACKER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= capture_stamp;
    end
  end

  always_ff @(posedge clk) begin
    count <= next_count;
    count_bin <= {capture_row, capture_bank, capture_half};
  end

  // SWEEP DATA AT THE EAST END
  generate
    if (SWEEP_WORDS == 2) begin : g_two_words
      assign east_data = {capture_word1, capture_word0};
    end else begin : g_one_word
      assign east_data = capture_deliver_bank ? capture_word1 : capture_word0;
    end
  endgenerate

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_valid <= 1'b0;
    end else begin
      sweep_valid <= capture_deliver;
    end
  end

  // Outside a sweep the register holds zeros, so the two channels combine with an OR.
  always_ff @(posedge clk) begin
    sweep_data <= capture_deliver ? east_data : '0;
  end

  // CHECKS
  // A word taken from the read port was neither written at its read edge nor at the next one.
  assert property (@(posedge clk) disable iff (!rst_n || !rst_n_raw)
    !(capture_stamp && (capture_pick_low[0] || capture_pick_high[0]) && capture_unsafe[0]));
  assert property (@(posedge clk) disable iff (!rst_n || !rst_n_raw)
    !(capture_stamp && (capture_pick_low[1] || capture_pick_high[1]) && capture_unsafe[1]));
  assert property (@(posedge clk) disable iff (!rst_n || !rst_n_raw)
    !(capture_deliver && capture_unsafe[capture_deliver_bank]));
  assert property (@(posedge clk) disable iff (!rst_n || !rst_n_raw)
    !(capture_deliver && SWEEP_WORDS == 2 && capture_unsafe[1]));
  assert property (@(posedge clk) disable iff (!rst_n || !rst_n_raw)
    (({capture_pick_low, capture_pick_high} & ({capture_pick_low, capture_pick_high} - 8'd1)) == 8'd0));
  assert property (@(posedge clk) disable iff (!rst_n || !rst_n_raw)
    !(stamp_valid && operation_valid));

endmodule
