// Sum of two signed products a0 * b0 + a1 * b1, left in carry-save form.
// The partial products follow the modified Baugh-Wooley scheme, so every row is
// positive and the sign corrections fold into one constant row. Rows of 3:2
// compressors then reduce them to OUT_ROWS rows, whose sum modulo 2^WIDTH is
// the result. A WIDTH beyond the largest sum gives it sign-extended.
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

  // correction of both products, 2^(A-1) + 2^(B-1) - 2^(A+B-1) each
  localparam longint CORRECTION = 2 * ((longint'(1) << (A_WIDTH - 1)) + (longint'(1) << (B_WIDTH - 1)) - (longint'(1) << (A_WIDTH + B_WIDTH - 1)));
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

  // partial products
  logic [IN_ROWS-1:0][WIDTH-1:0] products;

  for (genvar i = 0; i < B_WIDTH; i++) begin : g_rows
    assign products[i] = product_row(a0, b0[i], i);
    assign products[B_WIDTH + i] = product_row(a1, b1[i], i);
  end
  assign products[2 * B_WIDTH] = CORRECTION_ROW;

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
