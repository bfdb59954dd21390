// Simulation model of the 512x32 two-port SRAM with bit mask, unknown on a same-row read and write.
module RM_IHPSG13_2P_512x32_c2_bm_bist (
    A_CLK,
    A_MEN,
    A_WEN,
    A_REN,
    A_ADDR,
    A_DIN,
    A_DLY,
    A_DOUT,
    A_BM,
    A_BIST_CLK,
    A_BIST_EN,
    A_BIST_MEN,
    A_BIST_WEN,
    A_BIST_REN,
    A_BIST_ADDR,
    A_BIST_DIN,
    A_BIST_BM,
    B_CLK,
    B_MEN,
    B_WEN,
    B_REN,
    B_ADDR,
    B_DIN,
    B_DLY,
    B_DOUT,
    B_BM,
    B_BIST_CLK,
    B_BIST_EN,
    B_BIST_MEN,
    B_BIST_WEN,
    B_BIST_REN,
    B_BIST_ADDR,
    B_BIST_DIN,
    B_BIST_BM
);

    input A_CLK;
    input A_MEN;
    input A_WEN;
    input A_REN;
    input [8:0] A_ADDR;
    input [31:0] A_DIN;
    input A_DLY;
    output [31:0] A_DOUT;
    input [31:0] A_BM;
    input A_BIST_CLK;
    input A_BIST_EN;
    input A_BIST_MEN;
    input A_BIST_WEN;
    input A_BIST_REN;
    input [8:0] A_BIST_ADDR;
    input [31:0] A_BIST_DIN;
    input [31:0] A_BIST_BM;
    input B_CLK;
    input B_MEN;
    input B_WEN;
    input B_REN;
    input [8:0] B_ADDR;
    input [31:0] B_DIN;
    input B_DLY;
    output [31:0] B_DOUT;
    input [31:0] B_BM;
    input B_BIST_CLK;
    input B_BIST_EN;
    input B_BIST_MEN;
    input B_BIST_WEN;
    input B_BIST_REN;
    input [8:0] B_BIST_ADDR;
    input [31:0] B_BIST_DIN;
    input [31:0] B_BIST_BM;

    // PORT SELECTION
    wire a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
    wire a_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
    wire a_write = A_BIST_EN ? A_BIST_WEN : A_WEN;
    wire a_read = A_BIST_EN ? A_BIST_REN : A_REN;
    wire [8:0] a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [31:0] a_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
    wire [31:0] a_mask = A_BIST_EN ? A_BIST_BM : A_BM;

    wire b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
    wire b_enable = B_BIST_EN ? B_BIST_MEN : B_MEN;
    wire b_write = B_BIST_EN ? B_BIST_WEN : B_WEN;
    wire b_read = B_BIST_EN ? B_BIST_REN : B_REN;
    wire [8:0] b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
    wire [31:0] b_data = B_BIST_EN ? B_BIST_DIN : B_DIN;
    wire [31:0] b_mask = B_BIST_EN ? B_BIST_BM : B_BM;

    // Both ports run on one clock in the design, so a same-row access of the other port at
    // this edge shows as its clock being high with its enables set.
    wire a_meets_b_write = b_clock && b_enable && b_write && (b_address == a_address);
    wire b_meets_a_write = a_clock && a_enable && a_write && (a_address == b_address);

    reg [31:0] memory [0:511];
    reg [31:0] a_out;
    reg [31:0] b_out;

    // PORT A
    always @(posedge a_clock) begin
        if (a_enable && a_write && !a_meets_b_write) begin
            memory[a_address] <= (memory[a_address] & ~a_mask) | (a_data & a_mask);
        end
        if (a_enable && a_read) begin
            if (a_meets_b_write) begin
                a_out <= 32'bx;
            end else if (a_write) begin
                a_out <= (memory[a_address] & ~a_mask) | (a_data & a_mask);
            end else begin
                a_out <= memory[a_address];
            end
        end
    end

    // PORT B
    always @(posedge b_clock) begin
        if (b_enable && b_write) begin
            if (b_meets_a_write) begin
                memory[b_address] <= 32'bx;
            end else begin
                memory[b_address] <= (memory[b_address] & ~b_mask) | (b_data & b_mask);
            end
        end
        if (b_enable && b_read) begin
            if (b_meets_a_write) begin
                b_out <= 32'bx;
            end else if (b_write) begin
                b_out <= (memory[b_address] & ~b_mask) | (b_data & b_mask);
            end else begin
                b_out <= memory[b_address];
            end
        end
    end

    assign A_DOUT = a_out;
    assign B_DOUT = b_out;

endmodule
