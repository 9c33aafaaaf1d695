// Sum of two signed products a0 * b0 + a1 * b1, left in carry-save form.
// The partial products follow the modified Baugh-Wooley scheme, so every row is
// positive and the sign corrections fold into one constant row. Rows of 3:2
// compressors then reduce them to OUT_ROWS rows, whose sum modulo 2^WIDTH is
// the result; WIDTH must hold the largest sum.
module signed_dot_product #(
  parameter int A_WIDTH = 14,
  parameter int B_WIDTH = 10,
  parameter int WIDTH = 24,
  parameter int OUT_ROWS = 4
) (
  input  logic [A_WIDTH-1:0]             a0,
  input  logic [B_WIDTH-1:0]             b0,
  input  logic [A_WIDTH-1:0]             a1,
  input  logic [B_WIDTH-1:0]             b1,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] rows
);

  localparam int IN_ROWS = 2 * B_WIDTH + 1;

  function automatic int rows_after(input int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int rows_at(input int level);
    int count;
    count = IN_ROWS;
    for (int l = 0; l < level; l++) begin
      count = rows_after(count);
    end
    return count;
  endfunction

  function automatic int level_count(input int target);
    int count;
    int levels;
    count = IN_ROWS;
    levels = 0;
    while (count > target) begin
      count = rows_after(count);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(OUT_ROWS);

  // correction of both products, 2^(A+B-1) + 2^(A-1) + 2^(B-1) each
  localparam longint CORRECTION = 2 * ((longint'(1) << (A_WIDTH + B_WIDTH - 1)) + (longint'(1) << (A_WIDTH - 1)) + (longint'(1) << (B_WIDTH - 1)));
  localparam logic [WIDTH-1:0] CORRECTION_ROW = CORRECTION[WIDTH-1:0];

  function automatic logic [WIDTH-1:0] product_row(input logic [A_WIDTH-1:0] a, input logic b_bit, input int i);
    logic [WIDTH-1:0] row;
    logic bit_value;
    row = '0;
    for (int j = 0; j < A_WIDTH; j++) begin
      bit_value = a[j] & b_bit;
      if ((j == A_WIDTH - 1) != (i == B_WIDTH - 1)) begin
        bit_value = ~bit_value;
      end
      if (i + j < WIDTH) begin
        row[i + j] = bit_value;
      end
    end
    return row;
  endfunction

  wire [LEVELS:0][IN_ROWS-1:0][WIDTH-1:0] stage;

  // partial products
  for (genvar i = 0; i < B_WIDTH; i++) begin : g_rows
    assign stage[0][i] = product_row(a0, b0[i], i);
    assign stage[0][B_WIDTH + i] = product_row(a1, b1[i], i);
  end
  assign stage[0][2 * B_WIDTH] = CORRECTION_ROW;

  // compressor levels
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

    for (genvar r = NEXT_COUNT; r < IN_ROWS; r++) begin : g_empty
      assign stage[l + 1][r] = '0;
    end
  end

  for (genvar r = 0; r < OUT_ROWS; r++) begin : g_out
    assign rows[r] = stage[LEVELS][r];
  end

endmodule
