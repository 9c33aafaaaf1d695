// Reduces ROWS addends to OUT_ROWS with levels of 3:2 compressors. The sum of
// the outputs equals the sum of the inputs modulo 2^WIDTH.
module carry_save_tree #(
  parameter int ROWS = 6,
  parameter int WIDTH = 30,
  parameter int OUT_ROWS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]     rows_in,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] rows_out
);

  function automatic int rows_after(input int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = rows_after(count);
    end
    return count;
  endfunction

  function automatic int level_count(input int target);
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > target) begin
      count = rows_after(count);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(OUT_ROWS);

  wire [LEVELS:0][ROWS-1:0][WIDTH-1:0] stage;

  assign stage[0] = rows_in;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT = rows_at(l);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT_COUNT = rows_after(COUNT);

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      wire [WIDTH-1:0] x = stage[l][3 * g];
      wire [WIDTH-1:0] y = stage[l][3 * g + 1];
      wire [WIDTH-1:0] z = stage[l][3 * g + 2];
      wire [WIDTH-1:0] majority = (x & y) | (x & z) | (y & z);
      assign stage[l + 1][2 * g] = x ^ y ^ z;
      assign stage[l + 1][2 * g + 1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : g_pass
      assign stage[l + 1][2 * GROUPS + r - 3 * GROUPS] = stage[l][r];
    end

    for (genvar r = NEXT_COUNT; r < ROWS; r++) begin : g_empty
      assign stage[l + 1][r] = '0;
    end
  end

  for (genvar r = 0; r < OUT_ROWS; r++) begin : g_out
    assign rows_out[r] = stage[LEVELS][r];
  end

endmodule
