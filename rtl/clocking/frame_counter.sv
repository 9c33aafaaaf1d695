// Frame position in each related domain. slot counts clk_mac cycles of the
// 16-cycle frame, and conv_cycle and bb_cycle are registers on clk_conv and
// clk_bb that equal slot / 2 and slot / 4 at every edge but the first after a
// functional reset. slot stays inside: the partitions and delay lines keep
// their own counters, locked by the frame_start register. The synchronous
// frame reset holds slot 15, so the first edge after the release starts slot 0
// together with the first edges of the divided clocks.
//
// The divided clocks stop during a functional reset, so at their first edge
// after it conv_cycle and bb_cycle still hold the values of their last edge
// before the stop. restart marks that edge: it is a clk_mac register, high
// from the edge at which the frame reset stops the dividers until the edge
// after the one that restarts them, and low around every other divided edge.
// A register that reads the
// frame phase at that edge reads slot 15 from restart (see the settings
// handshake). Every other reader of conv_cycle and bb_cycle is cleared by
// rst_conv_n or rst_bb_n, which are released at that same edge, and so first
// loads at the next edge, when the counters hold the phase.
module frame_counter (
  input  logic       clk_mac,
  input  logic       clk_conv,
  input  logic       clk_bb,
  input  logic       frame_reset_n,
  output logic [2:0] conv_cycle,
  output logic [1:0] bb_cycle,
  output logic       frame_start,
  output logic       restart
);

  logic [3:0] slot;
  logic [2:0] conv_next;
  logic [1:0] bb_next;

  // clk_mac slot, frame start and the values of slot + 2 for the divided counters
  always_ff @(posedge clk_mac) begin
    if (!frame_reset_n) begin
      slot <= 4'd15;
      frame_start <= 1'b1;
      conv_next <= 3'd0;
      bb_next <= 2'd0;
    end else begin
      slot <= slot + 4'd1;
      frame_start <= (slot == 4'd14);
      conv_next <= slot[3:1] + 3'd1;
      bb_next <= slot[3:2] + {1'b0, slot[1]};
    end
  end

  // first divided edge after a functional reset
  // restart rises at the edge at which the frame reset stops the dividers and
  // falls at the edge after the one that restarts them, so it holds through
  // the edge that it marks and is low on both sides of every other divided
  // edge, as conv_next and bb_next are steady on both sides of theirs. It
  // has no reset of its own: the frame reset is asserted and released only at
  // clk_mac edges.
  always_ff @(posedge clk_mac) begin
    restart <= !frame_reset_n || (restart && slot == 4'd15);
  end

  // The divided counters copy a clk_mac register that already holds their
  // value for the coming edge, so no logic sits between the ratios. They take
  // no reset: the handshake's clk_bb registers read bb_cycle through a
  // functional reset, so it may change only at a clk_bb edge. The divided
  // clocks stop during the reset, and their first edge after it loads slot 0.
  always_ff @(posedge clk_conv) begin
    conv_cycle <= conv_next;
  end

  always_ff @(posedge clk_bb) begin
    bb_cycle <= bb_next;
  end

endmodule
