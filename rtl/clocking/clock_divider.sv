// Divide-by-2 and divide-by-4 of clk_mac. clk_conv is high in even slots and
// clk_bb in slots 4k and 4k + 1, both straight from registers. The stop input
// is a synchronous reset in clk_mac: while it is asserted the divider goes to
// the slot-3 state (both clocks low) and holds there, so no pulse is ever cut
// short, and the first edge after the release raises both clocks together.
module clock_divider (
  input  logic clk,
  input  logic sync_reset_n,
  output logic clk_conv,
  output logic clk_bb
);

  logic conv_q;
  logic bb_q;
  logic conv_next;
  logic bb_next;

  // next state
  // The registers have no asynchronous clear, because one would cut a pulse
  // short, and the stop input comes from a clk_mac register without one, so
  // it never changes near an edge. In reset clk_conv falls at the next edge
  // and clk_bb only once it has been high for two edges, so the stop state is
  // reached from any state (an unknown one too) within two edges without a
  // short pulse.
  always_comb begin
    if (sync_reset_n) begin
      conv_next = ~conv_q;
      bb_next = conv_q ? bb_q : ~bb_q;
    end else begin
      conv_next = 1'b0;
      bb_next = bb_q & conv_q;
    end
  end

  always_ff @(posedge clk) begin
    conv_q <= conv_next;
    bb_q <= bb_next;
  end

  assign clk_conv = conv_q;
  assign clk_bb = bb_q;

endmodule
