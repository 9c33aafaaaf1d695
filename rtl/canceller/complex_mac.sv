// Complex tap product, one tap per clk_mac cycle. The coefficient and the
// operand are registered, and the next stage registers the partial products
// of w x (both real products of each part) compressed to two rows, which the
// residual unit accumulates. An inactive slot gives a zero product.
module complex_mac
  import ics_pkg::*;
#(
  parameter int ACC_WIDTH = 30
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          active,
  input  logic [2*COEF_WIDTH-1:0]       coefficient,
  input  logic [2*OPERAND_WIDTH-1:0]    operand,
  output logic [1:0][ACC_WIDTH-1:0]     product_re,
  output logic [1:0][ACC_WIDTH-1:0]     product_im
);

  logic [COEF_WIDTH-1:0]                  coef_re;
  logic [COEF_WIDTH-1:0]                  coef_im;
  logic [OPERAND_WIDTH-1:0]               data_re;
  logic [OPERAND_WIDTH-1:0]               data_im;
  logic [1:0][ACC_WIDTH-1:0]              rows_re;
  logic [1:0][ACC_WIDTH-1:0]              rows_im;

  // operand registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_re <= '0;
      coef_im <= '0;
      data_re <= '0;
      data_im <= '0;
    end else begin
      coef_re <= active ? coefficient[2*COEF_WIDTH-1:COEF_WIDTH] : '0;
      coef_im <= active ? coefficient[COEF_WIDTH-1:0] : '0;
      data_re <= operand[2*OPERAND_WIDTH-1:OPERAND_WIDTH];
      data_im <= operand[OPERAND_WIDTH-1:0];
    end
  end

  // partial products and compression
  signed_dot_product #(
    .A_WIDTH(COEF_WIDTH),
    .B_WIDTH(OPERAND_WIDTH),
    .WIDTH(ACC_WIDTH),
    .OUT_ROWS(2),
    .SUBTRACT(1'b1)
  ) u_product_re (
    .a0(coef_re),
    .b0(data_re),
    .a1(coef_im),
    .b1(data_im),
    .rows(rows_re)
  );

  signed_dot_product #(
    .A_WIDTH(COEF_WIDTH),
    .B_WIDTH(OPERAND_WIDTH),
    .WIDTH(ACC_WIDTH),
    .OUT_ROWS(2),
    .SUBTRACT(1'b0)
  ) u_product_im (
    .a0(coef_re),
    .b0(data_im),
    .a1(coef_im),
    .b1(data_re),
    .rows(rows_im)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_re <= '0;
      product_im <= '0;
    end else begin
      product_re <= rows_re;
      product_im <= rows_im;
    end
  end

endmodule
