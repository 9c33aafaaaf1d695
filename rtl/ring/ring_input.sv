// First register stage of the ring port
module ring_input
  import ics_pkg::*;
(
  input  logic                  clk_ring,
  input  logic                  rst_ring_n,
  input  logic [RING_WIDTH-1:0] ring_in,
  input  logic                  ring_capture,
  input  logic                  ring_shift,
  input  logic                  ring_update,
  output logic [RING_WIDTH-1:0] ring_data_q,
  output logic                  ring_capture_q,
  output logic                  ring_shift_q,
  output logic                  ring_update_q
);

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_data_q <= '0;
      ring_capture_q <= 1'b0;
      ring_shift_q <= 1'b0;
      ring_update_q <= 1'b0;
    end else begin
      ring_data_q <= ring_in;
      ring_capture_q <= ring_capture;
      ring_shift_q <= ring_shift;
      ring_update_q <= ring_update;
    end
  end

endmodule
