// Threshold times stamp total, left in carry-save form for the next stage's compare.
module hst_threshold_product
  import hst_pkg::*;
#(
  parameter int WIDTH = 44
) (
  input  logic [COUNT_BITS-1:0]   threshold,
  input  logic [COUNT_BITS+1:0]   threshold_triple,
  input  logic [TOTAL_BITS-1:0]   total,
  output logic [WIDTH-1:0]        sum,
  output logic [WIDTH-1:0]        carry
);

  localparam int DIGITS = (TOTAL_BITS + 1) / 2;
  localparam int LEVELS = tree_levels(DIGITS);

  function automatic int rows_after(int rows);
    return (rows / 3) * 2 + rows % 3;
  endfunction

  function automatic int rows_at(int level);
    int rows = DIGITS;
    for (int step = 0; step < level; step++) begin
      rows = rows_after(rows);
    end
    return rows;
  endfunction

  function automatic int tree_levels(int rows);
    int levels = 0;
    int count = rows;
    while (count > 2) begin
      count = rows_after(count);
      levels++;
    end
    return levels;
  endfunction

  // RADIX-4 ROWS
  // Each pair of total bits selects 0, 1, 2 or 3 times the threshold. The
  // triple is kept beside the entry, so a row is a plain selection.
  logic [2*DIGITS-1:0]          total_even;
  logic [DIGITS-1:0][WIDTH-1:0] rows;

  assign total_even = (2 * DIGITS)'(total);

  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      case (total_even[2*digit +: 2])
        2'd0: rows[digit] = '0;
        2'd1: rows[digit] = WIDTH'(threshold) << (2 * digit);
        2'd2: rows[digit] = WIDTH'(threshold) << (2 * digit + 1);
        default: rows[digit] = WIDTH'(threshold_triple) << (2 * digit);
      endcase
    end
  end

  // CARRY-SAVE TREE
  for (genvar level = 0; level <= LEVELS; level++) begin : gen_level
    localparam int LEVEL_ROWS = rows_at(level);
    logic [LEVEL_ROWS-1:0][WIDTH-1:0] level_rows;

    if (level == 0) begin : gen_first
      assign level_rows = rows;
    end else begin : gen_compress
      localparam int ROWS_IN = rows_at(level - 1);
      localparam int GROUPS = ROWS_IN / 3;
      logic [ROWS_IN-1:0][WIDTH-1:0] rows_in;

      assign rows_in = gen_level[level-1].level_rows;

      for (genvar group = 0; group < GROUPS; group++) begin : gen_group
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;

        assign first = rows_in[3*group];
        assign second = rows_in[3*group+1];
        assign third = rows_in[3*group+2];
        assign level_rows[2*group] = first ^ second ^ third;
        assign level_rows[2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
      end

      for (genvar rest = 0; rest < ROWS_IN % 3; rest++) begin : gen_rest
        assign level_rows[2*GROUPS+rest] = rows_in[3*GROUPS+rest];
      end
    end
  end

  assign sum = gen_level[LEVELS].level_rows[0];
  assign carry = gen_level[LEVELS].level_rows[1];

endmodule
