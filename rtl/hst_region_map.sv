// Region map with the mirror position, the kept entry and the port shared by lookups and ring accesses.
module hst_region_map
  import hst_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,          // synchronous, synchronized at assertion and release
  input  logic                   data_rst_n,     // synchronous, low only while both resets are asserted
  input  logic                   scan_en,

  // mirror position at the east pins
  input  logic [AZ_BITS-1:0]     mir_az,
  input  logic [EL_BITS-1:0]     mir_el,
  input  logic                   mir_settled,

  // ring access
  input  logic                   access_valid,
  input  logic [1:0]             access_cmd,
  input  logic [REGION_BITS-1:0] access_address,
  input  logic [63:0]            access_data,
  output logic [63:0]            read_data,

  // last settled position
  output logic [AZ_BITS-1:0]     position_az,
  output logic [EL_BITS-1:0]     position_el,

  // entry in force, changed only while the controller holds no word
  input  logic                   entry_busy,
  output logic                   entry_ok,
  output logic [15:0]            min_shots,
  output logic [15:0]            max_shots,
  output logic [15:0]            snr_thr,
  output logic [17:0]            snr_thr_triple,
  output logic [15:0]            sep_thr
);

  localparam logic [1:0] CMD_WRITE = 2'd1;
  localparam logic [1:0] CMD_READ = 2'd2;

  // Every register here is reset synchronously, so the macro inputs change
  // only after a clock edge even when the core reset is asserted.

  // EAST PIN REGISTERS
  logic [AZ_BITS-1:0] pin_az;
  logic [EL_BITS-1:0] pin_el;
  logic               pin_settled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_az <= '0;
      pin_el <= '0;
      pin_settled <= 1'b0;
    end else begin
      pin_az <= mir_az;
      pin_el <= mir_el;
      pin_settled <= mir_settled;
    end
  end

  // CURRENT REGION
  // After a core reset no region is known until a position is sampled settled.
  logic [REGION_BITS-1:0] region;
  logic                   position_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_az <= '0;
      position_el <= '0;
      position_valid <= 1'b0;
    end else if (pin_settled) begin
      position_az <= pin_az;
      position_el <= pin_el;
      position_valid <= 1'b1;
    end
  end

  assign region = {position_el[5:3], position_az[7:2]};

  // PORT SCHEDULE
  // Stage 0 holds the port registers, stage 1 the macro's access and stage 2
  // the read data captured beside the macro.
  logic                   request_valid;
  logic                   request_write;
  logic [REGION_BITS-1:0] request_address;
  logic [63:0]            request_data;
  logic                   entry_valid;
  logic [REGION_BITS-1:0] entry_region;
  logic                   refresh;
  logic [2:0]             lookup_stage;
  logic                   lookup_busy;
  logic                   lookup_start;
  logic                   access_start;

  assign lookup_busy = |lookup_stage;
  assign lookup_start = !lookup_busy && position_valid && (!entry_valid || entry_region != region || refresh);
  assign access_start = request_valid && !lookup_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else if (access_valid && (access_cmd == CMD_WRITE || access_cmd == CMD_READ)) begin
      request_valid <= 1'b1;
      request_write <= access_cmd == CMD_WRITE;
      request_address <= access_address;
      request_data <= access_data;
    end else if (access_start) begin
      request_valid <= 1'b0;
    end
  end

  // PORT REGISTERS
  logic                   port_enable;
  logic                   port_write;
  logic                   port_read;
  logic [REGION_BITS-1:0] port_address;
  logic [63:0]            port_data;
  logic [63:0]            macro_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
      port_read <= 1'b0;
      port_address <= '0;
      port_data <= '0;
    end else begin
      port_enable <= lookup_start || access_start;
      port_write <= access_start && request_write;
      port_read <= lookup_start || (access_start && !request_write);
      port_address <= lookup_start ? region : request_address;
      port_data <= request_data;
    end
  end

  hst_sram_1p512x64 u_map (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (port_enable),
    .write      (port_write),
    .read       (port_read),
    .address    (port_address),
    .write_data (port_data),
    .read_data  (macro_data)
  );

  // READ DATA
  logic [2:0]  access_read_stage;
  logic [63:0] captured_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_stage <= '0;
      access_read_stage <= '0;
    end else begin
      lookup_stage <= {lookup_stage[1:0], lookup_start};
      access_read_stage <= {access_read_stage[1:0], access_start && !request_write};
    end
  end

  // The macro's read data has about 0.3 ns left in the cycle, so it goes into
  // a plain flop with no enable or reset in front.
  always_ff @(posedge clk) begin
    captured_data <= macro_data;
  end

  // The last read's data outlives a reset of either domain alone.
  always_ff @(posedge clk) begin
    if (!data_rst_n) begin
      read_data <= '0;
    end else if (access_read_stage[2]) begin
      read_data <= captured_data;
    end
  end

  // KEPT ENTRY
  // A ring write to the current region sets refresh, so the entry is read
  // again behind the write.
  logic [REGION_BITS-1:0] lookup_region;
  logic [63:0]            entry;
  logic [17:0]            entry_triple;
  logic                   entry_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_region <= '0;
    end else if (lookup_start) begin
      lookup_region <= region;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh <= 1'b0;
    end else if (access_start && request_write && request_address == region) begin
      refresh <= 1'b1;
    end else if (lookup_start) begin
      refresh <= 1'b0;
    end
  end

  // Three times the SNR threshold is kept for the controller's radix-4 products.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_region <= '0;
      entry <= '0;
      entry_triple <= '0;
    end else if (lookup_stage[2]) begin
      entry_valid <= 1'b1;
      entry_region <= lookup_region;
      entry <= captured_data;
      entry_triple <= (18'(captured_data[47:32]) << 1) + 18'(captured_data[47:32]);
    end
  end

  assign entry_ready = entry_valid && entry_region == region && !refresh && !lookup_busy;

  // ENTRY IN FORCE
  // The controller keeps the last entry while the next is read, and takes the new one only
  // between shots.
  logic [63:0] entry_used;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_ok <= 1'b0;
      entry_used <= '0;
      snr_thr_triple <= '0;
    end else if (entry_ready && !entry_busy) begin
      entry_ok <= 1'b1;
      entry_used <= entry;
      snr_thr_triple <= entry_triple;
    end
  end

  assign min_shots = entry_used[15:0];
  assign max_shots = entry_used[31:16];
  assign snr_thr = entry_used[47:32];
  assign sep_thr = entry_used[63:48];

endmodule
