// Point queue on the single-port macro, ahead of a two-entry output stage.
module hst_point_queue
  import hst_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_raw,  // raw, for the checks only
  input  logic        scan_en,

  // points from the point path
  input  logic        push_valid,
  input  logic [62:0] push_word,     // bit 62: forced release, bit 61: empty point
  input  logic        push_last,
  output logic        queue_read,

  // point stream at the north pins
  output logic        pt_tvalid,
  output logic [63:0] pt_tdata,
  output logic        pt_tlast,
  input  logic        pt_tready
);

  localparam int COUNT_WIDTH = QUEUE_ADDRESS_BITS + 1;

  // PORT SCHEDULE
  // Writes take the port whenever they come. A read waits for a free cycle
  // and for room in the output stage, counting the reads still in flight.
  logic [QUEUE_ADDRESS_BITS-1:0] write_pointer;
  logic [QUEUE_ADDRESS_BITS-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]        stored;
  logic [1:0]                    read_stage;
  logic                          captured_valid;
  logic [1:0]                    output_count;
  logic [2:0]                    committed;
  logic                          read_start;

  assign committed = 3'(output_count) + 3'(read_stage[0]) + 3'(read_stage[1]) + 3'(captured_valid);
  assign read_start = !push_valid && stored != '0 && committed < 3'd2;
  assign queue_read = read_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (push_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_start) begin
        read_pointer <= read_pointer + 1'b1;
      end
      stored <= stored + COUNT_WIDTH'(push_valid) - COUNT_WIDTH'(read_start);
    end
  end

  // PORT REGISTERS
  // Bit 63 of a stored word, a zero bit of the point word, carries pt_tlast; bits 62 and 61 are the
  // forced release and the empty point.
  logic                          port_enable;
  logic                          port_write;
  logic                          port_read;
  logic [QUEUE_ADDRESS_BITS-1:0] port_address;
  logic [63:0]                   port_data;
  logic [63:0]                   macro_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
      port_read <= 1'b0;
      port_address <= '0;
      port_data <= '0;
    end else begin
      port_enable <= push_valid || read_start;
      port_write <= push_valid;
      port_read <= read_start;
      port_address <= push_valid ? write_pointer : read_pointer;
      port_data <= {push_last, push_word};
    end
  end

  hst_sram_1p256x64 u_queue (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (port_enable),
    .write      (port_write),
    .read       (port_read),
    .address    (port_address),
    .write_data (port_data),
    .read_data  (macro_data)
  );

  // READ CAPTURE
  logic [63:0] captured_data;
  logic [62:0] captured_point;                         // {empty, last, point word}

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= '0;
      captured_valid <= 1'b0;
    end else begin
      read_stage <= {read_stage[0], read_start};
      captured_valid <= read_stage[1];
    end
  end

  // Read data goes into a plain flop beside the macro, with no enable in front.
  always_ff @(posedge clk) begin
    captured_data <= macro_data;
  end

  assign captured_point = {captured_data[61], captured_data[63], captured_data[60:0]};

  // OUTPUT STAGE
  // pt_tready reaches only the head register's load and the two valid bits. The second entry loads
  // every captured point, which is harmless while it is empty, and the head's data select depends
  // on the stage alone.
  logic        head_valid;
  logic [62:0] head_word;
  logic        head_forced;
  logic        next_valid;
  logic [62:0] next_word;
  logic        next_forced;
  logic        pop;
  logic        head_load;

  assign pop = head_valid && pt_tready;
  assign head_load = pop || (captured_valid && !head_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_word <= '0;
      head_forced <= 1'b0;
    end else if (head_load) begin
      head_word <= next_valid ? next_word : captured_point;
      head_forced <= next_valid ? next_forced : captured_data[62];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_word <= '0;
      next_forced <= 1'b0;
    end else if (captured_valid) begin
      next_word <= captured_point;
      next_forced <= captured_data[62];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (pop) begin
        if (next_valid) begin
          next_valid <= captured_valid;
        end else begin
          head_valid <= captured_valid;
        end
      end else if (captured_valid) begin
        if (head_valid) begin
          next_valid <= 1'b1;
        end else begin
          head_valid <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    output_count = 2'(head_valid) + 2'(next_valid);
  end

  queue_never_overflows : assert property (
    @(posedge clk) disable iff (!rst_n || !rst_n_raw)
    push_valid |-> stored != COUNT_WIDTH'(QUEUE_DEPTH)
  );

  output_stage_never_overflows : assert property (
    @(posedge clk) disable iff (!rst_n || !rst_n_raw)
    captured_valid |-> !(head_valid && next_valid && !pt_tready)
  );

  assign pt_tvalid = head_valid;
  assign pt_tdata = {1'b0, head_forced, head_word[62], head_word[60:0]};
  assign pt_tlast = head_word[61];

endmodule
