// Frame position in each related domain. slot counts clk_mac cycles of the
// 16-cycle frame, and conv_cycle and bb_cycle are separate counters on clk_conv
// and clk_bb that equal slot / 2 and slot / 4 at every edge. Reset holds slot
// 15, so the first edge after the release starts slot 0 together with the
// first edges of the divided clocks.
module frame_counter (
  input  logic       clk_mac,
  input  logic       clk_conv,
  input  logic       clk_bb,
  input  logic       rst_mac_n,
  output logic [3:0] slot,
  output logic [2:0] conv_cycle,
  output logic [1:0] bb_cycle,
  output logic       frame_start
);

  // clk_mac slot and frame start
  always_ff @(posedge clk_mac or negedge rst_mac_n) begin
    if (!rst_mac_n) begin
      slot <= 4'd15;
      frame_start <= 1'b1;
    end else begin
      slot <= slot + 4'd1;
      frame_start <= (slot == 4'd14);
    end
  end

  // The divided counters are also cleared by the clk_mac reset, because it is
  // released one clk_mac period before the first divided edge. A domain reset
  // would hold them through that edge.
  always_ff @(posedge clk_conv or negedge rst_mac_n) begin
    if (!rst_mac_n) begin
      conv_cycle <= 3'd7;
    end else begin
      conv_cycle <= conv_cycle + 3'd1;
    end
  end

  always_ff @(posedge clk_bb or negedge rst_mac_n) begin
    if (!rst_mac_n) begin
      bb_cycle <= 2'd3;
    end else begin
      bb_cycle <= bb_cycle + 2'd1;
    end
  end

endmodule
