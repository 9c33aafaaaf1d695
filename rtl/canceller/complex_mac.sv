// One complex tap product per clk_mac cycle, accumulated over the frame.
// Operands are registered first, then the partial products of both real
// products of each part are compressed to four rows and registered, and the
// accumulator adds them in carry-save form, so no stage holds a carry chain.
// The accumulator restarts on the rows of a first tap; its two rows hold the
// sample's sum modulo 2^ACC_WIDTH in the cycle after the last tap's rows.
module complex_mac
  import ics_pkg::*;
#(
  parameter int ACC_WIDTH = 30
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          active,
  input  logic                          first,
  input  logic [2*COEF_WIDTH-1:0]       coefficient,
  input  logic [2*OPERAND_WIDTH-1:0]    operand,
  output logic [1:0][ACC_WIDTH-1:0]     acc_re,
  output logic [1:0][ACC_WIDTH-1:0]     acc_im
);

  logic [COEF_WIDTH-1:0]                  coef_re;
  logic [COEF_WIDTH-1:0]                  coef_im;
  logic [OPERAND_WIDTH-1:0]               data_re;
  logic [OPERAND_WIDTH-1:0]               data_im;
  logic [OPERAND_WIDTH-1:0]               data_im_negated;
  logic                                   first_operand;
  logic [3:0][ACC_WIDTH-1:0]              rows_re;
  logic [3:0][ACC_WIDTH-1:0]              rows_im;
  logic [3:0][ACC_WIDTH-1:0]              rows_re_q;
  logic [3:0][ACC_WIDTH-1:0]              rows_im_q;
  logic                                   first_rows;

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
    .WIDTH(ACC_WIDTH),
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
    .WIDTH(ACC_WIDTH),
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

  // carry-save accumulate
  logic [5:0][ACC_WIDTH-1:0] addends_re;
  logic [5:0][ACC_WIDTH-1:0] addends_im;
  logic [1:0][ACC_WIDTH-1:0] next_re;
  logic [1:0][ACC_WIDTH-1:0] next_im;

  assign addends_re = {first_rows ? '0 : acc_re, rows_re_q};
  assign addends_im = {first_rows ? '0 : acc_im, rows_im_q};

  carry_save_tree #(
    .ROWS(6),
    .WIDTH(ACC_WIDTH),
    .OUT_ROWS(2)
  ) u_accumulate_re (
    .rows_in(addends_re),
    .rows_out(next_re)
  );

  carry_save_tree #(
    .ROWS(6),
    .WIDTH(ACC_WIDTH),
    .OUT_ROWS(2)
  ) u_accumulate_im (
    .rows_in(addends_im),
    .rows_out(next_im)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_re <= '0;
      acc_im <= '0;
    end else begin
      acc_re <= next_re;
      acc_im <= next_im;
    end
  end

endmodule
