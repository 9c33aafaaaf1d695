// 512 x 32 single-port SRAM, read or written on one clock, never both in one
// cycle: the write takes the port when write_enable is high. The read enable
// stays low in a write cycle, so the macro's write-through is never used and
// its output holds the last word read.
module sram_sp_512x32 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  // BIST inputs are tied inactive and the delay pin to 1, as the macro
  // requires for functional use.
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(write_enable || read_enable),
    .A_WEN(write_enable),
    .A_REN(read_enable),
    .A_ADDR(write_enable ? write_address : read_address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(read_data),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0)
  );

endmodule
