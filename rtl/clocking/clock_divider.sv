// Divide-by-2 and divide-by-4 of clk_mac. clk_conv is high in even slots and
// clk_bb in slots 4k and 4k + 1, both straight from registers. The reset is
// synchronous: while it is asserted the divider counts on to the slot-3 state
// (both clocks low) and holds there, so no pulse is ever cut short, and the
// first edge after the release raises both clocks together.
module clock_divider (
  input  logic clk,
  input  logic rst_sync_n,
  output logic clk_conv,
  output logic clk_bb
);

  logic conv_q;
  logic bb_q;
  logic conv_next;
  logic bb_next;

  // next state
  // The registers have no asynchronous clear, because one would cut a pulse
  // short. An unknown state takes the default branch, so a four-state
  // simulation leaves X on the first edge in reset; the hardware reaches the
  // stop state from any state within three edges.
  always_comb begin
    case ({bb_q, conv_q})
      2'b11: {bb_next, conv_next} = 2'b10;
      2'b10: {bb_next, conv_next} = 2'b01;
      2'b01: {bb_next, conv_next} = 2'b00;
      default: {bb_next, conv_next} = rst_sync_n ? 2'b11 : 2'b00;
    endcase
  end

  always_ff @(posedge clk) begin
    conv_q <= conv_next;
    bb_q <= bb_next;
  end

  assign clk_conv = conv_q;
  assign clk_bb = bb_q;

endmodule
