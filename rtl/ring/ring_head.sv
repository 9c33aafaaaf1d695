// Head segment of the register ring: bytes H0 to H3 and the D and F update registers
module ring_head
  import ics_pkg::*;
(
  input  logic                     clk_ring,
  input  logic                     rst_ring_n,
  input  logic                     test_enable,
  input  logic                     ring_capture,
  input  logic                     ring_shift,
  input  logic                     ring_update,
  input  logic [RING_WIDTH-1:0]    ring_in,
  output logic [RING_WIDTH-1:0]    ring_out,
  output logic [SETTING_WIDTH-1:0] d_update,
  output logic [SETTING_WIDTH-1:0] f_update
);

  logic                            capture_q;
  logic                            shift_q;
  logic                            update_q;
  logic [RING_WIDTH-1:0]           data_q;
  logic [3:0][RING_WIDTH-1:0]      segment;
  logic                            startup;
  logic                            segment_clk;
  logic                            update_clk;

  // second control stage
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      capture_q <= 1'b0;
      shift_q <= 1'b0;
      update_q <= 1'b0;
      data_q <= '0;
    end else begin
      capture_q <= ring_capture;
      shift_q <= ring_shift;
      update_q <= ring_update;
      data_q <= ring_in;
    end
  end

  // The segment gate is also open while the ring reset is asserted. A
  // simulation that starts with a reset already low sees no falling edge on
  // it, and the registers then take their reset values only at a clock edge,
  // as the enable registers that the gates replace did.

  // shift registers
  clock_gate u_segment_gate (
    .clk(clk_ring),
    .enable(!rst_ring_n || capture_q || shift_q),
    .test_enable(test_enable),
    .gated_clk(segment_clk)
  );

  always_ff @(posedge segment_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      segment <= '0;
    end else if (capture_q) begin
      segment[0] <= d_update[7:0];
      segment[1] <= {6'b0, d_update[9:8]};
      segment[2] <= f_update[7:0];
      segment[3] <= {6'b0, f_update[9:8]};
    end else begin
      segment[0] <= data_q;
      segment[1] <= segment[0];
      segment[2] <= segment[1];
      segment[3] <= segment[2];
    end
  end

  // The update registers keep their values through a ring reset, so an apply
  // issued before it copies a stable source. They load the defaults at the
  // first edge after the release, the edge at which the handshake's startup
  // request toggles. Startup is sampled from the reset rather than set by it,
  // so that it changes only on a clock edge and the reset's assertion cannot
  // open the gate.
  always_ff @(posedge clk_ring) begin
    startup <= !rst_ring_n;
  end

  clock_gate u_update_gate (
    .clk(clk_ring),
    .enable((startup && rst_ring_n) || (update_q && !capture_q && !shift_q)),
    .test_enable(test_enable),
    .gated_clk(update_clk)
  );

  always_ff @(posedge update_clk) begin
    if (startup) begin
      d_update <= SETTING_WIDTH'(D_DEFAULT);
      f_update <= SETTING_WIDTH'(F_DEFAULT);
    end else begin
      d_update <= {segment[1][1:0], segment[0]};
      f_update <= {segment[3][1:0], segment[2]};
    end
  end

  // output on the falling edge
  always_ff @(negedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_out <= '0;
    end else begin
      ring_out <= segment[3];
    end
  end

endmodule
