// Length times inverse weight over two pipeline stages, saturated below half the tag range.
module tag_multiplier
  import scheduler_pkg::*;
(
  input  logic                   stage_clk,     // gated clock of the carry-save register
  input  logic [LENGTH_BITS-1:0] length,
  input  logic [WEIGHT_BITS-1:0] weight,
  output logic [TAG_WIDTH-2:0]   product
);

  localparam int PRODUCT_BITS = LENGTH_BITS + WEIGHT_BITS;

  // Rows left after a given number of 3:2 compressor levels.
  function automatic int rows_after(int levels);
    int rows;
    rows = LENGTH_BITS;
    for (int i = 0; i < levels; i++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int levels_to_two();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = levels_to_two();

  // FIRST STAGE: PARTIAL PRODUCTS AND CARRY-SAVE TREE
  logic [LENGTH_BITS-1:0][PRODUCT_BITS-1:0] partial;

  for (genvar i = 0; i < LENGTH_BITS; i++) begin : g_partial
    assign partial[i] = length[i] ? PRODUCT_BITS'(weight) << i : '0;
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int ROWS = rows_after(level);
    localparam int GROUPS = ROWS / 3;

    logic [ROWS-1:0][PRODUCT_BITS-1:0]        rows_in;
    logic [ROWS-GROUPS-1:0][PRODUCT_BITS-1:0] rows_out;

    if (level == 0) begin : g_first
      assign rows_in = partial;
    end else begin : g_next
      assign rows_in = g_level[level-1].rows_out;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_compress
      logic [PRODUCT_BITS-1:0] a;
      logic [PRODUCT_BITS-1:0] b;
      logic [PRODUCT_BITS-1:0] c;
      assign a = rows_in[3*g];
      assign b = rows_in[3*g+1];
      assign c = rows_in[3*g+2];
      assign rows_out[2*g] = a ^ b ^ c;
      assign rows_out[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < ROWS; r++) begin : g_pass
      assign rows_out[r-GROUPS] = rows_in[r];
    end
  end

  logic [PRODUCT_BITS-1:0] sum_row;
  logic [PRODUCT_BITS-1:0] carry_row;

  always_ff @(posedge stage_clk) begin
    sum_row <= g_level[LEVELS-1].rows_out[0];
    carry_row <= g_level[LEVELS-1].rows_out[1];
  end

  // SECOND STAGE: CARRY-PROPAGATE ADD AND SATURATION
  logic [PRODUCT_BITS-1:0] full_product;
  logic                    saturated;

  assign full_product = sum_row + carry_row;
  assign saturated = |full_product[PRODUCT_BITS-1:TAG_WIDTH-1];
  assign product = saturated ? '1 : full_product[TAG_WIDTH-2:0];

endmodule
