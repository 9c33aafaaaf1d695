// One complex tap product per clk_mac cycle, accumulated over the frame.
// Operands are registered first, the partial products of both real products of
// each part are compressed to four rows and registered, then the rows are added
// and the product is accumulated. The accumulator restarts on the product of a
// first tap and holds the full sum for the cycle after the last tap's
// accumulation.
module complex_mac
  import ics_pkg::*;
#(
  parameter int ACC_WIDTH = 28
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          active,
  input  logic                          first,
  input  logic [2*COEF_WIDTH-1:0]       coefficient,
  input  logic [2*OPERAND_WIDTH-1:0]    operand,
  output logic signed [ACC_WIDTH-1:0]   acc_re,
  output logic signed [ACC_WIDTH-1:0]   acc_im
);

  localparam int PRODUCT_WIDTH = COEF_WIDTH + OPERAND_WIDTH;

  logic [COEF_WIDTH-1:0]                  coef_re;
  logic [COEF_WIDTH-1:0]                  coef_im;
  logic [OPERAND_WIDTH-1:0]               data_re;
  logic [OPERAND_WIDTH-1:0]               data_im;
  logic [OPERAND_WIDTH-1:0]               data_im_negated;
  logic                                   first_operand;
  logic [3:0][PRODUCT_WIDTH-1:0]          rows_re;
  logic [3:0][PRODUCT_WIDTH-1:0]          rows_im;
  logic [3:0][PRODUCT_WIDTH-1:0]          rows_re_q;
  logic [3:0][PRODUCT_WIDTH-1:0]          rows_im_q;
  logic                                   first_rows;
  logic signed [PRODUCT_WIDTH-1:0]        product_re;
  logic signed [PRODUCT_WIDTH-1:0]        product_im;
  logic                                   first_product;

  // operand registers
  // The operand range is symmetric, so the negated imaginary part always fits
  // and the real part needs no subtraction later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_re <= '0;
      coef_im <= '0;
      data_re <= '0;
      data_im <= '0;
      data_im_negated <= '0;
      first_operand <= 1'b0;
    end else begin
      coef_re <= active ? coefficient[2*COEF_WIDTH-1:COEF_WIDTH] : '0;
      coef_im <= active ? coefficient[COEF_WIDTH-1:0] : '0;
      data_re <= operand[2*OPERAND_WIDTH-1:OPERAND_WIDTH];
      data_im <= operand[OPERAND_WIDTH-1:0];
      data_im_negated <= -operand[OPERAND_WIDTH-1:0];
      first_operand <= first;
    end
  end

  // partial products and compression
  signed_dot_product #(
    .A_WIDTH(COEF_WIDTH),
    .B_WIDTH(OPERAND_WIDTH),
    .WIDTH(PRODUCT_WIDTH),
    .OUT_ROWS(4)
  ) u_product_re (
    .a0(coef_re),
    .b0(data_re),
    .a1(coef_im),
    .b1(data_im_negated),
    .rows(rows_re)
  );

  signed_dot_product #(
    .A_WIDTH(COEF_WIDTH),
    .B_WIDTH(OPERAND_WIDTH),
    .WIDTH(PRODUCT_WIDTH),
    .OUT_ROWS(4)
  ) u_product_im (
    .a0(coef_re),
    .b0(data_im),
    .a1(coef_im),
    .b1(data_re),
    .rows(rows_im)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_re_q <= '0;
      rows_im_q <= '0;
      first_rows <= 1'b0;
    end else begin
      rows_re_q <= rows_re;
      rows_im_q <= rows_im;
      first_rows <= first_operand;
    end
  end

  // carry-propagate add
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_re <= '0;
      product_im <= '0;
      first_product <= 1'b0;
    end else begin
      product_re <= rows_re_q[0] + rows_re_q[1] + rows_re_q[2] + rows_re_q[3];
      product_im <= rows_im_q[0] + rows_im_q[1] + rows_im_q[2] + rows_im_q[3];
      first_product <= first_rows;
    end
  end

  // accumulate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_re <= '0;
      acc_im <= '0;
    end else if (first_product) begin
      acc_re <= ACC_WIDTH'(product_re);
      acc_im <= ACC_WIDTH'(product_im);
    end else begin
      acc_re <= acc_re + ACC_WIDTH'(product_re);
      acc_im <= acc_im + ACC_WIDTH'(product_im);
    end
  end

endmodule
