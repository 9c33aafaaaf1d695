// Sum or difference of two signed products, a0 * b0 + a1 * b1 or, with
// SUBTRACT set, a0 * b0 - a1 * b1, left in carry-save form.
// Each multiplier is recoded in radix-4 Booth digits (-2 to 2), so a product
// takes B_WIDTH / 2 rows. The sign bit of every row is inverted and the
// sign extensions fold into one constant row; the +1 of a negative digit goes
// into the empty low bits of the next row. The difference negates the Booth
// digits of b1, which costs no logic. Rows of 3:2 compressors then reduce
// everything to OUT_ROWS rows, whose sum modulo 2^WIDTH is the result.
// B_WIDTH must be even.
module signed_dot_product #(
  parameter int A_WIDTH = 14,
  parameter int B_WIDTH = 10,
  parameter int WIDTH = 24,
  parameter int OUT_ROWS = 2,
  parameter bit SUBTRACT = 1'b0
) (
  input  logic [A_WIDTH-1:0]             a0,
  input  logic [B_WIDTH-1:0]             b0,
  input  logic [A_WIDTH-1:0]             a1,
  input  logic [B_WIDTH-1:0]             b1,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] rows
);

  localparam int DIGITS = B_WIDTH / 2;
  localparam int ROW_WIDTH = A_WIDTH + 1;
  localparam int IN_ROWS = 2 * DIGITS + 2;

  // sign-extension correction of both products
  function automatic logic [WIDTH-1:0] correction();
    longint value;
    value = 0;
    for (int i = 0; i < DIGITS; i++) begin
      value = value - 2 * (longint'(1) << (ROW_WIDTH - 1 + 2 * i));
    end
    return value[WIDTH-1:0];
  endfunction

  // one Booth row, digit i of b, without its +1
  function automatic logic [WIDTH-1:0] booth_row(input logic [A_WIDTH-1:0] a, input logic [B_WIDTH-1:0] b, input logic flip, input int i);
    logic                 low;
    logic                 one;
    logic                 two;
    logic                 negative;
    logic [ROW_WIDTH-1:0] magnitude;
    logic [ROW_WIDTH-1:0] value;
    logic [WIDTH-1:0]     row;
    low = (i == 0) ? 1'b0 : b[2 * i - 1];
    one = b[2 * i] ^ low;
    two = (b[2 * i + 1] & ~b[2 * i] & ~low) | (~b[2 * i + 1] & b[2 * i] & low);
    negative = b[2 * i + 1] ^ flip;
    magnitude = '0;
    if (one) begin
      magnitude = {a[A_WIDTH-1], a};
    end else if (two) begin
      magnitude = {a, 1'b0};
    end
    value = magnitude ^ {ROW_WIDTH{negative}};
    value[ROW_WIDTH-1] = ~value[ROW_WIDTH-1];
    row = '0;
    for (int j = 0; j < ROW_WIDTH; j++) begin
      if (2 * i + j < WIDTH) begin
        row[2 * i + j] = value[j];
      end
    end
    // the +1 of the previous digit
    if (i > 0) begin
      row[2 * i - 2] = b[2 * i - 1] ^ flip;
    end
    return row;
  endfunction

  // partial products
  logic [IN_ROWS-1:0][WIDTH-1:0] products;
  logic [WIDTH-1:0]              last_plus_0;
  logic [WIDTH-1:0]              last_plus_1;

  for (genvar i = 0; i < DIGITS; i++) begin : g_rows
    assign products[i] = booth_row(a0, b0, 1'b0, i);
    assign products[DIGITS + i] = booth_row(a1, b1, SUBTRACT, i);
  end

  always_comb begin
    last_plus_0 = '0;
    last_plus_1 = '0;
    last_plus_0[2 * DIGITS - 2] = b0[B_WIDTH-1];
    last_plus_1[2 * DIGITS - 2] = b1[B_WIDTH-1] ^ SUBTRACT;
  end

  // The correction has no bits below ROW_WIDTH - 1, so it carries one +1.
  assign products[2 * DIGITS] = correction() | last_plus_0;
  assign products[2 * DIGITS + 1] = last_plus_1;

  // compression
  carry_save_tree #(
    .ROWS(IN_ROWS),
    .WIDTH(WIDTH),
    .OUT_ROWS(OUT_ROWS)
  ) u_tree (
    .rows_in(products),
    .rows_out(rows)
  );

endmodule
